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
