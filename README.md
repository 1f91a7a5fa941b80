# Urchin-BGS

Urchin-BGS is the bilateral-grid chroma solver of a mono-primary dual-camera
ISP. It splats a stream of luma, warped chroma and confidence into a
32 x 24 x 8 grid, normalizes it, smooths it by Jacobi iterations and slices
it trilinearly at every luma pixel to return 20-bit chroma. It is built in
ASAP7 at 1.0 GHz as a hierarchy of four tiles (`bgs_tile`), a
splat-and-slice unit (`bgs_splat_slice`) and the top (`urchin_bgs`), with 40
SRAM macros.

![routed top](runs/top_final.png)

The routed top, M2 to M4 from its GDS: the four tiles in a row along the
south edge, each with its eight SRAMs as gaps, the splat-and-slice unit
north of them at the centre with its eight caches, and the top's own logic
in the band above, with its slice and splat edge registers beside their
pins on the east and west edges.

## Status

**Every level of both revisions gives SIGNOFF PASS on record, on the tops of `393747b` (base) and `4b19f2a` (round); on those tops flat timing, an own check, misses one hold path by 0.4 ps in the round hierarchy. The top's flow has since closed that path (`037b2c3`, `0a3758e`), but no sign-off verdict on the top that it now builds is on record, and the release run from a clean checkout has not ended.** Both partitions and the round tile give SIGNOFF PASS, and so do both hierarchies on the top of `4b19f2a`: `urchin_bgs` (29 passed, `drc` and `levels` included) and `urchin_bgs` with `-D rev=round` (29 passed). The partitions' figures come from the fix-stage pass
(`runs/10_fix_stage.rst`): the tile and the unit built with the scripts and
RTL of commit `517ef90`, each judged by a full `signoff run --record`. The
top's come from the last two passes (`runs/11_top_closure.rst`,
`runs/12_flat_port_paths.rst`): built by `make top-final` at commit
`4b19f2a` on the partitions' final views and judged in both revisions
(`signoff run signoff/urchin_bgs.toml --record`, and with `-D rev=round`),
then rebuilt at `393747b` with the flat fix stage and judged in base.

| level | cells | setup WNS SS | hold WNS FF | verdict | misses on the pending list |
|---|---|---|---|---|---|
| `bgs_tile` | 30,989 | +6 ps | +6 ps | PASS (28 passed) | none |
| `bgs_splat_slice` | 17,282 | +3.7 ps | +2.1 ps | PASS (28 passed) | none |
| `urchin_bgs` (top built at `393747b`, with the flat fix stage) | 6,746 own | +21 ps | +0.8 ps | PASS (29 passed; `levels` reads the base tile's and the unit's runs; the top of `4b19f2a` also passed, with +18 ps) | none |
| `bgs_tile_round` (revision round, ECO on the final base tile) | 31,019 | +5.6 ps | +6.0 ps | PASS (29 passed) | none |
| `urchin_bgs`, revision round (top of `4b19f2a`) | 6,746 own | +18 ps | +0.8 ps | PASS (29 passed; `levels` reads the round tile's and the unit's runs) | none |

Closed in this pass, at the top: port skew (55 ps in the second pass; now
the port registers lie within 17 ps of their clock's mean on the flow's
extraction), setup on the east edge's inputs (-24 ps in the second pass,
-52 and -38 ps on this pass's routed databases before the fixes below), the
router markers that the diagnostic run's routed repair left, and the
inputs' hold at FF that sign-off reads differently from the flow (-4.9 ps
on this pass's first full run). The top's configuration now reads each
partition's run through a `report` entry, for `levels`, which passes in
both revisions. The top's flow gained: a balance of
`fabric_clk`'s own tree and a check of its port registers as one group per
clock at the tree stage; 2 ps instead of 10 of hold on the placement
estimates, since the tree stage's hold buffers sat on `slice_in_valid`'s
net; a routed repair of its own (`flow/top_repair.tcl`) that moves only new
and resized cells, puts the east edge's capture registers behind delay
cells within port skew, and repairs hold within setup; and a last stage
(`flow/top_hold.tcl`) that reads the inputs' hold as sign-off does, one
session a corner and mode with the vias' resistance, and mends it by
threshold swaps.

Revision round: `make eco-round` on the final base tile added 70 cells,
removed 40, moved none and rerouted 162 nets; `make check-eco` passes
every limit of the late change, and the round tile gives SIGNOFF PASS (29
checks, `frozen` included). The round hierarchy is the same top and unit
with the round tile's views, GDS and record. On the final top, both hierarchies pass scan shift (12 chains, 1,018 top flops) and reset X; the top passes its floorplan check, channel overflow (no congested gcell) and SLVT share (5.77%). Flat timing, every mode and corner: base func SS setup -3 ps (2 endpoints, `slice_out_ready` into the east FIFO, timed against the flat mean, whose reference register lies inside the unit), hold met; round func SS setup and FF hold each under 0.5 ps short on one endpoint; shift met in both.

Since then the top's last fix stage also reads the port paths as flat timing does (`flow/top_flat.tcl`, `runs/12_flat_port_paths.rst`): two east-edge registers went to SLVT, and flat timing of that top meets every mode and corner in base (func SS setup +0.5 ps) and all but one hold path in round (`scan_in[2]` at FF, -0.4 ps). On that top (built at `393747b`) the base hierarchy again gives SIGNOFF PASS (29 passed, setup +21.3 ps at SS, hold +0.8 ps at FF, `drc` on 354 windows); the round hierarchy's full run on it was stopped by the kernel for lack of memory beside the base run, and two partial runs (`--only`, not recorded) passed every check they ran but `drc`, `mutants` and `coverage`, which they left out (`runs/12_flat_port_paths.rst`), so the round verdict on record remains that of the top of `4b19f2a`, which differs by the two threshold swaps.

Since then (`runs/13_flat_hold_delay_cell.rst`): the flat fix stage puts
a delay cell on `scan_in[2]` (`037b2c3`); its ECO route cleared its 68
markers in six passes, and flat timing of that top meets every mode and
corner in both revisions (round func FF hold +2 ps, was -0.4). But the
route also moved a clock trunk, and the base hierarchy's sign-off of that
top failed hold by 1.3 ps at FF on `slice_in_valid` into
`u_east_edge.pixels_left[7]` (28 other checks passed, `drc` included; the
run is not kept in `runs/signoff.csv`). The top's flow now reads the
inputs' hold as sign-off does once more after that route and mends it by
threshold swaps, the capture register's clock buffer included
(`0a3758e`). The top that `make top-final` builds at `0a3758e` reads
+0.26 ps on that path as sign-off reads it, every other input path 3 ps
or more; flat timing meets every mode and corner in both revisions; scan
shift, reset X, SLVT share (5.825%), the top's floorplan and channel
checks pass in both hierarchies. On that top the round hierarchy gives
**SIGNOFF PASS urchin_bgs-round: 29 passed** (`signoff run --record`,
rows in `runs/signoff.csv`, `runs/13_flat_hold_delay_cell.rst`); the base
hierarchy's run on it is not made yet.

Open: sign-off of the base hierarchy on the top of `0a3758e`; the release
(`make signoff` from a clean checkout, in a build folder of its own: both
partitions and the round tile are built, and the top's flow was in its
routed repair when these figures were written). What that run has built
so far equals the working build that the figures above come from: the
final netlists and databases of the tile, the round tile and the unit,
their SS and FF Liberty views (but for lines naming a date), and the top's synthesized netlist are the
same byte for byte (compared with `md5sum` and `cmp`), and the top's
detailed route ended with the same wire length (164,383 um) and no
marker. The GDS files differ in their bytes; their shapes were not
compared. The tile's four remaining mutant survivors stay with their
reasons (`runs/09_mutant_survivors.rst`). The top's own mutant run leaves two survivors in the tile's Jacobi stream (103 and 110, both on `u_jacobi.fresh_valid`, in the control class) in both revisions; the check passes at its bar, and traces of five top-level tests show that neither changes a stored word, a refill word or a `ctl_done` (`runs/09_mutant_survivors.rst`, Top-level survivors).

The specification shares the 3% IR-drop limit as 0.8% inside a partition
and 2.2% in the top. The sign-off adds `power.macro_mw` to each SRAM's own
Liberty power, so the tile is judged with 36.3 mW of macro power against
the specification's 8.4 mW and its drop is an overestimate; at that power
both partitions pass (tile 0.68%, unit 0.60%).

RTL freeze is declared at commit `86c7132`. Since then the RTL changed at
`59bfac1` (tile register-file write-back), `8eaf1ae` (tile read select, top
east edge) and `f973a21` (round logic moved to `eco/round.patch`), each
with its reason in the commit. Coverage, measured by `signoff run --only
coverage` and part of CI: tile 100% lines and 100% branches, unit 100% and 99.0%, top 100% and
99.8%. The one branch never taken, the saturation of a slice result at
1023 in `unit_interpolate.sv`, can't be reached with legal inputs: a
solution never exceeds 16,368, and saturation needs 16,376.

Figures below name their run. The sign-off figures are the full `signoff
run --record` of each level (the rows in `runs/signoff.csv`): the tile's,
the unit's and the round tile's on the final databases of the flow at
commit `517ef90`; the top's from the runs on the top of `4b19f2a` (both
revisions; round's rows in `runs/signoff.csv`) and on the top built at
`393747b` (base; base's rows). Figures that pass through an SRAM
pin rest on the macros' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +6 ps, hold +6 ps; unit setup +3.7 ps, hold +2.1 ps at FF; top setup +21 ps at SS, hold +0.8 ps at FF (base, top of `393747b`; round on the top of `4b19f2a`: +18 ps, +0.8 ps) | signoff `slack` |
| fabric clock | 500 MHz, asynchronous | top met (this pass) | signoff `slack` |
| iteration time | about 1,600 cycles (goal at most 1,700) | 1,619 cycles | bench `+test=workload` |
| slice latency | at most 13 cycles | 11 cycles, fixed | bench `+test=workload` |
| splat overhead per grid row | goal at most 80 cycles | 0 (3,072 cycles for 3,072 pixels) | bench `+test=workload` |
| slice overhead per grid row | about 64, goal at most 80 cycles | 70.6 (4,766 cycles for 3,072 pixels) | bench `+test=workload` |
| SLVT share | at most 28% of cells | tile 5.2%, unit 6.4%, top 5.77% | final report of each level |
| tile cells | about 22,000 placed | 27,116 placed, 30,989 final | `runs/07_closure_pass.rst`, `runs/10_fix_stage.rst` |
| unit cells | about 20,000 placed | 14,565 placed, 17,282 final | `runs/10_fix_stage.rst` |
| top cells of its own | about 10,000 | 6,746 final (this pass) | `runs/11_top_closure.rst` |
| tile outline | square, 52% start | 131.76 x 131.76 um die (frozen), 52.2% at the floorplan | floorplan report of the tile |
| unit outline | 2:1, 52% start | 103.14 x 51.57 um die (frozen), 52.0% at the floorplan | floorplan report of the unit |
| top outline | 2:1, channels at most 12 um | 581.04 x 290.52 um (frozen), channels 12.0 um | `check-floorplan-top`, this pass |
| global-route overflow | none in any macro channel | tile: none in its four channels (closure pass); top: none (this pass); unit as before | `check-channels` |
| port skew | at most 50 ps | tile 25 ps, unit 25 ps; top passes (this pass; flow extraction: port registers within 17 ps of the mean at SS) | signoff `clocks` |
| clock-pin slew | at most 60 ps at TT | tile 36 ps, unit 33 ps, top passes (this pass) | signoff `clocks` |
| ECO (revision round) | at most 300 cells added or resized, none moved over 5 um | 70 added, 0 resized, 40 removed, 0 moved, 162 nets rerouted, no flop or port added | `make check-eco`, signoff `frozen` |
| mutants | 26 of 30, 14 of 20 in control | pass at every level; tile 28 of 30 and 18 of 20, with its own bench; unit 96.7% and 100% in control; the survivors and their reasons in `runs/09_mutant_survivors.rst` | signoff `mutants` |
| coverage | 90% of lines and branches | see above | CI |
| IR drop | 0.8% in a partition, 2.2% at the top | tile 0.68%, unit 0.60%, both with the added macro power, so overestimates; top 1.78% on VDD and 2.06% on VSS, fed at the bumps (both revisions' runs of this pass) | signoff `ir` |
| LVS | clean | tile and unit clean (fix-stage pass), top clean (both revisions' runs of this pass) | signoff `lvs` |
| DRC | clean | tile and unit clean (fix-stage pass, on the windows that the command draws); top clean in both revisions (354 of 1,770 windows each) | signoff `drc` |
| flat timing | every mode and corner | top of `4b19f2a`: base func SS setup -3 ps (2 endpoints), round under 0.5 ps short at func SS setup and FF hold; with the flat fix stage: base met everywhere (func SS setup +0.5 ps), round met but for func FF hold on `scan_in[2]`, -0.4 ps; shift met; top of `037b2c3` (one delay cell): met at every mode and corner in both revisions (func SS setup +4 ps, func FF hold +2 ps) | `make flat-timing`, `runs/12_flat_port_paths.rst`, `runs/13_flat_hold_delay_cell.rst` |

Open items: sign-off of both hierarchies on the top of `0a3758e`, whose
flow closes flat timing's last hold miss (on the tops with verdicts on
record it stays, an own check's miss, so `signoff/pending`, which takes
only the command's checks, does not list it); the release run from a
clean checkout; a tile-level bench that can see clock-gate enables, which
would kill the tile's remaining mutant survivors.

`LANES` is 1: its placed tile count is the nearer to the estimate.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's
self-test, checks the committed test cases against their generator, runs
the splat accumulator's block testbench, runs `signoff run --only
lock,design,bench,coverage,mutants` at the three levels side by side, proves
the retimed RTL against its previous version and the normalizer against
its frozen form, applies the round patch and runs the bench on revision
round, takes the tile through global placement with its floorplan check
and the check's self-test, runs `signoff run --early` on every level, and
runs the four-state reset check on every synthesized netlist. Each proof
and check of the project's own has a self-test on a bad input.

`make signoff` is the full run: every level to GDS with the views, the
round tile by ECO, `signoff run` at every level and on the round tile, and
the own checks of `flow/README.rst` (floorplan, SLVT share, channel
overflow, scan shift, reset X, flat timing, the ECO's limits). `make
handoff` writes the hand-off views of every level and revision, and `make
handoff-check` reads them back (Urchin-BGS integration notes).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file: `common/`, `tile/`, `unit/`, `top/`, and simulation models of the macros in `models/` |
| `tb/` | the top-level testbench; `tb/cells/` a clock-gate model for the project's own simulations |
| `model/` | the reference model, its self-test and the case generator |
| `tests/` | generated test cases (`cases/`), block benches of the splat accumulator, the tile and the unit, RTL equivalence proofs, `ci.sh` |
| `eco/` | the late rounding change as a patch of the RTL |
| `constraints/` | SDC for each level, with scan ports in a second file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `designs/`, `signoff/` | sign-off configurations; the `*.limits.toml` are the specification's locked limits |
| `runs/` | run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, and Python 3 with numpy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
