Release 1.0: ``make signoff`` from a clean checkout
===================================================

The release run is ``make signoff`` in a clone of main of its own, with
``build/`` a link to an empty folder. It builds every level to GDS, the
round tile by ECO on the final base tile, the hand-off views of both
revisions, and then runs ``signoff run`` at the three partitions (base
tile, unit, round tile) beside the own checks, and at both hierarchies of
the top.

The whole run takes longer than one working session, so it was made by
make in one build folder in four calls: ``make`` of the partitions, the round tile and the top up to its
routed repair at ``d5a56ba``; ``make signoff`` at ``774a974``, which the end
of a session stopped in the top's flat fix stage; ``make signoff-flow`` at
``baa0efd``; and ``make signoff`` at ``285cdf0``. A stage reruns when the
content of its inputs changes (``flow/stamp.sh``), and the scripts that
changed after ``d5a56ba`` are those of the top's stages after its routed
repair (``flow/top.mk``, ``flow/top_flat.tcl``, ``flow/top_hold.tcl``), which
ran after the change, and the order of the sign-off runs
(``flow/signoff.mk``). So every database of the run comes from the scripts
of ``285cdf0``.

What the run built equals the working build, from which the figures of
the earlier records come, byte for byte (``md5sum``): the final databases
and netlists of the tile, the round tile, the unit and the top, and the
top's ``5_6_hold`` and ``5_6_flat`` databases. The GDS files were not
compared.

Sign-off
--------

Each ``signoff run`` without ``--record``, so its ``record`` check compares
the run's main figures with ``runs/signoff.csv`` (within 2%, a slack within
2% of the period). The table is written by ``flow/release_table.py`` from
the five runs' ``report.json``:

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
     - 6,747
     - 6,747
   * - setup WNS, SS
     - +5.58 ps
     - +3.67 ps
     - +5.58 ps
     - +20.79 ps
     - +20.79 ps
   * - hold WNS, FF
     - +6.02 ps
     - +2.06 ps
     - +6.02 ps
     - +0.26 ps
     - +0.26 ps
   * - port skew
     - 25.4 ps
     - 25.2 ps
     - 25.4 ps
     - 30.6 ps
     - 30.6 ps
   * - clock-pin slew
     - 35.9 ps
     - 33.2 ps
     - 35.9 ps
     - 25.1 ps
     - 25.1 ps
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
     - 164,911 um
     - 164,911 um
   * - mutants caught
     - 93.3%
     - 100.0%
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

The tile and the unit give SIGNOFF PASS with 29 checks, the round tile
with 30 (``frozen`` against the base database included). Coverage: tile
100% of 500 lines and 161 branches (round 504 and 163), unit 100% of lines
and 99.0% of branches (the saturation in ``unit_interpolate.sv``, which no
legal input reaches).

Both hierarchies of the top give SIGNOFF PASS with 30 checks, ``levels``
and ``record`` included: ``levels`` reads the base tile's (or the round
tile's) and the unit's runs of the same folder. The last lines of the five
logs (``build/signoff/*.log``)::

    SIGNOFF PASS bgs_tile-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_splat_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bgs_tile-round: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS urchin_bgs-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS urchin_bgs-round: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's worst setup path is ``slice_out_ready`` into
``u_east_edge.u_fifo.read_pointer[3]`` (+20.8 ps at SS), its worst hold
path ``slice_in_valid`` into ``u_east_edge.pixels_left[7]`` (+0.26 ps at
FF, +7.2 ps at TT). Static IR drop is 1.78% on VDD and 2.06% on VSS
against the top's 2.2%, port skew 30.6 ps for ``core_clk`` and 7.9 ps for
``fabric_clk`` at SS. ``drc`` took 6,938 s on the base top. All levels
together hold 116,237 cells in base and 116,277 in round.

The partitions' runs went side by side on 4 cores each beside the own
checks (08:46 to 09:33); the top's two runs went side by side on 7 cores
each, the round run 15 minutes behind (09:33 to 11:42). Used memory peaked
at 44 GB of 47 GB while two ``--release`` runs of the partitions (below)
were beside the top's runs; they were stopped at once, and the top's runs
went on.

Own checks
----------

Every own check passed (``make signoff-checks``, exit status 0):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - tile 2 chains of 2,757 flops, unit 2 of 645, top 12 chains (940 and
       78 top flops on chains 10 and 11), in both hierarchies
   * - reset X
     - synthesized and final netlists of every level, and the round
       hierarchy's final netlist
   * - SLVT share
     - tile 5.224% (1,619 of 30,989), unit 6.388% (1,104 of 17,282), top
       5.825% (393 of 6,747), limit 28%
   * - channel overflow
     - no congested gcell in any channel of the tile (4), unit (4) or top (3)
   * - floorplan
     - tile 131.76 um square, unit 103.14 x 51.57 um, top 581.04 x
       290.52 um with partitions at 52.23% and 52.02% at the floorplan and
       channels of 12.0 um
   * - flat timing
     - every mode and corner met in both revisions (table below)
   * - ECO limits
     - 88 added or resized (70 added, 18 spare gates taken, 0 resized), 40
       removed, 0 moved, no flop or port added, 8 macros and the clock
       tree's 870 cells and 871 nets unchanged
   * - normalizer equivalence
     - both revisions' normalizers equal to their form at netlist freeze

Flat timing of the top (``make flat-timing``, both revisions), worst slack
in ns:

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
     - +0.096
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
     - +4.661
     - +0.017
     - +4.660
     - +0.017
   * - shift FF
     - +4.721
     - +0.006
     - +4.719
     - +0.006

What was not run or stays weak
------------------------------

- The command's release bars (``signoff run --release``) were not part of
  the run. At a release the extra benches of the tile and the unit
  (``[[extra_bench]]``) no longer count for coverage and mutants. Two
  ``--release`` runs of the tile and the unit, made on the working build
  beside the top's runs, were stopped after 20 minutes when used memory
  reached 44 GB of 47 GB. After the release run, ``signoff run --release``
  of the three partitions on the working build, whose files equal the
  run's, gave SIGNOFF PASS at each: tile 29 passed, unit 29, round tile
  30. At those bars the design file's bench alone counts: tile 100% of
  lines and branches and 86.7% and 90% of mutants, unit 100% and 99.0%,
  96.7% and 100%. The top's ``--release`` runs, over two hours each, were
  not made.
- ``drc`` runs the kit's deck on a draw of windows: 354 of the top's 1,770,
  40 of the tile's 196 and 36 of the unit's 66. Markers in the rules that
  the stock blocks break too (182,271 at the top, in 19 rules) are not
  judged. The SRAMs are black boxes with their LEF pins.
- ASAP7 has no LVS deck. ``lvs`` traces the GDS's metal and vias to the
  cells' pins and extracts no device, and at the top the partitions are
  traced to their pins and not checked inside.
- Every figure through an SRAM pin rests on the macros' typical-only views
  and is an estimate. The IR drop is judged with each SRAM's Liberty power
  plus the specification's figure, so it is an overestimate.
- ``pixels_left[7]`` meets hold by 0.26 ps at FF, with no margin.
- The GDS files of the run were not compared with the working build's.
- ``make handoff-check`` is not part of ``make signoff``. It was called
  once in the run's folder after ``signoff-flow`` and passed for
  base/bgs_tile, base/bgs_splat_slice, base/urchin_bgs, round/bgs_tile and
  round/urchin_bgs.
- Mutant survivors stay with their reasons (``09_mutant_survivors.rst``):
  the tile 2 of 30 and 2 of 20 in control, the round tile 4 and 2, the
  top 2 in control (``u_jacobi.fresh_valid``, 103 and 110). The round
  tile's configuration ran no tile bench of its own, which kills mutants
  23 and 29 in base, so those two survived in round. It runs that bench
  since the release (``09_mutant_survivors.rst``, Round tile). A full run
  of the round tile with it, on the working build, gives SIGNOFF PASS (30
  passed, 28 of 30 mutants); the release run's round tile verdict was made
  without it.
