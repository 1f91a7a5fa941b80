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
  "_22402_",  # INVx1_ASAP7_75t_L
  "_22403_",  # INVx1_ASAP7_75t_L
  "_22404_",  # INVx1_ASAP7_75t_L
  "_22405_",  # INVx1_ASAP7_75t_L
  "_22406_",  # INVx1_ASAP7_75t_L
  "_22407_",  # INVx1_ASAP7_75t_L
  "_22408_",  # INVx1_ASAP7_75t_L
  "_22409_",  # INVx1_ASAP7_75t_L
  "_22410_",  # INVx1_ASAP7_75t_L
  "_22412_",  # INVx1_ASAP7_75t_L
  "_22413_",  # INVx1_ASAP7_75t_L
  "_22414_",  # INVx1_ASAP7_75t_L
  "_22415_",  # INVx1_ASAP7_75t_L
  "_22416_",  # INVx1_ASAP7_75t_L
  "_22417_",  # INVx1_ASAP7_75t_L
  "_22418_",  # INVx1_ASAP7_75t_L
  "_22419_",  # INVx1_ASAP7_75t_L
  "_22420_",  # INVx1_ASAP7_75t_L
  # word bits 0 to 8 of each channel, Q2 and not weightless
  "_38835_",  # AND2x2_ASAP7_75t_L
  "_38838_",  # AND2x2_ASAP7_75t_L
  "_38839_",  # AND2x2_ASAP7_75t_L
  "_38840_",  # AND2x2_ASAP7_75t_L
  "_38841_",  # AND2x2_ASAP7_75t_L
  "_38842_",  # AND2x2_ASAP7_75t_L
  "_38843_",  # AND2x2_ASAP7_75t_L
  "_38844_",  # AND2x2_ASAP7_75t_L
  "_38846_",  # AND2x2_ASAP7_75t_L
  "_38849_",  # AND2x2_ASAP7_75t_L
  "_38850_",  # AND2x2_ASAP7_75t_L
  "_38851_",  # AND2x2_ASAP7_75t_L
  "_38852_",  # AND2x2_ASAP7_75t_L
  "_38853_",  # AND2x2_ASAP7_75t_L
  "_38854_",  # AND2x2_ASAP7_75t_L
  "_38855_",  # AND2x2_ASAP7_75t_L
  "_38856_",  # AND2x2_ASAP7_75t_L
  "_38857_",  # AND2x2_ASAP7_75t_L
  # word bit 9 of each channel, Q2 bit 10 or weightless
  "_38848_",  # NAND2x1_ASAP7_75t_L
  "_38858_",  # NAND2x1_ASAP7_75t_L
  # ties of the spare gates that the patch takes into the logic
  "spare_tie_10",  # TIELOx1_ASAP7_75t_L
  "spare_tie_9",  # TIELOx1_ASAP7_75t_L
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

# the tile alone at its own ports, as for the base tile, with the round
# normalizer's targets
[[extra_bench]]
top = "bgs_tile_tb"
files = ["tests/tile/bgs_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1 +rev=round", "+tile=1 +seed=2 +rev=round", "+tile=2 +seed=3 +rev=round", "+tile=3 +seed=4 +rev=round"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the flow after synthesis"
