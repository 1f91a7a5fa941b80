# Partition views and the top level, urchin_bgs
#
#   make views LEVEL=bgs_tile        LEF, SS, TT and FF Liberty and func and shift SDC of a partition
#   make top-synth                   the top with its partitions as black boxes
#   make top-floorplan | top-pdn | top-place
#
# VIEW_STAGE names the partition database that the views come from.

VIEW_STAGE ?= 6_final
VIEW_CORNERS := SS TT FF
VIEWS := $(OUT)/views

.PHONY: views top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-repair top-hold top-fix top-final

# typical Liberty, for the TT views
$(LIB)/.unpacked_tt:
	mkdir -p $(LIB)
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*; do \
	  zcat -f $$file > $(LIB)/$$(basename $$file .gz); \
	done
	touch $@

ifneq ($(LEVEL),urchin_bgs)
# The views of LEVEL, each written in an OpenROAD session of its own
views: $(VIEWS)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib) \
  $(foreach mode,func shift,$(VIEWS)/$(LEVEL)_$(mode).sdc)

$(VIEWS)/views.hash: FORCE
	@$(STAMP) $@ $(OUT)/$(VIEW_STAGE).odb $(OUT)/$(VIEW_STAGE).spef flow/views_partition.tcl flow/views_constraints.tcl \
	  $(COMMON) flow/views.tcl $(SDC) VIEW_STAGE=$(VIEW_STAGE)

view = $(call run,VIEW_STAGE=$(VIEW_STAGE) VIEW=$(1) openroad -no_init -exit flow/views_partition.tcl,views/$(2))

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/views.hash
	$(call view,lef,lef)

$(VIEWS)/$(LEVEL)_SS.lib: $(VIEWS)/views.hash $(LIB)/.unpacked
	$(call view,ss,ss)

$(VIEWS)/$(LEVEL)_TT.lib: $(VIEWS)/views.hash $(LIB)/.unpacked_tt
	$(call view,tt,tt)

$(VIEWS)/$(LEVEL)_FF.lib: $(VIEWS)/views.hash $(LIB)/.unpacked
	$(call view,ff,ff)

$(VIEWS)/$(LEVEL)_%.sdc: $(VIEWS)/views.hash $(LIB)/.unpacked
	$(call view,sdc_$*,sdc_$*)

endif

# top level
TOP_OUT := build/urchin_bgs
TOP_SETTINGS := flow/urchin_bgs.tcl
TOP_RTL := $(wildcard $(RTL)/common/*.sv) $(wildcard $(RTL)/top/*.sv) \
  $(wildcard $(RTL)/tile/*.sv) $(wildcard $(RTL)/unit/*.sv) $(wildcard $(RTL)/models/*.sv)
TOP_SDC := constraints/urchin_bgs.sdc constraints/urchin_bgs_scan.sdc
TILE_VIEWS := build/bgs_tile$(if $(filter-out 1,$(LANES)),_l$(LANES))/views
UNIT_VIEWS := build/bgs_splat_slice/views
VIEW_DIRS := $(TILE_VIEWS) $(UNIT_VIEWS)
TOP_VIEWS := $(foreach suffix,.lef _SS.lib _FF.lib _SS.latency,$(TILE_VIEWS)/bgs_tile$(suffix)) \
  $(foreach suffix,.lef _SS.lib _FF.lib _SS.latency,$(UNIT_VIEWS)/bgs_splat_slice$(suffix))
# The top runs alone, after its partitions, on 12 of the 15 cores.
TOP_THREADS := 12
TOP_ENV := FLOW_THREADS=$(TOP_THREADS) FLOW_ROOT=$(CURDIR) FLOW_RTL=$(abspath $(RTL)) FLOW_OUT=$(CURDIR)/$(TOP_OUT) \
  FLOW_LIB_DIR=$(CURDIR)/$(LIB) FLOW_SDC="$(abspath $(TOP_SDC))" LEVEL=urchin_bgs LANES=$(LANES) \
  FLOW_VIEW_DIRS="$(abspath $(VIEW_DIRS))"
TOP_COMMON := flow/platform.tcl $(TOP_SETTINGS) $(TOOLS)
TOP_OPENROAD_COMMON := $(TOP_COMMON) flow/views.tcl flow/checks.tcl flow/top_views.tcl \
  flow/pins.tcl flow/top_pins.tcl $(TOP_VIEWS)

TOP_BACKEND := flow/level.tcl flow/backend/platform.tcl flow/backend/urchin_bgs.tcl flow/backend/partition_clock.tcl \
  flow/backend/clock_balance.tcl

top_run = $(TOP_ENV) $(1) > $(TOP_OUT)/$(2).log 2>&1 || (tail -n 40 $(TOP_OUT)/$(2).log; false)
top_openroad = $(call top_run,openroad -no_init -exit flow/$(1).tcl,$(2))

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-place: $(TOP_OUT)/4_place.odb
top-cts: $(TOP_OUT)/5_1_cts.odb
top-grt: $(TOP_OUT)/5_2_grt.odb
top-route: $(TOP_OUT)/5_3_route.odb
top-repair: $(TOP_OUT)/5_4_repair.odb
# the top up to its inputs' hold, which reads no revision's tile
top-hold: $(TOP_OUT)/5_6_hold.odb $(TOP_OUT)/5_6_hold.spef
top-fix: $(TOP_OUT)/5_6_fix.odb
top-final: $(TOP_OUT)/6_final.gds $(TOP_OUT)/6_final.png $(TOP_OUT)/6_final_gds.png

$(TOP_OUT)/1_synth.hash: FORCE
	@$(STAMP) $@ flow/top_synth.tcl $(TOP_COMMON) $(TOP_RTL) LANES=$(LANES)

$(TOP_OUT)/2_floorplan.hash: $(TOP_OUT)/1_synth.hash FORCE
	@$(STAMP) $@ $< flow/top_floorplan.tcl $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/3_pdn.hash: $(TOP_OUT)/2_floorplan.hash FORCE
	@$(STAMP) $@ $< flow/top_pdn.tcl $(TOP_OPENROAD_COMMON)

$(TOP_OUT)/4_place.hash: $(TOP_OUT)/3_pdn.hash FORCE
	@$(STAMP) $@ $< flow/top_place.tcl flow/image.py $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/5_1_cts.hash: $(TOP_OUT)/4_place.hash FORCE
	@$(STAMP) $@ $< flow/cts.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/5_2_grt.hash: $(TOP_OUT)/5_1_cts.hash FORCE
	@$(STAMP) $@ $< flow/grt.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/5_3_route.hash: $(TOP_OUT)/5_2_grt.hash FORCE
	@$(STAMP) $@ $< flow/route.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON)

$(TOP_OUT)/5_4_repair.hash: $(TOP_OUT)/5_3_route.hash FORCE
	@$(STAMP) $@ $< flow/top_repair.tcl flow/reroute.tcl flow/extract.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/5_5_fix.hash: $(TOP_OUT)/5_4_repair.hash FORCE
	@$(STAMP) $@ $< flow/fix.tcl flow/reroute.tcl flow/extract.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/5_6_fix_round.hash: $(TOP_OUT)/5_5_fix.hash FORCE
	@$(STAMP) $@ $< flow/fix.tcl flow/reroute.tcl flow/extract.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/5_6_hold.hash: $(TOP_OUT)/5_6_fix_round.hash FORCE
	@$(STAMP) $@ $< flow/top_hold.tcl flow/extract.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON) $(TOP_SDC) $(LIB)/.unpacked_tt

$(TOP_OUT)/5_6_flat/lists.hash: $(TOP_OUT)/5_6_hold.hash FORCE
	@$(STAMP) $@ $< flow/top_flat_list.tcl flow/flat_timing.tcl flow/platform.tcl $(TOP_SDC) $(TOP_FLAT_PARTITION_FILES) \
	  TOP_FLAT_MARGIN=$(TOP_FLAT_MARGIN)

$(TOP_OUT)/5_6_flat.hash: $(TOP_OUT)/5_6_flat/lists.hash FORCE
	@$(STAMP) $@ $< flow/top_flat.tcl flow/top_rail.tcl flow/top_repair.tcl flow/reroute.tcl flow/extract.tcl $(TOP_BACKEND) \
	  $(TOP_OPENROAD_COMMON) $(TOP_SDC)

$(TOP_OUT)/5_6_fix.hash: $(TOP_OUT)/5_6_flat.hash FORCE
	@$(STAMP) $@ $< flow/top_hold.tcl flow/top_hold_list.tcl flow/extract.tcl $(TOP_BACKEND) $(TOP_OPENROAD_COMMON) $(TOP_SDC) $(LIB)/.unpacked_tt

$(TOP_OUT)/6_final.hash: $(TOP_OUT)/5_6_fix.hash FORCE
	@$(STAMP) $@ $< flow/finish.tcl $(TOP_BACKEND) flow/gds.py flow/image.py $(TOP_OPENROAD_COMMON) $(TOP_SDC) \
	  $(foreach dir,$(VIEW_DIRS),$(dir)/../6_final.gds)

$(TOP_OUT)/1_synth.v: $(TOP_OUT)/1_synth.hash $(LIB)/.unpacked
	$(call top_run,yosys -q -l $(TOP_OUT)/1_synth.yosys.log -c flow/top_synth.tcl,1_synth)
	cat $(TOP_OUT)/1_synth.rpt

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_floorplan.hash $(TOP_OUT)/1_synth.v
	$(call top_openroad,top_floorplan,2_floorplan)
	cat $(TOP_OUT)/2_floorplan.rpt

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/3_pdn.hash $(TOP_OUT)/2_floorplan.odb
	$(call top_openroad,top_pdn,3_pdn)
	cat $(TOP_OUT)/3_pdn.rpt

$(TOP_OUT)/4_place.odb: $(TOP_OUT)/4_place.hash $(TOP_OUT)/3_pdn.odb
	$(call top_openroad,top_place,4_place)
	cat $(TOP_OUT)/4_place.rpt

$(TOP_OUT)/5_1_cts.odb: $(TOP_OUT)/5_1_cts.hash $(TOP_OUT)/4_place.odb
	$(call top_openroad,cts,5_1_cts)

$(TOP_OUT)/5_2_grt.odb: $(TOP_OUT)/5_2_grt.hash $(TOP_OUT)/5_1_cts.odb
	$(call top_openroad,grt,5_2_grt)

$(TOP_OUT)/5_3_route.odb: $(TOP_OUT)/5_3_route.hash $(TOP_OUT)/5_2_grt.odb
	$(call top_openroad,route,5_3_route)

$(TOP_OUT)/5_3_route.spef: $(TOP_OUT)/5_3_route.odb
	$(call top_run,FLOW_DB=$(TOP_OUT)/5_3_route.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_3_extract)

# The top's routed repair moves only new and resized cells (top_repair.tcl).
$(TOP_OUT)/5_4_repair.odb: $(TOP_OUT)/5_4_repair.hash $(TOP_OUT)/5_3_route.odb $(TOP_OUT)/5_3_route.spef
	$(call top_openroad,top_repair,5_4_repair)

$(TOP_OUT)/5_4_repair.spef: $(TOP_OUT)/5_4_repair.odb
	$(call top_run,FLOW_DB=$(TOP_OUT)/5_4_repair.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_4_extract)

$(TOP_OUT)/5_5_fix.odb: $(TOP_OUT)/5_5_fix.hash $(TOP_OUT)/5_4_repair.odb $(TOP_OUT)/5_4_repair.spef
	$(call top_run,FLOW_FIX_FROM=5_4_repair FLOW_FIX_TO=5_5_fix openroad -no_init -exit flow/fix.tcl,5_5_fix)

$(TOP_OUT)/5_5_fix.spef: $(TOP_OUT)/5_5_fix.odb
	$(call top_run,FLOW_DB=$(TOP_OUT)/5_5_fix.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_5_extract)

# The top's second fix round, then its inputs' hold as sign-off reads it,
# one session for each mode and corner, mended by threshold swaps
# (top_hold.tcl); the partitions' second round is their 5_6_fix.
$(TOP_OUT)/5_6_fix_round.odb: $(TOP_OUT)/5_6_fix_round.hash $(TOP_OUT)/5_5_fix.odb $(TOP_OUT)/5_5_fix.spef
	$(call top_run,FLOW_FIX_FROM=5_5_fix FLOW_FIX_TO=5_6_fix_round openroad -no_init -exit flow/fix.tcl,5_6_fix_round)

$(TOP_OUT)/5_6_fix_round.spef: $(TOP_OUT)/5_6_fix_round.odb
	$(call top_run,FLOW_DB=$(TOP_OUT)/5_6_fix_round.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_6_extract)

TOP_HOLD_SESSIONS := func_ff func_tt shift_ff shift_tt
$(TOP_OUT)/5_6_hold.odb: $(TOP_OUT)/5_6_hold.hash $(TOP_OUT)/5_6_fix_round.odb $(TOP_OUT)/5_6_fix_round.spef $(LIB)/.unpacked_tt
	rm -f $(TOP_OUT)/5_6_fix_round_hold_*.txt
	$(foreach session,$(TOP_HOLD_SESSIONS),$(call top_run,FLOW_HOLD_FROM=5_6_fix_round \
	  FLOW_HOLD_MODE=$(firstword $(subst _, ,$(session))) FLOW_HOLD_CORNER=$(lastword $(subst _, ,$(session))) \
	  openroad -no_init -exit flow/top_hold.tcl,5_6_hold_$(session)) &&) true
	$(call top_run,FLOW_HOLD_FROM=5_6_fix_round FLOW_HOLD_TO=5_6_hold openroad -no_init -exit flow/top_hold.tcl,5_6_hold)

$(TOP_OUT)/5_6_hold.spef: $(TOP_OUT)/5_6_hold.odb
	$(call top_run,FLOW_DB=$(TOP_OUT)/5_6_hold.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_6_hold_extract)

# Then the port paths as flat timing reads them (top_flat_list.tcl), with
# each tile revision, every mode and corner, TOP_FLAT_JOBS sessions of one
# thread at once, mended on the routed top (top_flat.tcl). The partitions'
# netlists and parasitics are their final ones, the round tile's from its
# ECO.
TOP_FLAT_MARGIN := 2
TOP_FLAT_JOBS ?= 6
TOP_FLAT_REVISIONS := base round
TOP_FLAT_SESSIONS := $(foreach rev,$(TOP_FLAT_REVISIONS),$(foreach mode,func shift,$(foreach corner,ss tt ff,$(rev)_$(mode)_$(corner))))
TOP_FLAT_DIR := $(TOP_OUT)/5_6_flat
TOP_FLAT_LISTS := $(TOP_FLAT_SESSIONS:%=$(TOP_FLAT_DIR)/%.list)
top_flat_tile = $(if $(filter round,$(1)),build/bgs_tile_round,build/bgs_tile)
TOP_FLAT_PARTITION_FILES := $(foreach rev,$(TOP_FLAT_REVISIONS),$(foreach suffix,v spef,$(call top_flat_tile,$(rev))/6_final.$(suffix))) \
  build/bgs_splat_slice/6_final.v build/bgs_splat_slice/6_final.spef

$(TOP_FLAT_DIR)/%.list: $(TOP_FLAT_DIR)/lists.hash $(TOP_OUT)/5_6_hold.odb $(TOP_OUT)/5_6_hold.spef \
  $(TOP_FLAT_PARTITION_FILES) build/bgs_tile_round/timing_round.txt $(LIB)/.unpacked $(LIB)/.unpacked_tt
	@echo "flat port paths, $*, log $(TOP_FLAT_DIR)/$*.log"
	@FLOW_ROOT=$(CURDIR) FLOW_LIB_DIR=$(CURDIR)/$(LIB) FLAT_PARASITICS=spef \
	  FLAT_TOP_NETLIST=$(TOP_OUT)/5_6_hold.v FLAT_TOP_SPEF=$(TOP_OUT)/5_6_hold.spef \
	  FLAT_TILE_NETLIST=$(call top_flat_tile,$(word 1,$(subst _, ,$*)))/6_final.v \
	  FLAT_TILE_SPEF=$(call top_flat_tile,$(word 1,$(subst _, ,$*)))/6_final.spef \
	  FLAT_UNIT_NETLIST=build/bgs_splat_slice/6_final.v FLAT_UNIT_SPEF=build/bgs_splat_slice/6_final.spef \
	  FLAT_SDC="$(TOP_SDC)" SIGNOFF_MODE=$(word 2,$(subst _, ,$*)) FLAT_CORNER=$(word 3,$(subst _, ,$*)) \
	  FLAT_REPORT=$(TOP_FLAT_DIR)/$*.rpt FLAT_LIST=$@ FLAT_LIST_MARGIN=$(TOP_FLAT_MARGIN) \
	  sta -no_init -no_splash -threads 1 -exit flow/top_flat_list.tcl > $(TOP_FLAT_DIR)/$*.log 2>&1 \
	  || (tail -n 20 $(TOP_FLAT_DIR)/$*.log; false)

$(TOP_OUT)/5_6_flat.odb: $(TOP_OUT)/5_6_flat.hash $(TOP_OUT)/5_6_hold.odb $(TOP_OUT)/5_6_hold.spef
	$(MAKE) --no-print-directory -j$(TOP_FLAT_JOBS) $(TOP_FLAT_LISTS)
	$(call top_run,FLOW_FLAT_FROM=5_6_hold FLOW_FLAT_LISTS="$(abspath $(TOP_FLAT_LISTS))" \
	  FLAT_LIST_MARGIN=$(TOP_FLAT_MARGIN) openroad -no_init -exit flow/top_flat.tcl,5_6_flat)

$(TOP_OUT)/5_6_flat.spef: $(TOP_OUT)/5_6_flat.odb
	$(call top_run,FLOW_DB=$(TOP_OUT)/5_6_flat.odb FLOW_SPEF=$@ openroad -no_init -exit flow/extract.tcl,5_6_flat_extract)

# The flat fix stage's route moves other wires and clock trunks as well as
# its delay cells' nets: on the top of 037b2c3 the net of clkbuf_0_core_clk
# was routed again, u_east_edge.pixels_left[7]'s clock arrived 2.2 ps later
# at FF, and sign-off read hold from slice_in_valid at -1.3 ps, where it had
# read +0.8 ps before that route. So the inputs' hold is read as sign-off
# reads it once more on the routed result and mended by threshold swaps
# alone, which change no wire (top_hold.tcl, with its step on the clock
# pin's buffer). The same route can move the top's clock wires, so the
# paths that start at a register are listed too (top_hold_list.tcl), and
# the mend reads both lists; its report's count of "input hold paths"
# then counts every listed endpoint. This is the top's last fix, 5_6_fix.
$(TOP_OUT)/5_6_fix.odb: $(TOP_OUT)/5_6_fix.hash $(TOP_OUT)/5_6_flat.odb $(TOP_OUT)/5_6_flat.spef $(LIB)/.unpacked_tt
	rm -f $(TOP_OUT)/5_6_flat_hold_*.txt
	$(foreach session,$(TOP_HOLD_SESSIONS),$(call top_run,FLOW_HOLD_FROM=5_6_flat \
	  FLOW_HOLD_MODE=$(firstword $(subst _, ,$(session))) FLOW_HOLD_CORNER=$(lastword $(subst _, ,$(session))) \
	  openroad -no_init -exit flow/top_hold.tcl,5_6_fix_$(session)) &&) true
	$(foreach session,$(TOP_HOLD_SESSIONS),$(call top_run,FLOW_HOLD_FROM=5_6_flat \
	  FLOW_HOLD_MODE=$(firstword $(subst _, ,$(session))) FLOW_HOLD_CORNER=$(lastword $(subst _, ,$(session))) \
	  openroad -no_init -exit flow/top_hold_list.tcl,5_6_fix_registers_$(session)) &&) true
	$(call top_run,FLOW_HOLD_FROM=5_6_flat FLOW_HOLD_TO=5_6_fix openroad -no_init -exit flow/top_hold.tcl,5_6_fix)

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/6_final.hash $(TOP_OUT)/5_6_fix.odb
	$(call top_openroad,finish,6_final)

# The partitions' own GDS fill their cells, and their SRAMs stay empty.
TOP_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TILE_VIEWS)/bgs_tile.lef $(UNIT_VIEWS)/bgs_splat_slice.lef

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb
	$(call top_run,$(PYTHON_EXE) flow/gds.py $(PLATFORM)/KLayout/asap7.lyt $(TOP_OUT)/6_final.def $@ urchin_bgs \
	  "$(TOP_LEFS)" "$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(TILE_VIEWS)/../6_final.gds $(UNIT_VIEWS)/../6_final.gds" "fake",6_final_gds)

$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.odb
	$(call top_run,$(PYTHON_EXE) flow/image.py $(TOP_OUT)/6_final.def $@ $(TOP_LEFS),6_final_png)

# the routed top from its GDS, for the README
$(TOP_OUT)/6_final_gds.png: $(TOP_OUT)/6_final.gds
	$(call top_run,$(PYTHON_EXE) flow/gds_image.py $(TOP_OUT)/6_final.gds $@,6_final_gds_png)

# supply bumps as IR-drop feed points for the top's sign-off (a committed,
# generated file)
.PHONY: bumps
bumps: $(TOP_OUT)/3_pdn.odb
	$(TOP_ENV) FLOW_DB=$(TOP_OUT)/3_pdn.odb FLOW_BUMPS=$(CURDIR)/signoff/urchin_bgs_bumps.toml \
	  openroad -no_init -exit flow/bumps.tcl > $(TOP_OUT)/bumps.log 2>&1 || (tail -n 20 $(TOP_OUT)/bumps.log; false)
	grep '^bumps:' $(TOP_OUT)/bumps.log
