include = ["signoff/urchin_bgs.limits.toml", "signoff/urchin_bgs_bumps.toml"]
design = "designs/urchin_bgs_$rev.json"
name = "urchin_bgs-$rev"
patience = 4

# Revision base, or round with -D rev=round: the top and the unit are the
# base's in both, and round takes the round tile's views, GDS, RTL (the
# patched copy in build/rtl_round) and sign-off run. The GDS of each
# revision is the top's layout with that revision's partitions merged in,
# as make handoff writes it.
[vars]
rev = "base"

[files]
synth = "build/urchin_bgs/1_synth.v"
odb = "build/urchin_bgs/6_final.odb"
gds = "build/handoff/$rev/urchin_bgs/urchin_bgs.gds"

# the project's own budgets beside the specification's: scan ports get half
# the shift period, irq the bus budget (a fabric output on the north edge),
# and every other port, in shift too, the splat budget
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/urchin_bgs.sdc", "constraints/urchin_bgs_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urchin_bgs.sdc", "constraints/urchin_bgs_scan.sdc"]

[[macro]]
name = "bgs_tile"
lef = "build/handoff/$rev/bgs_tile/bgs_tile.lef"
gds = "build/handoff/$rev/bgs_tile/bgs_tile.gds"
lib = { slow = "build/handoff/$rev/bgs_tile/bgs_tile_SS.lib", typical = "build/handoff/$rev/bgs_tile/bgs_tile_TT.lib", fast = "build/handoff/$rev/bgs_tile/bgs_tile_FF.lib" }
report = "build/signoff/bgs_tile-$rev/report.json"

[[macro]]
name = "bgs_splat_slice"
lef = "build/handoff/base/bgs_splat_slice/bgs_splat_slice.lef"
gds = "build/handoff/base/bgs_splat_slice/bgs_splat_slice.gds"
lib = { slow = "build/handoff/base/bgs_splat_slice/bgs_splat_slice_SS.lib", typical = "build/handoff/base/bgs_splat_slice/bgs_splat_slice_TT.lib", fast = "build/handoff/base/bgs_splat_slice/bgs_splat_slice_FF.lib" }
report = "build/signoff/bgs_splat_slice-base/report.json"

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

# bus ports that the register bank does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "the slave serves single word transfers and ignores the burst type and protection (Urchin-BGS interface, Top-level ports)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and a register slave serves SEQ as NONSEQ"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has more than 16 bits, and unlisted bits ignore writes (Urchin-BGS interface, Registers)"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has more than 16 bits, and unlisted bits read as 0 (Urchin-BGS interface, Registers)"

# clock domain crossings, all in the top
[[crossing]]
scheme = "synchroniser"
from = ["accept", "acknowledge_toggle", "busy", "done_toggle", "request_toggle", "u_core_sync.g_config[*].u_sync.d"]
reason = "toggles of the start and done handshakes, and levels that the sender holds while they are read (the configuration during a start, accept and busy until the next start), each into a two-flop synchronizer (Urchin-BGS specification, Crossings)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.meta"]
reason = "the asynchronous core reset enters its two-flop synchronizer (Urchin-BGS specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_core_sync.u_fabric_reset.meta"]
reason = "the bus reset reaches the core domain through a two-flop synchronizer, so both halves of every crossing return to idle"

[[crossing]]
scheme = "reset"
from = ["g_tile_stage[0].u_ctl_stage.rst_n"]
reason = "the synchronized core reset reaches the fabric domain through a two-flop synchronizer, for STATUS.CORE_RESET and the done handshake"
