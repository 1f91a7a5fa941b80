Mutant survivors of the tile and the unit
=========================================

The tile and the unit were tested only where they stand in the top, by the
top-level testbench, which reaches their ports through the sequencer, the
unit and the tile row. On the RTL of commit 8eaf1ae the mutant check left
six survivors in the tile, with 26 of the 30 drawn mutants caught, which
is the bar exactly, and one in the unit (``signoff run signoff/LEVEL.toml
--only mutants -j 2``)::

    PASS  mutants      2 of 2 items passed, 977 s
            note: survivor 3 (all): rtl/tile/tile_jacobi.sv:61: u_jacobi.start stuck at 1 in 'busy || start', in the logic of u_jacobi.clock_enable
            note: survivor 9 (all): rtl/common/clock_gate.sv:13: u_jacobi_gate.enable_or_reset stuck at 1
            note: survivor 23 (all): rtl/tile/bgs_tile.sv:115: command_valid stuck at 1 in 'command_valid && command == CMD_NORMALIZE', in the logic of start_normalize
            note: survivor 29 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_jacobi.update_valid (Yosys's $memwr_v2, pin ADDR, bit 1 of 4)
            note: survivor 90 (control): rtl/tile/tile_jacobi.sv:138: u_jacobi.rf_read_enable[0] stuck at 1
            note: survivor 103 (control): rtl/common/clock_gate.sv:13: rst_n inverted in '~rst_n', in the logic of u_normalize_gate.enable_or_reset

    PASS  mutants      2 of 2 items passed, 320 s
            note: survivor 26 (all): rtl/unit/unit_splat.sv:84: bit 7 of the value after 'end else if (pixel_valid) begin' stuck at 0 in 'if (!rst_n || start) begin', in the logic of u_splat.line_index (Yosys's $mux, pin A, bit 7 of 8)

Tile 23 needs a NORMALIZE code on ``ctl_cmd`` while ``ctl_valid`` is low,
and tile 29 a read of the banks right after a core reset in mid-iteration.
The sequencer makes neither. Unit 26 shows only in cells of more than
2,048 pixels, whose frames of at least 1.6 million pixels are too long for
the top-level bench. We therefore wrote a testbench for each partition
alone and listed it under ``[[extra_bench]]`` in ``signoff/bgs_tile.toml``
and ``signoff/bgs_splat_slice.toml``. The coverage and mutants checks run
it, in CI too, while the bench check runs only the design file's bench.

Tile testbench
--------------

``tests/tile/bgs_tile_tb.sv`` stands for the sequencer, the unit and both
neighbours. It works out the splat sums, the normalized targets and
``alpha`` and each Jacobi iteration from the formulas of the Urchin-BGS
specification, with edge columns of its own choosing, and checks every
refill word in the skewed order, every edge-column beat and every
``ctl_done`` at the latencies of the Urchin-BGS interface (Partition
ports). Every payload carries random values while its valid is low.

A run has a frame with two iterations, then an iteration cut by a core
reset 200 to 1,400 cycles in, with the 24 rows read back from the first
cycle out of reset, then a second frame with one iteration. A core reset
does not clear memories, so after it every word must hold either its
value from before the iteration or the one the iteration writes. There is
one run for each position in the row, about 30,000 cycles and 0.2 s each.
Built by hand with ``BGS_LANES`` 2, the same four runs passed too, but
that build is not in CI.

Unit testbench
--------------

``tests/unit/bgs_splat_slice_tb.sv`` checks each update on ``upd_*``
against the splat arithmetic, two cycles after its pixel: column, row,
level, dither, the end of a grid row and the values passed through. The
``large`` run streams the first grid row of 64 x 33 and 33 x 64 cells and
six lines of 64 x 64 cells, all with a product shift of 8. It takes
157,504 cycles and about 1 s, so this case can run in CI. It needs no
separate target under ``make signoff``. The ``small`` run has whole frames
of small cells, a SPLAT that restarts a frame and a core reset in
mid-stream (99,001 cycles).

Before each bench went into the configuration, we planted mutants 23, 29
and 26 by hand in copies of the RTL, and the bench failed on each.

Results
-------

.. list-table::
   :header-rows: 1

   * - level, draw
     - before
     - after
   * - ``bgs_tile``, 30 over all modules
     - 26 caught (3, 9, 23, 29 survive)
     - 28 caught (3, 9 survive)
   * - ``bgs_tile``, 20 in control logic
     - 18 caught (90, 103 survive)
     - 18 caught (90, 103 survive)
   * - ``bgs_splat_slice``, 30 over all modules
     - 29 caught (26 survives)
     - 30 caught
   * - ``bgs_splat_slice``, 20 in control logic
     - 20 caught
     - 20 caught

The tile's mutant check took 939 s and the unit's 322 s, against 977 s
and 320 s before, on a loaded machine.

.. list-table::
   :header-rows: 1

   * - mutant
     - test that kills it, or why it stays
   * - tile 23, ``command_valid`` stuck at 1 in ``start_normalize``
     - ``bgs_tile_tb``. A NORMALIZE code with ``ctl_valid`` low restarts
       the normalizer, so ``ctl_done`` is missing at 1,628 cycles and the
       refill words are wrong.
   * - tile 29, one stage of ``update_valid`` not cleared by reset
     - ``bgs_tile_tb``. After the reset in mid-iteration a stray bank
       write leaves a word of row 0 that is neither its old value nor its
       new one.
   * - unit 26, ``line_index`` bit 7 stuck at 0
     - ``bgs_splat_slice_tb``, ``large`` run. From line 2 of a cell 64
       pixels wide ``upd_dither`` is one code off.
   * - tile 3 and 9, the Jacobi clock gate never closes
     - Stays. Every register behind that gate is loaded in each iteration
       before it is read, and no tile output comes from one, so only power
       changes.
   * - tile 90, ``rf_read_enable[0]`` stuck at 1
     - Stays. Register file 0 is then also read in idle cycles. That
       changes ``edge_w_tx_data`` only while ``edge_w_tx_valid`` is low,
       where the interface leaves it undefined, and changes no stored word.
   * - tile 103, the normalizer's gate open outside reset and closed in it
     - Stays. The registers behind it have no reset, and their results
       reach the banks only behind the normalizer's valid pipeline, which
       runs on the free clock and is reset.

Round tile
----------

The round tile's configuration (``signoff/bgs_tile_round.toml``) had no
``[[extra_bench]]``, so in the release run mutants 23 and 29, which
``bgs_tile_tb`` kills in base, survived in round (26 of 30). The bench
already takes ``+rev=round`` and then expects the round normalizer's
targets. Its four runs now join the round configuration with that
argument. ``signoff run signoff/bgs_tile_round.toml --only
coverage,mutants`` on the release run's sources:

.. list-table::
   :header-rows: 1

   * - draw
     - release run
     - with the tile bench
   * - 30 over all modules
     - 26 caught (3, 9, 23, 29 survive)
     - 28 caught (3, 9 survive)
   * - 20 in control logic
     - 18 caught (90, 103 survive)
     - 18 caught (90, 103 survive)

Both 23 and 29 fail the run ``+tile=3 +seed=4 +rev=round``. Coverage
stays at 100% of 504 lines and 163 branches. The survivors that remain are
those of the base tile, with the same reasons. At a release the figures
are again those of the design file's bench alone, 86.7% and 90%. Neither
figure is among those that ``runs/signoff.csv`` keeps, so the record is
unchanged.

A full ``signoff run signoff/bgs_tile_round.toml -j 8`` with the bench, on
the working build, whose round tile equals the release run's, then gave
SIGNOFF PASS with 30 checks (``mutants`` 28 of 30 and 18 of 20, in
1,048 s).

Not run or not checked
----------------------

- The extra benches do not count at a release. The reports give the
  figures of the design file's bench alone: 86.7% and 90.0% for the tile,
  96.7% and 100% for the unit. At a release the tile is back at 26 of 30,
  the bar exactly.
- Neither bench runs in the bench check or in gatesim, so neither is run
  on a netlist. Both passed from random register contents
  (``+verilator+rand+reset+2``) on the RTL.
- The expected values come from the benches' own code for the
  specification's formulas, not from ``model/bgs_model.py``.
- The unit bench covers the update bus only. Slice and refill stay with
  the top-level bench.
- The top's mutants were not run again. Its configuration is unchanged.

Top-level survivors
-------------------

The top's mutant check passes at its bar, with 30 of 30 caught in the draw
over all modules and 18 of 20 in the control draw (90% against 70%). Two
control mutants survive, in both revisions::

    survivor 103 (control): rtl/tile/tile_jacobi.sv:121: 'stream_valid[3]' stuck at 1, in the logic of u_tile1.u_jacobi.fresh_valid
    survivor 110 (control): rtl/tile/tile_jacobi.sv:121: 'stream_plane[3] != 5'd24' stuck at 1, in the logic of u_tile1.u_jacobi.fresh_valid

In the Jacobi engine, ``fresh_valid`` marks a bank word of planes 0 to 23 as
it arrives. It enables the writes of both register files and, in column
``x = 7``, the edge sends to both neighbours. Neither mutant changes a
stored word, a refill word or the cycle of any ``ctl_done``, so nothing
differs at the top's ports and we added no test.

Mutant 103 holds ``fresh_valid`` high while the engine is idle. The stream
position then rests at slot 0 (plane 25 after an iteration, plane 0 after a
reset), so both register files take a stale word at address 0 in each idle
cycle and in the fill cycles after ITERATE. Slot 0 is in column 0, so no
edge beat is added. Splat reads only the words that its bitmap marks,
normalize drains nothing of plane 0, and an iteration rewrites address 0
with the first vertex of plane 0 before any read whose result is kept. Only
the register files' power changes.

Mutant 110 keeps ``fresh_valid`` high through plane 24, the 64 cycles that
only drain the centre delay line. The register files take 64 stale words,
and tile 1 sends a 25th column of 8 beats to each neighbour. The stale
words are overwritten early in the next iteration before they are used.
The one stale value that reaches a lane, the older plane's solution at
centre plane 0, is masked by ``neighbour_valid``. The neighbours take the
extra column after their last use of the plane 23 column, with the same
margin as in any other plane, and the next ITERATE clears their receive
pointers. The tiles run in lockstep whatever the frame (Urchin-BGS
specification, Jacobi iterations), so no geometry, ``lambda`` or iteration
count moves these margins. At the tile's own ports the 25th column is
visible, and the tile testbench flags a valid outside the column beats, but
that bench cannot serve the top's run.

We first ran the ``edges`` test of the mutant bench that the last top run
built, from a checkout of the same commit, with ``+signoff_mutant=103``,
with ``110`` and with neither. All three printed ``BENCH PASS`` with the
same frame lines::

    frame 0: 2 x 2 cells, 1 iterations, splat edges 69..3140, slice 6626..11391, gap 3486, latency 11..11, refill 78..78
    frame 1: 2 x 2 cells, 1 iterations, splat edges 11473..15560, slice 19046..25059, gap 3486, latency 11..22, refill 78..78

We then planted each mutant in tile 1 of a scratch copy of the RTL
and traced, with their cycles, every bank write of the four tiles, every
``ctl_done``, every refill word and the core resets, together with the
edge beats received and the edge words used. The traces with and without
the mutant were compared on five tests of the top-level testbench. The
``resets`` run includes a core reset in the iteration phase.

.. list-table::
   :header-rows: 1

   * - test
     - bank writes, four tiles
     - ``ctl_done`` pulses
     - 103, cycles with an extra write
     - 110, cycles with an extra write
     - 110, extra beats at tile 0 and at tile 2
     - trace lines that differ
   * - ``edges``
     - 36,908
     - 32
     - 21,916
     - 128
     - 16
     - 0
   * - ``defaults``
     - 61,484
     - 48
     - 102,136
     - 512
     - 64
     - 0
   * - ``geometry +seed=3``
     - 159,788
     - 112
     - 285,599
     - 1,152
     - 144
     - 0
   * - ``resets +seed=5``
     - 898,860
     - 592
     - 477,057
     - 3,072
     - 384
     - 0
   * - ``core_reset +seed=6``
     - 749,612
     - 496
     - 428,402
     - 2,560
     - 320
     - 0

Every traced run passed, with and without either mutant.

.. list-table::
   :header-rows: 1

   * - mutant
     - test that kills it, or why it stays
   * - top 103, ``stream_valid[3]`` stuck at 1 in ``fresh_valid``
     - Stays. It writes only address 0 of the register files while the
       engine is idle, and the next command rewrites that word before a
       read whose result is kept.
   * - top 110, ``stream_plane[3] != 5'd24`` stuck at 1 in ``fresh_valid``
     - Stays. Its register-file words and its extra edge column arrive after
       the last use of what they replace, and the one stale value that
       reaches a lane is masked.

The full top mutant check was not run again, because it takes over an
hour, and its figures above are those of the last run. The traces cover
the base revision with one lane. The round revision, which differs only in
the normalizer, and two lanes were not traced, and neither were the other
seven tests of the top-level testbench, in which the sign-off run also
found no failure for either mutant.
