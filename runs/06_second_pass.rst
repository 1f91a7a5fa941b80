Second pass: tile gates, top power grid and top clock leaves
==============================================================

This pass takes the measured fixes of the first full pass into the
design: the tile's clock gates four tree levels up, a top power grid sized
for the bumps, and delay cells for early registers that share a leaf net
with clock gates at the top. The unit is unchanged.

Tile
----

The tile's clock gates now hang four levels up the builder's tree
(``gate_clock_levels 4`` in ``flow/backend/bgs_tile.tcl``). This is the
trial of ``runs/05_top_clock_and_signoff.rst``, run with the committed
scripts and this setting at six threads, so its stages from the clock tree
on are that run's databases. The tile's views were written again from its
final database, one corner a session. Its mean register latency fell with
the shallower gated trees:

.. list-table::
   :header-rows: 1

   * - ``bgs_tile`` latency
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - gates two levels up (first pass)
     - 246.8
     - 189.0
     - 156.4
   * - gates four levels up
     - 206.7
     - 157.7
     - 130.2

Its full ``signoff run --record`` says SIGNOFF OPEN (21 passed; ``lock``
has nothing to compare outside the project's own checkout):

.. list-table::
   :header-rows: 1

   * - ``bgs_tile``
     - first pass (gates two levels up)
     - second pass (four levels up)
   * - cells
     - 33,024
     - 30,668
   * - setup WNS SS, func
     - -0.193 ns, 13 endpoints, TNS -1.357 ns
     - -0.088 ns, 10 endpoints, TNS -0.525 ns
   * - hold WNS FF
     - +0.005 ns
     - +0.003 ns
   * - port skew SS / TT / FF
     - 119 / 88 / 70 ps
     - 71 / 51 / under 50 ps
   * - pins over the slew limit at SS
     - 24, worst 0.376 ns
     - 22, worst 0.370 ns
   * - router markers
     - 3, at ``u_bank5``
     - 3, two at ``u_bank5`` and one at ``u_rf1``
   * - static drop VDD (with the added macro power)
     - 0.679%
     - 0.679%

The worst setup path is now ``u_splat.take_newer`` into the write data of
``u_rf1``. The free registers still run ahead of the gated ones
(``edge_e_tx_data[19]`` at 187 ps against a mean of 258 ps). The own
checks on the final tile pass: two scan chains of 2,710 and 2,709 flops,
no control output unknown after reset on the RTL or the final netlist,
SLVT 7.38%, no congested gcell in any channel, and the floorplan check.

Top power grid
--------------

The first top read 13.5% of static drop on VDD at ``u_tile1`` in the
sign-off (``ir``), against 2.5%. The command's script for that check draws
each partition's power at one node per supply strap, in the middle of the
strap, and its current file showed where the drop came from::

    M9,333.4800,51.8710,M9,333.4800,52.6710,1.080e-02

About 11 mA ran 20 um along a 1.6 um M9 strap, from the feed points of a
bump to the nearest M8 crossing: M9 is 0.4 ohm a square in the extraction
rules, so that strap alone dropped about 56 mV of the 94 mV. The grid had
one strap pair per rail every 40 um on M8 and M9, and the bumps' rows
fell between the M8 straps.

Each variant below was run by an own OpenROAD script from the top's
floorplan through its power-grid stage and the bump writer, with the
partitions at their own runs' power (43.8 mW a tile, 27.9 mW the unit),
the top's own cells left out, and the sign-off's layer resistances. On
the first top's grid it read 13.40% against the sign-off's 13.50%.

.. list-table::
   :header-rows: 1

   * - M8 and M9 pitch
     - M7 pitch
     - M6 pitch and place
     - VDD drop
     - VSS drop
   * - 40 um (first top)
     - 21.6 um
     - 10.8 um
     - 13.40%
     - not run
   * - 10 um
     - 21.6 um
     - 10.8 um
     - 3.74%
     - not run
   * - 10 um
     - 10.8 um
     - 10.8 um
     - 3.11%
     - not run
   * - 10 um
     - 21.6 um
     - 10.368 um, VDD 0.05 um and VSS 0.34 um off the middle rows
     - 2.45%
     - 2.91%
   * - 10 um
     - 10.8 um
     - 10.368 um, VDD 0.05 um and VSS 0.34 um off the middle rows
     - 1.77%
     - 2.18%
   * - 10 um (chosen)
     - 10.8 um
     - 10.368 um, each 0.19 um off the middle rows
     - 1.78%
     - not run

With the mesh every 10 um, the worst node was always a partition's: its
current enters each 0.12 um M5 strap at the nearest M6 via, about 2.6 mA
a strap in a tile, and 5 um of M5 between the via and the strap's middle
cost about 1.3% (the third and fourth rows). So the M6 pitch is now
derived from the floorplan: the distance between the tile row's middle
row (74.952 um) and the unit's (178.617 um) divided into ten gives
10.368 um, and the offset centres an M6 pair on both rows. The bumps keep
the specification's 40 um grid, and each pad now feeds every M9 strap of
its rail under it (``flow/bumps.tcl``).

The sign-off's own ``ir`` on the routed second-pass top, with the top's
cells at their workload power, reads 1.76% on VDD and 2.03% on VSS against
2.5%.

Top clock leaves
----------------

On the first top the output FIFO's head registers (``slice_out_chroma``)
and its read pointer were clocked 85 ps ahead of the other registers on
their leaves. A walk up the tree from those registers in the first top's
clock-tree database showed why::

    net clknet_leaf_22_core_clk driver clkbuf_leaf_22_core_clk loads:
      u_east_edge.u_fifo.g_entry[6].u_gate.u_icg: 624 ps mean over 20
      u_east_edge.u_fifo.g_entry[1].u_gate.u_icg: 629 ps mean over 20
      slice_out_chroma[5], [11], [15]: 542 ps

The branch balance compared only buffers and gates, and the registers
behind the two gates set that leaf's mean, so the three head registers on
the same net were never seen as early. The same held for the sequencer's
registers beside the shadow register's gate (537 ps against 616 ps).
Registers straight on a branch net are now one more sibling, and when they
are early they move to a delay cell of their own, placed at their centre.
Repair after the tree also keeps 10% of slew and load in hand at the top
(``flow/backend/urchin_bgs.tcl``), against the five slew pins of the first
top.

.. list-table::
   :header-rows: 1

   * - top
     - first pass
     - second pass
   * - delay cells in the top's own tree
     - 198
     - 256 (three rounds, still adding 41 in the last)
   * - hold buffers at the tree
     - 912
     - 627
   * - setup WNS SS at the tree
     - -0.085 ns
     - -0.035 ns
   * - global route, before / after its repair
     - -0.101 / -0.147 ns
     - -0.065 / -0.091 ns
   * - routed and extracted, before repair
     - -0.124 ns
     - -0.065 ns
   * - final (flow's report)
     - -0.085 ns, hold -0.000 ns at FF
     - -0.040 ns, hold +0.008 ns at FF
   * - cells of its own
     - 7,453
     - 7,414

Detailed routing ended with no marker (97 minutes at eight threads, on a
machine shared with two sign-off runs), and the repair stage changed 63
cells and rerouted 135 nets in 60 minutes, without the DRT-1231 stop of
the first top.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - ``urchin_bgs``
     - first pass
     - second pass
   * - setup WNS SS, func
     - -0.086 ns, 47 endpoints (``slice_out_ready`` into the FIFO head)
     - -0.024 ns, 32 endpoints (``slice_in_valid`` into the east edge)
   * - hold WNS FF
     - -0.16 ps, one scan path
     - met
   * - port skew SS
     - 97 ps, 9 of 142 registers over 50 ps
     - 55 ps, 32 of 142 (``u_west_edge.edge_data[19]`` at 429 ps against a mean of 483 ps)
   * - clock slew TT
     - 81 ps at ``spl_v[0]``
     - met
   * - pins over the slew limit
     - 5
     - none
   * - static drop VDD / VSS
     - 13.5% / 12.8%
     - 1.76% / 2.03%

The west edge's registers now run up to 55 ps ahead of the mean that the
port budget counts from; the cause has not been traced yet. Flat timing (``make flat-timing``) reads setup
-0.088 ns in func at SS (the tile's own path), hold -3 ps in func at FF
(the unit's own scan path) and -4 ps in shift at SS and FF, at the top's
``scan_in[10]`` and ``scan_in[3]`` (the first pass read -37 ps there). The
own checks pass on the final top: twelve scan chains, no control output
unknown after reset on the RTL or the final netlist, SLVT 5.49%, no
congested gcell in the three tile channels, and the top floorplan check.

Not run
-------

The unit was not rebuilt, so its hold and port-skew misses stand. The
routing check of the second-pass top ran only in its full run on record.
