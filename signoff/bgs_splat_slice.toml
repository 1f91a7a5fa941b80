include = "signoff/bgs_splat_slice.limits.toml"
design = "designs/bgs_splat_slice.json"
name = "bgs_splat_slice-$rev"

[vars]
rev = "base"

[files]
synth = "build/bgs_splat_slice/1_synth.v"
odb = "build/bgs_splat_slice/6_final.odb"
gds = "build/bgs_splat_slice/6_final.gds"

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
sdc = ["constraints/bgs_splat_slice.sdc", "constraints/bgs_splat_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bgs_splat_slice.sdc", "constraints/bgs_splat_slice_scan.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# the rest of the design, for the top-level bench that tests the unit in place
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The unit alone: its update bus for cells of more than 2,048 pixels, whose
# frames are too long for the top-level bench
[[extra_bench]]
top = "bgs_splat_slice_tb"
files = ["tests/unit/bgs_splat_slice_tb.sv"]
plusargs = ["+test=small +seed=1", "+test=large +seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the flow after synthesis"

# The caches hold two grid rows, so a refill needs only the parity of the
# row that the common control bus names.
[[allow]]
what = "unread_input"
names = ["ctl_row[1]", "ctl_row[2]", "ctl_row[3]", "ctl_row[4]"]
reason = "the unit's caches hold two grid rows, so a refill reads only the row's parity, ctl_row[0]; the full row number is the control bus shared with the tiles (Urchin-BGS interface, Partition ports)"

# Splatting reads only the luma bin, L >> 7; the slice reads the whole luma
# from its own stream.
[[allow]]
what = "unread_input"
names = ["spl_luma[0]", "spl_luma[1]", "spl_luma[2]", "spl_luma[3]", "spl_luma[4]", "spl_luma[5]", "spl_luma[6]"]
reason = "splatting adds each pixel to the cells of its luma bin, L >> 7, so the low seven bits of the splat luma are not read (Urchin-BGS specification, Splat)"
