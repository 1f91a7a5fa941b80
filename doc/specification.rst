Urchin-BGS specification
========================

Urchin-BGS is the bilateral-grid chroma solver of a mono-primary dual-camera
ISP. It takes a stream of mono luma with warped U and V and a confidence, and
returns chroma that follows the edges of the luma. A frame makes two passes.
The splat pass accumulates confidence-weighted chroma into a grid of
32 x 24 x 8 vertices over pixel position and luma. The grid is then
normalized in place and smoothed by Jacobi iterations. The slice pass
interpolates the solved grid trilinearly at every luma pixel and returns
20-bit chroma.

The block is built in ASAP7 at 1.0 GHz and hardened as three levels: four
copies of the tile ``bgs_tile``, one splat-and-slice unit
``bgs_splat_slice``, and the top ``urchin_bgs`` that holds the bus slave, the
sequencer and the stream edges. The ports and registers are specified in the
interface document (Urchin-BGS interface), which is the reference for
verification. This document gives the arithmetic, the structure and the
budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cell estimate
     - memories
   * - top
     - ``urchin_bgs``
     - 1
     - 10,000 of its own
     - none
   * - tile
     - ``bgs_tile``
     - ``u_tile0`` to ``u_tile3``, west to east
     - 22,000
     - six ``fakeram_256x64`` banks, two ``fakeregfile_64x64`` delay lines
   * - splat-and-slice unit
     - ``bgs_splat_slice``
     - ``u_splat_slice``
     - 20,000
     - eight ``fakeram7_64x28`` slice cache macros

That gives 40 SRAM macros. Tile ``t`` owns the x-stripe of vertex columns
``8t`` to ``8t + 7``.

The tile has one sizing parameter, ``LANES`` (Jacobi vertex lanes, 1 or 2),
set by the macro ``BGS_LANES`` in ``rtl/common/bgs_pkg.sv`` (default 1). Two lanes
halve the iteration time. The value kept is the one whose placed tile comes
nearest the estimate of 22,000 cells; the counts are in the run records.

Frame geometry
--------------

A cell is ``cw`` x ``ch`` pixels, each from 2 to 64. The frame is exactly
32 cells wide and 24 cells high, so it has ``32 cw`` pixels per line and
``24 ch`` lines. Pixels arrive in raster order, in both passes.

For pixel ``(px, py)``, the cell is ``(cx_cell, cy_cell) = (px div cw, py div
ch)`` and the position inside the cell is ``(cx, cy) = (px mod cw, py mod
ch)``. Luma ``L`` is 10 bits; its luma bin is ``L >> 7`` (0 to 7).

Vertices sit at cell centres in x and y, and at luma ``128k + 64`` in z. The
nearest vertex of a pixel is therefore ``(cx_cell, cy_cell, L >> 7)``, and
splat and slice agree on where a vertex is.

Splat
-----

Each pixel adds a weighted update to its nearest vertex. With confidence
``w`` (0 to 255), chroma ``U`` and ``V`` (0 to 1023), the products are
shifted right by the per-frame product shift ``s`` after an ordered dither
``d`` is added::

    s   = max(0, ceil(log2(cw * ch)) - 4)
    k   = (cy * cw + cx) mod 2^s
    d   = bit reversal of k over s bits          (0 when s = 0)
    qU  = (w * U + d) >> s
    qV  = (w * V + d) >> s
    SU += qU     SV += qV     W += w

The vertex word holds ``SV`` (22 bits), ``SU`` (22 bits) and ``W`` (20 bits).
Every vertex starts a frame at zero.

The sums cannot overflow. A cell of area ``A <= 2^k`` gives at most
``A * ceil(255 * 1023 / 2^s)``, which is at most ``16 * 260,865 + 2^k`` for
``k >= 4`` and ``8 * 260,865`` below, both under ``2^22``. Over all legal
geometries the largest sum the model reaches is 4,173,840, against the limit
of 4,194,303. The weight sum holds 4,096 pixels of confidence 255 (1,044,480).

The dither replaces the constant half of a rounded shift. With a constant
half, every product of a cell of equal ``U`` rounds the same way, and the
error does not average out (64 x 64 cells, confidence 1, ``U = 639`` gives a
target of 512). The bit-reversed index spreads the dither values of any run
of consecutive pixels evenly over ``0 .. 2^s - 1``, so the rounding errors of
a cell cancel. The bound on the target error is given under Normalize.

Row accumulation. A tile accumulates the current grid row (its 8 x 8 = 64
vertices) in one delay-line register file, with one read-modify-write per
cycle. An update that the tile accepts in cycle ``t`` reads its vertex in
that cycle, and the registered read data arrives in cycle ``t + 2``. The sum
is complete within that one cycle and is captured in a register, which writes
it back to the register file during cycle ``t + 3``. Writing from a register
keeps the adders off the macro's write pins.

The write takes effect at the end of cycle ``t + 3``. A read in that cycle
returns the old word, so only updates from cycle ``t + 4`` on find the new
sum in the register file. An update therefore reads too early for the writes
of the updates in the three cycles before it. Their sums are held in
registers and forwarded instead, the newest one with the same vertex and
register file taking precedence, so an update to the same vertex in
consecutive cycles never stalls. For example, when one vertex is updated
in cycles 10 and 13, the second update reads the word in cycle 13, while the
first is being written, and adds to the first update's sum, held for three
cycles. Because the register file is compared too, the first updates of a
row never take a sum of the row before.

When the unit signals the end of grid row ``y``, the tile swaps register
files and writes the 64 finished sums to the bank that holds plane ``y``.
The flush reads its first word four cycles after the update that ends the
row, once that update's write has taken effect. It takes 64 cycles and
overlaps the next row, which takes at least 128 cycles because a cell is at
least 2 pixels wide and 2 lines high.

Normalize
---------

Each tile streams its stripe once, one vertex per cycle, and writes every
word back in place in the normalized form::

    X   = SU << s
    Q2  = min(2047, floor(2 X / W))             (two times the quotient)
    tU  = Q2 >> 1                               (base: truncate)
    tU  = min(960, max(64, (Q2 + 1) >> 1))      (revision round)
    tU  = min(1023, (Q2 + 1) >> 1)              (revision full)
    tV  likewise from SV
    n   = number of grid neighbours of the vertex (3 to 6)
    alpha = floor(32768 * W / (W + n * lambda))
    solution U = tU << 4, solution V = tV << 4

A vertex with ``W = 0`` gets ``tU = tV = 512`` and ``alpha = 0``, also
when ``lambda`` is 0. Otherwise ``lambda = 0`` gives ``alpha = 32768``.
``alpha`` is unsigned 1.15 fixed point (32768 is 1.0). ``n`` counts the
neighbours ``(x +- 1, y, z)``, ``(x, y +- 1, z)`` and ``(x, y, z +- 1)`` that
lie inside the 32 x 24 x 8 grid.

The quotient saturates before it is stored, because dithered products let a
vertex of saturated input reach 1024. Over a whole dither period the shifted
products sum exactly, so a vertex that takes all the pixels of its cell gets
``Q2 = 2046``. A vertex that receives only some of a cell's dither phases can
reach ``Q2 = 2048``, for example confidence-1 pixels at ``U = 1023`` with
64 x 64 cells whose dither-0 pixels fall in another luma bin. The base revision keeps ``Q2``, including its lowest
bit, in the register at the divider output, although only ``Q2 >> 1`` is
used. Round-half-up is ``(Q2 + 1) >> 1``, so the late change needs only an
increment and a clamp on registered bits, with no new flops. Note that
``Q2 + 1`` takes 12 bits at ``Q2 = 2047``, where the rounded value is 1024.
Revision full must saturate it to 1023, because its low 10 bits are 0.

Error of the shift. Writing the exact weighted mean as ``Um = sum(w U) / W``,
each dithered product differs from ``w U / 2^s`` by less than one, so::

    |tU - Um| < 2^s * N / W + 1

where ``N`` is the number of pixels with ``w > 0`` at the vertex. The term
``2^s N / W`` is ``2^s / w`` for pixels of equal confidence: below 1.1 codes
at confidence 255 with 64 x 64 cells. A vertex of low weight carries a small
``alpha`` and is mostly set by its neighbours. The bound is far from what
the dither gives in practice, as the model's error study
(``python3 model/bgs_model.py --error-study``) shows for 64 x 64 cells:

.. list-table::
   :header-rows: 1

   * - confidence
     - chroma
     - bound
     - dither, largest error
     - constant half, largest error
   * - 1
     - constant 639 or 640
     - 257
     - 0
     - 128
   * - 10
     - constant 639
     - 26.6
     - 0
     - 1
   * - 1
     - random, 200 vertices
     - 257
     - 3.5
     - 3.6
   * - random
     - random, 200 vertices
     - 3.0
     - 1.0
     - 1.0

The errors are in codes of the 10-bit target.

Normalize is a single stream of 1,536 vertices. Because a bank is a
single-port memory, the normalized words of plane ``y`` go through a
register file and are written one plane later, while plane ``y + 1`` is
read from another bank.

Jacobi iterations
-----------------

An iteration computes, for every vertex, from the solutions of the previous
iteration::

    S  = sum of the neighbour solutions (n terms, 10.4 fixed point)
    m  = (S * R[n] + 2^15) >> 16         R[3] = 21845, R[4] = 16384,
                                         R[5] = 13107, R[6] = 10923
    x' = (32768 * m + alpha * ((t << 4) - m) + 2^14) >> 15

separately for U and V, with ``t`` the vertex's target. The product
``alpha * ((t << 4) - m)`` is signed, and ``x'`` always lies in 0 to 16383.
The solution is unsigned 10.4 fixed point in 14 bits. Alpha and the targets
are not changed.

A tile streams its stripe plane by plane: ``y`` slowest, then ``x``, then
``z``, one vertex per cycle and lane. Plane ``y`` is in bank ``y mod 6`` at
address ``(y div 6) * 64 + x * 8 + z`` with one lane. With two lanes, the
lanes take the even and odd ``z`` of one column, and half-plane ``(y, p)``
(``p = z mod 2``) is in bank ``(2y + p) mod 6`` at address ``((2y + p) div 6)
* 32 + x * 4 + z div 2``. In both maps, the banks read for plane ``y + 1``
differ from the banks written for planes ``y`` and ``y - 1``.

The centre plane is delayed by register file 0 (full words), the plane
before it by register file 1 (solution values) and the in-plane neighbours
come from a window of registers. With two lanes, the two register files form
one 128-bit centre-plane delay line and the older plane's solutions
(2 x 28 bits, 32 deep) are held in flops.

Edge exchange. Each tile sends the solutions of its ``x = 7`` column east as
it reads them from the bank for the next plane, and those of its ``x = 0``
column west as they leave the centre-plane delay line. Those are the only
points at which one plane of storage serves the receiver: a column sent east
arrives one plane before its use, and a column sent west arrives before the
west neighbour reaches its ``x = 7`` vertices of the same plane. A receiver
keeps a column until it is used, at most one plane. The edge ports carry
``LANES`` solution pairs per cycle. Tile 0 has no west neighbour and tile 3
no east neighbour; their ``n`` leaves those terms out.

All tiles start an iteration in the same cycle, because the top gives every
tile the same number of register stages on the control bus. An iteration
takes ``24 * 64 / LANES`` cycles of streaming plus a fill of about 80 cycles
(the centre-plane delay, the window and the pipeline), about 1,620 cycles
with one lane. The sequencer starts the next iteration when every tile has
reported the last one done.

Slice
-----

For a pixel at ``(px, py)`` with luma ``L``, the grid position is::

    gx = (px + 0.5) / cw - 0.5      clamped to 0 .. 31
    gy = (py + 0.5) / ch - 0.5      clamped to 0 .. 23
    gz = (L - 64) / 128             clamped to 0 .. 7

The corners are ``i = min(floor(gx), 30)``, ``j = min(floor(gy), 22)``,
``k = min(floor(gz), 6)``, and the fractions ``fx = gx - i`` and so on lie in
0 to 1. In hardware the fractions are 9-bit weights from 0 to 256::

    q   = 2 cx + 1 - cw             (cx: position in the cell)
    if q >= 0: i = cx_cell,     num = q
    else:      i = cx_cell - 1, num = q + 2 cw
    fx  = (num * Rw) >> 16          Rw = floor(2^23 / cw)
    if i < 0:  i = 0,  fx = 0
    if i > 30: i = 30, fx = 256

and likewise ``fy`` with ``ch``, ``Rh`` and the grid row limit 22. The
product can be one below the exact fraction (63 for 64 at ``cw = 6``),
which the model follows. For luma,
``k = min(max(L - 64, 0) >> 7, 6)`` and ``fz = min(256, 2 * max(0, L - 64 -
128 k))``. The reciprocals ``Rw`` and ``Rh`` are computed once per frame by
a sequential divider that starts on the SLICE command and is done 24 cycles
later, well before the two initial refills end.

The interpolation runs in x, then y, then z, separately for U and V, with::

    lerp(a, b, f) = (a * (256 - f) + b * f + 128) >> 8

on 14-bit solutions, and the result is rounded to 10 bits::

    C = min(1023, (v + 8) >> 4)

The chroma output is ``{V[9:0], U[9:0]}``.

Slice cache. The unit holds two grid rows in eight ``fakeram7_64x28``
macros, one per parity of ``(x, y, z)``, so the eight corners of any pixel
are in eight different macros and are read in the same cycle. Macro
``(px, py, pz)`` holds the vertices of the row of parity ``py`` at address
``(x div 2) * 4 + (z div 2)``, with word ``{solution V, solution U}``.

Refill. The row pair changes at vertex lines, not at cell boundaries: line
``py`` needs rows ``j`` and ``j + 1`` with ``j`` as above, so from the first
line past ``(j + 0.5) ch`` the pair is ``(j, j + 1)``, and row ``j + 1`` is
loaded into the macros that held row ``j - 1``. The east edge logic in the
top counts accepted pixels against the geometry, because only it knows which
pixel is the last of a row pair while the stream pauses. It drops
``slice_in_ready`` after that pixel and issues the refill. The four tiles
read their 64 vertices of the row from their banks and return them on the
refill bus, one word per tile and cycle. In cycle ``c`` (0 to 63) tile ``t``
sends local vertex ``v = (c + 16 t) mod 64``, where ``v = 16 (2 (x mod 2) +
z mod 2) + 4 (x div 2) + z div 2`` for local ``x`` and ``z``, so the four
words of one cycle fall in four different macros. The tiles start a refill
in the same cycle and the top gives every refill path the same depth, so
the four words of a cycle arrive together. The unit relies on this. The refill writes begin
only after the last pixel of the old pair has read the cache. The unit
reports the refill done after its last write, and the edge raises ready.
A row change costs the slice pass 77 cycles. The first two rows are loaded before
``slice_in_ready`` first rises.

Slice latency. The pipeline never stalls. A pixel accepted at a rising edge
of ``core_clk`` is presented exactly 11 cycles later:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - east input register at the edge (top)
     - 1
   * - transport and unit input register
     - 1
   * - grid coordinates, fractions and corner addresses
     - 1
   * - cache read, address register to read-data register
     - 2
   * - interpolation in x, y and z
     - 3
   * - rounding and packing
     - 1
   * - unit output register and transport
     - 1
   * - east output register at the edge (top)
     - 1
   * - total (the specification's bound is 13)
     - 11

The output side is credit based. ``slice_in_ready`` comes from a credit
counter at the edge, and an output FIFO of 12 entries (the latency plus one)
absorbs the pixels in flight when ``slice_out_ready`` falls. A credit
returns one cycle after its pixel leaves, so with 12 credits the stream runs
at one pixel per cycle while ``slice_out_ready`` is high.

Word formats
------------

.. list-table::
   :header-rows: 1

   * - form
     - bits 63 to 0
   * - splat sums
     - ``SV`` (22), ``SU`` (22), ``W`` (20)
   * - normalized
     - solution V (14), solution U (14), alpha (16), target V (10), target U (10)
   * - slice cache and refill
     - solution V (14), solution U (14)

Control
-------

An AHB-Lite slave in the ``fabric_clk`` domain holds the geometry,
``lambda``, the iteration count, the start command, status and the
frame-done interrupt. A start reaches the core through a toggle handshake.
The core samples the configuration into shadow registers when it accepts the
start, so writes during a frame apply to the next one. The bus waits on the
start write until the core answers, and no other access can change the
configuration meanwhile.

The core sequencer runs the phases in order:

.. list-table::
   :header-rows: 1

   * - phase
     - ends when
   * - splat
     - every tile has flushed grid row 23
   * - normalize
     - every tile has written its stripe
   * - iterate (0 to 15 times)
     - every tile has reported the iteration done
   * - slice
     - the last output pixel has been transferred

The frame-done event then returns to the fabric domain, sets the interrupt
status and, where enabled, ``irq``. A start while a frame runs completes
promptly with ERROR and has no effect, because queuing it would let later
writes change the configuration before it is sampled.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.0 ns
     - everything but the AHB slave and its register bank
   * - ``fabric_clk``
     - 2.0 ns
     - AHB slave and register bank; asynchronous to ``core_clk``

In the shift mode both clock ports carry the 100 MHz scan clock and
``scan_en`` is 1. Setup uncertainty is 30 ps and hold uncertainty 8 ps on
every clock. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one. ``hresetn`` is the bus reset, released on a
``fabric_clk`` edge as AHB-Lite requires, and is used directly as the fabric
domain's synchronous reset, so the first bus cycle after it is served. The
core reset ``core_rst_n`` is asynchronous at the port. It passes a two-flop
synchronizer and a distribution register in the top, so it takes effect at
the third ``core_clk`` edge after the first edge at which the port is
sampled low, and the partitions receive it one register stage later. Each
domain also receives the other's reset through a synchronizer. Every clock
gate is forced open while its domain's reset is asserted, so gated registers
take their reset values.

The fabric reset returns both halves of the start and done handshakes to
idle, and the core reset those of the done handshake. The request toggle in
the core and the done toggle in the fabric each pass two more destination
flops than the sending domain's reset indication. A reset of the sender that
clears its toggle is therefore seen before the cleared toggle is, and
cancels the event instead of completing it. The core reset leaves the start
handshake alone, so a start completes across it. The core answers every
start request that it samples, also in reset, and accepts it only when it is
out of reset and the sequencer is idle. The fabric completes the start on
that answer, with OKAY when the core accepted it. The exact behaviour of
each reset at the ports, and the minimum lengths, are in the interface
document.

Crossings
---------

The only crossings are in the top. Every one is a two-flop synchronizer
(``sync_2ff``), on a toggle, on a reset, or on a level that the other side
holds stable while it is read: the configuration, held by the bus during a
start, and the accept bit, held by the core until the next start. Each
crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one
destination period, with its hold check false.

Partition interfaces
--------------------

Every partition port is registered inside the partition, and the top adds
exactly one register stage on the update, control and refill buses between
the unit or the sequencer and each tile, so the top sees only flop-to-flop
paths and every tile sees the same latency. The edge-exchange ports join
neighbouring tiles directly, output register to input register. The port
lists are in the interface document.

Partition budgets are the project's own: a path that leaves a partition
register gets 60% of the period outside it, and the partition keeps 400 ps
for its port buffer and register on each side. In the partition SDC an input
has 600 ps of input delay and an output 600 ps of output delay against
``core_clk``.

The top's port budgets are the specification's: the splat stream at the
west edge 450 ps of input and output delay, the slice stream at the east
edge 650 ps, and AHB-Lite on ``fabric_clk`` 1.0 ns (``hresetn`` included),
each in the functional mode only. The slice ports leave 320 ps inside the
block, so their registers sit at the east edge. The edge works out the next
state of its pixel counter and phase registers twice, for a pixel taken and
for none, from registers alone, and ``slice_in_valid`` only picks between
them in the last select in front of each register.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - ports
     - behaviour relied on
   * - ``fakeram_256x64``
     - tile bank, one word per vertex
     - one read or write per cycle (``ce_in``, ``we_in``)
     - read data is valid the cycle after a read and is held until the next
       read; read data during a write is not used
   * - ``fakeregfile_64x64``
     - row accumulator, plane delay line
     - one read and one write per cycle (``ren_in``, ``wen_in``,
       ``wmask_in`` all ones)
     - a read of the address written in the same cycle returns the old word
   * - ``fakeram7_64x28``
     - slice cache
     - one read or write per cycle
     - as the bank

The macros have a clock-to-output of 218 ps and a setup of 50 ps. Their
read data is registered before any logic. In the tile, each lane then takes
the registered word of the bank that it read through an AND-OR select with a
one-hot register per bank group, held in four copies, one for each 16-bit
quarter of the word, so that no single select net spans the tile. Simulation models of the three
macros, written to this behaviour, are in ``rtl/models/``.

Floorplan
---------

Outlines. Each partition's outline comes from its own synthesized area at
52% starting utilization, counting flops as scan flops and macros at their
area. For the tile, the macros take 6 x 16.72 x 42 + 2 x 8.36 x 28 =
4,682 um2 and the cells about 4,050 um2 with one lane, so the core is a
square of ``sqrt(8,732 / 0.52)``, 129.5 um. The unit's cells take about
1,900 um2 and its macros 702 um2, which gives a 2:1 core of 100 x 50 um.
Both are larger and smaller than the plan's first guesses (120 um and
120 x 60 um) because the tile synthesizes to more cells and the unit to
fewer than estimated. The top is a 2:1 rectangle whose width is four tile
widths, three 12 um channels and the edge margins: 581 x 291 um.

Tile. The six banks (16.72 x 42 um, pins on one vertical edge on M4) stand
two per side on the west and east edges, mirrored so their pin edges face
the datapath, and two back to back at the centre of the south half with
pins facing out. The two register files stand back to back at the north
centre beside the update and refill ports. Macros keep R0, MX, MY or R180.
Channels between facing pin edges are sized from their bus count so that
global routing shows no overflow in them. The edge-exchange ports sit at
mid-height of the west and east edges, between the stacked banks. The
normalizer's output register sits in a region of lower placement density
with spare gates (XOR, AO, NAND, inverters), and its path keeps setup margin,
because the late change adds about 220 cells there. Signals and supply use
M1 to M5.

Unit. The eight cache macros (14.63 x 6 um, pins on one 6 um edge) stand in
two stacks of four facing each other across the interpolation logic. Splat
logic lies to the west, slice logic to the east, and the update and refill
ports on the south edge. M1 to M5.

Top. The four tiles stand in a row along the south edge in x-stripe order,
12 um apart, so every pair that swaps edge columns is adjacent. The unit sits
north of the tile row at its centre, 12 um from it. The AHB slave, register
bank and crossings sit near the north edge centre, the splat skid buffer at
the west edge, the slice edge registers at the east edge and the scan ports
on the south edge. Top signals route on M1 to M7, over the partitions on M6
and M7.

Power
-----

Partitions have M1 and M2 rails and M5 straps, with M5 straps over every
macro to reach its M4 supply pins; their supply pins are the M5 straps. The
top adds M6 and M7 straps, which join the partitions' M5 straps, and an M8
and M9 mesh for supply only. The static IR-drop limit of 3% per rail is
shared as 0.8% inside a partition, fed at its M5 straps, and 2.2% in the top,
fed at points that stand for the chip's bumps. Macro power is taken as
1.2 mW per ``fakeram_256x64``, 0.6 mW per ``fakeregfile_64x64`` and 0.4 mW
per ``fakeram7_64x28``. The sign-off adds these figures to each SRAM's own
Liberty power (2.82 mW for a ``fakeram_256x64``, 5.52 mW for a
``fakeregfile_64x64``), so the partitions are judged with about four times
the macro power above and their drop is an overestimate.

We take the bumps on a 40 um grid, VDD and VSS alternating along every row
and column, so each rail has a bump every 80 um along a row and 57 um away
on the diagonal. Each bump is a 16 um pad that joins every M9 strap of its
own rail under it, and the feed points are on those straps' centre lines
under the pad, 4 um apart. ``make bumps`` writes them from the top's grid.

The top's grid is sized for about 210 mW over 0.17 mm2. M9 is 0.4 ohm a
square in the extraction rules, so a strap pair on a 40 um pitch carried
each bump's current 20 um along a 1.6 um strap and dropped 13% in all. The
mesh is therefore a 1.6 um strap pair every 10 um on both M8 and M9, and M7
straps stand every 10.8 um. The drop analysis draws a partition's current
from the middle of its M5 straps, so the M6 pitch divides the distance
between the tile row's middle and the unit's (103.7 um into ten) and a pair
straddles both middle rows. The routed top then drops 1.76% on VDD and
2.03% on VSS in the sign-off (second pass).

Clock structure
---------------

Each partition builds its own tree from its ``core_clk`` pin, with the SRAM
clock pins on the register tree. The top tree drives the five partition
clock pins and the top's registers, balanced to the partitions' insertion
delays so that the skew between port registers across a boundary stays
within the port-register bound. Clock gates are ICG cells behind the
``clock_gate`` wrapper, with ``scan_en`` as test enable and the domain's
reset forced into the enable. They gate the Jacobi datapath, the splat
accumulator, the slice datapath and the register bank.

Scan
----

Every flop except the synchronizers' first stages is a scan flop (SDFH).
Chains are per partition and clock domain, stitched by location: two per
partition on ``scan_in[1:0]`` and ``scan_out[1:0]``, and at the top one
chain in each domain of its own. The top's ``scan_in[11:0]`` and
``scan_out[11:0]`` carry the ten partition chains (tile ``t`` on bits
``2t`` and ``2t + 1``, the unit on bits 8 and 9) and its two own (core on 10,
fabric on 11). In the RTL the scan outputs of each level are tied low and
the chains are made by the flow.

Revisions
---------

Three revisions ship. Revision ``base`` truncates at normalize, revision
``round`` rounds half up and clamps to the legal chroma range of 64 to 960,
and revision ``full`` rounds half up and saturates at 1023, with no lower
clamp (see Normalize). They differ only in the tile's normalizer, between the
registers ``doubled_target_u`` and ``doubled_target_v`` and the normalized
word. A vertex with no weight gets 512 in all three. The targets at the ends
of the ranges are:

.. list-table::
   :header-rows: 1

   * - ``Q2``
     - base
     - round
     - full
   * - 0
     - 0
     - 64
     - 0
   * - 1
     - 0
     - 64
     - 1
   * - 127
     - 63
     - 64
     - 64
   * - 128
     - 64
     - 64
     - 64
   * - 1919
     - 959
     - 960
     - 960
   * - 1920
     - 960
     - 960
     - 960
   * - 1921
     - 960
     - 960
     - 961
   * - 2045
     - 1022
     - 960
     - 1023
   * - 2046
     - 1023
     - 960
     - 1023
   * - 2047 (saturated)
     - 1023
     - 960
     - 1023
   * - no weight (``W = 0``)
     - 512
     - 512
     - 512

The base RTL under ``rtl/`` holds no rounding logic and still builds the
frozen base tile. Revision ``round`` is the patch ``eco/round.patch``, which
the flow applies to a copy of the RTL, and the round tile is made from the
routed base tile by a functional ECO (Physical flow, ECO). The splat-and-slice
unit and the top are the same in all three revisions.

The late change must stay within these limits on the tile, against the
routed base tile that it starts from:

.. list-table::
   :header-rows: 1

   * - item
     - limit
   * - cells added or resized
     - at most 300, counting spare gates taken into the logic as added
   * - move of an existing cell
     - at most 5 um
   * - flops and ports
     - none added
   * - macros
     - same instances, masters, places and orientations
   * - clock tree
     - same cells in the same places, and every clock net with the same
       sinks and the same wiring

The round tile misses the wiring part of the clock tree limit, because its
ECO's route rerouted the wires of 16 clock nets, with their cells and sinks
unchanged.

Revision ``full`` is the patch ``eco/full.patch`` applied to the round copy,
since it keeps round's increment and replaces only the clamp. The full tile
is made from the routed round tile by a metal-only ECO. Only the metal and
via layers change, and the cells, their places and the fill stay as in the
round tile. Base and round stay as they were released.

The testbench checks one revision a run, comparing the slice output with the
file that the model writes for it in each case:

.. list-table::
   :header-rows: 1

   * - revision
     - testbench option
     - expected output
   * - base
     - ``+rev=base`` or none
     - ``expect_base.hex``
   * - round
     - ``+rev=round``
     - ``expect_round.hex``
   * - full
     - ``+rev=full``
     - ``expect_full.hex``

Round and full differ at the slice output in the edges, refill, saturate and
geometry cases. Targets below 64 occur in edges, refill and geometry, and
targets above 960 in refill, saturate and geometry. Saturate reaches
``Q2 = 2047`` through the quotient limit, where full must give 1023.
