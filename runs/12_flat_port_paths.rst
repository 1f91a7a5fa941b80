The top's port paths in flat timing
===================================

On the top of ``4b19f2a`` both hierarchies pass sign-off, but flat timing
(``make flat-timing``, the top with the partitions' netlists and SPEF)
missed on two port paths. Flat timing counts the port budgets from the
register nearest the mean clock arrival of the whole hierarchy, which lies
inside a partition, while the top's flow and sign-off count them from the
mean of the top's own registers. Each tile revision has its own registers,
so the flat reference moves with the revision too. The paths within 2 ps of
a miss, as a listing session of flat timing reads them (ps):

.. list-table::
   :header-rows: 1

   * - path
     - check
     - base
     - round
   * - ``slice_out_ready`` to ``u_east_edge.u_fifo.read_pointer[3]``
     - setup, func, SS
     - -2.74
     - -0.15
   * - ``slice_out_ready`` to ``u_east_edge.credits[2]``
     - setup, func, SS
     - -0.01
     - +2.6
   * - ``scan_in[2]`` to ``u_tile1/bank_read_data[322]`` (scan input)
     - hold, func, FF
     - +0.70
     - -0.43

No other path from or to a top port came within 2 ps in any mode or
corner. The setup paths are SLVT from the input buffer to the register
already. The hold path has one top cell, the port's input buffer, which
the previous fix stage had already made RVT.

The fix stage
-------------

The top's last fix stage now runs in two steps. ``top_hold.tcl`` writes
``5_6_hold`` (its report the same as the last pass's ``5_6_fix``), and then
``top_flat_list.tcl`` runs flat timing in ``sta`` for both tile revisions,
every mode and corner (12 sessions), and lists every path from or to a top
port under 2 ps with its pins in the top. ``top_flat.tcl`` reads the lists
in the flow's session and mends each path by its deficit to 2 ps, measured
as the change of that path's slack. For setup it swaps the path's cells to
a faster threshold and then tries the endpoint register's other flavours,
keeping a swap only while the hold paths through the cell keep 5 ps. For
hold it does the reverse while setup keeps 10 ps.

The stage's report (``build/urchin_bgs/5_6_fix.rpt``)::

    flat port paths    5 listed under 2 ps, 3 distinct (12 lists)
      setup slice_out_ready to u_east_edge.u_fifo.read_pointer[3]$_SDFFE_PN0P_/D: 3.24 of 4.74 ps
      setup slice_out_ready to u_east_edge.credits[2]$_SDFFE_PN1P_/D: 3.42 of 2.01 ps
      hold scan_in[2] to u_tile1/bank_read_data[322]$_DFF_P_/SI: 0.00 of 2.43 ps
    cells swapped      2 to another flavour (u_east_edge.u_fifo.read_pointer[3]$_SDFFE_PN0P_, u_east_edge.credits[2]$_SDFFE_PN1P_)
    before             setup 0.002 ns (ss), hold 0.008 ns (ff), flow's reading
    after              setup 0.005 ns (ss), hold 0.008 ns (ff), flow's reading

Both registers went from LVT to SLVT (``SDFHx1`` and ``SDFHx2``), which
shortened their setup time and gained 3.2 and 3.4 ps. RVT would have lost
10 and 7.6 ps.

The hold path needs delay in the top, and no cell on it is left to swap.
The stage can put a BUFx2 ahead of the path's last pin in the top and
route only its nets. We tried it twice on ``scan_in[2]``'s net, once
beside ``u_tile1``'s pin (in the 9 um between the die's south edge and the
tile) and once beside the port's input buffer. The buffer gained 10.1 ps of
hold with 227 ps of setup left, but both times the router reported 68
markers after its first pass (41 M1 and 27 M2 metal spacing), still 68 well
into its second, at about 20 minutes a pass. The stage's earlier rounds
routed their edits with none. We stopped both runs, so the router never
wrote its report and the markers' places were not read. A scratch run of
the same steps on ``5_6_hold`` with no edit at all (fillers removed,
incremental global route, detailed route) reported the same counts at the
same points of its first pass (34 at 50%, 65 at 70%, 68 at the end), so
the markers do not come from the buffer but from routing this database
again, which the earlier rounds did not meet. That run was stopped in its
second pass as well. The delay cells are now off (``delay_cells_max 0``),
and the hold path is left short.

Results
-------

Flat timing of the final top (``make flat-timing``, both revisions, all
six sessions each):

.. list-table::
   :header-rows: 1

   * - check
     - base, before
     - base, after
     - round, before
     - round, after
   * - func SS setup
     - -0.003 ns (2 endpoints)
     - 0.000 ns (met, +0.5 ps)
     - -0.000 ns (1 endpoint)
     - +0.003 ns
   * - func FF hold
     - +0.001 ns
     - +0.001 ns
     - -0.000 ns (1 endpoint)
     - -0.000 ns (1 endpoint, -0.4 ps)
   * - every other mode and corner
     - met
     - met
     - met
     - met

The final report gives setup +5 ps at SS and hold +8 ps at FF in the
flow's reading, and an SLVT share of 5.80% (391 cells, 2 more). No cell
moved and no wire changed.

Not closed
----------

- Round, flat timing, func FF hold: ``scan_in[2]`` into ``u_tile1``'s scan
  chain, -0.4 ps. Three attempts have not closed it: the last pass's
  threshold swap of the input buffer to RVT, and the delay buffer in two
  places, whose ECO route left 68 markers that the same route with no
  edit leaves too. Its cause is the flat
  reference, a ``u_tile1`` Jacobi register 68 ps before the capture
  register at FF. The top's own timing and sign-off, which read the tile
  by its model, pass it.
- The read pointer's setup in flat timing is met by 0.5 ps, short of the
  stage's 2 ps margin.

Sign-off
--------

``signoff run signoff/urchin_bgs.toml -j 7 --record`` on this top, beside
the round revision's run and a CI trial: **SIGNOFF PASS urchin_bgs-base:
29 passed**, setup +21.3 ps at SS (+18.0 ps on the top of ``4b19f2a``),
hold +0.8 ps at FF, ``drc`` on 354 of 1,770 windows in 6,669 s. The own
checks on this top passed in both hierarchies: scan shift (12 chains),
reset X (RTL and final netlists), SLVT share 5.80%, the top's floorplan
and channel checks.

The round revision's full run on this top, started beside the base run
and a CI trial, was stopped by the kernel for lack of memory (13.4 GB of
its own) after 21 checks, all passed, and the session had no time for
another full run. A second run without ``drc``, ``mutants``,
``coverage`` and ``bench`` (``--only``, into a scratch folder, not
recorded) passed its 24 checks, ``slack`` (setup +21.3 ps, hold +0.8 ps),
``ir``, ``routing``, ``lvs``, ``rtl``, ``gatesim`` and ``levels`` among
them. Its ``goals`` check passed the die-area goal and stopped with an
error on the four bench goals, whose figures only the bench measures, so
a third run (``--only bench,goals``) passed the bench (16 of 16) and those
four goals and erred on the die area in turn. Each goal passed in one of
the two runs, but neither run is a verdict. The two threshold
swaps change no wire and no shape outside their cells' threshold layers,
and the base run's ``drc`` passed on this top's layout, but the round
verdict on record stays that of the top of ``4b19f2a``.
