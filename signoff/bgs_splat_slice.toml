include = "signoff/bgs_splat_slice.limits.toml"
design = "designs/bgs_splat_slice.json"
name = "bgs_splat_slice-$rev"

[vars]
rev = "base"

[files]
synth = "build/bgs_splat_slice/1_synth.v"
odb = "build/bgs_splat_slice/6_final.odb"
gds = "build/bgs_splat_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bgs_splat_slice.sdc", "constraints/bgs_splat_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_splat_slice.sdc", "constraints/bgs_splat_slice_scan.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the flow after synthesis"
