Trial netlist: top placed with partition views
==============================================

The top was synthesized with the partitions as black boxes, floorplanned,
powered and placed with the flow of ``flow/top.mk`` (commit of this record),
on 4 threads. The partitions are macros from views written by ``make views``
from their placed databases of ``runs/01_trial_partitions_place.rst``: an
abstract LEF and one Liberty model per corner, each written in a session with
only that corner loaded and without the SDC's driving cells. The partitions
have no clock tree yet, so every figure here is a pre-CTS estimate.

Floorplan
---------

The die is 581.04 x 290.52 um, exactly 2:1. The four tiles stand along the
south edge at x = 9.2, 152.8, 296.5 and 440.2 um with 11.96 um channels, and
the unit sits at the row's centre 12.00 um north of it. The outline follows
the tile row, so the top's own 5,190 cells use about 1% of the rows outside
the partitions.

Slice edge
----------

The first placement read -0.203 ns in the functional mode, on the paths from
``slice_out_ready`` into the output FIFO's count and output enables. The
east budget leaves 320 ps inside the block, and the placer had pulled the
FIFO toward the unit. Holding the stream-edge logic in 24 um regions at the
west and east edges brought it to -0.085 ns, and a second ``repair_timing``
pass with ``scan_en`` held at 0 to -0.016 ns::

    func setup WNS ss  -0.016 ns   (core_clk)
    func fabric_clk ss +0.629 ns
    hold WNS ff        +0.010 ns   (ideal clocks)

The FIFO's ready logic is still about 11 levels deep for 320 ps. Selecting
precomputed next values with ``slice_out_ready`` in the last gate would give
it margin.

Scan enable in the flow
-----------------------

With ``scan_en`` left free, as the flow reads the SDC, the worst paths are
``scan_en`` into the tiles and the unit (-0.284 ns). The top and partition
scan SDCs each give ``scan_en`` half a 1 ns period, which leaves about 40 ps
for the wire across the die. Neither sign-off mode times these paths at
1 GHz (``scan_en`` is held by case analysis in both), so the budget in the
flow's mode is the fault, and it is open: ``scan_en`` should be timed against
the shift period there.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS core_clk (ns)
     - func TNS (ns)
     - flow-mode WNS (ns)
   * - edge logic free
     - -0.203
     - not kept
     - not kept
   * - edge regions
     - -0.085
     - -0.872
     - -0.284
   * - edge regions, second repair with scan_en at 0
     - -0.016
     - -0.056
     - -0.284

Not run: the clock tree, routing, IR drop and flat timing across the
hierarchy, and any ``signoff`` run on the placed top.
