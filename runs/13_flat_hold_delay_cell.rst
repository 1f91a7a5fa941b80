A delay cell for the last flat-timing hold path, and the hold it cost
====================================================================

On the top built at ``393747b`` flat timing met every mode and corner in
the base hierarchy, and missed one hold path in the round hierarchy: func
mode at FF, ``scan_in[2]`` into ``u_tile1``'s scan chain at
``bank_read_data[322]``, -0.4 ps (``runs/12_flat_port_paths.rst``). The
path's one top cell, the input buffer ``input4038``, was RVT already. Its
cause is the flat reference of the port budget, a register of ``u_tile1``'s
Jacobi clock at 270 ps against the capture register's 338 ps at FF.

The route that the delay cell needs
-----------------------------------

The last pass tried one BUFx2 on that net twice and stopped both ECO
routes in their second pass with 68 markers (41 M1, 27 M2 metal spacing);
a route of the same database with no edit gave the same counts at the same
points. The top's routed repair and first fix stage had met more markers
after their first passes (1,342 and 990) and cleared them only in the
passes after the third. The fix stage now inserts up to two delay cells a
path (``delay_cells_max 2`` in ``flow/top_flat.tcl``) and routes them with
the top's usual ten passes.

``make top-fix`` at ``037b2c3`` (12 threads), the router's passes on
``5_6_fix``:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - time
   * - 0
     - 68
     - 21 min
   * - 1
     - 68
     - 23 min
   * - 2
     - 68
     - 4 min
   * - 3 (guides tiles)
     - 2
     - 4 min
   * - 4 (guides tiles)
     - 2
     - 5 s
   * - 5 (stubborn tiles)
     - 0
     -

The stage took 3,770 s. Its report (``build/urchin_bgs/5_6_fix.rpt``)::

    flat port paths    5 listed under 2 ps, 3 distinct (12 lists)
      setup slice_out_ready to u_east_edge.u_fifo.read_pointer[3]$_SDFFE_PN0P_/D: 3.24 of 4.74 ps
      setup slice_out_ready to u_east_edge.credits[2]$_SDFFE_PN1P_/D: 3.42 of 2.01 ps
      hold scan_in[2] to u_tile1/bank_read_data[322]$_DFF_P_/SI: 10.11 of 2.43 ps, 1 delay cells
    cells swapped      2 to another flavour (u_east_edge.u_fifo.read_pointer[3]$_SDFFE_PN0P_, u_east_edge.credits[2]$_SDFFE_PN1P_)
    delay cells        1 (flat_hold_05447), cells changed 1, nets rerouted 2
    router violations  0

``flat_hold_05447`` (BUFx2, RVT) sits at (172.58, 1.35) um, one row above
the input buffer, and was legalized 0.3 um with every other cell locked.
It leaves 227 ps of setup on the path. The same two threshold swaps as in
the last pass were made again.

Results
-------

Final report of the top: 6,747 cells (one more), setup +4 ps at SS and
hold +8 ps at FF in the flow's reading, SLVT 5.80% (391 cells).

Flat timing of the final top (``make flat-timing``, both revisions), worst
slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base setup
     - base hold
     - round setup
     - round hold
   * - func SS
     - +0.004
     - +0.017
     - +0.004
     - +0.015
   * - func TT
     - +0.095
     - +0.010
     - +0.094
     - +0.010
   * - func FF
     - +0.139
     - +0.002
     - +0.140
     - +0.002
   * - shift SS
     - +4.561
     - +0.025
     - +4.560
     - +0.025
   * - shift TT
     - +4.660
     - +0.017
     - +4.660
     - +0.017
   * - shift FF
     - +4.721
     - +0.006
     - +4.719
     - +0.006

Every mode and corner meets in both hierarchies; the round hierarchy's
func FF hold went from -0.4 ps to +2 ps. The own checks on this top pass
in both hierarchies: scan shift (12 chains, 940 and 78 top flops on chains
10 and 11), reset X (RTL and final netlists), SLVT share, the top's
floorplan check (channels 12.0 um, pins, layers) and channel overflow (no
congested gcell).

Sign-off of that top
--------------------

``signoff run signoff/urchin_bgs.toml -j 7 --record`` on it (base
revision, beside the clean-checkout run's partitions) failed ``slack``:

::

    FAIL  slack        28 of 30 items passed, 91 s
            fail hold/func/FF: -0.001277 ns (at least 0), slice_in_valid to u_east_edge.pixels_left[7]$_DFF_P_/D; 1 of 2749 endpoints miss, by 0.001277 ns in all
            fail hold/shift/FF: -0.001277 ns (at least 0), slice_in_valid to u_east_edge.pixels_left[7]$_DFF_P_/D; 1 of 2749 endpoints miss, by 0.001277 ns in all

Every other check passed (28), ``drc`` on 354 of 1,770 windows in
7,078 s, ``lvs``, ``ir``, ``routing`` and ``mutants`` among them, and setup
read +20.8 ps at SS. The run's rows were not kept in ``runs/signoff.csv``,
which still holds the passing run of the top of ``393747b``.

The same path had +0.8 ps on the top of ``393747b``. Its data path is
unchanged, cell for cell and delay for delay; the capture clock differs.
In sign-off's FF report the register's clock arrives at 325.9 ps, against
323.7 ps before: ``clkbuf_1_1_0_core_clk`` takes 16.7 ps against 14.6 ps,
since the net of ``clkbuf_0_core_clk`` that drives it was routed again.
The ECO route's first three passes work over the whole die, and where
they met the 68 markers they rerouted the nets around them, clock trunks
included. So a route after the inputs' hold was last read as sign-off
reads it can undo that reading.

The fix (``0a3758e``)
---------------------

The flat fix stage now writes ``5_6_flat``, and ``top_hold.tcl`` runs once
more on it as the top's last fix, ``5_6_fix``: its four sessions read the
inputs' hold as sign-off does, and its swaps change no wire. The swaps that
would mend this path are bound by setup: the path's cells up to
``place3108`` also drive ``pixels_left[4]`` and the other counter bits.
On a copy of this top, swapping ``hold5120``, ``place3108`` and
``place3996`` to slower thresholds (judged by sign-off's setup at SS, which
kept 9.9 ps) mended hold but left flat timing at -7 ps of setup at func SS
(5 endpoints, ``pixels_left[4]`` the worst). The script therefore keeps its
setup check in the flow's reading, which is as pessimistic at these inputs
as flat timing's, and gains a last step: the buffer on the endpoint
register's clock pin goes one threshold faster, while every register under
it keeps 5 ps of setup at its data pins and 5 ps of hold at its outputs.

Tried on a copy of this top's ``5_6_fix`` as ``5_6_flat`` (scratch
folder, the stage's own commands, not a make run)::

    hold at FF in func as sign-off reads it: 2 input paths under 3.0 ps
      u_east_edge.pixels_left[7]$_DFF_P_/D -1.28 ps
      u_east_edge.u_fifo.count[3]$_SDFF_PN0_/D 1.77 ps
    hold swap: hold5120 kept at BUFx12f_ASAP7_75t_SL (setup)
    hold swap: place3108 kept at BUFx2_ASAP7_75t_L (setup)
    hold swap: place3996 kept at BUFx6f_ASAP7_75t_L (setup)
    hold swap: hold4860 kept at BUFx12f_ASAP7_75t_L (setup)
    hold clock: edge_skew_85129 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, u_east_edge.pixels_left[7]$_DFF_P_/D gained 1.54 of 4.28 ps; its 5 registers keep setup 12.53, hold 33.03 ps
    hold swap: u_east_edge.u_fifo.count[3]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, u_east_edge.u_fifo.count[3]$_SDFF_PN0_/D gained 1.98 of 1.23 ps

The sessions' reading of the unmended path, -1.28 ps, is sign-off's
-1.277 ps. Read again after the swaps, every input path has hold of 3 ps
or more at FF and TT in both modes, but ``pixels_left[7]`` in func at FF,
+0.26 ps. Flat timing of the result meets every mode and corner in both
revisions (func SS setup +4 ps, func FF hold +2 ps). In sign-off's
reading at SS the five registers under ``edge_skew_85129`` keep 29 to
41 ps of setup at their data pins.

The top built by make at ``0a3758e``
------------------------------------

``make top-final`` in the working build then reran the top from
``5_6_hold``. The first pass took the clock step on ``5_6_fix_round``
(``5_6_hold.rpt``)::

    hold clock: edge_skew_85129 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, u_east_edge.pixels_left[7]$_DFF_P_/D gained 7.24 of 7.92 ps; its 5 registers keep setup 12.97, hold 33.03 ps

The flat fix stage made the same two swaps and the same delay cell, and
its route went through the same counts (68, 68, 68, 2, 2, 0), since a
threshold swap changes no pin or footprint. The last pass (``5_6_fix``)
read ``pixels_left[7]`` at +0.26 ps in func at FF, as on the copy, found
no swap left for it within setup, and mended ``u_fifo.count[3]`` (1.77 to
3.75 ps) with its register's SLVT flavour. Final report: 6,747 cells,
SLVT 5.82% (393 cells), setup +4 ps at SS and hold +9 ps at FF in the
flow's reading. Flat timing meets every mode and corner in both
revisions (base: func SS setup +4 ps, func FF hold +2 ps; round the
same within 1 ps). The own checks on this top pass in both hierarchies:
scan shift (12 chains), reset X (RTL, and the final netlist with each
tile revision), SLVT share 5.825%, the top's floorplan check (channels
12.0 um, pins, layers) and channel overflow (no congested gcell).

The release run builds this stage from a clean checkout.

Sign-off of the round hierarchy on the top of ``0a3758e``
-------------------------------------------------------

``signoff run signoff/urchin_bgs.toml -j 6 -D rev=round --record`` in the
working build, beside the clean-checkout run's top flow::

    SIGNOFF PASS urchin_bgs-round: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 8060 s

Setup +20.8 ps at SS, hold +0.3 ps at FF (func and shift), port skew
30.6 ps, IR drop 2.06%, 0 router markers, 0 DRC violations.
