Revision full as a metal-only ECO on the routed round tile
==========================================================

Revision full rounds half up as round does and saturates at 1023 in place
of round's 64 to 960 clamp (Urchin-BGS specification, Revisions). It is
made from the routed round tile of release 1.0 with no cell added, removed,
moved or resized, by ``make eco-full`` on the working build (the scripts of
the commit that brings this record),
whose round tile equals the release run's byte for byte. The plan of the
change and the review findings are in the Urchin-BGS design review
(Revision full, metal-only change).

Logic
-----

``eco_full.tcl`` maps the change onto round's target logic. Bits 7 to 9 of
each target were already right. Bit 6 loses the lower clamp by a tie.
Bits 0 to 5 keep round's term cells, enabled now by weightless alone, and
a spare AO22, used as an OR, adds the all-ones case (``Q2 = 2047``) to one
input of each term cell. The term cells keep driving the word register's
D nets, which are not touched. The edited and the final netlist were
simulated over all 2^23 values of the cone's inputs (``make
check-full-cone``):

.. code-block:: text

    build/bgs_tile_full/6_final.v: 104 cells from 23 register outputs to 20 word bits, 8388608 input values, revision full
    PASS every bit equals the rule at every input value

The self-test holds the round tile to the full rule and the full tile to
round's, and both fail on 14 of the 20 bits (bits 0 to 6 of each target),
while the round tile meets its own rule.

.. code-block:: text

    spare gates taken      15 of 30 free (AO22x1 12, NAND2x1 3)
    inputs tied            3
    nets rewired           41
    held nets released     1 (eco_round_net_06158)
    router passes          2
      pass 1: 1 violations, held nets in them: eco_round_net_06158
      pass 2: 0 violations

The 15 spares lie between (56.3, 60.9) and (75.8, 71.1) um in the tile's ECO
region. Round's inverter of V's upper clamp (``eco_round_38116``) is left
without a load, with its input on ``spare_low_7``, and the three spare ties
whose gates were all taken keep their places with free outputs.

Routing
-------

Round's ECO route took up the wires of 16 clock nets. They are 16 of the
tile's 20 nets with the clock tree's non-default rule, the roots and first
level of its four gated trees, and only three of them cross the ECO region
(found from the base tile's wires). So the router took up the nets with
that rule wherever they ran, not the nets near the change. Why it does
that was not traced inside the router. The full stage keeps every wire
that it does not change instead: ``full_route.py`` reads the edited layout
as DEF in a scratch session, makes each routed net that the change leaves
alone special, with its shapes as fixed special wiring, and routes only
the changed nets. ``full_splice.py`` then puts their wiring into the edited
database, encoded path by path from the DEF. That encoding was seen to
give back the same shapes and the same DEF text for five nets of the round
tile, and it stops on any DEF keyword that it does not copy.

The first pass left one short, between the held D net of word bit 18
(``eco_round_net_06158``) and a new connection. That net was released, and
the second pass routed the 41 changed nets and it clean in 7 iterations (1
minute 36 s). ``check_antennas`` on the final database finds 0 net and 0
pin violations. The same method could keep round's clock wires too, but
the round tile would then be another layout, and every released figure of
revision round would move, so round's stage is left as released.

The first form of the change had the AO22 spares drive the word register's
D nets, which were then routed again to the register pins. Its layout
passed every check of the full tile's sign-off but ``routing``: seven
corner-spacing markers on M2 and M3 between new wires and held ones, one of
them the clock leaf ``clknet_leaf_181_normalize_clk`` at a word register.
The router holds corner spacing against wires that it may move but not
against special wiring. These routes were tried next, each stopped or
read at the point given:

.. list-table::
   :header-rows: 1

   * - form
     - route
     - markers
   * - AO22 on the D nets
     - every unchanged net held, its shapes on M2 and M3 widened by the
       2 nm that corner spacing exceeds spacing there
     - 170 after 9 iterations, at register pins
   * - AO22 on the D nets
     - from the first route, signal and clock nets near the change free
     - 0, but 11 near nets moved, among them the clock leaf
   * - AO22 on the D nets
     - near signal nets free, clock nets held, near ones widened on M2 and
       M3
     - about 320 after 5 iterations
   * - OR in front of the term cells
     - near signal nets free, clock nets held as drawn
     - about 100 after 5 iterations
   * - OR in front of the term cells
     - every unchanged net held, release of blocking signal nets
     - 0 (the stage as it stands)

The last form keeps the D nets and the register pins' wiring as they are,
which is where the clock wires run.

.. image:: tile_full_eco.png

``tile_full_eco.png`` (written by ``flow/eco/full_image.py`` from the two
tiles' GDS) shows 32 x 24 um round the ECO region: round's M2 and M3 in
pale colours and, in red, the M1 to M5 and V1 to V4 shapes that differ
between the round and full tiles.

Checks
------

``make check-eco`` holds the result to the metal-only targets against the
round tile (``build/bgs_tile_full/checks/eco.log``):

.. code-block:: text

    PASS added: 0 cells added
    PASS removed: 0 cells removed
    PASS resized: 0 cells resized
    PASS moved: 0 cells moved or turned
    PASS fill: 50013 fill cells in the start, 50013 in the result, 0 differ in name, master or place
    PASS spares: 15 of 30 free spare gates taken (AO22x1 12 of 12, INVx1 0 of 1, NAND2x1 3 of 7, XOR2x1 0 of 10); 18 in use in the start, 0 of them reconnected
    PASS flops: 0 added
    PASS ports: 0 added, 0 removed, 0 changed
    PASS clock_tree: 870 cells and 871 nets in the start; 0 cells and 0 nets differ
    PASS clock_wiring: 871 of 871 clock nets routed in the start, 0 with other wiring
    PASS tied_inputs: 4 cells left without a load, 15 free spare gates left, 0 of their inputs on no tie net
    PASS macros: 8 in the start, 0 differ

``make check-eco-selftest`` passed: the unchanged copy passes, and a copy
with a cell added, a spare one site over, a cell in another threshold
flavour, a clock wire moved or a free spare's input on a signal net each
fails on its own line. The GDS layers that differ between the round and
full tiles (``make gds-layers``, ``gds_layers_tile.rpt``) are M1 to M5 and
V1 to V4, and no layer below M1:

.. code-block:: text

    PASS no layer below M1 differs; 9 layers differ: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0)

Timing
------

Both databases were extracted afresh from copies whose vias carry the
platform's resistance, as sign-off reads them (``eco_full.rpt``):

.. list-table::
   :header-rows: 1

   * - timing (ns)
     - round
     - full
   * - setup WNS at SS
     - +0.006
     - +0.006
   * - setup WNS at FF
     - +0.188
     - +0.188
   * - hold WNS at SS / FF
     - +0.025 / +0.006
     - +0.024 / +0.006
   * - word target bits, setup at SS
     - +0.428
     - +0.349
   * - word target bits, hold at FF
     - +0.046
     - +0.046

Sign-off
--------

``signoff run signoff/bgs_tile_full.toml --record`` on this layout gives
SIGNOFF FAIL with 28 passed. ``frozen`` passes with ``base_layers``,
``placement``, ``clock_tree`` and the rest kept against the round tile's
final database (its figures count 0 cells added, resized or moved, and 3
removed, which was not traced). ``drc`` (40 of the die's 196 windows),
``lvs``, ``equiv``, ``rtl``, ``slack`` (+5.6 ps setup, +6.0 ps hold),
``ir``, ``gatesim`` and ``mutants`` (28 of 30, 18 of 20 in control) pass.
``routing`` fails on five corner-spacing markers, each between a new wire
and a held one:

.. code-block:: text

    Corner Spacing/M2: _00195_ and eco_round_net_19349 at 58.812 64.197 um
    Corner Spacing/M2: _01070_ and eco_round_net_19328 at 56.328 64.701 um
    Corner Spacing/M2: _01070_ and eco_round_net_19331 at 55.830 64.125 um
    Corner Spacing/M2: eco_full_net_or_u_4 and eco_round_net_19358 at 61.553 65.169 um
    Corner Spacing/M3: clknet_leaf_181_normalize_clk and eco_round_net_06158 at 56.079 66.720 um

The last is the released D net of word bit 18 beside the clock leaf at
its register. The failing run's rows were not kept in ``runs/signoff.csv``.
So the routing of the change is open: a route must see corner spacing to
the wires near the change while leaving every clock wire as it is, and
none of the routes above does both.

Flat timing of the top with the full tile's netlist and parasitics meets
every mode and corner (func SS setup +4 ps, func FF hold +2 ps, shift FF
hold +6 ps), and the top's scan flush and reset X pass on the full
hierarchy. The hand-off views of the full tile and top were written from
this layout. Against round's, the abstract is the same file, the models
have the same pins and arcs with values within 0.81 ps, and the mean
clock arrival is 0.5 ps later at SS.
