First full pass: clock trees, routing and sign-off
=================================================

This pass takes the tile and the unit from their placed databases through
clock tree synthesis, global and detailed routing, a repair on the routed
database and GDS, writes their views, and then builds the top on those
views. The aim was to measure every miss, not to close them. The flow
scripts are ``flow/cts.tcl``, ``grt.tcl``, ``route.tcl``, ``repair.tcl``
and ``finish.tcl``; their settings are in ``flow/backend/``.

Clock tree
----------

The first tree of the unit failed hold repair outright (RSZ-0060, 4,702
buffers and still -60 ps). Its hold paths showed three separate causes.

The builder gave the eight SRAM clock pins a tree of their own. Hung by
hand on the root of the register tree instead, the eight 25 fF pins and
their wires gave that net 229 fF, and the SRAMs were clocked at 286 ps
against 124 ps for the flops that write them (FF corner)::

    u_cache7.write_data_q[7] -> u_cache7.u_macro/wd_in[7]   hold -174.55 ps
      ^ clkbuf_0_core_clk_regs/Y (BUFx12f)   229.74 fF   128.45
      ^ u_cache7.u_macro/clk                 357 ps slew 285.95

Each SRAM clock pin now gets a ``BUFx4`` of its own beside the pin, driven
from the tree net two levels above the nearest leaf, so the SRAMs are
clocked a little ahead of the flops for their 50 ps hold.

The builder also counts a clock gate's subtree as insertion delay and then
balanced the free registers against it with a chain of six delay buffers,
which left the gated registers at 125 ps and the free ones at 260 ps (FF).
The gates are now built as plain sinks (``-no_insertion_delay``), and each
gate's input moves two levels up the tree afterwards. That took the unit
from 211 ps of setup skew and -101 ps of hold before repair to 96 ps and
-33 ps. The tile, with deeper gated subtrees, still shows 190 ps between
its earliest and latest registers.

Finally, the builder asked for an ``INVx3`` dummy load that has no LVT
layout (CTS-0118), so dummy loads are off.

Routing
-------

Repair on global-route parasitics stopped in the unit with a heap
underflow inside the incremental router (GRT-0183, on ``_00881_``, a plain
scan and data net), with or without the layer adjustments. The global-route
stage now records the slack on global-route parasitics, repairs on
placement estimates and routes again from the start. The placement
estimate does not see the detours around the SRAMs, which block M1 to M4,
so the slack falls between the two.

The first global route halved the capacity of M2 and took 20 to 30% off the
other layers. No layer was above half its capacity, and the reductions
only lengthened the detours.

.. list-table::
   :header-rows: 1

   * - unit, global route
     - adjustments M2, M3, M4, M5
     - setup before repair (ns)
     - setup after repair (ns)
   * - first
     - 0.5, 0.3, 0.2, 0.2
     - -0.107
     - -0.071
   * - no adjustment
     - none
     - -0.053
     - not run
   * - this pass
     - 0.3, 0.15, 0.1, 0.1
     - -0.082
     - -0.063

The first detailed route of the unit left ten markers that its
stubborn-tile passes, 7 to 9 minutes each, never cleared. Eight were M4 and
M5 spacing, with two causes: the stacked SRAMs abutted, so the lowest pin
of each upper SRAM stood too close to the obstruction of the one below,
and port pins on M5 at the south edge stood on supply straps that run out
to the die edge. The stacks now stand two rows apart, and the pin placer
keeps clear of every M5 strap at the edge. The router now stops after ten
passes and its markers are read. Filler also needs SLVT cells of its own
(DPL-0050), and it moved to the repair stage, so a failing filler no longer
loses a routed database.

Top
---

The top was built on views of the partitions written from their
global-route databases (``VIEW_STAGE=5_2_grt``: tree built, estimated
parasitics), because the routed tile was not ready. It placed at -12 ps
(4,751 own cells, functional mode) with the restructured slice FIFO,
against -16 ps before. Its clock tree is not built yet. Two attempts
failed, and both are recorded here for the next pass:

* With the builder's insertion delay, it read the partitions' trees (tile
  168 to 179 ps, unit 117 ps in their SS views) and the clock gates'
  subtrees as insertion delay and put 121 delay buffers ahead of the top's
  own registers, which then sat at 777 ps. The port budgets count from
  that arrival, and setup missed by 142 ps after repair, on
  ``slice_out_ready`` into the slice FIFO head (1,911 hold buffers).
* With the partitions' clock pins taken off and hung on the port net
  through a ``BUFx12f`` each, and the gates as plain sinks, hold missed by
  281 ps at the partitions' scan inputs (``u_tile0/scan_in[0]``) and
  repair stopped at its buffer limit (RSZ-0060, 3,788 buffers, still
  -126 ps). The partitions are now clocked too early for the top's
  registers that feed them.

The balance that the top needs lies between the two: the partition pins
about one partition tree ahead of the top's registers. That is the first
item of the next pass, followed by flat timing of the boundary.

Figures
-------

From the stage reports of the flow at commit ``fa7871a`` (SS setup, FF hold;
global route with the reduced adjustments).

.. list-table::
   :header-rows: 1

   * - level, stage
     - cells
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS FF (ns)
     - note
   * - tile, place
     - 26,643
     - -0.003
     - -0.003
     - -0.015 (ideal clocks)
     - 8.4% SLVT
   * - tile, clock tree
     - 31,225
     - -0.004
     - -0.004
     - +0.010
     - 768 clock and 3,804 hold buffers
   * - tile, global route
     -
     - -0.236
     - -10.855
     - -0.013
     - -0.209 before repair; no overflow on any layer
   * - unit, place
     - 14,648
     - -0.005
     - -0.022
     - -0.015 (ideal clocks)
     - 7.1% SLVT
   * - unit, clock tree
     - 16,133
     - +0.011
     - 0
     - +0.009
     - 183 clock and 1,393 hold buffers
   * - unit, global route
     -
     - -0.063
     - -0.795
     - +0.001
     - -0.082 before repair; no overflow on any layer
   * - unit, detailed route
     -
     -
     -
     -
     - 0 markers after 10 passes, 33 minutes on 5 threads
   * - top, place
     - 4,751
     - -0.012
     - -0.029
     - +0.010 (ideal clocks)
     - 2.0% SLVT

The global-route slack is pessimistic where the placement estimate is
optimistic, and neither sees the router's real detours around the SRAMs.
On the routed unit, extraction gave -24 ps at SS, which the repair stage
took to +5 ps by resizing 29 cells, with two hold buffers. In the tile the
worst paths run from registers behind the splat clock gate (clocked at
449 ps) into the delay-line register files (clocked at 281 ps through
their own buffers two levels above the leaves), so the tile's miss is
mostly clock skew, which the next pass must take on before any logic
change.

Not run in this pass: the whole ``signoff run`` at any level, flat timing,
the scan and reset checks on final netlists, IR drop, DRC and LVS, and the
trial of the rounding change.

Tile after routing
------------------

Detailed routing of the tile took 48 minutes on 10 threads and left 13
markers (spacing and shorts on M2 to M5, one cut spacing on V4), all within
1 um of the north-east pin corner of ``u_bank5``, the south-centre bank that
faces east. Extraction gave -244 ps at SS into the register files'
``wdata_in``; the repair stage took it to -101 ps by resizing 257 cells,
with 15 hold buffers, before routing the changed nets again. That route
(275 cells changed, 589 nets rerouted, 41 minutes in all) ended with 4
markers. The final report of the tile reads 33,024 cells (56.1%
utilization, 7.4% SLVT), setup -193 ps and TNS -1.357 ns at SS, hold
+5 ps at FF in the flow's own two-corner session, and scan_en at 2.099 ns.

Unit sign-off
-------------

The unit's final database (flow of commit ``fa7871a`` with the final-stage
fix after it) was judged by ``signoff run`` in three parts:
``--only placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
``--only structure,size,equiv,crossings,power,ir`` and ``--only drc,lvs``.
The function checks (lock, design, bench, coverage, mutants) pass in CI.
gatesim, rtl and the project checks were not run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing, electrical, parasitics, corners, sdc, constrained, exceptions, size, equiv, crossings, power, lvs, drc
     - pass (routing: no marker, no open or short; lvs traces metal and vias only, as ASAP7 has no deck)
   * - slack
     - hold -3.07 ps at FF in func and shift, one scan path into ``corner[37]/SI``; setup met at SS
   * - clocks
     - port skew 54 ps at SS in func against 50 ps, 15 of 258 port registers
   * - structure
     - 11 unread inputs (``ctl_row[4:1]``, ``spl_luma[6:0]``) not listed under ``[[allow]]``
   * - ir
     - 0.60% on VDD and 0.56% on VSS against 0.5%, at ``u_cache3``
   * - drc
     - pass (19 minutes)

Own checks on the same database all pass: scan shift (645 and 645 flops,
both inverting), reset X on the final netlist, SLVT share 6.6% of 16,898
cells, no congested gcell in any of the four cache channels, and the
floorplan check (die 103.14 x 51.57 um, 0.5000). The four misses stand in
``signoff/pending``.
