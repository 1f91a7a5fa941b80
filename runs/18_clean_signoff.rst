make signoff from an empty build folder on the START fix's scripts
==================================================================

The requirements count the design as signed off when one ``make
signoff`` run, which rebuilds every level from a clean checkout, gives
SIGNOFF PASS at every level and the project's own checks pass. The
layout of ``17_top_rail_and_flat.rst``, whose five ``--release`` runs read
SIGNOFF PASS, was built in steps at ``868eda6``, ``9f44e1f`` and
``1362d1c``, and those runs were made outside ``make``, so it does not
count. This record is of the
``make signoff`` run that is to count. Its fourth call, from an empty
folder, finished it with SIGNOFF PASS at every level and every own check
passing (the last section).

Calls
-----

The scripts, RTL, constraints and sign-off files have been the same
since ``8acf4c5`` (``git diff 8acf4c5 5e51c05`` changes ``README.md`` and
``runs/17_top_rail_and_flat.rst`` alone).

- A first call at ``8acf4c5``, in an empty build folder, built the
  partitions, the round tile and the top up to ``5_4_repair``, ran the
  partitions' own checks and their three ``--release`` runs (SIGNOFF
  PASS, 29, 29 and 30 passed), and ended with its working session in
  the top's ``5_5_fix``. Its databases were compared with the build of
  ``17_top_rail_and_flat.rst`` and were equal byte for byte, up
  to the top's ``5_4_repair``. That build folder is no longer on the
  machine, so the run began again.
- A new call at ``5e51c05`` in a new empty build folder, started at
  22:42 UTC on 2026-12-29 on 15 cores and 47 GB, is the run below.

The partitions
--------------

The tile (6 threads) and the unit (4 threads) ran side by side, then the
round tile by its ECO, beside the top:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to ``6_final`` and views
     - ``6_final`` figures (flow's report)
   * - ``bgs_tile``
     - 22:42 to 00:20 (98 minutes)
     - 30,989 cells (4,665.1 um2), 56.04%, SLVT 5.22%, setup +6 ps (SS),
       hold +6 ps (FF)
   * - ``bgs_splat_slice``
     - 22:42 to 00:03 (81 minutes)
     - 17,282 cells (2,124.0 um2), 57.14%, SLVT 6.39%, setup +4 ps (SS),
       hold +2 ps (FF)
   * - ``bgs_tile_round`` (``make eco-round``)
     - 00:21 to 00:45 (24 minutes)
     - ``6_final`` written at 00:44

Their final databases and netlists equal byte for byte the ones that
``16_start_core_reset.rst`` lists by sha256 and that the layout of
``17_top_rail_and_flat.rst`` holds: tile database ``d958ed8e37ab5f2e``,
tile netlist ``04f4d579f3b08a6e``, unit ``5426861b8c976212`` and
``0cee591617f498fa``, round tile database ``2877f2f1ef2f5a35``.

The partitions' ``--release`` runs (2 cores each, 00:45 to 01:29)::

    SIGNOFF PASS bgs_splat_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-round: 30 passed; not applicable: antenna, rebuilt, levels, faults

The partitions' own checks (``make signoff-checks-partitions``) ended with
exit status 0: scan shift, reset X on the synthesized and final
netlists, SLVT share (tile 5.224% of 30,989 cells, unit 6.388% of
17,282), channel overflow in every route with the check's self-test, the
floorplan, the round ECO's limits (``PASS every limit``, with the ``MISS
clock_wiring`` line of 16 of 871 clock nets that ``signoff/pending``
lists) and the normalizers' equivalence (6,566 of 6,566 points, three
times).

The top
-------

The top's stages, on 12 threads, beside the round tile, the partitions'
runs and their checks. Each stage report reads the same figures as the
same stage in ``16_start_core_reset.rst`` (up to ``5_6_fix_round``) and
``17_top_rail_and_flat.rst`` (after it); the databases of those records'
build are not on the machine, so they were not compared byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - result (flow's report)
     - ended
   * - synthesis
     - 3,342 cells of its own, 1,060 flops, 500.0 um2
     - 00:20
   * - floorplan, grid, placement
     - 5,473 own cells; setup -33 ps (SS), hold -1 ps (FF, ideal clocks)
     - 00:35
   * - clock tree, global route
     - 6,222 cells, 171 clock and 320 hold buffers; setup -14 ps, hold +2 ps
     - 00:40
   * - detailed route
     - 0 markers; setup +8 ps (SS), hold -19 ps (FF)
     - 01:05
   * - routed repair
     - 281 cells changed, 560 nets rerouted, 165 markers left
     - 01:49
   * - fix
     - 36 cells changed, 55 nets rerouted, 0 markers; setup +8 ps, hold +9 ps
     - 02:16
   * - fix round
     - 4 cells changed, 8 nets rerouted, 0 markers; setup +10 ps, hold +8 ps
     - 02:46
   * - hold (inputs as sign-off reads them)
     - 0 input hold paths under 3 ps, no cell changed
     - 02:47
   * - flat fix
     - 107 port paths under 2 ps listed (56 endpoints), 122 cells swapped,
       40 clock delay cells and 20 of their hold cells, the 26 cells on the
       unfed rail moved off, 86 cells changed, 141 nets rerouted, 0 markers,
       none short of its deficit; setup +11 ps, hold +5 ps
     - 03:18
   * - last hold fix
     - 6 input hold paths under 3 ps, 8 cells swapped; hold +3 ps (its
       report line still prints setup -0.614 ns, the stale reading that
       ``17_top_rail_and_flat.rst`` explains)
     - 03:20
   * - final
     - 6,645 cells (994.6 um2), 45.52% utilization, SLVT 6.95%; setup
       +22 ps (SS), hold +3 ps (FF)
     - 03:21, GDS and pictures
   * - hand-off views (``make handoff``), base and round
     - written
     - 03:25

Where it stopped
----------------

The top's flow ended at 03:21 and ``make handoff`` at 03:25. The top's
own checks (``make signoff-checks-top``) and its base ``--release`` run (7
cores) then started side by side at 03:27, and the round ``--release`` run
waits for the checks. The base run ended::

    SIGNOFF PASS urchin_bgs-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At 04:25 the checks had passed the scan flush, reset X on both netlists,
the SLVT share (6.953% of 6,645 cells) and the first channel reports, and
were still running; the end of the working session stops them, and the
next call runs them again with the partitions' runs and the base run.
The run therefore stopped in the top's own checks, before its round
``--release`` run.

The top's own checks began by building ``5_6_flat``, ``5_6_fix`` and
``6_final`` again (03:27 to 03:58). In one call of ``make signoff`` the
top's flow computes its stamps when it starts (00:21), before the round
ECO beside it has written the round tile; the stamp of the flat fix's
lists names the round tile's netlist and parasitics, so it changed once
they existed, and the checks' own ``make`` found the stage out of date.
The flat lists themselves were made at 02:50 from the round tile's files
and were not made again. The second build equals the first byte for byte
(sha256 of ``5_6_flat.odb``, ``5_6_fix.odb``, ``6_final.odb`` and
``6_final.v``; ``5_6_flat.spef`` differs in its ``*DATE`` line alone):
``5_6_flat.odb`` ``6fd94eece66e9c13``, ``6_final.odb``
``8a6f8520ae12e34a``, ``6_final.v`` ``6d7b2dc7f5e97a47``. The base run
read those files while they were written again. ``flow/top.mk`` is
unchanged, since a changed script starts the run again; a call in a
folder whose stamps are already those of the built round tile does not
rebuild the stage.

What is left for the run is a second call of ``make signoff`` in the same
build folder. It goes on from the built stages (``flow/stamp.sh`` reruns a
stage only when the content of its inputs changes) and runs the
partitions' own checks and ``--release`` runs again, as every call does,
then the top's own checks and its base and round ``--release`` runs
(the base run's PASS above is not carried over). If
the folder is lost, the run begins again from an empty folder: on this
machine the partitions took 98 minutes and everything up to the top's
hand-off views 4 h 43 min (22:42 to 03:25), and the top's checks and its
two ``--release`` runs come after that.

A third call from an empty folder
---------------------------------

The build folder of the call above was no longer on the machine, so the
run began again at ``ff916c9``, in a new empty folder, at 07:15 UTC on
2026-12-30. ``ff916c9`` changes ``flow/signoff.mk`` and ``flow/top.mk``
alone: the top's flow goes up to its inputs' hold (``make top-hold``)
beside the round ECO, and its flat stages and ``6_final`` follow once the
round tile is written, so that their stamps hold the round tile's files
and no later call builds them again while a ``--release`` run reads
them; the top's round ``--release`` run starts when the first of its
base run and its own checks ends. No stage script, RTL, constraint or
sign-off file changed, and no stage's stamp reads those two files.

On this machine the stages ran about 1.6 times slower than above:

- tile to ``6_final`` 07:15 to 09:53, unit 07:15 to 09:28, round tile
  written at 10:52; the same sha256 as above (tile database
  ``d958ed8e37ab5f2e``, netlist ``04f4d579f3b08a6e``, unit
  ``5426861b8c976212`` and ``0cee591617f498fa``, round tile database
  ``2877f2f1ef2f5a35``);
- the partitions' own checks ended with exit status 0 (10:57), with the
  same ``MISS clock_wiring`` line;
- the partitions' ``--release`` runs, to 12:16::

    SIGNOFF PASS bgs_tile-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_splat_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-round: 30 passed; not applicable: antenna, rebuilt, levels, faults

- the top: floorplan 09:57, placement 10:21, clock tree and global route
  10:30, detailed route 11:26, routed repair 13:08, fix 13:56.

The working session ended that call at 13:58, in the top's
``5_6_fix_round``. The top's stage reports were not read against those
above, its own checks and its two ``--release`` runs did not start.

A fourth call from an empty folder
----------------------------------

The build folder of the third call was no longer on the machine, so the
run began again at ``9762468`` (whose stage scripts, RTL, constraints,
sign-off files and ``.mk`` files are those of ``ff916c9``), in a new empty
folder, at 01:18 UTC on 2026-12-31, on 15 cores and 47 GB. ``be23272``,
committed while it ran, adds ``designs/urchin_bgs_lanes2.json`` and
``signoff/urchin_bgs_lanes2.toml`` and changes ``tests/ci.sh`` and
``README.md``; ``make signoff`` reads none of them. The stages ran at
about the speed of the second call:

- tile to ``6_final`` 01:18 to 02:46, unit 01:18 to 02:31, round tile
  written at 03:11; the same sha256 as above (tile database
  ``d958ed8e37ab5f2e``, netlist ``04f4d579f3b08a6e``, unit
  ``5426861b8c976212`` and ``0cee591617f498fa``, round tile database
  ``2877f2f1ef2f5a35``);
- the partitions' own checks ended with exit status 0, with the same
  ``MISS clock_wiring`` line;
- the partitions' ``--release`` runs, 03:12 to 03:58::

    SIGNOFF PASS bgs_tile-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_splat_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-round: 30 passed; not applicable: antenna, rebuilt, levels, faults

- the top, with each stage report reading the same figures as the
  second call's table above: synthesis 02:48, floorplan 02:48, placement
  03:01, clock tree and global route 03:07, detailed route 03:36, routed
  repair 04:22, fix 04:46, fix round 05:12, hold 05:13 (``make
  top-hold``, beside the round ECO), then ``make top-final`` from 05:13:
  flat lists and flat fix to 05:42 (107 port paths under 2 ps, 122 cells
  swapped, 40 clock delay cells and 20 of their hold cells, the 26 cells
  on the unfed rail moved off, 0 markers; setup +11 ps, hold +5 ps), last
  hold fix and ``6_final`` at 05:44 (6,645 cells, 994.6 um2, SLVT 6.95%,
  setup +22 ps at SS, hold +3 ps at FF), hand-off views 05:44 to 05:50.

The top's stages ran once each in this call: each stage script's command
line appears once in the logs of ``make signoff`` (``build/signoff/``),
and no database, netlist, parasitics, GDS, view or stamp of any level was
written after the hand-off views. The top's ``5_6_flat.odb``
(``6fd94eece66e9c13``), ``6_final.odb`` (``8a6f8520ae12e34a``) and
``6_final.v`` (``6d7b2dc7f5e97a47``) equal byte for byte the ones of the
second call, and its GDS picture equals ``runs/top_final.png``.

After the hand-off views, the top's own checks and its base
``--release`` run (7 cores) started side by side at 05:50. The checks
ended at 06:04 with exit status 0: scan shift, reset X on both netlists,
the SLVT share (6.953% of 6,645 cells), the channels in every global
route with the check's self-test, the floorplan, flat timing in both
hierarchies with its self-test, and the hand-off views read back
(``handoff-check: PASS``). Flat timing, in ns:

.. code-block:: text

   base   func  ss   setup +0.004  hold +0.018
          func  tt   setup +0.086  hold +0.008
          func  ff   setup +0.128  hold +0.002
          shift ss   setup +4.554  hold +0.018
          shift tt   setup +4.654  hold +0.008
          shift ff   setup +4.714  hold +0.003
   round  func  ss   setup +0.004  hold +0.018
          func  tt   setup +0.086  hold +0.008
          func  ff   setup +0.129  hold +0.002
          shift ss   setup +4.553  hold +0.018
          shift tt   setup +4.653  hold +0.008
          shift ff   setup +4.713  hold +0.003

with no violator at any mode and corner. The round ``--release`` run
started when the checks ended; the base run ended at 06:37 and the round
run at 06:50, and ``make signoff`` ended there without error::

    SIGNOFF PASS bgs_tile-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_splat_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-round: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS urchin_bgs-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS urchin_bgs-round: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks: partitions exit status 0, top 0

The whole run took 5 h 32 min in one call (01:18 to 06:50). Its top
figures from sign-off's reports: setup +20.7 ps at SS, hold +3.0 ps at
FF, 116,228 cells over all levels (116,268 in round), static IR drop VDD
1.78% and VSS 2.06%, port skew 28.5 ps, clock-pin slew 21.9 ps, mutants
100% and 90% in control, coverage 100% of lines and 99.8% of branches,
0 DRC violations; the partitions' read as in the README's targets table.
This is the ``make signoff`` run that signs off base and round.
