# Urchin-BGS

Urchin-BGS is the bilateral-grid chroma solver of a mono-primary dual-camera
ISP. It splats a stream of luma, warped chroma and confidence into a
32 x 24 x 8 grid, normalizes it, smooths it by Jacobi iterations and slices
it trilinearly at every luma pixel to return 20-bit chroma. It is built in
ASAP7 at 1.0 GHz as a hierarchy of four tiles (`bgs_tile`), a
splat-and-slice unit (`bgs_splat_slice`) and the top (`urchin_bgs`), with 40
SRAM macros. It comes in three revisions: base; round, the late rounding
change made as a functional ECO on the routed base tile; and full, a
full-range clamp made as a metal-only ECO on the routed round tile.

![routed top](runs/top_final.png)

The routed top of the `make signoff` run at `9762468`
(`runs/18_clean_signoff.rst`), M2 to M4 from its GDS (written by
`flow/gds_image.py` under `make top-final`; the same file as that of the
layout built at `1362d1c`): the four tiles in a
row along the south edge, each with its eight SRAMs as gaps, the
splat-and-slice unit north of them at the centre with its eight caches, and
the top's own logic in the band above, with its slice and splat edge
registers beside their pins on the east and west edges.

## Where the design stands

Base and round are signed off. The requirements count the design as
signed off when one `make signoff` run, which rebuilds every level from a
clean checkout, gives SIGNOFF PASS at every level and the project's own
checks pass. `make signoff` at `9762468`, whose stage scripts, RTL,
constraints, sign-off files and make files are those of `ff916c9`, did so
in one call from an empty build folder, from 01:18 to 06:50 UTC on
2026-12-31 on 15 cores and 47 GB (`runs/18_clean_signoff.rst`, "A
fourth call from an empty folder"). It built every level from the
committed files, the round tile by its ECO on the routed base tile, and
the hand-off views of both revisions; no stage was built twice, and no
stage's output was written after the hand-off views while the top's
`--release` runs read them.

| level | revision | verdict in that run |
|---|---|---|
| `bgs_tile` | base | SIGNOFF PASS, 29 passed (`--release`) |
| `bgs_splat_slice` | both | SIGNOFF PASS, 29 passed (`--release`) |
| `bgs_tile` (`signoff/bgs_tile_round.toml`) | round | SIGNOFF PASS, 30 passed, `frozen` included (`--release`) |
| `urchin_bgs` | base | SIGNOFF PASS, 30 passed (`--release`) |
| `urchin_bgs` (`-D rev=round`) | round | SIGNOFF PASS, 30 passed (`--release`) |
| the partitions' own checks (`signoff-checks-partitions`) | base and round | passed (exit status 0), with the round ECO's `MISS clock_wiring` line (`signoff/pending`) |
| the top's own checks (`signoff-checks-top`) | base and round | passed (exit status 0): scan shift, reset X, SLVT share, channels, floorplan, flat timing met at every mode and corner in both hierarchies, the hand-off views read back |

Its final databases and netlists equal byte for byte those of the
layout built in steps at `868eda6`, `9f44e1f` and `1362d1c`
(`runs/17_top_rail_and_flat.rst`), and its GDS picture above is the same
file. That layout's `--release` runs, made outside `make`, do not count;
this run's do.

No ECO script or patch is left unused by this layout: the round and full
ECOs act on the tile, which did not change.

Figures that pass through an SRAM pin rest on the macros' typical-only
views and are estimates. The figures below are those of that run's
sign-off reports (`build/signoff/*/report.json`), the flow's reports and
its own checks, at `9762468`.

| target | specification | base | round | run |
|---|---|---|---|---|
| core clock, setup at SS | 1.0 GHz at SS, 0.63 V, 100 C | tile +5.6 ps, unit +3.7 ps, top +20.7 ps | round tile +5.6 ps, top +20.7 ps | signoff `slack` |
| core clock, hold at FF | met | tile +6.0 ps, unit +2.1 ps, top +3.0 ps | round tile +6.0 ps, top +3.0 ps | signoff `slack` |
| fabric clock | 500 MHz, asynchronous | met, port skew 7.4 ps at SS | as base | signoff `slack`, `clocks` |
| flat timing of the top | every mode and corner | met: func SS setup +4 ps, func FF hold +2 ps | met: func SS setup +4 ps, func FF hold +2 ps | `make flat-timing FLAT_REQUIRE_MET=1` |
| iteration time | about 1,600 cycles (goal at most 1,700) | 1,619 cycles | 1,619 cycles | bench `+test=workload` |
| slice latency | at most 13 cycles | 11 cycles, fixed | 11 cycles | bench `+test=workload` |
| splat overhead per grid row | goal at most 80 cycles | 0 (3,072 cycles for 3,072 pixels) | 0 | bench `+test=workload` |
| slice overhead per grid row | about 64, goal at most 80 cycles | 70.6 (4,766 cycles for 3,072 pixels) | 70.6 | bench `+test=workload` |
| cells, all levels | about 118,000 placed | 116,228 final | 116,268 final | signoff `levels` figures |
| tile cells | about 22,000 placed | 27,116 placed, 30,989 final | 31,019 final | place report, signoff |
| unit cells | about 20,000 placed | 14,565 placed, 17,282 final | as base | place report, signoff |
| top cells of its own | about 10,000 | 6,645 final | as base | signoff |
| SLVT share | at most 28% of cells | tile 5.22%, unit 6.39%, top 6.95% | not measured on the round tile's layout | `check-slvt` |
| outlines | tile square, unit and top 2:1, 52% start | tile 131.76 um square (52.23%), unit 103.14 x 51.57 um (52.02%), top 581.04 x 290.52 um with 12.0 um channels | as base | `check-floorplan`, `check-floorplan-top` |
| global-route overflow | none in any macro channel | none in any channel of the three levels, in every global route | as base | `check-channels` |
| router markers, DRC | none | 0 and 0 at every level (on the windows that the command draws) | 0 and 0 | signoff `routing`, `drc` |
| LVS | clean | clean at every level (traced, no LVS deck in the kit) | clean | signoff `lvs` |
| static IR drop | 0.8% in a partition, 2.2% at the top | tile 0.68%, unit 0.60% (overestimates, with the added macro power); top VDD 1.78%, VSS 2.06% | as base | signoff `ir` |
| port skew | at most 50 ps | tile 25.4 ps, unit 25.2 ps, top 28.5 ps | as base | signoff `clocks` |
| clock-pin slew | at most 60 ps at TT | tile 35.9 ps, unit 33.2 ps, top 21.9 ps | as base | signoff `clocks` |
| ECO | at most 300 cells added or resized, none moved over 5 um, no flop or port added, clock tree frozen | | 70 added, 18 spare gates taken, 0 resized, 40 removed, 0 moved; macros and the clock tree's cells and sinks unchanged; 16 of 871 clock nets rewired, a miss (`signoff/pending`) | `make check-eco`, signoff `frozen` |
| mutants, at the release bars | the specification's bars | tile 86.7% and 90% in control, unit 96.7% and 100%, top 100% and 90% | round tile 86.7% and 90%, top 100% and 90% | signoff `mutants` |
| coverage | 90% of lines and branches | tile 100% and 100%, unit 100% and 99.0%, top 100% and 99.8% | round tile 100% and 100%, top 100% and 99.8% | signoff `coverage` |

## Revision full (release 1.1), where it stands

Revision full rounds half up as round does and saturates at 1023 in place
of round's 64 to 960 clamp (Urchin-BGS specification, Revisions). It is
`eco/full.patch` on the round copy of the RTL, and its tile is made from
the routed round tile by a metal-only ECO (`make eco-full`,
`runs/15_full_eco.rst`). Its work stands as at `5bd9b38` and is not
continued: the full tile's sign-off fails on `routing` alone, so release
1.1 is not declared, and `make signoff` leaves full out unless
`SIGNOFF_REVISIONS="base round full"` asks for it. The full top was not
run on the top laid out since `868eda6`. What stood at `5bd9b38`, on a build
whose base and round databases were release 1.0's:

| item | result | run |
|---|---|---|
| full rule at every input value of the target cone | proved, 2^23 of 2^23 | `make check-full-cone` |
| normalizers against their frozen form | base, round and full proved (6,566 of 6,566 points each) | `make check-normalize-equiv` |
| model, cases, benches | `expect_full.hex` in every case; tile and top benches pass with `+rev=full` | `signoff ... --only bench` |
| metal-only targets | 0 cells added, removed, resized or moved; fill unchanged; 15 of 30 free spares taken (12 AO22, 3 NAND2); no flop or port added; 871 of 871 clock nets with the same wiring | `make check-eco` |
| masks changed | M1 to M5 and V1 to V4, in the tile and in the merged top; no layer below M1 | `make gds-layers-full` |
| full tile timing, vias' resistance in | setup +6 ps at SS, hold +6 ps at FF, as round; word bits +349 ps | `eco_full.rpt` |
| full tile sign-off | SIGNOFF FAIL, 28 passed: `routing` fails on 5 corner-spacing markers between new and held wires on M2 and M3 (one a clock leaf at a word register); `frozen` with `base_layers`, `drc` (40 windows), `lvs`, `equiv`, `rtl`, `slack`, `ir` and `mutants` (28 of 30, 18 of 20) pass | `signoff/bgs_tile_full.toml` |
| full top sign-off | not run on the tile above; on the tile of the change's first form every check up to `mutants` passed (`drc`, `levels` and `record` not reached) | `urchin_bgs -D rev=full` |
| full hierarchy, own checks | flat timing met at every mode and corner (func SS setup +4 ps, FF hold +2 ps), scan flush and reset X pass | `make flat-timing`, `scan-check`, `reset-x-check` |

The full tile's routing stays open: the detailed router holds corner
spacing only against wires that it may move, and the stage holds every
unchanged wire as fixed special wiring so that no clock wire changes
(`runs/15_full_eco.rst` lists the routes tried).

## Release 1.0

Release 1.0 is the commit that brings this section. Its scripts and RTL
are those of `285cdf0`, at which the release run was made
(`runs/14_release.rst`): `make signoff` from a clean checkout built every
level of both revisions to GDS, the round tile by ECO on the final base
tile, and the hand-off views, and gave

| level | revision | verdict |
|---|---|---|
| `bgs_tile` | base | SIGNOFF PASS, 29 passed |
| `bgs_splat_slice` | both | SIGNOFF PASS, 29 passed |
| `bgs_tile` (`signoff/bgs_tile_round.toml`) | round | SIGNOFF PASS, 30 passed, `frozen` included |
| `urchin_bgs` | base | SIGNOFF PASS, 30 passed |
| `urchin_bgs` (`-D rev=round`) | round | SIGNOFF PASS, 30 passed |

and every own check passed: scan shift, reset X, flat timing at every mode
and corner in both revisions, the floorplan and channel checks, the SLVT
share, the ECO's limits and the normalizer's equivalence. `make
handoff-check` reads the hand-off views of both revisions back and passes.
The run took four calls of make in one build folder, since it is longer
than a working session, and every stage ran on the scripts of `285cdf0`
(`runs/14_release.rst` says how). Its databases and netlists equal, byte
for byte, those of the working build that the earlier records measured.

Its figures are in `runs/14_release.rst`.

## Open items and limits of the figures

- CI runs the top's bench at `BGS_LANES` 2 through the design and bench
  checks alone; coverage, mutants, gate simulation and the tile's own
  testbench run with one lane only.
- The round ECO's route rewired 16 clock nets of the base tile (the roots
  and first levels of its trees), against the specification's frozen
  clock tree; cells and sinks are unchanged (`signoff/pending`, the
  `MISS clock_wiring` line of `make check-eco`).
- At the command's release bars only the design file's bench counts for
  coverage and mutants: tile and round tile 86.7% and 90% of mutants,
  unit 96.7% and 100%.
- `drc` runs the deck on the windows that the command draws and leaves out
  the rules that the kit's own blocks break. `lvs` traces metal and vias to
  the cells' pins, since the kit has no LVS deck.
- The top's unfed rail (the VDD rail of the first row above the tiles,
  below the ends of the top's M5 straps) is mended by keeping cells off
  it in the flat fix stage, not by the grid (`flow/README.rst`, Power).
- The top's last hold fix prints setup at -0.614 ns at the end of its own
  session, where a fresh session of its database reads +0.022 ns and
  sign-off +20.7 ps. In that session the worst-slack and TNS figures are
  stale (-614 ps, TNS -2,308 ps) while its path search finds no path
  under 0; the swaps alone read +22 ps. The query that leaves them stale
  was not isolated, and the stage's report line still prints that figure
  (`runs/17_top_rail_and_flat.rst`).
- The `rtl` check rests some compare points on 20,000 random cycles, not
  on a proof: the tile's 140 of 17,624 (164 in round; `u_jacobi`
  `scaled_high` bits) and the top's 5 of 4,032 (`u_sequencer.area` bits).
- In the top-level testbench's core-reset sweep, a START whose core reset
  abandons the frame before `splat_ready` rises (offsets 4 to 8) takes no
  pixel, so its response is judged by the sweep's band rule alone, not by
  a pixel at the ports.
- The remaining mutant survivors stay with their reasons
  (`runs/09_mutant_survivors.rst`): tile 3, 9, 90 and 103, and the top's
  103 and 110 on `u_jacobi.fresh_valid`.
- Any ECO route of the routed top starts with spacing markers on a clean
  database, and the passes that clear them reroute nets across the die.
  The flow's extraction leaves vias' resistance at 0. Neither stops a
  check.

The specification shares the 3% IR-drop limit as 0.8% inside a partition
and 2.2% in the top. The sign-off adds `power.macro_mw` to each SRAM's own
Liberty power, so the tile is judged with 36.3 mW of macro power against
the specification's 8.4 mW and its drop is an overestimate.

RTL freeze is declared at commit `86c7132`. Since then the RTL changed at
`59bfac1` (tile register-file write-back), `8eaf1ae` (tile read select, top
east edge), `f973a21` (round logic moved to `eco/round.patch`) and
`ce74687` (the top's start handshake across a core reset), each with its
reason in the commit. The one branch never taken, the saturation
of a slice result at 1023 in `unit_interpolate.sv`, can't be reached with
legal inputs: a solution never exceeds 16,368, and saturation needs
16,376.

The closure passes that led here, with their misses, causes and fixes,
are recorded in `runs/` (`runs/README.rst` lists them). `LANES` is 1: its
placed tile count is the nearer to the estimate.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's
self-test, checks the committed test cases against their generator, runs
the splat accumulator's block testbench, runs `signoff run --only
lock,design,bench,coverage,mutants` at the three levels side by side, runs
the top's design and bench checks with `BGS_LANES` 2, proves
the retimed RTL against its previous version and the normalizer against
its frozen form in all three revisions, applies the round and full
patches and runs the tile's design and bench checks on revisions round
and full, takes the tile through global placement with its floorplan check
and the check's self-test, runs `signoff run --early` on every level, and
runs the four-state reset check on every synthesized netlist. Each proof
and check of the project's own has a self-test on a bad input.

`make signoff` is the full run: every level to GDS with the views, the
round tile by ECO, the hand-off views, `signoff run --release` at the three
partition runs beside the own checks of `flow/README.rst` (floorplan, SLVT
share, channel overflow in every global route, scan shift, reset X, flat
timing on slack, the ECO's limits, the hand-off views read back), then at
the base and round hierarchies of the top. It passes only if every run
ends in SIGNOFF PASS and every own check passes. With
`SIGNOFF_REVISIONS="base round full"` it adds the full tile by metal-only
ECO, its checks and its runs. A new layout's figures go to
`runs/signoff.csv` first, by `make signoff-record`, since the command
compares a `--release` run with that record and writes none itself. The
run took 5 h 32 min in one call on 15 cores and 47 GB
(`runs/18_clean_signoff.rst`); a second call
in the same build folder goes on from the stages that are built. `make handoff` writes the hand-off views of every
level and revision, and `make handoff-check` reads them back (Urchin-BGS
integration notes).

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
