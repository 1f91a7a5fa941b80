START against a core reset, checks that can fail, and the top laid out again
============================================================================

The fault
---------

A START that the core takes in the last cycles before a core reset
completed with ERROR, although its frame started and could take a splat
pixel. The core reset cleared the core's ``accept``, ``acknowledge_delay``
and acknowledge toggle, the fabric held its acknowledge receiver in reset
with ``core_running``, and the slave left STATE_START for STATE_ERROR as
soon as ``core_in_reset`` rose. So the fabric answered by which event it
saw first, not by what the core did.

The mend (``ce74687``): the core half answers every request that it
samples, in core reset too. Only the fabric reset (through
``u_core_sync.u_fabric_reset``) clears the request receiver, ``accept`` and
the acknowledge toggle; ``accept`` is set only with the core out of reset
and the sequencer idle, and ``start`` to the sequencer carries the same
condition. The slave waits for the acknowledge in every case, and its
request toggle and the acknowledge receiver are reset by ``hresetn``
alone. The acknowledge toggle is now cleared only by the fabric reset,
which also holds the fabric's receiver in reset for at least four fabric
cycles, so a cleared toggle still never counts.

The done handshake was read against its own rule (a done event in flight
at a reset is dropped): its toggle is cleared by the core reset and its
receiver is held in reset with ``core_running`` and passes two flops more
than it, so the clearing is never seen as DONE, and a frame end in flight
is dropped. It is unchanged.

Tests
-----

The top-level testbench's ``core_reset`` run moves the fall of
``core_rst_n`` one core cycle at a time across the core's taking of a
START, with a splat pixel on offer, and judges the sweep from the ports:
one band of ERROR and then one band of OKAY, every START with the same
wait, no OKAY before the core can sample the request, and every START
that completes OKAY takes exactly the pixels that its reset allows. A
START that completes with ERROR and took a pixel fails the run. On the
top RTL before ``ce74687`` the run fails (ERROR with pixels taken at
offsets 9 to 11); on the mended RTL all 12 runs of the bench pass, with
100% of lines and 457 of 458 branches covered.

At offsets 4 to 8 the frame is abandoned before ``splat_ready`` rises, so
whether such a START completes OKAY or ERROR can't be told from the ports
by a pixel; the bench judges those offsets by the band rule alone.

Checks that can fail
--------------------

``099d07a`` gives three own checks what the requirements ask:

- Flat timing: every call from ``make signoff`` sets
  ``FLAT_REQUIRE_MET=1``, so negative setup or hold slack at any mode and
  corner fails the target; ``make flat-timing-selftest`` adds a run at a
  600 ps core period that must fail on slack.
- Channel overflow: ``check-channels`` judges every macro channel in the
  last global route before detailed routing (``5_2_congestion_after.rpt``)
  and in the report of each incremental route after it (the repair, fix
  and, at the top, fix round and flat stages). A stage with no global route
  writes a line that says so; a missing report fails. Its self-test plants
  a congested gcell in the last report and removes a report.
- The round ECO's clock tree: ``make check-eco`` reports the clock nets
  whose wiring differs from the base tile's on a ``MISS clock_wiring``
  line. The round ECO's route rewired 16 clock nets (the roots and first
  levels of the tile's trees; cells and sinks unchanged); the
  specification's ECO limits and ``signoff/pending`` state this miss.

Layout of the top
-----------------

``make signoff`` at ``868eda6``, in a build folder that began empty,
built the tile, the unit and the round tile again from their committed
scripts and the top from synthesis. The partition databases and netlists
(sha256 ``d958ed8e37ab5f2e`` tile database, ``04f4d579f3b08a6e`` tile
netlist, ``5426861b8c976212`` and ``0cee591617f498fa`` unit,
``2877f2f1ef2f5a35`` round tile database) are those that the sign-off
runs below read. The run took two calls of ``make signoff`` at that commit
in one build folder: the first ended with its working session in the
top's ``5_6_fix_round`` stage, and the second went on from there
(``flow/stamp.sh`` reran no finished stage).

The top's stages, on 12 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - run time
   * - synthesis
     - 3,342 cells of its own, 1,060 flops, 500.0 um2
     - about 1 minute
   * - placement
     - 5,473 own cells; setup -33 ps (SS), hold -1 ps (FF, ideal clocks)
     - 956 s
   * - clock tree
     - 6,222 cells, 171 clock and 320 hold buffers; setup -14 ps, hold +2 ps
     - 467 s
   * - global route
     - no congested gcell in either route
     - 32 s
   * - detailed route
     - 0 markers; setup +8 ps (SS), hold -19 ps (FF), flow's reading
     - 3,224 s
   * - routed repair
     - 281 cells changed, 560 nets rerouted, 165 markers left
     - 4,952 s
   * - fix
     - 36 cells changed, 55 nets rerouted, 0 markers; setup +8 ps, hold +9 ps
     - 3,152 s
   * - fix round
     - 4 cells changed, 8 nets rerouted, 0 markers; setup +10 ps, hold +8 ps
     - 3,408 s
   * - hold (inputs as sign-off reads them), before and after the flat fix
     - 0 input hold paths under 3 ps, no cell changed
     - under 10 minutes
   * - flat fix
     - 56 port paths under 2 ps listed, 122 cells swapped to a faster
       threshold, 40 paths short of their deficit, no wire changed
     - 36 s
   * - final
     - 6,585 cells (990.3 um2), 45.51% utilization, SLVT 7.02%; setup
       +11 ps (SS), hold +5 ps (FF), flow's reading
     - under 1 minute, GDS and pictures to 16:33

Every global route of the top left no congested gcell in its three
channels, and every detailed route ended with 0 markers.

Sign-off
--------

The command writes no record in a ``--release`` run, so the ``make
signoff`` call that asked for both stopped at the top's runs with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``. The top's main figures were then recorded by
``signoff run signoff/urchin_bgs.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` for base
and round (8 checks passed each; ``make signoff-record`` now runs this),
and both ``--release`` runs were made by hand on 6 cores each, beside
each other. ``make signoff``'s partition runs (``--release``, 2 cores
each) gave:

.. code-block:: text

    SIGNOFF PASS bgs_splat_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-round: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the top's ``--release`` runs (6 cores each, 17:20 to 19:18)::

    SIGNOFF FAIL urchin_bgs-base (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL urchin_bgs-round (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The table is written by ``flow/release_table.py`` from the five runs'
``report.json``:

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
     - FAIL
     - FAIL
   * - checks passed
     - 29 passed, 5 n/a
     - 29 passed, 5 n/a
     - 30 passed, 4 n/a
     - 29 passed, 4 n/a, 1 not passed
     - 29 passed, 4 n/a, 1 not passed
   * - placed cells
     - 30,989
     - 17,282
     - 31,019
     - 6,585
     - 6,585
   * - setup WNS, SS
     - +5.58 ps
     - +3.67 ps
     - +5.58 ps
     - +4.16 ps
     - +4.16 ps
   * - hold WNS, FF
     - +6.02 ps
     - +2.06 ps
     - +6.02 ps
     - +5.28 ps
     - +5.28 ps
   * - port skew
     - 25.4 ps
     - 25.2 ps
     - 25.4 ps
     - 10.6 ps
     - 10.6 ps
   * - clock-pin slew
     - 35.9 ps
     - 33.2 ps
     - 35.9 ps
     - 21.6 ps
     - 21.6 ps
   * - static IR drop
     - 0.68%
     - 0.60%
     - 0.68%
     - 4.51%
     - 4.51%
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
     - 177,150 um
     - 177,150 um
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

Both top runs fail ``ir`` alone::

    fail drop/VDD: 4.5131 % (at most 2.2), 31.6 mV at clkbuf_3_5_1_core_clk (336.42, 141.75)
    pass drop/VSS: 2.0647 % (at most 2.2), 14.5 mV at u_tile2 (360.876, 74.856)

``clkbuf_3_5_1_core_clk`` (a BUFx12f of the top's tree) stands in the
first row above ``u_tile2``, whose outline ends at 140.7 um. That row's
VDD rail, M1 and M2 at 141.75 um, lies below the top's M5 straps over the
tile, which start at 142.27 um (read from ``6_final.odb``), so the rail
is fed only along itself from the straps beyond the tile's edges, 40 and
92 um from the buffer. The 78 cells under 686 mV in ``VDD.voltage.csv``
all lie on that rail; the row above has its VDD rail at 142.83 um, on the
straps. The top of release 1.0 had the same grid and read 1.78% on VDD,
so which cells land on that rail decides the figure.

The top's worst setup path in sign-off's reading is ``slice_out_ready``
into ``slice_out_chroma[12]`` (+4.2 ps at SS), the same endpoint that
flat timing misses by 16 ps; its worst hold path ``slice_out_chroma[14]``
into ``slice_out_chroma[4]``'s scan input (+5.3 ps at FF). Port skew is
10.6 ps for ``core_clk`` and 6.9 ps for ``fabric_clk`` at SS. The top's
``rtl`` check proves 4,027 of 4,032 compare points and rests 5
(``u_sequencer.area`` bits) on 20,000 random cycles. Mutants: 30 of 30,
and 18 of 20 in control (survivors 103 and 110, as before). Coverage
100% of 1,143 lines and 457 of 458 branches. ``drc`` took 6,759 s on the
base top (354 of 1,770 windows). All levels together hold 116,228 cells
in base and 116,268 in round.

Own checks
----------

The partitions' own checks (``make signoff-checks-partitions``) passed:
scan shift (tile 2 chains of 2,757 flops, unit 2 of 645), reset X on the
synthesized and final netlists, SLVT share (tile 5.224%, unit 6.388%),
channel overflow in every route, floorplan, the round ECO's limits (88
added or resized: 70 added, 18 spare gates taken, 0 resized; 40 removed;
0 flops or ports added) with its ``MISS clock_wiring`` line (16 of 871
clock nets), and the normalizer's equivalence.

The top's own checks (``make signoff-checks-top``) ended with exit status
2. Scan shift (12 chains in both hierarchies), reset X, SLVT share (7.016%
of 6,585 cells), channel overflow in all five routes and the check's
self-test, the floorplan, the flat-timing self-test and the hand-off
read-back passed. Flat timing failed in both hierarchies on setup at func
SS; every other mode and corner met:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base setup
     - base hold
     - round setup
     - round hold
   * - func SS
     - -0.016 (25 endpoints)
     - +0.018
     - -0.012 (14 endpoints)
     - +0.018
   * - func TT
     - +0.071
     - +0.010
     - +0.070
     - +0.010
   * - func FF
     - +0.117
     - +0.002
     - +0.118
     - +0.002
   * - shift SS
     - +4.554
     - +0.018
     - +4.553
     - +0.018
   * - shift TT
     - +4.653
     - +0.010
     - +4.653
     - +0.010
   * - shift FF
     - +4.714
     - +0.005
     - +4.713
     - +0.005

The missing paths
-----------------

All 25 base endpoints are port paths of the east edge: ``slice_out_ready``
into the ``slice_out_chroma`` output registers and the FIFO pointers, and
``slice_in_valid`` into ``u_east_edge`` registers (``credits``,
``cell_line``, ``cell_row``, ``pixels_left``) and ``slice_in_ready``. The
worst, ``slice_out_ready`` into ``slice_out_chroma[12]``, has 232 ps of
logic (an input buffer, the ready and valid terms, a two-buffer tree to
the 20 output registers' hold muxes) after 650 ps of budget.

Flat timing counts the port budgets from the register nearest the mean
clock arrival of the whole hierarchy. A probe of the flat design at func
SS (the same inputs, in ``sta``) reads that mean at 467.7 ps over 24,363
clock pins, with the tiles' registers at 455 to 481 ps, the unit's at 468,
and the 307 east-edge registers at 437.5 ps, 30 ps early; the capture
clock of ``slice_out_chroma[12]`` arrives at 417 ps. The top's own timing
and sign-off count from the mean of the top level's registers, where the
same paths meet (sign-off's setup WNS +4.2 ps at SS).

The flat fix stage mends such paths by threshold swaps only, and most of
these cells were SLVT already: it swapped 122 cells and left 40 listed
paths short. The east-edge registers have room for a later clock: at SS
the paths that they launch have 124 ps of setup slack or more, and the
paths into them 20 ps of hold or more.

A later capture clock on those registers
----------------------------------------

The flat fix stage (``top_flat.tcl``) gains a step for the setup paths
that threshold swaps leave short: a BUFx2 ahead of the endpoint register's
clock pin, kept only while the paths that the register launches keep
10 ps of setup at SS, every path into it 5 ps of hold, and its clock stays
within 30 ps of the mean of the top's registers at each corner (sign-off
holds port registers to 50 ps). Where the later clock leaves an input
short of hold, a delay cell goes ahead of the last pin of that hold path
that lies on none of the listed setup paths (for the output registers,
their scan inputs), at most two a register; a register whose margins
can't all be kept gets nothing.

The stage was run with this script on a copy of the top's ``5_6_hold``
database and the same lists, on 4 threads, outside ``make``: 38 clock
delay cells and 17 hold delay cells, 55 cells changed, 86 nets routed
again with 0 markers in 5,775 s. Two registers got none:
``u_east_edge.credits[2]`` (hold 4.75 ps after two hold cells) and
``u_east_edge.u_fifo.read_pointer[2]`` (its clock 30.5 ps from the mean).
Flat timing of that database, extracted with ``extract.tcl`` (``make
flat-timing`` with its netlist and SPEF):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - base setup
     - base hold
     - round setup
     - round hold
   * - func SS
     - -0.008 (2 endpoints)
     - +0.019
     - -0.007 (1 endpoint)
     - +0.019
   * - func TT
     - +0.079
     - +0.010
     - +0.081
     - +0.010
   * - func FF
     - +0.127
     - +0.002
     - +0.128
     - +0.002
   * - shift SS
     - +4.554
     - +0.020
     - +4.553
     - +0.020
   * - shift TT
     - +4.654
     - +0.011
     - +4.653
     - +0.011
   * - shift FF
     - +4.714
     - +0.004
     - +4.713
     - +0.004

The two base misses left are ``slice_in_valid`` into
``u_east_edge.credits[2]`` (-8 ps) and ``slice_out_ready`` into
``u_east_edge.u_fifo.read_pointer[2]`` (-1 ps). The stage's later stages
(``5_6_fix``, final, views) and sign-off were not run on that copy, and
``make`` has not built the top with the step.

What was not run or stays weak
------------------------------

- ``make signoff`` does not pass on this layout: sign-off's ``ir`` fails
  at the top in both hierarchies, and flat timing misses setup at func SS
  in both (``signoff/pending``). The drop is not mended, and the flat fix
  stage's new step leaves two base endpoints short in its trial.
- The partitions' figures equal those of release 1.0's record
  (``14_release.rst``); their databases were not compared with that run's
  files byte for byte in this build.
- ``drc`` runs the deck on the windows that the command draws, and
  ``lvs`` traces metal and vias to the cells' pins (the kit has no LVS
  deck).
- The tile's ``rtl`` check rests 140 of 17,624 compare points (base) and
  164 (round) on 20,000 random cycles, not on a proof (``u_jacobi``
  ``scaled_high`` bits); the top's 5 of 4,032 (``u_sequencer.area`` bits).
- The full revision was not built: its tile's sign-off failed on
  ``routing`` (``15_full_eco.rst``), and ``make signoff`` leaves it out.
