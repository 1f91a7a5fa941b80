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

**Not signed off.** Every level is routed and streamed to GDS, and `signoff
run --record` has judged every level in full in both modes. Each says
SIGNOFF OPEN: every miss stands in `signoff/pending` with its figure (rows
of `runs/signoff.csv`). Flat timing and the own checks have run on the
final databases of every level.

This is the second pass (`runs/06_second_pass.rst`): the tile's clock gates
hang four tree levels up, the top has a power grid sized for its bumps, and
the top's clock tree gives early registers beside clock gates a delay of
their own. The unit is the first pass's.

| level | cells | setup WNS SS | hold WNS FF | verdict | misses on the pending list |
|---|---|---|---|---|---|
| `bgs_splat_slice` | 16,898 | met | -3 ps | OPEN | hold 3 ps on one scan path, port skew 54 ps against 50 |
| `bgs_tile` | 30,668 | -88 ps | +3 ps | OPEN | setup, port skew 71 ps at SS, 22 slew pins, 3 router markers |
| `urchin_bgs` | 7,414 own | -24 ps | met | OPEN | setup on `slice_in_valid` into the east edge, port skew 55 ps, levels |

The specification shares the 3% IR-drop limit as 0.8% inside a partition
and 2.2% in the top. The sign-off adds `power.macro_mw` to each SRAM's own
Liberty power, so the tile is judged with 36.3 mW of macro power against
the specification's 8.4 mW and its drop is an overestimate; at that power
both partitions pass (`signoff run --only ir` on the second-pass databases).
The top's `levels` check fails while the partitions are OPEN.

RTL freeze is declared at commit `86c7132` (the rounding revision under
`BGS_ROUND`, after the slice FIFO change of `10c403f`); no RTL has changed
since. Coverage, measured by `signoff run --only coverage` and part of CI:
tile 100% lines and 100% branches, unit 100% and 99.0%, top 100% and
99.8%. The one branch never taken, the saturation of a slice result at
1023 in `unit_interpolate.sv`, can't be reached with legal inputs: a
solution never exceeds 16,368, and saturation needs 16,376.

Figures below name their run. The sign-off figures are the full `signoff
run --record` of each level (the rows in `runs/signoff.csv`): the unit's on
the final database of commit `6bda5dd`'s flow, the tile's and the top's on
the final databases of this commit's flow.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | unit setup met, hold -3 ps at FF; tile -88 ps; top -24 ps (`slice_in_valid` into the east edge), hold met | signoff `slack` |
| fabric clock | 500 MHz, asynchronous | top met | signoff `slack` |
| iteration time | about 1,600 cycles (goal at most 1,700) | 1,619 cycles | bench `+test=workload` |
| slice latency | at most 13 cycles | 11 cycles, fixed | bench `+test=workload` |
| splat overhead per grid row | goal at most 80 cycles | 0 (3,072 cycles for 3,072 pixels) | bench `+test=workload` |
| slice overhead per grid row | about 64, goal at most 80 cycles | 70.6 (4,766 cycles for 3,072 pixels) | bench `+test=workload` |
| SLVT share | at most 28% of cells | tile 7.4%, unit 6.7%, top 5.5% | `check-slvt` on the final databases |
| tile cells | about 22,000 placed | 26,643 placed, 30,668 final | `runs/06_second_pass.rst` |
| unit cells | about 20,000 placed | 14,648 placed, 16,898 final | `runs/03_first_full_pass.rst` |
| top cells of its own | about 10,000 | 7,414 final | `runs/06_second_pass.rst` |
| tile outline | square, 52% start | 131.76 x 131.76 um die, 52.0% | `check-floorplan` on the final tile |
| unit outline | 2:1, 52% start | 103.14 x 51.57 um die, 52.0% | `check-floorplan` on the final unit |
| top outline | 2:1, channels at most 12 um | 581.0 x 290.5 um, channels 12.0 um | `check-floorplan-top` on the final top |
| global-route overflow | none in any macro channel | none in the unit's and the tile's four channels, none in the top's three tile channels | `check-channels` |
| port skew | at most 50 ps | unit 54 ps, tile 71 ps, top 55 ps at SS | signoff `clocks` |
| mutants | 26 of 30, 14 of 20 in control | pass at every level; 10 survivors left, each with its reason in `runs/05_top_clock_and_signoff.rst` | signoff `mutants` |
| coverage | 90% of lines and branches | see above | CI |
| IR drop | 0.8% in a partition, 2.2% at the top | unit 0.60%, tile 0.68% (both with the added macro power, so overestimates); top 1.76% on VDD and 2.03% on VSS, fed at 105 bumps | signoff `ir` |
| LVS | clean | unit, tile and top clean | signoff `lvs` |
| DRC | clean | unit and tile clean; top clean (354 of 1,770 windows, drawn by the command) | signoff `drc` |
| flat timing | every mode and corner | func SS -88 ps (the tile's own path), TT and FF setup met; hold -3 ps at FF in func (the unit's own miss), -4 ps in shift at SS and FF (top scan inputs) | `make flat-timing` |

Open items: the tile's setup miss, port skew and slew pins, and its three
router markers at `u_bank5` and `u_rf1`; the unit's hold and port skew; the top's setup on `slice_in_valid`
and its port skew; the shift-mode hold misses of 4 ps that only flat timing
shows, at the top's scan inputs; the repair on placement estimates at
global route, which made the top worse again (-65 to -91 ps); a tile-level
bench that can see clock-gate enables, which would kill six of the tile's
mutant survivors.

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
