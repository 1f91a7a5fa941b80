# Four-state reset simulation of a level's gate netlist
#
#   make reset-x-check LEVEL=bgs_tile [NETLIST=build/bgs_tile/6_final.v]
#   make reset-x-check-selftest LEVEL=bgs_tile
#
# At the top, the partitions' netlists of the same stage are linked in
# (TILE_NETLIST and UNIT_NETLIST to choose others).

RESET_X_LEVEL_DIR = $(if $(filter urchin_bgs,$(LEVEL)),$(TOP_OUT),$(OUT))
NETLIST ?= $(RESET_X_LEVEL_DIR)/1_synth.v
TILE_NETLIST ?= build/bgs_tile$(if $(filter-out 1,$(LANES)),_l$(LANES))/$(notdir $(NETLIST))
UNIT_NETLIST ?= build/bgs_splat_slice/$(notdir $(NETLIST))

RESET_X_LINKS = $(if $(filter urchin_bgs,$(LEVEL)),--link $(TILE_NETLIST) --link $(UNIT_NETLIST))
RESET_X = bash tests/reset_x/reset_x.sh --level $(LEVEL) --netlist $(NETLIST) $(RESET_X_LINKS) \
  --liberty $(LIB) --lanes $(LANES)

# Self-test faults: the first port's flop loses its reset and the second
# port its driver.
RESET_X_BAD_bgs_tile := --hold ctl_done --undriven rfl_valid
RESET_X_BAD_bgs_splat_slice := --hold upd_valid --undriven slc_out_valid
RESET_X_BAD_urchin_bgs := --hold splat_ready --undriven hresp

.PHONY: reset-x-check reset-x-check-selftest

# the run's folder under reset_x/, by default the netlist's name
RESET_X_NAME ?= $(basename $(notdir $(NETLIST)))

reset-x-check: $(LIB)/.unpacked
	$(RESET_X) --out $(RESET_X_LEVEL_DIR)/reset_x/$(RESET_X_NAME)

reset-x-check-selftest: $(LIB)/.unpacked
	$(RESET_X) --out $(RESET_X_LEVEL_DIR)/reset_x/$(basename $(notdir $(NETLIST)))_selftest \
	  $(RESET_X_BAD_$(LEVEL))
