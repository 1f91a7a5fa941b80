# Urchin-BGS

Urchin-BGS is the bilateral-grid chroma solver of a mono-primary dual-camera
ISP. It splats a stream of luma, warped chroma and confidence into a
32 x 24 x 8 grid, normalizes it, smooths it by Jacobi iterations and slices
it trilinearly at every luma pixel to return 20-bit chroma. It is built in
ASAP7 at 1.0 GHz as a hierarchy of four tiles (`bgs_tile`), a
splat-and-slice unit (`bgs_splat_slice`) and the top (`urchin_bgs`), with 40
SRAM macros.

![placed tile](runs/tile_l1_place.png)

The placed tile: six banks on the west, east and south edges, the two
delay-line register files at the north centre, and the ECO region (hatched)
beside the normalizer output.

## Status

**Not signed off.** This is the trial netlist: specification, reference
model, RTL of every level, testbench, constraints, and the flow through
placement. Clock trees, routing, GDS and the full sign-off run are open, and
so is the late rounding change. The figures below come from the RTL of
commit `ba7b7bb` and the flow of commit `2c8c22b`; each row names its run
record in `runs/` or the testbench run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | placed, ideal clocks: tile -2 ps, unit -6 ps, top -16 ps WNS (functional mode) | `runs/01_trial_partitions_place.rst`, `runs/02_trial_top_place.rst` |
| fabric clock | 500 MHz, asynchronous | top placed, +629 ps WNS | `runs/02_trial_top_place.rst` |
| iteration time | about 1,600 cycles (goal at most 1,700) | 1,619 cycles | bench `+test=workload` |
| slice latency | at most 13 cycles | 11 cycles, fixed | bench `+test=workload` |
| splat overhead per grid row | goal at most 80 cycles | 0 (3,072 cycles for 3,072 pixels) | bench `+test=workload` |
| slice overhead per grid row | about 64, goal at most 80 cycles | 70.6 (4,766 cycles for 3,072 pixels) | bench `+test=workload` |
| SLVT share | at most 28% of cells | tile 8.5%, unit 7.5%, top 4.7% placed | placement reports |
| tile cells | about 22,000 placed | 26,816 placed with LANES 1 (37,897 with 2) | `runs/01_trial_partitions_place.rst` |
| unit cells | about 20,000 placed | 14,633 placed | `runs/01_trial_partitions_place.rst` |
| top cells of its own | about 10,000 | 5,190 placed | `runs/02_trial_top_place.rst` |
| tile outline | square, 52% start | 129.5 x 129.6 um, 52.0% | floorplan report |
| unit outline | 2:1, 52% start | 100.0 x 50.0 um, 52.0% | floorplan report |
| top outline | 2:1, channels at most 12 um | 581.0 x 290.5 um, channels 11.96 um | `runs/02_trial_top_place.rst` |
| mutants | 26 of 30, 14 of 20 in control | pass at every level | CI |
| hold, IR drop, DRC, LVS, overflow | see the specification | not run yet | |

Open items of this revision: clock trees, routing, GDS and the full
`signoff` run at every level; the late rounding change; the timing of
`scan_en` in the flow's own mode, which gets half a 1 ns period at each level
and misses by 284 ps at the top (neither sign-off mode times it at 1 GHz);
gate-level simulation, equivalence, crossings and coverage in CI.

`LANES` is 1: its placed tile count is the nearer to the estimate.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs the model's
self-test, checks the committed test cases against their generator, runs
`signoff run --only lock,design,bench,mutants` at every level, takes the
tile through global placement with its floorplan check and the check's
self-test, and runs `signoff run --early` on every level.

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
