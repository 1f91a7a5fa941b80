include = "signoff/bgs_tile.limits.toml"
design = "designs/bgs_tile_round.json"
name = "bgs_tile-round"

# the round layout and the base layout that it was patched from
[vars]
out = "build/bgs_tile_round"
start = "build/bgs_tile/6_final.odb"

[files]
synth = "$out/1_synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

# The ECO replaces the fan-in of the word register's target bits, so the
# netlist and its logic change by design. Cells and clock tree stay put.
[frozen]
start = "$start"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The base cells that the ECO removes, as make check-eco writes them from
# the ECO run into build/bgs_tile_round/checks/frozen_except.toml, grouped
# by their part in the base target logic.
except = [
  # QN of a Q2 bit inverted for the word
  "_22340_",  # INVx1_ASAP7_75t_L
  "_22341_",  # INVx1_ASAP7_75t_L
  "_22342_",  # INVx1_ASAP7_75t_L
  "_22343_",  # INVx1_ASAP7_75t_L
  "_22344_",  # INVx1_ASAP7_75t_L
  "_22345_",  # INVx1_ASAP7_75t_L
  "_22346_",  # INVx1_ASAP7_75t_L
  "_22347_",  # INVx1_ASAP7_75t_L
  "_22348_",  # INVx1_ASAP7_75t_L
  "_22350_",  # INVx1_ASAP7_75t_L
  "_22351_",  # INVx1_ASAP7_75t_L
  "_22352_",  # INVx1_ASAP7_75t_L
  "_22353_",  # INVx1_ASAP7_75t_L
  "_22354_",  # INVx1_ASAP7_75t_L
  "_22355_",  # INVx1_ASAP7_75t_L
  "_22356_",  # INVx1_ASAP7_75t_L
  "_22357_",  # INVx1_ASAP7_75t_L
  "_22358_",  # INVx1_ASAP7_75t_L
  # word bits 0 to 8 of each channel, Q2 and not weightless
  "_38527_",  # AND2x2_ASAP7_75t_L
  "_38528_",  # AND2x2_ASAP7_75t_L
  "_38529_",  # AND2x2_ASAP7_75t_L
  "_38530_",  # AND2x2_ASAP7_75t_L
  "_38531_",  # AND2x2_ASAP7_75t_L
  "_38532_",  # AND2x2_ASAP7_75t_L
  "_38533_",  # AND2x2_ASAP7_75t_L
  "_38534_",  # AND2x2_ASAP7_75t_L
  "_38536_",  # AND2x2_ASAP7_75t_L
  "_38539_",  # AND2x2_ASAP7_75t_L
  "_38540_",  # AND2x2_ASAP7_75t_L
  "_38541_",  # AND2x2_ASAP7_75t_L
  "_38542_",  # AND2x2_ASAP7_75t_L
  "_38543_",  # AND2x2_ASAP7_75t_L
  "_38544_",  # AND2x2_ASAP7_75t_L
  "_38545_",  # AND2x2_ASAP7_75t_L
  "_38546_",  # AND2x2_ASAP7_75t_L
  "_38547_",  # AND2x2_ASAP7_75t_L
  # word bit 9 of each channel, Q2 bit 10 or weightless
  "_38538_",  # NAND2x1_ASAP7_75t_L
  "_38548_",  # NAND2x1_ASAP7_75t_L
]
reason = "the base normalizer's truncating target logic, which the round cone replaces and which is left without loads"

# partition port budgets as for the base tile
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/bgs_tile.sdc", "constraints/bgs_tile_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_tile.sdc", "constraints/bgs_tile_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the flow after synthesis"
