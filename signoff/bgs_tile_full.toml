include = "signoff/bgs_tile.limits.toml"
design = "designs/bgs_tile_full.json"
name = "bgs_tile-full"

# the full layout and the routed round layout that it was changed from
[vars]
out = "build/bgs_tile_full"
start = "build/bgs_tile_round/6_final.odb"

[files]
synth = "$out/1_synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

# A metal-only change: the cells, their places and fill stay as round's,
# and only connections change.
[frozen]
start = "$start"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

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

# the tile alone at its own ports, as for the base tile, with revision
# full's targets
[[extra_bench]]
top = "bgs_tile_tb"
files = ["tests/tile/bgs_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1 +rev=full", "+tile=1 +seed=2 +rev=full", "+tile=2 +seed=3 +rev=full", "+tile=3 +seed=4 +rev=full"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the flow after synthesis"
