include = "signoff/bgs_tile.limits.toml"
design = "designs/bgs_tile.json"
name = "bgs_tile-$rev"

[vars]
rev = "base"

[files]
synth = "build/bgs_tile/1_synth.v"
odb = "build/bgs_tile/6_final.odb"
gds = "build/bgs_tile/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the flow after synthesis"
