Urchin-BGS integration notes
============================

These notes are for the team that places ``urchin_bgs`` in the ISP cluster.
The ports and registers are in the Urchin-BGS interface, and the arithmetic
and budgets in the Urchin-BGS specification.

Placement in the cluster
------------------------

The block is a 581 x 291 um rectangle (the trial floorplan). The splat
stream enters at the west edge, next to the warp engine, and the slice
stream at the east edge, toward the fusion stage. The AHB-Lite port, both
clocks, ``core_rst_n`` and ``irq`` are on the north edge, and the scan ports
on the south edge. Signals use M1 to M7 and the supply uses M8 and M9, so
the cluster routes over the block on M8 and above only for supply.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` (the bus HCLK) at 500 MHz,
with no phase relation. In scan shift both ports carry the 100 MHz scan
clock and ``scan_en`` is 1. ``core_rst_n`` may be asserted and released at
any time and must stay low for 16 ``core_clk`` cycles, during which
``fabric_clk`` must make 8 rising edges. ``hresetn`` follows the AHB-Lite
rule, released on a ``fabric_clk`` edge, and must stay low for 4
``fabric_clk`` cycles, during which ``core_clk`` must make 8 rising edges.
After a core reset, software should wait until STATUS.CORE_RESET reads 0
before it writes START.

Budgets at the boundary
-----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay outside the block
   * - ``splat_*``
     - ``core_clk``
     - 450 ps
   * - ``slice_*``
     - ``core_clk``
     - 650 ps
   * - ``h*``, ``hresetn`` included
     - ``fabric_clk``
     - 1.0 ns
   * - ``irq``
     - ``fabric_clk``
     - 1.0 ns
   * - ``core_rst_n``
     - none
     - asynchronous; bounded to one core period to the synchronizer

Delays count from the mean clock arrival at the block's port registers. The
slice ports leave 320 ps inside the block, so their registers sit at the
east edge and the route to the fusion stage needs no flops.

Software sequence
-----------------

Write GEOMETRY, LAMBDA and ITERATIONS, optionally IRQ_ENABLE, then 1 to
CTRL.START. An OKAY response means that a frame has started; ERROR means
that nothing started (a frame was running, the core was in reset, or the
geometry was illegal). Stream the frame's splat pixels into the west port,
then its luma into the east port, and collect the chroma. IRQ_STATUS.DONE
(and ``irq`` where enabled) rises when the last output has been taken;
write 1 to clear it.

Views
-----

``make views LEVEL=bgs_tile`` and ``LEVEL=bgs_splat_slice`` write each
partition's abstract LEF and one Liberty model per corner (SS, TT, FF). The
views of the trial netlist come from placed partitions without a clock tree
and are estimates only.
