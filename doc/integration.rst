Urchin-BGS integration notes
============================

``urchin_bgs`` reaches the ISP cluster as a hard block of 581.04 x 290.52 um.
Inside it, four tiles (``bgs_tile``) and the splat-and-slice unit
(``bgs_splat_slice``) are hardened partitions, and the top holds the bus
slave, the sequencer and the stream edges. Three revisions ship, ``base``,
``round`` and ``full``. They differ only in the tile's normalizer
(Urchin-BGS specification, Revisions), so the ports, outline and budgets
below hold for all three. The ports and registers are in the Urchin-BGS
interface, and the arithmetic and budgets in the Urchin-BGS specification.

These notes are for the team that places the block. Which databases the
views come from, and their sign-off, is in the Urchin-BGS README under each
release.

Placement in the cluster
------------------------

The splat stream enters at the west edge, next to the warp engine, and the
slice stream at the east edge, toward the fusion stage. The AHB-Lite port,
both clocks, ``core_rst_n`` and ``irq`` are on the north edge, and the scan
ports on the south edge. Signal pins are on M4 and M5. The block routes its
signals on M1 to M7 and its supply on M8 and M9, and the abstract blocks M1
to M9 over the whole outline, so the cluster reaches the block only at its
pins.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` (the bus HCLK) at 500 MHz,
with no phase relation. In scan shift both ports carry the 100 MHz scan
clock and ``scan_en`` is 1. Setup uncertainty is 30 ps and hold uncertainty
8 ps on every clock, in both modes.

``core_rst_n`` may be asserted and released at any time and must stay low
for 16 ``core_clk`` cycles, during which ``fabric_clk`` must make 8 rising
edges. ``hresetn`` follows the AHB-Lite rule, released on a ``fabric_clk``
edge, and must stay low for 4 ``fabric_clk`` cycles, during which
``core_clk`` must make 8 rising edges. After a core reset, software should
wait until STATUS.CORE_RESET reads 0 before it writes START.

The block's own clock tree delays ``core_clk`` by the amounts below, taken
as the mean arrival at the top's registers from the port (the ``.latency``
views of the hand-off run described under Checks on the views). At SS the
top's tree brings the partitions' registers to the same mean.

.. list-table::
   :header-rows: 1

   * - corner
     - mean ``core_clk`` arrival at the top's registers
   * - SS
     - 459.1 ps
   * - TT
     - 352.5 ps
   * - FF
     - 290.8 ps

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
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``core_clk``
     - half the period (5 ns in shift)
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``fabric_clk``
     - half the period (5 ns in shift)
   * - ``scan_en``
     - none
     - none, switched by the tester at least one shift period before the
       next capture edge
   * - ``core_rst_n``
     - none
     - asynchronous; bounded to one core period to the synchronizer

Delays count from the mean clock arrival at the block's port registers,
not from the clock port. The stream and bus budgets are the specification's
and apply in the functional mode. The scan budgets are the project's own.
The slice ports leave 320 ps inside the block, so their registers sit at the
east edge and the route to the fusion stage needs no flops. The constraints
take a ``BUFx2_ASAP7_75t_R`` driver on every input and a load of 4 fF on
every output, 10 fF on the slice outputs.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of the top's mesh, 1.6 um wide and running the full height, one of
each rail every 10 um (58 per rail in the abstract). We assume bumps on a
40 um grid, VDD and VSS alternating along every row and column, each a
16 um pad over the M9 straps of its own rail. A partition's supply pins are
its M5 straps (0.12 um wide, 5.4 um apart per rail), which the top's M6 and
M7 straps join.

The static IR-drop limit is 3% per rail. Because the drops of the levels
add, it is shared as 0.8% inside a partition, fed at its M5 straps, and
2.2% in the top, fed at the bumps. The sign-off (``ir``) of the databases
delivered here reads:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - ``bgs_tile``
     - 0.68% (estimate)
     - 0.64% (estimate)
     - 0.8%
   * - ``bgs_splat_slice``
     - 0.60% (estimate)
     - 0.56% (estimate)
     - 0.8%
   * - ``urchin_bgs``
     - 1.76% (estimate)
     - 2.03% (estimate)
     - 2.2%

Added up, the worst figures give 2.44% on VDD and 2.67% on VSS from a bump
to a tile cell. Every figure is an estimate, because each SRAM's power comes
from its typical Liberty view with the specification's macro power added on
top, which overstates the drop. The top's figures are estimates too,
because the top draws each partition's power from that partition's own run.

Hand-off views
--------------

``make handoff`` writes every level of revision ``base`` into
``build/handoff/base/LEVEL/``, from the final databases in ``build/``.
Where the routed round tile exists (``build/bgs_tile_round/6_final.odb``),
it also writes ``build/handoff/round/bgs_tile/`` and
``build/handoff/round/urchin_bgs/``, and likewise ``full`` from
``build/bgs_tile_full/6_final.odb``. The round and full tops are the base
top's database, with the GDS merged from that revision's tile and the
models written against that tile's models. The unit is the same in every
revision and is delivered once, under ``base``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``LEVEL.gds``
     - the final layout; the top's has its partitions' GDS of the same
       revision merged in, so it stands alone
   * - abstract
     - ``LEVEL.lef``
     - outline, signal and supply pins, and every layer that the level uses
       blocked over the outline
   * - timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - one model a corner, from the routed database with its extracted
       parasitics and propagated clocks
   * - clock latency
     - ``LEVEL_SS.latency`` and so on
     - mean ``core_clk`` arrival at the level's registers, in ps
   * - netlist
     - ``LEVEL.v``
     - the final netlist; the top's instantiates the partitions as
       ``bgs_tile`` and ``bgs_splat_slice``
   * - parasitics
     - ``LEVEL.spef``
     - the final extraction
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints of each mode as the final layout resolves
       them, each port delay with the register that it counts from
   * - manifest
     - ``MANIFEST``
     - every file, its size and what it was made from, with a checksum of
       the database

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - checked in the sign-off
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - clock slew
   * - FF
     - 0.77 V, 0 C
     - hold

The modes are ``func`` (``scan_en`` 0, the clocks at their periods) and
``shift`` (``scan_en`` 1, both clocks at 10 ns). The kit has one set of
extraction rules, so one SPEF serves every corner.

Each model is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast model took the slow
clock-to-output. The models are written from the constraints without their
input drivers, because ``write_timing_model`` adds an input's driving cell
to every arc from that port, the clock port included, and the cluster's
own driver would then count twice. The SDC views keep the drivers.

The SRAMs (``fakeram_256x64``, ``fakeregfile_64x64``, ``fakeram7_64x28``)
have only a typical Liberty view, which is read at every corner with 10%
derates in place of 5%. Any timing through an SRAM pin is therefore an
estimate at SS and FF, and so is every slack figure of a partition. The
partitions register every port, so no arc of a partition's model passes an
SRAM pin. The kit has no layout for the SRAMs either, so their cells are
empty in every GDS, and the sign-off's LVS takes them as their LEF
pins.

Every file is written again only when the content of its inputs changes.
``HANDOFF_BUILD`` and ``HANDOFF_OUT`` name other folders for the databases
and the views. ``THREADS`` sets the thread count of every session, and
``HANDOFF_CPUS`` pins the sessions to those CPUs, for example::

    make -j 2 handoff HANDOFF_BUILD=/path/to/build HANDOFF_OUT=/path/to/views THREADS=1 HANDOFF_CPUS=8,9

Checks on the views
-------------------

``make handoff-check`` reads back every level and revision that ``make
handoff`` wrote, with the same ``HANDOFF_BUILD`` and ``HANDOFF_OUT``. A
level passes only when every check below exits cleanly and ends its log
with its closing PASS line, so a missing file, a parse error or a log cut
short fails. The logs are in ``HANDOFF_OUT/REVISION/LEVEL/checks/``.

.. list-table::
   :header-rows: 1

   * - check
     - what must hold
   * - ``read-back``
     - Every model parses in OpenSTA with the same pins at SS, TT and FF. The
       netlist links with a timing model for every cell except filler, decap
       and taps. The SPEF reads, no driver is partly annotated, and every
       driver that it leaves out has no load.
   * - ``corners``
     - Every model is at its corner's voltage and temperature, and every
       clock-to-output table is slower at SS than at TT, and at TT than at
       FF, at every load.
   * - ``pins``
     - Every file in the MANIFEST is present at its listed size. Netlist
       ports, SS model pins and LEF pins agree by name and direction, the LEF
       has ``VDD`` and ``VSS``, and its size equals the die of the database.
   * - ``gds``
     - The GDS has one top cell and no empty cell except the SRAMs. The top
       places 4 ``bgs_tile`` and 1 ``bgs_splat_slice``, and the merge leaves
       every cell of the partitions' GDS unchanged.
   * - ``copies``
     - Netlist, SPEF and a partition's GDS are byte for byte those of the
       final database. In ``base`` a partition's LEF, models, latencies and
       SDC are also byte for byte the views that the flow wrote for the top.
   * - ``layout``
     - The ``base`` top's GDS is the same layout as the flow's own top GDS
       (KLayout layout compare). No flow GDS exists for the ``round`` top.

We ran it on the base views of the second-pass databases (Runs, Second
pass), and every check passed at every level:

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock-to-output tables, SS / TT / FF median at the smallest load
     - LEF size and die
     - unannotated drivers, none with a load
     - GDS
   * - ``bgs_tile``
     - 235
     - 180, 333.5 / 246.9 / 195.1 ps
     - 131.76 x 131.76 um
     - 52 (the 48 spare gates and four other cells)
     - 2 empty cells, both SRAMs
   * - ``bgs_splat_slice``
     - 273
     - 150, 280.0 / 200.0 / 155.2 ps
     - 103.14 x 51.57 um
     - 12 (unused ``ctl_row`` and ``spl_luma`` bits, one clock leaf buffer)
     - 1 empty cell, the SRAM
   * - ``urchin_bgs``
     - 197
     - 108, 598.5 / 451.9 / 366.5 ps
     - 581.04 x 290.52 um
     - 82 (unused ``hburst``, ``hprot``, ``htrans[0]`` and ``hwdata[31:16]``,
       and the outer edge outputs of ``u_tile0`` and ``u_tile3``)
     - 3 empty cells, all SRAMs, 4 + 1 partition instances, the 150 tile
       and 114 unit cells unchanged

The 12 views of each partition equal the flow's own, and the top's GDS is
the same layout as the flow's (175 cells). The second pass has no routed
round tile, so no round views were written from it. The round rules of the
check have run only on views from an older trial of the round tile, where
they passed.

``make handoff-check-selftest`` plants one fault in each of a set of copies
under ``HANDOFF_OUT/selftest/`` and passes only when every check named
below fails on its copy with the expected line. On the second-pass views
every fault was caught:

.. list-table::
   :header-rows: 1

   * - planted fault
     - failing check
   * - unit TT model cut short
     - ``read-back`` (0 pins in the TT model)
   * - unit SS model with ``ctl_done`` renamed
     - ``read-back`` (pins differ between corners) and ``pins``
   * - unit netlist with one buffer of an unknown cell
     - ``read-back`` (1 cell without a timing model)
   * - unit SPEF without its first net
     - ``read-back`` (1 unannotated driver with a load)
   * - unit SPEF missing
     - ``pins`` (file missing) and ``read-back``
   * - unit FF model equal to the SS model
     - ``corners`` (150 of 150 tables out of order)
   * - unit LEF with ``spl_valid`` renamed
     - ``pins`` and ``copies``
   * - unit LEF 0.27 um wider
     - ``pins`` (size)
   * - top GDS with the unit emptied and one tile removed
     - ``gds`` (top cells, empty cell, 3 tiles, changed unit cells) and
       ``layout``

The checks read the views back and compare them with the build. They do
not time the block or check its layout rules, which is the sign-off's job.

Revision full
-------------

The full tile is the round tile with only its metal and via layers changed.
Its cells, their places, the fill, the ports and the clock tree with its
wiring are round's, so the placement of the block, its pins, abstract,
budgets, clocks and supply are the same in all three revisions. Only the
tile's normalizer computes another target (Urchin-BGS specification,
Revisions), in logic that ends at registers inside the tile.

The masks that full changes against round, as ``make gds-layers-full``
lists them from the two streams, are:

.. list-table::
   :header-rows: 1

   * - streams
     - layers that differ
   * - round and full tiles (``bgs_tile.gds``)
     - M1 to M5, V1 to V4
   * - round and full tops (``urchin_bgs.gds``, tiles merged in)
     - M1 to M5, V1 to V4

No layer below M1 differs. Among the views of the tile, the GDS, the
netlist and the SPEF differ from round's. The abstract is the same file.
The three models have the same pins and arcs, and their table values
differ by under 1 ps, because new wires lie beside some clock and signal
nets. The mean clock arrival is 0.5 ps later at SS (225.54 ps) and 0.2 ps
later at FF. The top's own layout and netlist are the base top's in every
revision, so for the top only the merged GDS and the models that read the
tile's differ.

A later metal-only change can reach only what has spare gates or gates to
rewire. The tile holds spares only in its ECO region beside the
normalizer's word register: of the 48 seeded there, round took 18 and full
15, which leaves 10 XOR2, 4 NAND2 and 1 INV, and no AO22. The unit and the
top have no spare gates. No level has a spare flop, so a metal-only change
cannot add a register or a pipeline stage anywhere, and in the unit and the
top it is limited to rewiring existing cells and ties.
