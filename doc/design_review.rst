Urchin-BGS design review
========================

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it, and recomputing its budgets. A
second reading of the plan followed. Each finding below held for the plan and
has a fix in the specification, with the test or run that covers it. The
test names are runs of the top-level testbench (``+test=NAME``) or of the
flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Cells 8 lines high: line 8j + 6 lies at grid row j + 0.31 and needs rows
       j and j + 1, but a refill on entering cell row j still leaves row
       j - 1 in the slot of j + 1, so half the lines of every cell row come
       out about 20 codes low.
     - serious
     - Vertices at cell centres; the row pair changes at vertex lines and row
       j + 1 replaces row j - 1; z uses the same half-bin rule.
     - ``rows``: vertical ramp, cells 2 x 3 and 3 x 5, every line against
       the model
   * - R2
     - Both edge columns sent from the bank-read stream and held one plane:
       tile 0 uses tile 1's plane-6 value at its x = 7 vertices of plane 5,
       576 wrong neighbours per iteration.
     - serious
     - x = 7 goes east from the bank-read stream, x = 0 goes west from the
       centre-plane read.
     - ``edges``: solution stepping by plane and a step at the tile
       boundaries, at LANES 1 and 2
   * - R3
     - An output FIFO and credits equal to the latency L run the stream at
       L / (L + 1) with ``slice_out_ready`` high, because a credit returns a
       cycle after its pixel leaves.
     - serious
     - L + 1 = 12 credits and FIFO entries.
     - ``workload`` (slice cycles against pixels and refills) and
       ``credits`` (ready low for 20 cycles, no loss)
   * - R4
     - The unit sees the row change two cycles after the edge accepted the
       pixel, so three or four pixels of the new pair read stale rows.
     - serious
     - The east edge counts pixels against the geometry, drops ready after
       the last pixel of the pair and starts the refill; refill writes start
       after that pixel's cache read.
     - ``refill``: cells 2 x 2 and 3 x 5 with valid dropped before row
       boundaries
   * - R5
     - 64 x 64 cells, confidence-1 pixels at U = 1023: the quotient reaches
       1024 and a 10-bit target wraps to 0.
     - serious
     - The quotient saturates at 1023 before it is stored (2047 for the
       doubled quotient).
     - ``saturate`` (5 x 4 and 8 x 8 cells); the model's self-test at
       64 x 64
   * - R6
     - The bus reset through a synchronizer drops the address phases of the
       first three cycles after release.
     - serious
     - ``hresetn`` is the fabric domain's synchronous reset, used directly.
     - ``bus_reset``: accesses in each of the first four bus cycles
   * - R7
     - The core reset acts four to six cycles after the port falls, and a
       start posted in the window completes OKAY and is dropped.
     - minor
     - The edge at which the core reset acts is specified. A start
       completes on the core's acknowledge, which tells whether the core
       took it before its reset.
     - ``core_reset``: the reset swept over a pixel burst and a start
       handshake
   * - R8
     - A register-bank gate enabled by the write select passes no edge in
       reset, so the iteration count keeps a random value.
     - minor
     - The clock gate wrapper forces the enable while the domain's reset is
       asserted.
     - ``defaults``: a frame at the reset values runs eight iterations; gate
       simulation from random starts
   * - R9
     - With two lanes a column passes in 4 cycles, two values a cycle, which
       a 28-bit edge port cannot carry.
     - minor
     - Edge ports carry LANES solution pairs.
     - ``edges`` at LANES 2
   * - R10
     - A 120 um square tile and a 120 x 60 um unit imply different cell
       densities, so both cannot start at 52%.
     - minor
     - Each outline comes from its own synthesized area with flops counted
       as scan flops.
     - floorplan check: utilization and outline per level
   * - R11
     - Placement adds 8 to 24% to the synthesized count, so a synthesized
       count can pick two lanes where one places nearer 22,000 cells.
     - minor
     - Both LANES values are taken through placement and the placed counts
       are compared.
     - run record of the LANES choice
   * - R12
     - Round-half-up needs a 21-bit compare and a 10-bit increment per
       channel plus the clamp, about 220 cells, not 100.
     - minor
     - 220 cells are budgeted, the normalizer output keeps setup margin and
       spare cells are seeded in the ECO region.
     - trial ECO on the first routed tile
   * - R13
     - Fed at M5, a partition drops about 0.2%, while the top at bump-sized
       feeds reads 1.7 to 2.2% against a 2% share.
     - minor
     - The 3% is shared as 0.8% per partition and 2.2% for the top, with
       feed points stated as pad-sized areas on the M9 straps.
     - ``signoff`` ir at each level, summed against 3%
   * - S1
     - 64 x 64 cells, confidence 1, one luma bin: each product rounds the
       same way, so U = 639 gives a target of 512 and U = 640 gives 768. At
       lambda 64 and n = 6, alpha is 0.91, so the wrong target dominates.
     - serious
     - An ordered dither, the bit-reversed position in the cell, replaces
       the constant half before the shift. The sums still fit in 22 bits.
     - ``dither``; the model's error study
   * - S2
     - Revision base truncates, so synthesis removes the remainder logic,
       and the rounding ECO would have to rebuild two 20-bit subtractions
       and compares, about 200 cells over the budget.
     - serious
     - The divider computes the doubled quotient Q2 with one more bit, kept
       in the base netlist at the divider output; rounding is then an
       increment and a clamp.
     - trial ECO cell count; equivalence of the round revision
   * - S3
     - START during a running frame either holds the bus for milliseconds,
       or is acknowledged and dropped, or is queued and samples a
       configuration changed meanwhile.
     - serious
     - START while a frame runs completes promptly with ERROR and has no
       effect; the core sequencer decides and returns the verdict with the
       acknowledge.
     - ``bus``: START while busy
   * - S4
     - A core reset clears the acknowledge toggle to the awaited value, and
       its own synchronizer can arrive after the acknowledge, so the fabric
       returns OKAY for a start that never runs. A done toggle cleared from
       1 raises a false interrupt.
     - serious
     - The core reset leaves the acknowledge toggle alone, so the fabric
       reads the core's answer. The done toggle in the fabric and the
       request toggle in the core pass two more destination flops than the
       sending domain's reset indication, and a reset seen meanwhile
       cancels the event (no DONE, or no response to a START pending at a
       fabric reset).
     - ``resets``: each reset in every cycle of the handshakes

Splat write-back
----------------

After RTL freeze the tile missed setup by 88 ps at SS from the forwarding
select (``take_newer``) into the register file write data. The accumulator
now writes each sum back from a register one cycle later, forwards a third
sum in flight (``oldest_sum``), and starts the row flush a cycle later, at
``written_last``. The cases below were worked through the changed RTL cycle
by cycle and then run in a block testbench of ``tile_splat`` written from the
specification (``make splat-test``, one run of 53,000 cycles that checks
every flushed word against a sum per vertex and row). Cycle ``t`` is the
cycle in which the tile accepts an update. A severity of none means that the
case holds. The self-test (``make splat-test-selftest``) plants two faults in
a copy of the RTL, and the test must fail on each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - One vertex updated 1, 2, 3 and 4 cycles apart. The sum of the update
       at ``t`` is written during ``t + 3``, so the updates at ``t + 1`` to
       ``t + 3`` read the old word.
     - none
     - Holds. Those three updates take ``newer_sum``, ``older_sum`` and
       ``oldest_sum``, the newest match first, and the update at ``t + 4``
       reads the new word. With ``take_oldest`` held at 0 the test reports
       1,386 mismatches.
     - ``splat-test``: directed repeats of one vertex, and 1,697 to 4,264
       repeats at each distance in the random rows
   * - W2
     - The update that ends a row goes to vertex 0, which the flush reads
       first, with further updates of vertex 0 one to three cycles before it.
     - none
     - Holds. The last write takes effect at the end of ``t + 3`` and the
       flush reads vertex 0 in ``t + 4``. A flush started at ``sum_last``
       reads in ``t + 3`` and writes the previous sum to the bank (184
       mismatches).
     - ``splat-test``: directed rows 1 to 4 and random rows that end on
       vertex 0 (169 rows)
   * - W3
     - The first updates of row ``y + 1`` go to a vertex that the last
       updates of row ``y`` wrote 1 to 4 cycles earlier, while the register
       files swap at ``update_last``.
     - none
     - Holds. Every forwarding compare includes the register file, and the
       new file's touched bits are cleared at the row end, so the new row
       starts from zero and the old row keeps its sum.
     - ``splat-test``: directed rows 2 and 3 and random row starts (186
       repeats across a swap)
   * - W4
     - Rows of the minimum 128 cycles back to back.
     - none
     - Holds. The last bank write of a row comes 69 cycles after its end,
       before the next row ends, and the flush never meets the next row's
       register file.
     - ``splat-test``: 16 rows of 128 cycles in the directed frame and 175
       in all, each row checked complete before the next one ends
   * - W5
     - SPLAT or a core reset while updates and a flush are in flight.
     - none
     - Holds. Both clear the pipeline valids, ``landed_valid`` included, and
       the flush, so no bank write or done follows. SPLAT also clears the
       touched bits, so the new frame starts from zero although the register
       files keep the old words. The partition rules never send SPLAT during
       a frame, so that case is a robustness check.
     - ``splat-test``: one of each, then a full frame from random register
       and register file contents
   * - W6
     - The accumulate must complete within one cycle after the registered
       read data, and the write pins must be driven from registers.
     - none
     - Holds by structure. In the elaborated module the read data reaches
       ``sum``, which is captured in ``newer_sum`` in the cycle the data
       arrives, and no register file write pin. Before the change it reached
       ``rf_write_data``. Setup at SS was not rerun.
     - a Yosys fan-out query on ``tile_splat``, with timing left to the next
       tile run
   * - W7
     - One flop more on the path from ``upd_last`` of row 23 to
       ``ctl_done``.
     - none
     - Holds. ``ctl_done`` now comes 72 cycles after the port cycle of that
       update, as the interface states. The sequencer waits for the done of
       every tile, and no other stated latency or throughput counts the
       splat tail.
     - ``splat-test``: done exactly 70 cycles after the row end at the
       accumulator, plus the tile's input and output registers
   * - W8
     - Icarus simulated the accumulator wrongly. ``accumulate`` read
       ``share_u``, ``share_v`` and ``sum_confidence`` from the module, and
       Icarus re-evaluates a continuous assignment only when its arguments
       change, so in the test's first frame vertex 0 of row 0 is written as
       ``2ed3747b3dd003ae`` instead of ``2f0c6c8ad7c003c2``. The change adds a
       fourth such assignment (``from_oldest``). Verilator and Yosys are not
       affected.
     - minor
     - Fixed: ``accumulate`` takes the shares and the weight as arguments.
       The test then passes in Icarus too.
     - ``splat-test`` on Verilator in CI; the Icarus run used a copy of the
       testbench without its unpacked array parameters, which Icarus does
       not support, and is not in CI

Setup changes at the east edge and the tile read select
-------------------------------------------------------

Two changes made for setup were reviewed the same way, against the
requirements, the plan and the specification. The east edge now works out
the next state of its pixel counter and phase registers for a pixel taken
and for none, and ``slice_in_valid`` picks one in the last select in front
of each register. The tile's bank port now ends its read steering in a
one-hot select held in four copies, one for each 16-bit quarter of the
word, and the synthesis settings keep the copies from being merged.

We proved both against their previous RTL with SymbiYosys (smtbmc with z3,
``make rtl-equivalence``). The east edge matches its previous version cycle
for cycle, at every output and register, from any state that the two
share, reset included, with every input free. That covers every
combination of reset, ``slice_open``, ``slice_in_valid``,
``slice_in_ready``, line end, pair end and frame end, and the credit path.
The output FIFO is left out of that proof as a black box, because both
versions use the same module and it sees only ports. The bank port matches
its previous version at every output from the third cycle on, at LANES 1
and 2, from unrelated start states. Its pipeline runs on the free-running
core clock, so a long idle changes nothing. Each proof fails on a broken
variant (``make rtl-equivalence-selftest``).

Synthesis of the tile keeps 24 select flops at both lane counts (four
copies of six groups, or of three groups for each of two lanes). Without
the keep setting they merge into six.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The one-hot select has no reset, so in the first three cycles after
       power-up a copy can select several banks at once and a lane returns
       the OR of their words. A bounded proof with the core reset held low
       finds a non-zero word in the first cycle, so the read data is not
       zero before the pipeline has filled. The binary select gave one
       bank's word there.
     - none
     - None needed. The core reset lasts at least 16 cycles, so the
       pipeline has filled before a command can start the normalizer, the
       Jacobi lanes or the refill, which are the only readers.
     - ``rtl-equivalence`` (bank port, from the third cycle on)

Revision full, metal-only change
--------------------------------

Revision full is made from the routed round tile with no cell added,
removed, moved or resized. The plan below was written against round's
target logic as its ECO left it (``round_cone.txt`` and the round tile's
final netlist), and a netlist with the edits applied was simulated over
all 2^23 values of the cone's inputs against the full rule before the
routing stage was written.

Round computes each target bit from the rounded value ``r = (Q2 + 1) >> 1``
and two clamp signals, ``lo`` (``r < 64``) and ``hi`` (``r > 960``). Full
needs ``r`` where round clamps, and 1023 where ``r`` reaches 1024, which
happens only at ``Q2 = 2047``. Bits 7 to 9 are already right, because the
lower clamp never sets them and round's upper clamp sets bits 6 to 9 as
1023 does. The edits are:

- Bit 6 of each target drops the lower clamp. The clamp's input to the
  last OR (``eco_round_38144`` pin C for U, ``eco_round_38114`` pin B for V)
  moves to a spare tie's net.
- Bits 0 to 5 of each target keep round's last AND of the rounded bit
  (the term cell), but its clamp enable becomes a copy of the weightless
  enable. The gate that made the enable (``eco_round_38146`` for U,
  ``eco_round_38117`` for V) gets the weightless register's ``QN`` on every
  input, so that register drives five more pins on two gates (10 pins
  before, 15 after) rather than the 24 that a direct connection would
  add.
- A spare AO22 per bit, used as an OR, adds the all-ones case (``Q2 =
  2047``) to one input of the term cell. The term cell computes
  ``x & y & enable``, where ``x & y`` is the rounded bit, and it now
  reads ``x | all_ones`` in place of ``x``. At ``Q2 = 2047`` every ``y`` is
  1 (``Q2[i+1] | carry`` for U, and there is no ``y`` for V and U bit 0),
  so the bit is 1 there, and elsewhere ``all_ones`` is 0. V has
  ``all_ones`` as a net already (the increment's carry out). For U it is
  ``hi`` with the carry of ``Q2[6:0]``, from three spare NAND2s. The term
  cells keep driving the word register's D nets, which are not touched.
- Round's inverter of V's upper clamp (``eco_round_38116``) is left
  without a load. It stays in place with its input on a spare tie's net
  and its output free, as a free spare's is.

That takes 15 of the 30 free spares (all 12 AO22 and 3 of the 7 NAND2),
three tie connections, 41 rewired nets and 4 removed ones: the inverter's
output and the three spare ties whose gates were all taken, whose outputs
stay free. After it, the tile holds no free AO22, 4 NAND2, 10 XOR2 and 1
INV spare. The word register keeps every pin on the same net and its D
nets keep their wires. Its scan input, scan enable and clock are
not touched, and the cone holds no reset (the ``$_SDFF`` in the register
names is synthesis's name for the weightless select). The normalizer
registers that feed the cone keep their cells and pins, but the
weightless register's output net is rewired and routed again, and so is
any held net that the router releases. Both kinds also feed a scan input
of another register. No flop, port or clock cell changes.

The router reroutes neighbours and clock trunks of the nets that it is
given. So only the changed nets are routed, in a session where every other
routed net is held as fixed special wiring, and their wires are then put
into the database. A held signal net that blocks a changed one is released
and routed again in another pass, and the record lists it. Clock nets are
never released.

A first form of the change had the AO22 drive the D net with
``term | (all_ones & enable)`` and rerouted the twelve D nets to the
register pins. With every other net held, sign-off found seven
corner-spacing markers against held wires (one a clock leaf at a word
register), so the form above was taken, which leaves the register pins'
wiring alone.

The plan and its scripts were read against the round tile's final netlist
and the rule, and the edited netlist was simulated (``cone_check.py``) at
every input value and at 30 chosen points. The rows below are that
reading's findings and the cases that this change can break.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``Q2 + 1`` overflows 11 bits at ``Q2 = 2047``, where the rounded
       value is 1024 and its low ten bits are 0. Round's clamp hides it;
       full must give 1023. ``Q2 = 2046`` gives 1023 without saturation.
     - serious
     - The all-ones term in every bit 0 to 5, and round's upper clamp in
       bits 6 to 9.
     - ``check-full-cone`` (all 2^23 values), model ``test_full_edges``,
       tile bench (targets at ``Q2 = 2047``), ``saturate``
   * - F2
     - The lower clamp is removed, so bits 0 to 6 must carry the rounded
       value below 64, where round forced 64.
     - serious
     - Bit 6's clamp input tied low, bits 0 to 5 enabled by weightless
       alone.
     - ``check-full-cone``, tile bench (targets with ``Q2 < 127``),
       ``edges``, ``refill``, ``geometry``
   * - F3
     - Scan and reset through the rewired cells. The word register's pins
       and D nets are untouched, but ``_01070_`` (weightless ``QN``) is
       routed again, and so is any held net that the router releases.
       Such register outputs also feed a scan input.
     - minor
     - None needed beyond timing them in shift mode.
     - full tile sign-off (shift mode), top scan flush and reset X on the
       full hierarchy
   * - F4
     - The stage lifts dont_touch on the spares, ties and tie nets that it
       changes, some of which still hold free spares.
     - minor
     - The start's dont_touch list is written before the edits and set
       again on every cell and net left of it after the wires go in.
     - ``6_final.log`` of the stage (count of cells and nets set again)
   * - F5
     - Fanout: weightless ``QN`` from 10 to 15 pins, and each all-ones net
       drives both B pins of six AO22 (12 pins, on a NAND2x1 for U and on
       round's NOR2x1 for V). The spares are picked by distance alone.
     - minor
     - None needed if timing and slew hold.
     - ``eco_full.rpt`` (timing of start and result with the vias'
       resistance in), full tile sign-off (``slack``, ``electrical``)
   * - F6
     - A held wire can block a spare's pin (in the first form, a held M2
       wire of ``_01068_`` shorted with ``spare_21_AO22x1`` pin B2), and
       the router does not hold corner spacing against held wires: in the
       first form sign-off found seven corner-spacing markers on M2 and M3
       against held wires, one a clock leaf at a word register.
     - serious
     - Release a blocking signal net for the next pass (clock nets never).
       The OR in front of the term cells keeps the new wiring off the
       register pins, where the clock wires run. A route that lets the
       router move the signal nets near the change, with clock nets held,
       was tried and left about 100 markers that no pass cleared.
     - ``eco_full.rpt`` (passes and released nets), ``check-eco``
       (``clock_wiring``), full tile sign-off (``routing``), which still
       fails on five corner-spacing markers against held wires (open)
   * - F7
     - No antenna check in the stage, and no diode can be added.
     - minor
     - ``check_antennas`` on the final database in the stage.
     - stage log, full tile sign-off (``antenna``)
   * - F8
     - The tied pairs and tie-low inputs are redundant logic, untestable
       for stuck-at faults, and any pattern set made for round no longer
       fits.
     - minor
     - None in this project, which has no pattern set. Scan flush is
       checked.
     - not covered
