Urchin-BGS interface
====================

This is what is seen at the ports and registers of ``urchin_bgs`` and of its
two hardened partitions. It is written to verify from. The arithmetic that
turns inputs into outputs is in the Urchin-BGS specification, and the
reference model ``model/bgs_model.py`` computes it bit for bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     -
     - north
     - core clock, 1.0 ns
   * - ``core_rst_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``fabric_clk``
     - in
     -
     - north
     - bus clock (HCLK), 2.0 ns, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - fabric
     - north
     - bus reset, active low, synchronous to ``fabric_clk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - fabric
     - north
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are ignored
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - fabric
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - fabric
     - north
     - frame-done interrupt, active high level
   * - ``splat_valid``, ``splat_luma[9:0]``, ``splat_u[9:0]``, ``splat_v[9:0]``,
       ``splat_conf[7:0]``
     - in
     - core
     - west
     - splat pixel stream
   * - ``splat_ready``
     - out
     - core
     - west
     - splat stream ready
   * - ``slice_in_valid``, ``slice_in_luma[9:0]``
     - in
     - core
     - east
     - slice luma stream
   * - ``slice_in_ready``
     - out
     - core
     - east
     - slice stream ready
   * - ``slice_out_valid``, ``slice_out_chroma[19:0]``
     - out
     - core
     - east
     - slice chroma stream, ``{V[9:0], U[9:0]}``
   * - ``slice_out_ready``
     - in
     - core
     - east
     - slice output ready
   * - ``scan_en``, ``scan_in[11:0]``
     - in
     -
     - south
     - scan enable and chain inputs
   * - ``scan_out[11:0]``
     - out
     -
     - south
     - chain outputs

In the functional mode ``scan_en`` is held at 0.

Streams
-------

Both pixel streams are valid/ready: a transfer takes place at a rising edge of
``core_clk`` at which both are high. Pixels are in raster order, line 0 first,
pixel 0 of a line first. A frame has exactly ``32 cw x 24 ch`` pixels in each
pass. A source may change its data or drop valid before the transfer, since
only the values at the edge of the transfer count.

``splat_ready`` is high only while the frame is in its splat pass and not all
of its pixels have been accepted. It falls right after the last pixel of the
frame. It never falls otherwise during the pass: the splat pass takes one
pixel per cycle, including updates of one vertex in consecutive cycles.

``slice_in_ready`` is high only while the frame is in its slice pass, the
slice cache holds the row pair that the next pixel needs, and a credit is
free. It falls after the last pixel of each row pair and after the last pixel
of the frame. It rises when the refill of the next row is written. When a
credit is free, the next pixel can be transferred 78 cycles after the last
pixel of a row pair.

``slice_out_valid`` stays high until the output is taken. The output holds 12
pixels, so ``slice_out_ready`` may stay low for any time without loss, and
``slice_in_ready`` falls when no credit is left. Outputs leave in input order.

Latency. With ``slice_out_ready`` high, a pixel accepted at core edge ``n``
is transferred out at edge ``n + 11``, counting rising edges of ``core_clk``.

Throughput. With both valid and ``slice_out_ready`` held high, the splat pass
takes exactly one cycle per pixel, and the slice pass one cycle per pixel
plus 77 cycles at each of the frame's 22 row changes, counted from the first
accepted slice pixel. These figures hold at every geometry. The first slice
pixel can be transferred 1,867 cycles after the last splat pixel, plus 1,619
cycles for each Jacobi iteration (819 with two lanes).

Registers
---------

All registers are 32 bits on the AHB-Lite slave. Only word accesses
(``hsize`` = 2, ``haddr[1:0]`` = 0) to the listed addresses are served; any
other access gets a two-cycle ERROR response and has no effect. Unlisted bits
read as 0 and ignore writes. A write to the read-only STATUS completes OKAY
and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - CTRL
     - W
     - 0 START
     - 0
     - writing 1 starts a frame; reads as 0
   * - 0x004
     - STATUS
     - R
     - 0 BUSY, 2 CORE_RESET
     - 0, 1
     - BUSY: a frame runs in the core. CORE_RESET: the core is in reset
   * - 0x008
     - IRQ_STATUS
     - R, W1C
     - 0 DONE
     - 0
     - set when a frame ends; cleared by writing 1
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0 DONE
     - 0
     - ``irq = IRQ_STATUS.DONE and IRQ_ENABLE.DONE``
   * - 0x010
     - GEOMETRY
     - RW
     - 6:0 CELL_W, 14:8 CELL_H
     - 8, 8
     - cell size in pixels, 2 to 64 each
   * - 0x014
     - LAMBDA
     - RW
     - 15:0
     - 1024
     - smoothness ``lambda``
   * - 0x018
     - ITERATIONS
     - RW
     - 3:0
     - 8
     - Jacobi iterations, 0 to 15

STATUS.BUSY and STATUS.CORE_RESET are the core's state seen through
synchronizers, so they lag the core by up to three ``fabric_clk`` cycles.
Reads and writes have no wait states, except a write to CTRL, which has at
least one because the slave answers from a flop after it has seen the data.
STATUS.BUSY and STATUS.CORE_RESET reset to 0 and 1 with ``hresetn``, so for
the first two ``fabric_clk`` cycles after the fabric reset they read 0 and 1
whatever the core's state, and a START in those cycles completes with ERROR.

Start. A write of 1 to CTRL.START waits (``hreadyout`` low) until the core
answers, for about ten ``fabric_clk`` cycles, and then completes:

.. list-table::
   :header-rows: 1

   * - case
     - response
     - effect
   * - core idle, geometry legal
     - OKAY
     - the frame starts; BUSY reads 1 from the next access on
   * - a frame is running
     - ERROR, after the same wait as an OKAY start
     - none; the running frame goes on
   * - STATUS.CORE_RESET is 1 when the write's address phase is sampled,
       or one ``fabric_clk`` cycle later
     - ERROR after one wait state
     - none
   * - a core reset takes effect before the core accepts the start (the core
       samples the request from edge ``E0 + 3`` on, see Resets)
     - ERROR, after the same wait as an OKAY start
     - none
   * - the core accepts the start and the core reset takes effect after it
       (the core samples the request at or before edge ``E0 + 2``)
     - OKAY
     - the frame starts and the reset abandons it
   * - CELL_W or CELL_H outside 2 to 64
     - ERROR after one wait state
     - none
   * - a write of 0 to CTRL.START
     - OKAY
     - none

Every start that completes with OKAY starts exactly one frame, and no start
that completes with ERROR starts one. The core
samples GEOMETRY, LAMBDA and ITERATIONS when it accepts the start. Writes to
them at any other time, during a frame too, apply to the next frame only.

Frame end. When the last slice output of a frame has been transferred,
BUSY falls in the core, and IRQ_STATUS.DONE reads 1 one to three
``fabric_clk`` cycles after STATUS.BUSY first reads 0. A DONE write in the
same cycle as a frame end leaves DONE set.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``core_rst_n`` low
     - 16 ``core_clk`` cycles, and at least 8 ``fabric_clk`` rising edges
     - every core register of the top and the partitions except the core
       half of the start handshake, and the fabric's done receiver. Memory
       contents are not cleared.
   * - ``hresetn`` low
     - 4 ``fabric_clk`` cycles, and at least 8 ``core_clk`` rising edges
     - every fabric register, the registers to their reset values; the core
       halves of the crossings

Core reset alone. Let ``E0`` be the first ``core_clk`` rising edge at which
``core_rst_n`` is sampled low. From edge ``E0 + 3`` the top's core registers
hold their reset values, so ``splat_ready``, ``slice_in_ready`` and
``slice_out_valid`` are low after ``E0 + 3`` (a transfer at edge ``E0 + 3``
itself can still take place); the partitions are in reset
from ``E0 + 5``. A frame in progress is abandoned: no further output, no
DONE. Pixels accepted before ``E0 + 3`` are dropped. The fabric registers
keep their values. STATUS.CORE_RESET reads 1 within three ``fabric_clk``
cycles of ``E0 + 3`` and until at most six ``fabric_clk`` cycles after the
port rises. A START written in that time, or in the ``fabric_clk`` cycle
before it, is refused at once, and one that already waits when the core reset comes completes on the core's answer (see
Start).
After the release both streams stay not ready until a new start.

Fabric reset alone. At the first ``fabric_clk`` edge at which ``hresetn``
is sampled low, the registers take their reset values, ``irq`` falls and a
pending start is dropped without a response (AHB-Lite resets the master
too). If the core had already accepted that start, its frame runs, so after
a fabric reset during a start the master reads STATUS, once CORE_RESET reads
0, to learn from BUSY whether a frame runs. The first transfer whose address
phase is sampled at the first edge with ``hresetn`` high is served. The core
sequencer is not reset, so a frame in progress runs to its end. The fabric
reset clears IRQ_STATUS.DONE, and no frame that ends before ``hresetn``
rises sets it afterwards. One that ends within three ``core_clk`` cycles
after the rise may not set it either. From the third ``fabric_clk`` cycle
BUSY reads the core's state as before.

Both resets together act as each does alone. After both, the block is in the
state it has after power-up and reset.

The streams never accept a transfer while the logic behind them is in reset:
before ``E0 + 3`` the core is not yet in reset, and from then on the ready
outputs are low.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - register writes during a frame
     - stored; the next frame uses them
   * - START while a frame runs, or while the core is in reset
     - ERROR, no effect (see Start)
   * - splat updates to one vertex in consecutive cycles
     - every update is added; no stall
   * - the flush of grid row ``y`` against the updates of row ``y + 1``
     - both proceed; the flush of 64 words ends before row ``y + 1`` does
   * - a refill against slice pixels in flight
     - pixels accepted before ready fell use the old row pair; the refill's
       writes start after the last of them has read the cache
   * - the edge columns of a tile against its neighbour's stream
     - each received column is kept until used
   * - ``core_rst_n`` and ``hresetn`` together
     - both domains reset; as after power-up
   * - a reset in any cycle of a start or done handshake
     - a done event in flight is dropped. A pending start gets no response
       at a fabric reset, and at a core reset OKAY or ERROR as the core
       answers it (see Start).

Partition ports
---------------

Every partition input and output is registered inside the partition. The
top puts one register stage between the unit or the sequencer and each tile
on the update, refill and control buses, and none on the edge exchange.

Tile ``bgs_tile``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock; reset, synchronous, active low
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - scan
   * - ``cfg_tile_index[1:0]``
     - in
     - position in the row, static
   * - ``cfg_shift[3:0]``, ``cfg_lambda[15:0]``
     - in
     - product shift and ``lambda`` of the frame, static during a frame
   * - ``ctl_valid``, ``ctl_cmd[2:0]``, ``ctl_row[4:0]``
     - in
     - command, one cycle: 1 SPLAT, 2 NORMALIZE, 3 ITERATE, 4 REFILL (row
       ``ctl_row``); the top sends SLICE (5) to the unit only
   * - ``ctl_done``
     - out
     - one-cycle pulse when SPLAT (after the flush of row 23), NORMALIZE or
       ITERATE is complete
   * - ``upd_valid``, ``upd_last``, ``upd_col[4:0]``, ``upd_z[2:0]``,
       ``upd_conf[7:0]``, ``upd_u[9:0]``, ``upd_v[9:0]``, ``upd_dither[7:0]``,
       ``upd_row[4:0]``
     - in
     - one splat update a cycle; ``upd_last`` marks the last pixel of grid row
       ``upd_row`` and applies to every tile, whichever owns the column
   * - ``rfl_valid``, ``rfl_data[27:0]``
     - out
     - refill words in the skewed order of the specification
   * - ``edge_w_tx_valid``, ``edge_w_tx_data[28 LANES - 1:0]``
     - out
     - ``x = 0`` column to the west neighbour
   * - ``edge_w_rx_valid``, ``edge_w_rx_data[28 LANES - 1:0]``
     - in
     - the west neighbour's ``x = 7`` column
   * - ``edge_e_tx_valid``, ``edge_e_tx_data[28 LANES - 1:0]``
     - out
     - ``x = 7`` column to the east neighbour
   * - ``edge_e_rx_valid``, ``edge_e_rx_data[28 LANES - 1:0]``
     - in
     - the east neighbour's ``x = 0`` column

Splat-and-slice unit ``bgs_splat_slice``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[1:0]``,
       ``scan_out[1:0]``
     - as the tile
     -
   * - ``cfg_cell_w[6:0]``, ``cfg_cell_h[6:0]``, ``cfg_shift[3:0]``
     - in
     - geometry and product shift of the frame, static during a frame
   * - ``ctl_valid``, ``ctl_cmd[2:0]``, ``ctl_row[4:0]``
     - in
     - as the tile: SPLAT and SLICE clear the pixel counters, REFILL names
       the row whose words follow on the refill bus
   * - ``ctl_done``
     - out
     - one-cycle pulse after the last cache write of a refill
   * - ``spl_valid``, ``spl_luma[9:0]``, ``spl_u[9:0]``, ``spl_v[9:0]``,
       ``spl_conf[7:0]``
     - in
     - splat pixels, one a cycle at most, no back-pressure
   * - ``upd_*``
     - out
     - the update bus, as the tile's inputs
   * - ``rfl_valid[3:0]``, ``rfl_data[111:0]``
     - in
     - the four tiles' refill words, tile ``t`` on bits ``28 t + 27`` to
       ``28 t``
   * - ``slc_in_valid``, ``slc_in_luma[9:0]``
     - in
     - slice pixels, no back-pressure
   * - ``slc_out_valid``, ``slc_out_chroma[19:0]``
     - out
     - slice results, a fixed number of cycles after the input

Partition rules. The top keeps these, and the partitions rely on them:

- One command at a time: the sequencer issues a command only after the last
  one has finished (its ``ctl_done``, or the unit's ``ctl_done`` for REFILL).
- The first update of a frame comes at least one cycle after SPLAT at the
  tile port. ``upd_last`` is only meaningful with ``upd_valid``, and two of
  them are at least 128 cycles apart because a grid row has at least 128
  pixels.
- ``cfg_shift`` is at most 8, which the top's formula guarantees for cells
  up to 64 x 64.
- The edge ports join neighbouring tiles with no register stage between the
  sender's output register and the receiver's input register. With one
  lane, a tile sends a column in 8 consecutive cycles every 64, starting 62
  cycles after ITERATE at its port; with two lanes 4 cycles every 32 from
  cycle 34. A received column is used 3 cycles before the next one arrives,
  so an added stage would break the exchange.
- All four tiles receive every command in the same cycle, so their refill
  words reach the unit in the same cycles.

Tile latencies, from a command at the tile port in cycle ``c``:

.. list-table::
   :header-rows: 1

   * - command
     - LANES 1
     - LANES 2
   * - SPLAT
     - ``ctl_done`` 72 cycles after the port cycle of the update with
       ``upd_last`` for row 23
     - same
   * - NORMALIZE
     - ``ctl_done`` at ``c + 1628``
     - ``c + 1628``
   * - ITERATE
     - ``ctl_done`` at ``c + 1615``
     - ``c + 815``
   * - REFILL
     - ``rfl_valid`` from ``c + 6`` to ``c + 69``
     - same

Unit latencies: an update leaves ``upd_*`` one cycle after its pixel is
captured, a slice result leaves ``slc_out_*`` 8 cycles after its pixel is
captured, and ``ctl_done`` of a refill is high in the third cycle after the
last refill word is captured.
