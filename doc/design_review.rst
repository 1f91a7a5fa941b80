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
     - The edge at which the core reset acts is specified; a start completes
       only on the core's acknowledge, with ERROR if the core reset comes
       first.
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
     - Each received toggle passes two more destination flops than the other
       domain's reset indication, and a reset seen meanwhile cancels the
       event (ERROR for START, no DONE).
     - ``resets``: each reset in every cycle of the handshakes
