# Urchin-BGS

Urchin-BGS is the bilateral-grid chroma solver of a mono-primary dual-camera
ISP. It splats a stream of luma, warped chroma and confidence into a
32 x 24 x 8 grid, normalizes it, smooths it by Jacobi iterations and slices
it trilinearly at every luma pixel to return 20-bit chroma. It is built in
ASAP7 at 1.0 GHz as a hierarchy of four tiles (`bgs_tile`), a
splat-and-slice unit (`bgs_splat_slice`) and the top (`urchin_bgs`), with 40
SRAM macros.

The design is described in `doc/specification.rst` (the specification,
with floorplan and clocking), `doc/interface.rst` (ports, registers, resets)
and `doc/design_review.rst` (the review of the plan).

## Status

Not signed off. The trial netlist is in progress: RTL, reference model,
testbench, constraints and the flow through placement.

## Test command

    make ci

This runs the model's self-test, checks the committed test cases against
their generator, runs `signoff run --only lock,design,bench` at every level,
takes the tile through global placement and runs `signoff run --early` on
every level.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `.ci/run` checks that they are present.
