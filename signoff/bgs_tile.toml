include = "signoff/bgs_tile.limits.toml"
design = "designs/bgs_tile.json"
name = "bgs_tile-$rev"

[vars]
rev = "base"

[files]
synth = "build/bgs_tile/1_synth.v"
odb = "build/bgs_tile/6_final.odb"
gds = "build/bgs_tile/6_final.gds"

# partition port budgets: 60% of the period outside, every port registered
# inside (Urchin-BGS specification, Partition interfaces); scan ports get
# half the shift period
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

# the rest of the design, for the top-level bench that tests the tile in place
[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The tile alone, at its own ports: commands with their payload but no
# valid, a core reset in mid-iteration and the edge columns, which the
# top-level bench cannot drive. One run per position in the row.
[[extra_bench]]
top = "bgs_tile_tb"
files = ["tests/tile/bgs_tile_tb.sv"]
plusargs = ["+tile=0 +seed=1", "+tile=1 +seed=2", "+tile=2 +seed=3", "+tile=3 +seed=4"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the flow after synthesis"
