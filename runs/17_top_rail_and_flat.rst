The top's unfed rail, the last flat-timing endpoints and a register hold path
============================================================================

The top laid out at ``868eda6`` (``16_start_core_reset.rst``) failed
sign-off's ``ir`` at 4.51% of VDD drop in both hierarchies, and flat
timing missed setup at func SS by 16 ps (base) and 12 ps (round). This run
mends both on that routed top, from its ``5_6_hold`` database on: the
partitions, the round tile and the top's stages up to ``5_6_hold`` are
the build of ``868eda6``, unchanged.

The drop
--------

``flow/top_rail.tcl`` reads the top's database: for each M2 followpin
rail of VDD and VSS it takes the vias from M2 up to the grid as feed
points, and it calls a stretch unfed where two feeds, or a feed and the
rail's end, lie more than 20 um apart (the M5 straps' pitch is 5.4 um).
On the top's ``5_6_hold`` database it found four stretches, all on one
rail, and none on any other rail of either net:

.. code-block:: text

    VDD rail at y 141.750, x 2.472 to 142.872 (140.4 um unfed)
    VDD rail at y 141.750, x 148.272 to 288.672 (140.4 um unfed)
    VDD rail at y 141.750, x 294.072 to 434.472 (140.4 um unfed)
    VDD rail at y 141.750, x 434.472 to 574.872 (140.4 um unfed)

That is the VDD rail of the first row above the four tiles (their outlines
end at 140.7 um and the halo at 141.7 um); the top's M5 straps over the
tiles start at 142.27 um, so the rail is fed only where it crosses the
channels. Of the 614 cells on it in the 868eda6 sign-off's
``VDD.voltage.csv``, 26 draw current: 24 buffers of long nets and two of
the top's clock buffers (``clkbuf_3_0_1_core_clk`` and
``clkbuf_3_5_1_core_clk``, the worst at 4.51%); the rest are fillers and
tap cells. Sign-off's drop along that rail read 0.2 to 0.4% above the
first tile, up to 1.3% above the second and 4.5% above the third, where
the clock buffer sits.

The flat fix stage (``top_flat.tcl``) now moves those cells two rows away
from the rail, blocks the stretches' rows while detailed placement
legalizes them with every other cell locked, removes the blockages, and
checks that no cell with a supply pin on a stretch remains. A trial on a
copy of the database showed that detailed placement keeps the blocked
rows free: with the cells left on the rail and unlocked, all 26 moved to
the row above (y 142.02 um), whose rails (VSS 142.02, VDD 142.29) are fed.
In the stage the 26 cells were routed again with the flat fix's own
cells. The grid is unchanged.

The flat endpoints
------------------

Two changes to the flat fix stage's clock delay step, from the trial in
``16_start_core_reset.rst``:

- where the RVT delay cell misses a margin, the stage tries the LVT and
  then the SLVT flavour, whose delay is shorter:
  ``u_east_edge.u_fifo.read_pointer[2]``'s clock came 30.5 ps from the
  top's mean with RVT and 24.0 ps with LVT (launched setup 406 ps, input
  hold 20.6 ps), and its path gained 18.7 of 7.9 ps;
- up to three hold cells a register, where there were two:
  ``u_east_edge.credits[2]`` took a third (ahead of ``_4204_/A2``, setup
  61.6 ps there) and kept 13.1 ps of input hold; its path gained 25.6 of
  23.0 ps.

The stage listed 56 distinct port paths under 2 ps from the 12 lists, as
before, swapped 122 cells, put 40 clock delay cells ahead of register
clock pins (one of them LVT) and 20 hold cells, moved the 26 rail cells,
and left no path short of its deficit: 86 cells changed and 141 nets
routed again. The detailed route's passes read 895, 70, 67, 2 and 0
markers; 0 remained. The stage took 3,711 s on 12 threads, 53 minutes of
it in the detailed route, with the three partition sign-off runs beside
it on 2 cores each.

A hold path between two of the top's registers
-----------------------------------------------

The first sign-off reading of that database (the ``--record`` run) failed
``slack``: hold at func and shift FF -0.000136 ns from
``g_tile_stage[0].u_refill_stage.q[4]`` into ``cfg_shift[3]``'s scan
input, and flat timing read the same miss (-0.000 ns, one endpoint at FF).
The flat stage's route moved two of the top's clock buffers off the rail,
and the top's last hold fix (``5_6_fix``) listed only paths from the
inputs. It now also lists, with ``flow/top_hold_list.tcl``, every hold
path under 3 ps that starts at a register or a partition's pin, in
sign-off's reading (one mode and corner a session, vias' resistance
extracted). At func FF that listed six scan-input paths (-0.14, 0.21,
0.36, 0.56, 0.72 and 2.83 ps); eight hold buffers went from LVT to RVT, no
path stayed short, and no wire changed. The stage's report counts them as
"input hold paths 6".

The mend session's last line read setup at -0.614 ns (SS) in the flow's
reading after those swaps, while the final stage's fresh reading of the
same cells reads +0.022 ns and sign-off +20.7 ps. The probes below, run
on that build's ``5_6_flat`` and ``5_6_fix`` databases with the session
set-up of ``flow/top_hold.tcl`` (both corners, ``5_6_flat.spef``), show
that the figure is the session's reading, not the layout's:

.. list-table::
   :header-rows: 1

   * - session
     - worst setup at SS
   * - ``5_6_flat.odb``, no change
     - +22.25 ps
   * - ``5_6_flat.odb``, the 8 swaps by ``replace_cell`` alone, read
       after each swap
     - +22.25 ps after every swap; hold at FF +3.01 ps after the last
   * - ``5_6_fix.odb`` (the stage's result), no change
     - +22.25 ps, hold +3.01 ps
   * - ``flow/top_hold.tcl`` itself on ``5_6_flat.odb``, then in the same
       session ``sta::worst_slack``, ``report_tns`` and
       ``find_timing_paths -path_delay max -corner ss -slack_max 0``
     - ``worst_slack`` -614.26 ps and TNS -2,308.5 ps, while the path
       search finds no path under 0 and ``report_checks`` reads +22.25 ps
       in the worst group

So the session's worst-slack and TNS figures go stale when the step's
``find_timing_paths -from -to`` queries run between cell swaps; the paths
themselves read as a new session does. A probe that called
``sta::worst_slack`` inside a trace on ``replace_cell`` stopped OpenROAD
with signal 11, so the query that leaves them stale was not isolated. The
stage's last report line still uses ``sta::worst_slack``; the sign-off
and the final stage read the database afresh. The probe that gave the
last row, as run (``FLOW_HOLD_TO=probe_fix``, outside make)::

    source $::env(FLOW_ROOT)/flow/top_hold.tcl
    puts "W1 worst_slack ss max [sta::worst_slack -corner ss -max]"
    set paths [find_timing_paths -path_delay max -corner ss -slack_max 0 \
      -group_path_count 20 -endpoint_path_count 1]
    puts "negative max paths at ss: [llength $paths]"
    puts "W2 worst_slack ss max [sta::worst_slack -corner ss -max]"
    report_worst_slack -max -digits 3
    report_tns -digits 3

The layout
----------

``make top-final`` at ``9f44e1f`` ran ``5_6_flat`` to the end; at
``1362d1c`` it ran ``5_6_fix`` and the final stage again (about 5
minutes). The final top: 6,645 cells (994.6 um2), utilization 45.52%,
SLVT 6.95% (462 cells), setup +22 ps at SS and hold +3 ps at FF in the
flow's reading. ``runs/top_final.png`` is its GDS.

Own checks
----------

``make signoff-checks-top`` on that layout passed (exit status 0): scan
shift and reset X in both hierarchies, SLVT share 6.953%, channel
overflow in all five routes (0 congested gcells in each channel) and its
self-test, the top's floorplan, the hand-off views read back, the
flat-timing self-test ("the three bad inputs fail the target"), and flat
timing with ``FLAT_REQUIRE_MET=1`` in both hierarchies:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base setup
     - base hold
     - round setup
     - round hold
   * - func SS
     - +0.004
     - +0.018
     - +0.004
     - +0.018
   * - func TT
     - +0.086
     - +0.008
     - +0.086
     - +0.008
   * - func FF
     - +0.128
     - +0.002
     - +0.129
     - +0.002
   * - shift SS
     - +4.554
     - +0.018
     - +4.553
     - +0.018
   * - shift TT
     - +4.654
     - +0.008
     - +4.653
     - +0.008
   * - shift FF
     - +4.714
     - +0.003
     - +4.713
     - +0.003

The partitions' own checks (``make signoff-checks-partitions``) were not
run again: their inputs are those of ``868eda6``, where they passed with
the round ECO's ``MISS clock_wiring`` line.

Sign-off
--------

The top's main figures were recorded first (``make signoff-record`` at
``1362d1c``, 8 checks passed in each hierarchy; committed as
``58b79c9``). A first record run, started while the tile's sign-off run
was rewriting its ``report.json``, stopped its ``power`` check on that
missing file and was made again. The five ``--release`` runs were made
outside ``make`` with the commands of ``make signoff``: the partitions' at ``9f44e1f``
(2 cores each, beside the flat fix stage; the partitions did not change),
the top's at ``58b79c9`` (7 cores each, side by side, 23:27 to 01:05)::

    SIGNOFF PASS bgs_splat_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-round: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS urchin_bgs-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS urchin_bgs-round: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The drop now reads::

    pass drop/VDD: 1.7784 % (at most 2.2), 12.4 mV at u_tile1 (217.308, 74.856)
    pass drop/VSS: 2.0649 % (at most 2.2), 14.5 mV at u_tile2 (360.876, 74.856)

and the port skew of ``core_clk`` at SS 28.5 ps (``slice_out_chroma[15]``,
one of the registers behind a clock delay cell; at most 50 ps), 7.4 ps for
``fabric_clk``. ``drc`` took 5,879 s on the base top. The table is
written by ``flow/release_table.py`` from the five runs' ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - bgs_tile-base
     - bgs_splat_slice-base
     - bgs_tile-round
     - urchin_bgs-base
     - urchin_bgs-round
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - checks passed
     - 29 passed, 5 n/a
     - 29 passed, 5 n/a
     - 30 passed, 4 n/a
     - 30 passed, 4 n/a
     - 30 passed, 4 n/a
   * - placed cells
     - 30,989
     - 17,282
     - 31,019
     - 6,645
     - 6,645
   * - setup WNS, SS
     - +5.58 ps
     - +3.67 ps
     - +5.58 ps
     - +20.66 ps
     - +20.66 ps
   * - hold WNS, FF
     - +6.02 ps
     - +2.06 ps
     - +6.02 ps
     - +3.01 ps
     - +3.01 ps
   * - port skew
     - 25.4 ps
     - 25.2 ps
     - 25.4 ps
     - 28.5 ps
     - 28.5 ps
   * - clock-pin slew
     - 35.9 ps
     - 33.2 ps
     - 35.9 ps
     - 21.9 ps
     - 21.9 ps
   * - static IR drop
     - 0.68%
     - 0.60%
     - 0.68%
     - 2.06%
     - 2.06%
   * - router markers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - utilization
     - 56.0%
     - 57.1%
     - 56.1%
     - 45.5%
     - 45.5%
   * - wire length
     - 260,023 um
     - 89,054 um
     - 260,552 um
     - 177,258 um
     - 177,258 um
   * - mutants caught
     - 86.7%
     - 96.7%
     - 86.7%
     - 100.0%
     - 100.0%
   * - iteration
     - 1,619 cycles
     - 1,619 cycles
     - 1,619 cycles
     - 1,619 cycles
     - 1,619 cycles
   * - slice latency
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles

What was not run or stays weak
------------------------------

- The stages up to ``5_6_hold`` and the partitions are the build of
  ``868eda6``; ``make signoff`` was not run in one call from an empty
  build folder at this commit. The partition runs and the top's runs
  below were made outside ``make`` with the commands that ``make signoff``
  uses.
- The unfed rail is mended by moving cells off it, not by the grid: a new
  floorplan of the top would keep that row clear from placement on or
  reach it with the straps.
- The clock delay cells put the east edge's port registers up to 24 ps
  from the top's mean clock arrival, inside the stage's 30 ps window;
  sign-off's ``clocks`` check judges the port skew.
- The tile's ``rtl`` check rests 140 of 17,624 compare points (base) and
  164 (round) on random cycles, the top's 5 of 4,032.
