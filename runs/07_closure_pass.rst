Closure pass: register file write-back, read select, balanced partition trees
=============================================================================

This pass goes after the misses that the second pass left on the pending
list, each at its cause. It changes the RTL in three places after freeze
(each with its review and proof in the design review), the partitions'
clock trees, the parasitic estimate of clock wires at every stage, and the
repair margins. The outlines are now the frozen figures of the limits.

Setup in the tile
-----------------

The second pass missed setup by 88 ps at SS into ``u_rf1`` write data from
``u_splat.take_newer``: the register file's write data was the accumulate's
combinational output, behind the three-way forwarding select, driven to a
macro pin with 50 ps of setup. The accumulator now writes each sum back from
``newer_sum`` a cycle later and forwards a third sum in flight (Urchin-BGS
specification, Splat). No macro write pin waits on the adders any more.

A trial run of the tile after that change (stopped at global route) showed
the next limit: every path from ``u_bank_port.read_group`` through the six
64-bit bank read-data muxes. The group was a 3-bit register decoded behind
one flop, and its select net spanned the tile, with 179 ps of wire on one
buffer and a chain of five AND-OR gates behind it::

    startpoint u_bank_port.read_group[0][0]   endpoint u_rf0 wdata_in[41]
    select decode and distribution 461 -> 912 ps, mux chain 912 -> 1377 ps
    slack -170.96 ps (SS, global-route parasitics)

The last stage is now a one-hot register per bank group, held once for each
16-bit quarter of the word, into an AND-OR select, and ``kept_registers``
in the tile's settings keeps synthesis from merging the 24 copies.

.. list-table::
   :header-rows: 1

   * - ``bgs_tile``, setup WNS SS
     - placement (ideal clocks)
     - clock tree
     - global route, before its repair
   * - second pass
     - -0.002 ns
     - +0.011 ns
     - -0.235 ns
   * - write-back only (trial, stopped)
     - +0.001 ns
     - +0.005 ns
     - -0.171 ns
   * - write-back and one-hot select
     - -0.001 ns
     - +0.012 ns
     - -0.024 ns

Port skew
---------

In all three levels the port registers ran ahead of the rest. In the
second-pass tile, registers on free branches arrived at 200 to 240 ps and
gated ones at 260 to 280 ps, against a mean of 258 ps, and most port
registers are free (``edge_e_tx_data[19]`` at 187 ps). The partitions'
trees are now balanced branch by branch after the builder, as the top's own
tree already was: top down, every branch whose registers arrive early on
average gets delay cells at its root, up to its latest sibling without
delay. A small branch late against its net moves a level up instead (the
unit's output stage gate, 44 ps after the mean, which clocks
``slc_out_chroma``). The balance reads arrivals once repair has sized the
tree; before that the same gate read early and came out 50 ps late.

Port registers against the mean register arrival at SS, clock tree stage,
placement estimates (a scratch script reading each register listed by the
sign-off's timing audit):

.. list-table::
   :header-rows: 1

   * - level
     - mean
     - port registers
     - worst from the mean
   * - unit, second pass (first-pass layout, final)
     - 203 ps
     - 149 to 260 ps
     - 54 ps
   * - unit, this pass
     - 262 ps
     - 261 to 275 ps
     - 13 ps
   * - tile, second pass (final)
     - 258 ps
     - 187 to 263 ps
     - 71 ps
   * - tile, this pass
     - 328 ps
     - 322 to 358 ps
     - 30 ps

The clock tree stage reads the latency higher than the extraction does
(the tile's final mean is 277 ps at SS, against 258 ps in the second
pass); the top's tree allows for the change through the tile's latency
view.

Clock wire estimate and hold buffers at the top
-----------------------------------------------

The clock tree is built and repaired with clock wires estimated at M5
(19 mohm/um), but the later stages read the platform's clock estimate
(51 mohm/um). On the second-pass top's clock tree database the two read::

    platform clock RC: setup -0.075 ns, hold FF -0.064 ns, 215 hold endpoints, mean 625 ps
    M5 clock RC:       setup -0.057 ns, hold FF +0.010 ns,   0 hold endpoints, mean 546 ps

So the global-route stage's repair, which works on placement estimates,
saw 215 false hold misses and added 856 hold buffers, and setup went from
-65 to -91 ps at global route. Every stage now estimates clock wires at M5.
Against the extraction, the global-route parasitics read 26 to 32 ps
pessimistic (top: -91 ps after that repair, -65 ps extracted after
routing; tile: -158 and -126 ps), and with the clock at M5 the placement
estimate reads near them (top clock tree database: -57 ps against -65 ps).
The repair at global route therefore stays, on the corrected estimate.

Of the 627 hold buffers that the top's clock tree stage added, 327 chains
start at a top register and 371 end at one; only 24 start at a partition
output and none ends at a partition input. They are paths inside the top,
not across its boundary; which branches they join was not traced.

Slew, hold and router markers
-----------------------------

The tile's 22 slew pins were the inputs of AND-OR gates at 86 um driven by
``bank_read_data`` flops at 42 um (SDFHx1 over 44 um of wire), left over
after the routed repair's setup pass. Repair now keeps 10% of slew and load
in hand at every level, from placement on, and runs once more after the
routed setup repair. The routed hold repair keeps 10 ps (the unit missed by
3 ps with 5), which in the unit needed 188 hold buffers after routing, and
the incremental global route then stopped on congestion (GRT-0232); it now
runs with ``-allow_congestion`` and leaves the overflow to the detailed
router.

Two of the tile's three router markers sat at the top corner of
``u_bank5``'s pin edge, where the SRAM's clock pin is and where its clock
buffer had been legalized, so the tree's wide-spaced net met the macro's
blockage. SRAM clock buffers now stand 2 um off the pin edge and below the
macro's top, and the partitions' router gets 30 passes instead of 10.

Results
-------

Tile
~~~~

The tile was built again from synthesis on the RTL and scripts of this
pass (six threads) and judged by a full ``signoff run --record``: SIGNOFF
OPEN, 27 checks passed, open only ``electrical``::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    OPEN  electrical   11 of 13 items passed
            slew/func/SS: 6 pins over; worst _35628_/C2 0.3603 ns (at most 0.32)
    SIGNOFF OPEN bgs_tile-base (not signed off): 27 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - ``bgs_tile``
     - second pass
     - closure pass
   * - placed / final cells
     - 26,643 / 30,668
     - 27,116 / 30,989
   * - utilization at the floorplan, frozen outline
     - 52.0%
     - 52.2% (cells and macros)
   * - setup WNS SS / TT / FF, func
     - -0.088 ns, 10 endpoints
     - +0.006 / +0.134 / +0.190 ns
   * - hold WNS FF / SS
     - +0.003 ns
     - +0.006 / +0.025 ns
   * - port skew SS
     - 71 ps
     - 25 ps
   * - clock skew / clock pin slew at TT
     - not recorded
     - 52 ps / 36 ps
   * - mean register latency SS
     - 258 ps
     - 277 ps
   * - pins over the slew limit at SS
     - 22, worst 0.370 ns
     - 6, worst 0.360 ns
   * - router markers
     - 3
     - 0
   * - static IR drop (with the added macro power)
     - 0.68%
     - 0.68%
   * - power (TT, workload activity)
     - 43.7 mW
     - 43.9 mW
   * - mutants caught, all / control
     - 86.7% / 90%
     - 93.3% / 90% (with the tile's own bench)

The clock tree stage added 16 balance cells and 2,803 hold buffers (1,855
in the second pass), and the routed repair 150 hold buffers. The six slew
pins are again inputs of the read select's AND-OR gates and
``bank_read_data`` flops, now over the limit by up to 40 ps. The routed
repair reads the parasitics from before its own rerouting (649 nets after
313 changed cells), and nothing checks slew after it; a second repair
round on the final database is the next step.

Unit
~~~~

The unit was built again from synthesis as well (four threads). Its clock
tree stage balanced the tree with 45 delay cells and moved the output stage
gate a level up (setup +11 ps, hold met, 2,425 hold buffers against 1,393
in the first pass), and its port registers came within 13 ps of the mean
(table above). Routed, it read -25 ps of setup. Its routed repair then
added 188 hold buffers, the incremental global route stopped on congestion
(GRT-0232) until it was allowed to finish with overflow, and 1,484 nets
were routed again, with 6 router markers left after 30 passes. The final
database misses setup by 262 ps (TNS -3.1 ns), on input ports::

    rfl_data[34] (in)        34 fF, 282 ps slew   1040 ps
    hold3544, hold1694, hold1695 (BUFx2, 11 to 23 fF each)
    u_refill.word[1][6] D                          1432 ps   slack -0.262 ns

The cause is the balance itself. The port registers used to be clocked
50 ps before the mean, which gave the input ports their hold; at the mean,
an input with 0 ps of minimum delay needs hold buffers on every bit. That
may account for much of the extra thousand hold buffers of the clock tree
stage (they were not counted by path), and in the routed repair such
buffers were placed and routed around the congested interpolator channel. So the unit's final database is not taken: no
sign-off was run on it, and its figures on record stay the first pass's.
The partitions' port budgets take 0 ps of minimum input delay although
every partition input is driven by a register of the top or of another
partition; a minimum from that register's clock-to-output, or hold buffers
kept at the tree stage and off the routed repair, is the next step.

Not run or not done
-------------------

- The top was not built again. Its stages depend on the partitions' views,
  which this pass changed, and on the east edge change; its figures in the
  README are the second pass's. Flat timing, scan shift and reset X on the
  new netlists were not run, except the reset check that CI runs on the
  synthesized netlists.
- Revision round was not made again on the new base tile.
- The port skew table above comes from a scratch script run at the clock
  tree stage, the tile's final figure from the sign-off.
