Trial netlist: partitions placed at 1.0 GHz
===========================================

Both partitions were taken from RTL through placement with the flow of
commit ``d5546ba`` (RTL of ``ba7b7bb``), at SS with scan flops, clock gates,
5% derates and the SDC's uncertainty, on 8 threads. Hold is read with ideal
clocks and is not repaired before the clock tree.

First tile run
--------------

The first tile placement missed by 290 ps::

    setup WNS ss       -0.290 ns
    setup TNS ss       -702.628 ns

Two causes showed in the worst paths, both in flow settings rather than RTL.
Slew repair had strung the 5,419 loads of ``scan_en`` into 30 buffers in
series, so every flop's scan enable arrived late. And ABC, run against a
1,000 ps target with no wire model, met its own estimate with ripple carries
that placement could not recover. We gave ``scan_en`` a flow-only fanout
limit of 24, so repair builds a tree, mapped adders as Kogge-Stone and
multipliers with Booth recoding, and ran ABC against 700 ps. The next run
was at -2 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - core (um)
     - placed cells
     - setup WNS / TNS (ns)
     - hold WNS SS / FF (ns)
     - SLVT placed
   * - tile, LANES 1, first
     - 24,511
     - 129.5 x 129.6
     - 26,526
     - -0.290 / -702.6
     - +0.008 / -0.015
     - 5.0%
   * - tile, LANES 1
     - 25,806
     - 129.5 x 129.6
     - 26,816
     - -0.002 / -0.006
     - +0.007 / -0.015
     - 8.5%
   * - tile, LANES 2
     - 36,924
     - 142.6 x 142.8
     - 37,897
     - -0.002 / -0.002
     - +0.007 / -0.011
     - 7.4%
   * - unit
     - 14,604
     - 100.0 x 50.0
     - 14,633
     - -0.006 / -0.020
     - +0.011 / -0.015
     - 7.5%

Both values pass the testbench before the choice: the twelve runs were
built with Verilator at ``BGS_LANES=2`` outside the sign-off tool and all
end in BENCH PASS, with an iteration of 819 cycles against 1,619 with one
lane. The tile with one lane places at 26,816 cells, 22% over the estimate of
22,000; with two lanes it places at 37,897, 72% over. LANES stays at 1, the
value whose placed count is nearest the estimate. The unit places at 14,633,
27% under its estimate of 20,000. Neither count was padded or cut.

Remaining paths
---------------

The tile's worst path (-2.3 ps) runs from one Jacobi reciprocal register
through a buffer tree of fanout 24 into both channels' partial products::

    u_jacobi.g_lane[0].u_lane.total_reciprocal[3]/QN   102.9 ps
    fanout4428/Y (BUFx3, fanout 24)                      57.2 ps
    ... 22 logic stages ...
    u_jacobi.g_lane[0].u_lane.g_channel[0].scaled_low[23]/D   943.4 ps

The unit's (-6.1 ps) runs from the x-lerp select register, which drives all
eight x lerps, through a 160 ps buffer tree. Both want a register copy per
channel or per lerp pair. Hold at FF misses by 15 ps at the bank address
pins, which need the macros' 50 ps of hold; that is for the clock-tree
stage.

Not checked here: global routing and the channel overflow, the clock tree,
hold repair and IR drop.
