# Hand-off views of every level and revision
#
#   make handoff                     base at every level, and round and full where their tiles exist
#   make handoff HANDOFF_BUILD=DIR HANDOFF_OUT=DIR   from the databases in DIR, into another folder
#   make handoff-level LEVEL=bgs_tile HANDOFF_REV=round   one level of one revision
#
# A level's views land in HANDOFF_OUT/REVISION/LEVEL/, with a MANIFEST of the
# database that each file comes from. Revisions round and full share the
# unit with base, and only their tile and top are written again.

HANDOFF_BUILD ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_REV ?= base
HANDOFF_CPUS ?=
HANDOFF_ROUND_TILE := $(HANDOFF_BUILD)/bgs_tile_round/6_final.odb
HANDOFF_FULL_TILE := $(HANDOFF_BUILD)/bgs_tile_full/6_final.odb

.PHONY: handoff handoff-level

handoff:
	$(MAKE) handoff-level LEVEL=bgs_tile HANDOFF_REV=base
	$(MAKE) handoff-level LEVEL=bgs_splat_slice HANDOFF_REV=base
	$(MAKE) handoff-level LEVEL=urchin_bgs HANDOFF_REV=base
ifneq ($(wildcard $(HANDOFF_ROUND_TILE)),)
	$(MAKE) handoff-level LEVEL=bgs_tile HANDOFF_REV=round
	$(MAKE) handoff-level LEVEL=urchin_bgs HANDOFF_REV=round
else
	@echo "handoff: no $(HANDOFF_ROUND_TILE), so revision round is not written"
endif
ifneq ($(wildcard $(HANDOFF_FULL_TILE)),)
	$(MAKE) handoff-level LEVEL=bgs_tile HANDOFF_REV=full
	$(MAKE) handoff-level LEVEL=urchin_bgs HANDOFF_REV=full
else
	@echo "handoff: no $(HANDOFF_FULL_TILE), so revision full is not written"
endif

# sources of this level and revision
HANDOFF_DIR := $(HANDOFF_OUT)/$(HANDOFF_REV)/$(LEVEL)
HANDOFF_SOURCE := $(HANDOFF_BUILD)/$(LEVEL)$(if $(filter round/bgs_tile full/bgs_tile,$(HANDOFF_REV)/$(LEVEL)),_$(HANDOFF_REV))
HANDOFF_PARTITIONS := $(if $(filter urchin_bgs,$(LEVEL)),\
  $(HANDOFF_OUT)/$(HANDOFF_REV)/bgs_tile $(HANDOFF_OUT)/base/bgs_splat_slice)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(LEVEL)_$(mode).sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).spef $(HANDOFF_SDCS)

handoff-level: $(HANDOFF_DIR)/MANIFEST
	cat $<

# Every session gets the same thread count, pinned to HANDOFF_CPUS where
# that is given.
HANDOFF_ENV := FLOW_THREADS=$(THREADS) FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(HANDOFF_SOURCE)) \
  FLOW_LIB_DIR=$(abspath $(LIB)) FLOW_SDC="$(abspath $(SDC))" LEVEL=$(LEVEL) LANES=$(LANES) \
  FLOW_VIEWS=$(abspath $(HANDOFF_DIR)) FLOW_VIEW_DIRS="$(abspath $(HANDOFF_PARTITIONS))"
HANDOFF_PIN := $(if $(HANDOFF_CPUS),taskset -c $(HANDOFF_CPUS))
handoff_run = mkdir -p $(HANDOFF_DIR)/logs && $(HANDOFF_ENV) $(HANDOFF_PIN) $(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
  || (tail -n 40 $(HANDOFF_DIR)/logs/$(2).log; false)
handoff_view = $(call handoff_run,env VIEW_STAGE=6_final VIEW=$(1) openroad -no_init -exit flow/views_partition.tcl,$(2))
handoff_models = $(foreach dir,$(HANDOFF_PARTITIONS),$(dir)/$(notdir $(dir))_$(1).lib)

# input stamps
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_SCRIPTS := flow/views_partition.tcl flow/views.tcl $(if $(HANDOFF_PARTITIONS),flow/top_views.tcl) $(COMMON)

$(HANDOFF_STAMPS)/database.hash: FORCE
	@$(STAMP) $@ $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SOURCE)/6_final.spef

$(HANDOFF_STAMPS)/lef.hash: $(HANDOFF_STAMPS)/database.hash FORCE
	@$(STAMP) $@ $< $(HANDOFF_SCRIPTS)

$(HANDOFF_CORNERS:%=$(HANDOFF_STAMPS)/lib_%.hash): $(HANDOFF_STAMPS)/lib_%.hash: $(HANDOFF_STAMPS)/database.hash FORCE
	@$(STAMP) $@ $< $(HANDOFF_SCRIPTS) flow/views_constraints.tcl $(SDC) $(call handoff_models,$*)

$(HANDOFF_MODES:%=$(HANDOFF_STAMPS)/sdc_%.hash): $(HANDOFF_STAMPS)/sdc_%.hash: $(HANDOFF_STAMPS)/database.hash FORCE
	@$(STAMP) $@ $< $(HANDOFF_SCRIPTS) $(SDC) $(call handoff_models,SS)

$(HANDOFF_STAMPS)/netlist.hash: FORCE
	@$(STAMP) $@ $(HANDOFF_SOURCE)/6_final.v

$(HANDOFF_STAMPS)/spef.hash: FORCE
	@$(STAMP) $@ $(HANDOFF_SOURCE)/6_final.spef

# views, each in an OpenROAD session of its own
$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_STAMPS)/lef.hash
	$(call handoff_view,lef,lef)

$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_STAMPS)/lib_%.hash $(LIB)/.unpacked $(LIB)/.unpacked_tt
	$(call handoff_view,$*,lib_$*)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(LEVEL)_%.sdc: $(HANDOFF_STAMPS)/sdc_%.hash $(LIB)/.unpacked
	$(call handoff_view,sdc_$*,sdc_$*)

# netlist and parasitics as the final stage wrote them
$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_STAMPS)/netlist.hash
	cp $(HANDOFF_SOURCE)/6_final.v $@

$(HANDOFF_DIR)/$(LEVEL).spef: $(HANDOFF_STAMPS)/spef.hash
	cp $(HANDOFF_SOURCE)/6_final.spef $@

# GDS. A partition's is its own final GDS. The top's is streamed again from
# its DEF with the partitions' GDS of the same revision merged in, so that
# it stands alone. The SRAMs have no layout in the kit and stay empty cells.
ifeq ($(LEVEL),urchin_bgs)
HANDOFF_GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach dir,$(HANDOFF_PARTITIONS),$(dir)/$(notdir $(dir)).lef)
HANDOFF_GDS_PARTS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(foreach dir,$(HANDOFF_PARTITIONS),$(dir)/$(notdir $(dir)).gds)

$(HANDOFF_STAMPS)/gds.hash: FORCE
	@$(STAMP) $@ $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_GDS_LEFS) $(HANDOFF_GDS_PARTS) flow/gds.py

$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_STAMPS)/gds.hash
	$(call handoff_run,$(PYTHON_EXE) flow/gds.py $(PLATFORM)/KLayout/asap7.lyt $(HANDOFF_SOURCE)/6_final.def $@ \
	  $(LEVEL) "$(HANDOFF_GDS_LEFS)" "$(HANDOFF_GDS_PARTS)" "fake",gds)
	tail -n 1 $(HANDOFF_DIR)/logs/gds.log
else
$(HANDOFF_STAMPS)/gds.hash: FORCE
	@$(STAMP) $@ $(HANDOFF_SOURCE)/6_final.gds

$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_STAMPS)/gds.hash
	cp $(HANDOFF_SOURCE)/6_final.gds $@
endif

# manifest: each file, its size and what it was made from
comma := ,
handoff_entry = printf '%-26s %11s  %s\n' $(1) $$(stat -c %s $(HANDOFF_DIR)/$(1)) "$(2)" >> $@.tmp
handoff_short = $(patsubst $(HANDOFF_OUT)/%,%,$(filter $(HANDOFF_OUT)/%,$(1)))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	printf '# %s, revision %s, from %s\n' $(LEVEL) $(HANDOFF_REV) $(abspath $(HANDOFF_SOURCE)) > $@.tmp
	printf '# 6_final.odb sha256 %s\n' $$(sha256sum < $(HANDOFF_SOURCE)/6_final.odb | cut -c1-16) >> $@.tmp
	$(call handoff_entry,$(LEVEL).gds,$(if $(HANDOFF_PARTITIONS),6_final.def with the kit's cells and $(call handoff_short,$(HANDOFF_GDS_PARTS)),6_final.gds))
	$(call handoff_entry,$(LEVEL).lef,6_final.odb)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_entry,$(LEVEL)_$(corner).lib,6_final.odb and .spef at $(corner)$(if $(HANDOFF_PARTITIONS), with $(call handoff_short,$(call handoff_models,$(corner))))) &&) true
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_entry,$(LEVEL)_$(corner).latency,mean clock arrival at the registers at $(corner) in ps) &&) true
	$(call handoff_entry,$(LEVEL).v,6_final.v)
	$(call handoff_entry,$(LEVEL).spef,6_final.spef (the kit's one RC corner$(comma) read at SS$(comma) TT and FF))
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_entry,$(LEVEL)_$(mode).sdc,$(SDC) in $(mode) on 6_final.odb and .spef at SS) &&) true
	mv $@.tmp $@

# Checks on the views
#
#   make handoff-check               every level and revision that make handoff wrote
#   make handoff-check-selftest      faulty copies in HANDOFF_OUT/selftest, each of which must fail
#
# A level's logs land in HANDOFF_OUT/REVISION/LEVEL/checks/.

HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_WRITTEN := base/bgs_tile base/bgs_splat_slice base/urchin_bgs \
  $(if $(wildcard $(HANDOFF_ROUND_TILE) $(HANDOFF_OUT)/round),round/bgs_tile round/urchin_bgs) \
  $(if $(wildcard $(HANDOFF_FULL_TILE) $(HANDOFF_OUT)/full),full/bgs_tile full/urchin_bgs)

.PHONY: handoff-check handoff-check-level handoff-check-selftest \
  handoff-check-read-back handoff-check-corners handoff-check-pins handoff-check-gds \
  handoff-check-copies handoff-check-layout

# Every level is checked even when an earlier one failed.
handoff-check: $(LIB)/.unpacked
	@failed=; for view in $(HANDOFF_WRITTEN); do \
	  $(MAKE) --no-print-directory -k handoff-check-level HANDOFF_REV=$${view%/*} LEVEL=$${view#*/} \
	    || failed="$$failed $$view"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL in$$failed"; exit 1; fi; \
	echo "handoff-check: PASS, $(HANDOFF_WRITTEN)"

# The partitions' own views are compared only in base, since the flow
# writes none for the round and full tiles. The round and full tops' GDS
# have their tiles merged in, so no flow GDS matches them.
HANDOFF_COPIES := $(LEVEL).v=6_final.v $(LEVEL).spef=6_final.spef \
  $(if $(HANDOFF_PARTITIONS),,$(LEVEL).gds=6_final.gds) \
  $(if $(HANDOFF_PARTITIONS)$(filter round full,$(HANDOFF_REV)),,\
    $(foreach view,$(LEVEL).lef $(notdir $(HANDOFF_LIBS) $(HANDOFF_SDCS)) \
      $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).latency),$(view)=views/$(view)))

handoff-check-level: handoff-check-read-back handoff-check-corners handoff-check-pins handoff-check-gds \
  handoff-check-copies $(if $(HANDOFF_PARTITIONS),$(if $(filter base,$(HANDOFF_REV)),handoff-check-layout))

# A check passes when its script exits with 0 and prints its closing PASS
# line, so a crash or a cut-short log fails.
handoff_check = @echo "$(HANDOFF_REV)/$(LEVEL) $(1), log $(HANDOFF_CHECKS)/$(1).log"; \
  mkdir -p $(HANDOFF_CHECKS); \
  $(HANDOFF_PIN) $(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)' $(HANDOFF_CHECKS)/$(1).log || tail -n 20 $(HANDOFF_CHECKS)/$(1).log; \
  test $$status -eq 0 && grep -qx 'PASS every check' $(HANDOFF_CHECKS)/$(1).log

handoff-check-read-back: $(LIB)/.unpacked
	$(call handoff_check,read-back,env FLOW_ROOT=$(CURDIR) FLOW_LIB_DIR=$(abspath $(LIB)) CHECK_LEVEL=$(LEVEL) \
	  CHECK_DIR=$(HANDOFF_DIR) CHECK_PARTITIONS="$(HANDOFF_PARTITIONS)" CHECK_REPORT=$(HANDOFF_CHECKS)/annotation.rpt \
	  sta -no_init -no_splash -threads 1 -exit flow/handoff/read_back.tcl)

handoff-check-corners:
	$(call handoff_check,corners,$(PYTHON_EXE) flow/handoff/check_corners.py $(LEVEL) $(HANDOFF_DIR))

handoff-check-pins:
	$(call handoff_check,pins,$(PYTHON_EXE) flow/handoff/check_pins.py $(LEVEL) $(HANDOFF_DIR) $(HANDOFF_SOURCE)/6_final.def)

handoff-check-gds:
	$(call handoff_check,gds,$(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF_DIR)/$(LEVEL).gds $(LEVEL) \
	  $(foreach dir,$(HANDOFF_PARTITIONS),$(dir)/$(notdir $(dir)).gds=$(if $(filter bgs_tile,$(notdir $(dir))),4,1)))

handoff-check-copies:
	$(call handoff_check,copies,sh flow/handoff/same_files.sh $(HANDOFF_DIR) $(HANDOFF_SOURCE) $(HANDOFF_COPIES))

handoff-check-layout:
	$(call handoff_check,layout,$(PYTHON_EXE) flow/handoff/same_layout.py $(HANDOFF_DIR)/$(LEVEL).gds \
	  $(HANDOFF_SOURCE)/6_final.gds)

# Each faulty copy holds links to the good views, with one file replaced,
# and the named check must fail on it with the line given.
HANDOFF_SELFTEST := $(HANDOFF_OUT)/selftest
HANDOFF_UNIT := $(abspath $(HANDOFF_OUT))/base/bgs_splat_slice

handoff_copy = rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1)/base/$(2) && \
  find $(abspath $(HANDOFF_OUT))/base/$(2) -maxdepth 1 -type f -exec ln -s -t $(HANDOFF_SELFTEST)/$(1)/base/$(2) {} + && \
  $(foreach level,$(filter-out $(2),bgs_tile bgs_splat_slice),ln -s $(abspath $(HANDOFF_OUT))/base/$(level) $(HANDOFF_SELFTEST)/$(1)/base/ &&) \
  rm -f $(HANDOFF_SELFTEST)/$(1)/base/$(2)/$(3)
handoff_fault = ! $(MAKE) --no-print-directory handoff-check-$(2) HANDOFF_OUT=$(HANDOFF_SELFTEST)/$(1) \
  HANDOFF_REV=base LEVEL=$(3) > $(HANDOFF_SELFTEST)/$(1)_$(2).log 2>&1 \
  && grep -E '$(4)' $(HANDOFF_SELFTEST)/$(1)/base/$(3)/checks/$(2).log
handoff_unit = $(HANDOFF_SELFTEST)/$(1)/base/bgs_splat_slice/bgs_splat_slice

handoff-check-selftest: $(LIB)/.unpacked
	test -f $(HANDOFF_UNIT)/MANIFEST && test -f $(HANDOFF_OUT)/base/urchin_bgs/MANIFEST
	rm -rf $(HANDOFF_SELFTEST)

	# TT model cut short
	$(call handoff_copy,truncated,bgs_splat_slice,bgs_splat_slice_TT.lib)
	head -c 100000 $(HANDOFF_UNIT)/bgs_splat_slice_TT.lib > $(call handoff_unit,truncated)_TT.lib
	$(call handoff_fault,truncated,read-back,bgs_splat_slice,^FAIL models: .*_TT.lib has 0 pins)

	# SS model with an output renamed
	$(call handoff_copy,model_pin,bgs_splat_slice,bgs_splat_slice_SS.lib)
	sed 's/pin("ctl_done")/pin("ctl_dome")/' $(HANDOFF_UNIT)/bgs_splat_slice_SS.lib > $(call handoff_unit,model_pin)_SS.lib
	$(call handoff_fault,model_pin,read-back,bgs_splat_slice,^FAIL models: the same pins)
	$(call handoff_fault,model_pin,pins,bgs_splat_slice,^FAIL model: .* 2 differ from the netlist ctl_dome ctl_done)

	# a cell that no library defines
	$(call handoff_copy,unknown_cell,bgs_splat_slice,bgs_splat_slice.v)
	sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_Q /' $(HANDOFF_UNIT)/bgs_splat_slice.v > $(call handoff_unit,unknown_cell).v
	$(call handoff_fault,unknown_cell,read-back,bgs_splat_slice,^FAIL netlist: .* 1 without a timing model)

	# SPEF without its first net, which has loads
	$(call handoff_copy,spef_net,bgs_splat_slice,bgs_splat_slice.spef)
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(HANDOFF_UNIT)/bgs_splat_slice.spef > $(call handoff_unit,spef_net).spef
	$(call handoff_fault,spef_net,read-back,bgs_splat_slice,^FAIL spef: .* [1-9][0-9]* unannotated drivers with a load)

	# SPEF missing
	$(call handoff_copy,no_spef,bgs_splat_slice,bgs_splat_slice.spef)
	$(call handoff_fault,no_spef,pins,bgs_splat_slice,^FAIL files: .* bgs_splat_slice.spef)
	$(call handoff_fault,no_spef,read-back,bgs_splat_slice,^FAIL spef: .* reads)

	# fast model equal to the slow one, under the fast library's name
	$(call handoff_copy,fast_model,bgs_splat_slice,bgs_splat_slice_FF.lib)
	sed 's/^library (bgs_splat_slice_SS)/library (bgs_splat_slice_FF)/' $(HANDOFF_UNIT)/bgs_splat_slice_SS.lib \
	  > $(call handoff_unit,fast_model)_FF.lib
	$(call handoff_fault,fast_model,corners,bgs_splat_slice,^FAIL SS > TT > FF)

	# LEF pin renamed, and LEF size changed, both at the same file size
	$(call handoff_copy,lef_pin,bgs_splat_slice,bgs_splat_slice.lef)
	sed 's/^\(  \(PIN\|END\)\) spl_valid$$/\1 spl_vaild/' $(HANDOFF_UNIT)/bgs_splat_slice.lef > $(call handoff_unit,lef_pin).lef
	$(call handoff_fault,lef_pin,pins,bgs_splat_slice,^FAIL abstract: .* 2 differ from the netlist spl_vaild spl_valid)
	$(call handoff_fault,lef_pin,copies,bgs_splat_slice,^FAIL copies: bgs_splat_slice.lef differs)
	$(call handoff_copy,lef_size,bgs_splat_slice,bgs_splat_slice.lef)
	sed 's/^  SIZE 103.14 BY/  SIZE 103.41 BY/' $(HANDOFF_UNIT)/bgs_splat_slice.lef > $(call handoff_unit,lef_size).lef
	$(call handoff_fault,lef_size,pins,bgs_splat_slice,^FAIL size: LEF .103.41)

	# top GDS with the unit empty and one tile fewer
	$(call handoff_copy,top_gds,urchin_bgs,urchin_bgs.gds)
	$(HANDOFF_PIN) $(PYTHON_EXE) flow/handoff/break_gds.py $(HANDOFF_OUT)/base/urchin_bgs/urchin_bgs.gds \
	  $(HANDOFF_SELFTEST)/top_gds/base/urchin_bgs/urchin_bgs.gds
	$(call handoff_fault,top_gds,gds,urchin_bgs,^FAIL top cells)
	grep '^FAIL empty cells: .* bgs_splat_slice' $(HANDOFF_SELFTEST)/top_gds/base/urchin_bgs/checks/gds.log
	grep '^FAIL instances: 3 of bgs_tile' $(HANDOFF_SELFTEST)/top_gds/base/urchin_bgs/checks/gds.log
	grep '^FAIL merge: .*bgs_splat_slice.gds, [1-9]' $(HANDOFF_SELFTEST)/top_gds/base/urchin_bgs/checks/gds.log
	$(call handoff_fault,top_gds,layout,urchin_bgs,^FAIL layout: different)
	@echo "handoff-check-selftest: PASS, every planted fault fails its check"
