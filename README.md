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

**Not signed off.** This is the closure pass (`runs/07_closure_pass.rst`).
The tile was rebuilt from synthesis to GDS on the RTL and scripts of this
commit and judged again by a full `signoff run --record`. The unit was
rebuilt too, but its routed repair placed 188 hold buffers on input paths
around a congested channel and its final database misses setup by 262 ps,
so it was not taken and its figures are still the first pass's. The top was not rebuilt in this pass, so its
figures are those of the second pass (`runs/06_second_pass.rst`, commit
`480c9be`), made on the partitions' earlier views. Every miss stands in
`signoff/pending` with its figure.

| level | cells | setup WNS SS | hold WNS FF | verdict | misses on the pending list |
|---|---|---|---|---|---|
| `bgs_splat_slice` (first pass on record) | 16,898 | met | -3 ps | OPEN | hold 3 ps on one scan path, port skew 54 ps (first pass) |
| `bgs_tile` | 30,989 | +6 ps | +6 ps | OPEN (27 passed) | 6 pins over the slew limit (worst 0.360 ns) |
| `urchin_bgs` (second pass) | 7,414 own | -24 ps | met | OPEN | setup on `slice_in_valid`, port skew 55 ps, levels |

Closed in this pass: the tile's setup (-88 ps, now +6 ps), its port skew
(71 ps, now within 25 ps of the mean at SS), its router markers (3, now
none) and most of its slew pins (22, now 6). The RTL changed
after freeze in three places, each for a miss in a report and each with a
review in `doc/design_review.rst`: the tile's register files are written
from a register with a third forwarded sum, the tile's bank read select is
one-hot in four copies, and the top's east edge takes `slice_in_valid` in
the last select of its pixel counter. The round logic moved out of the
frozen RTL into `eco/round.patch`.

Open: the tile's 6 slew pins (the routed repair reads the parasitics from
before its own rerouting); the unit, whose balanced tree clocks its port
registers at the mean so that every input needs hold buffers (its
first-pass misses stand); the top, to be built again on the new partition views (its east
edge change and the flow changes of this pass have not been through
layout at the top); revision round on the new base tile (`make eco-round`
ran only on the second-pass tile, `runs/08_eco_round_stage.rst`); the
hand-off views of the new databases; flat timing, scan shift and reset X
on the new netlists. The tile's four remaining mutant survivors stay with
their reasons (`runs/09_mutant_survivors.rst`).

The specification shares the 3% IR-drop limit as 0.8% inside a partition
and 2.2% in the top. The sign-off adds `power.macro_mw` to each SRAM's own
Liberty power, so the tile is judged with 36.3 mW of macro power against
the specification's 8.4 mW and its drop is an overestimate; at that power
both partitions pass (`signoff run --only ir` on the second-pass databases).
The top's `levels` check fails while the partitions are OPEN.

RTL freeze is declared at commit `86c7132`. Since then the RTL changed at
`59bfac1` (tile register-file write-back), `8eaf1ae` (tile read select, top
east edge) and `f973a21` (round logic moved to `eco/round.patch`), each
with its reason in the commit. Coverage, measured by `signoff run --only
coverage` and part of CI: tile 100% lines and 100% branches, unit 100% and 99.0%, top 100% and
99.8%. The one branch never taken, the saturation of a slice result at
1023 in `unit_interpolate.sv`, can't be reached with legal inputs: a
solution never exceeds 16,368, and saturation needs 16,376.

Figures below name their run. The sign-off figures are the full `signoff
run --record` of each level (the rows in `runs/signoff.csv`): the tile's on
the final database of the flow at commit `3e6889c` (the scripts and RTL of
this commit), the top's on the second pass's (`480c9be`), the unit's on
the first pass's (`6bda5dd`).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | tile setup +6 ps, hold +6 ps; unit (first pass) met, hold -3 ps at FF; top (second pass) -24 ps (`slice_in_valid` into the east edge), hold met | signoff `slack` |
| fabric clock | 500 MHz, asynchronous | top met | signoff `slack` |
| iteration time | about 1,600 cycles (goal at most 1,700) | 1,619 cycles | bench `+test=workload` |
| slice latency | at most 13 cycles | 11 cycles, fixed | bench `+test=workload` |
| splat overhead per grid row | goal at most 80 cycles | 0 (3,072 cycles for 3,072 pixels) | bench `+test=workload` |
| slice overhead per grid row | about 64, goal at most 80 cycles | 70.6 (4,766 cycles for 3,072 pixels) | bench `+test=workload` |
| SLVT share | at most 28% of cells | tile 5.2%, unit (first pass) 6.7%, top (second pass) 5.5% | final report of each level |
| tile cells | about 22,000 placed | 27,116 placed, 30,989 final | `runs/07_closure_pass.rst` |
| unit cells | about 20,000 placed | 14,565 placed (this pass), 16,898 final (first pass) | `runs/07_closure_pass.rst`, `runs/03_first_full_pass.rst` |
| top cells of its own | about 10,000 | 7,414 final | `runs/06_second_pass.rst` |
| tile outline | square, 52% start | 131.76 x 131.76 um die (frozen), 52.2% at the floorplan | floorplan report of the tile |
| unit outline | 2:1, 52% start | 103.14 x 51.57 um die (frozen), 52.0% at the floorplan | floorplan report of the unit |
| top outline | 2:1, channels at most 12 um | 581.0 x 290.5 um, channels 12.0 um | `check-floorplan-top` on the final top |
| global-route overflow | none in any macro channel | tile: none in its four channels (this pass); unit and top as before | `check-channels` |
| port skew | at most 50 ps | tile 25 ps, unit (first pass) 54 ps, top (second pass) 55 ps at SS | signoff `clocks` |
| mutants | 26 of 30, 14 of 20 in control | pass at every level; tile 28 of 30 and 18 of 20, with its own bench; the survivors and their reasons in `runs/09_mutant_survivors.rst` | signoff `mutants` |
| coverage | 90% of lines and branches | see above | CI |
| IR drop | 0.8% in a partition, 2.2% at the top | tile 0.68% (this pass), unit 0.60% (first pass), both with the added macro power, so overestimates; top 1.76% on VDD and 2.03% on VSS, fed at 105 bumps (second pass) | signoff `ir` |
| LVS | clean | tile clean (this pass), unit and top clean (earlier passes) | signoff `lvs` |
| DRC | clean | tile clean (this pass); unit clean (first pass); top clean (354 of 1,770 windows, drawn by the command, second pass) | signoff `drc` |
| flat timing | every mode and corner | not run in this pass; second pass: func SS -88 ps (the tile's own path, now closed), hold -3 ps at FF (the unit's), -4 ps in shift at the top's scan inputs | `make flat-timing` |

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
