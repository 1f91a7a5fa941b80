# Urchin-BGS

Urchin-BGS is the bilateral-grid chroma solver of a mono-primary dual-camera
ISP. It splats a stream of luma, warped chroma and confidence into a
32 x 24 x 8 grid, normalizes it, smooths it by Jacobi iterations and slices
it trilinearly at every luma pixel to return 20-bit chroma. It is built in
ASAP7 at 1.0 GHz as a hierarchy of four tiles (`bgs_tile`), a
splat-and-slice unit (`bgs_splat_slice`) and the top (`urchin_bgs`), with 40
SRAM macros.

![placed tile](runs/tile_l1_place.png)

The placed tile (trial netlist): six banks on the west, east and south
edges, the two delay-line register files at the north centre, and the ECO
region (hatched) beside the normalizer output.

## Status

**Not signed off.** The first full pass (clock trees, routing, GDS and
sign-off at every level) is under way and not complete. The flow now runs
every stage to GDS (`make final`, `make views`, `make top-*`, and
`make signoff` for all levels with the own checks), but in this revision:

- the unit is routed with no router marker, repaired and streamed to GDS,
  and `signoff run` has judged it in three parts: four misses (hold by
  3 ps, port skew by 4 ps, 11 unread inputs not yet listed, IR drop 0.60%
  against 0.5%) stand in `signoff/pending`; DRC and LVS pass, and gatesim
  and rtl were not run (`runs/03_first_full_pass.rst`);
- the tile is routed and repaired on the routed database: 4 router
  markers, setup -193 ps at SS and hold +5 ps at FF in its final report,
  33,024 cells; its GDS and `signoff run` are not on record;
- the top is placed, but its clock tree is not built: both attempts so far
  missed badly at the partition boundary;
- flat timing and the whole `signoff run` at the tile and the top have not
  run.

![routed unit](runs/unit_final.png)

The routed splat-and-slice unit: the two stacks of four cache SRAMs with
their channel, the splat logic on the west and the slice interpolator
around the stacks.

RTL freeze is declared at commit `86c7132` (the rounding revision under
`BGS_ROUND`, after the slice FIFO change of `10c403f`). Coverage, measured
by `signoff run --only coverage` and now part of CI: tile 100% lines and
100% branches, unit 100% and 99.0%, top 100% and 99.8% (the one branch
never taken is the saturation of a slice result at 1023, in
`unit_interpolate.sv`).

Figures below name their run: the bench, the run records in `runs/`, or the
stage reports under `build/`, from the flow of commit `fa7871a`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | unit routed: setup met at SS, hold -3 ps at FF (signoff); tile -193 ps in its final report; top -12 ps placed | `runs/03_first_full_pass.rst` |
| fabric clock | 500 MHz, asynchronous | top placed, +629 ps | `runs/02_trial_top_place.rst` |
| iteration time | about 1,600 cycles (goal at most 1,700) | 1,619 cycles | bench `+test=workload` |
| slice latency | at most 13 cycles | 11 cycles, fixed | bench `+test=workload` |
| splat overhead per grid row | goal at most 80 cycles | 0 (3,072 cycles for 3,072 pixels) | bench `+test=workload` |
| slice overhead per grid row | about 64, goal at most 80 cycles | 70.6 (4,766 cycles for 3,072 pixels) | bench `+test=workload` |
| SLVT share | at most 28% of cells | tile 8.4%, unit 7.1%, top 2.0% placed | placement reports |
| tile cells | about 22,000 placed | 26,643 placed, 31,225 after the clock tree and 3,804 hold buffers | `runs/03_first_full_pass.rst` |
| unit cells | about 20,000 placed | 14,648 placed, 16,133 after the clock tree and 1,393 hold buffers | `runs/03_first_full_pass.rst` |
| top cells of its own | about 10,000 | 4,751 placed | `runs/03_first_full_pass.rst` |
| tile outline | square, 52% start | 131.76 x 131.76 um die, 52.0% | floorplan report |
| unit outline | 2:1, 52% start | 103.14 x 51.57 um die, 52.0% | floorplan report |
| top outline | 2:1, channels at most 12 um | 581.0 x 290.5 um, channels 11.96 um | `check-floorplan-top` on the placed top |
| global-route overflow | none in any macro channel | none in the unit's four channels (`check-channels`) or anywhere in the tile | `check-channels`, global-route logs |
| mutants | 26 of 30, 14 of 20 in control | pass at every level | CI |
| coverage | 90% of lines and branches | see above | CI |
| IR drop | 0.5% in a partition | unit 0.60% VDD, 0.56% VSS | signoff `ir` |
| LVS | clean | unit clean (metal and vias traced to the cell pins) | signoff `lvs` |
| DRC | clean | unit clean | signoff `drc` |

Open items: the top's clock tree and the balance of its partition pins;
the tile's clock skew (190 ps between its earliest and latest registers);
the tile's GDS and the top's routing and GDS; views from the routed
partitions; the whole `signoff run` at the tile and the top, and the rest
of the unit's; the unit's four misses; flat timing; the trial of the
rounding change on the routed tile.

`LANES` is 1: its placed tile count is the nearer to the estimate.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's
self-test, checks the committed test cases against their generator, runs
`signoff run --only lock,design,bench,coverage,mutants` at every level,
takes the tile through global placement with its floorplan check and the
check's self-test, runs `signoff run --early` on every level, and runs the
four-state reset check on every synthesized netlist and its self-test.

`make signoff` is the full run: every level to GDS, the views, `signoff
run` at every level, and the own checks of `flow/README.rst` (floorplan,
SLVT share, channel overflow, scan shift, reset X, flat timing).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file: `common/`, `tile/`, `unit/`, `top/`, and simulation models of the macros in `models/` |
| `tb/` | the top-level testbench; `tb/cells/` a clock-gate model for the project's own simulations |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated test cases; `tests/ci.sh` |
| `constraints/` | SDC for each level, with scan ports in a second file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `designs/`, `signoff/` | sign-off configurations; the `*.limits.toml` are the specification's locked limits |
| `runs/` | run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, and Python 3 with numpy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
