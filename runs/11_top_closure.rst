Top closure on the final partition views
========================================

The fix-stage pass closed both partitions. This pass builds the top on
their final views (``build/bgs_tile/views`` and
``build/bgs_splat_slice/views`` of commit ``517ef90``, unchanged since), reads
each decisive database, and changes the top's own clock and repair steps.
All runs are on this machine, with the Makefile's 12 threads for the top.
Scratch scripts (not in the repository) read the databases: the register
clock arrivals are taken as sign-off takes them, midway between early and
late (``::clock_arrival::at_vertex``), against ``mean_clock_arrival`` at SS.

The diagnostic run of the last pass
-----------------------------------

Its routed repair left 183 router markers. The repair log shows why: the
router stopped twice on a scan input without an access point
(``DRT-1231``, ``u_east_edge.u_fifo.entry[92]`` and ``[157]``), and the
loop that recovers from it unrouted every net of those flops, their gated
clock nets included. The markers then sat on the east FIFO's clock nets and
gates (118 metal spacing, 51 cut spacing, 14 shorts; 92 against a supply
rail), and the router's last seven passes left the count at 183 without
spending any time on them. Only 10 existing cells had changed (4 inverters
and 3 flops resized, 3 moved), none of them a clock cell.

Its port registers, routed and extracted, at SS (deviation from the
clock's mean register arrival; sign-off allows 50 ps):

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - placement estimates (tree stage)
     - routed, before repair
   * - ``core_clk``
     - 144
     - -25.0 to +19.8 ps
     - -26.0 to +27.4 ps
   * - ``fabric_clk``
     - 87
     - -47.3 to +32.3 ps
     - -47.1 to +32.6 ps

Nothing balanced ``fabric_clk``'s tree: its free leaves clocked the register
bank 47 ps before the mean and its gated groups 33 ps after it.

The last pass's record (``runs/10_fix_stage.rst``) put the east FIFO's
pointers 57 ps ahead of the mean after routing and 9 ps after it on the
tree stage's estimates. Those figures set the capture clock's early
(derated) arrival on the setup path, and on the tree stage a late one,
against a mean of midpoints. Midway between early and late, as sign-off
measures, ``u_east_edge.u_fifo.read_pointer[3]`` was 24 ps before the mean
on the tree stage's estimates and 26 ps before it routed and repaired: the
estimate did not misjudge that branch by 66 ps, and that finding is
withdrawn.

Changes
-------

- ``239a734``: ``fabric_clk`` gets the same branch balance as
  ``core_clk``'s own tree; the top's port registers are then checked per
  clock on the placement estimates (a late leaf group moves one level up,
  never onto a clock gate's output; an early one gets delay cells of its
  own). The top's routed repair gets a script of its own,
  ``flow/top_repair.tcl``: only new and resized cells move and only their
  nets are routed again, and a pin without an access point costs only its
  own net (a clock pin stops the stage).
- ``e62a5df``: the top's tree and global-route stages keep 2 ps of hold
  instead of 10 (see the first run below).
- ``29ec072``: the port register check acts past 15 ps instead of 30.
- ``cf8ab45``: the routed repair delays the east edge's capture registers
  within port skew, and repairs hold within setup (see the second run).
- ``4b19f2a``: the top's second fix round becomes ``5_6_fix_round``, and
  ``5_6_fix`` comes from ``flow/top_hold.tcl`` (see sign-off's hold below).
- The top's sign-off configuration reads each revision's partitions from
  the hand-off views and their runs through ``report`` entries
  (``239a734``).

First run (``239a734``)
-----------------------

Tree stage: 6,596 cells, 619 hold buffers, setup -42 ps (the diagnostic
run: -69 ps), 13 balance cells on ``fabric_clk``, no port register over
30 ps. Global route: -58 ps before its repair, -46 ps after. Detailed
route: 3,229 s, no marker.

Routed and extracted, the port registers lay within -26 to +10 ps
(``core_clk``) and -10 to +22 ps (``fabric_clk``, clock gates aside) of
their means: port skew closed. Setup read -52 ps at SS on 65 endpoints,
every one through ``slice_in_valid`` into the east edge's pixel counter::

    slice_in_valid (in)               650 ps outside, 1159.9 ps
    hold5314/Y  BUFx2       26.9 ps
    hold4878/Y  BUFx12f     17.5 ps
    hold5315/Y  BUFx2       27.1 ps
    hold4879/Y  BUFx12f     18.3 ps
    ... 8 cells of logic ...
    u_east_edge.pixels_left[10] D     1390.0 ps    slack -52.2 ps

The four hold buffers came from the tree stage's hold repair (10 ps of
margin on placement estimates, which may trade setup); through them the
worst hold slack at FF was 44 ps. ``repair_timing`` takes no buffer off a
port's net. Removing the two single-load ones by script took those paths to
-7 ps in a scratch session, but inside the routed repair's incremental
global route ``remove_buffers`` stopped the router (``GRT-0703``), and done
before it, the port's net kept guides that missed its new load. So the
top's tree and global-route stages now keep 2 ps of hold, and the routed
repair, on the extraction, keeps 10 ps. With those buffers taken out, the
next paths read -34 ps: ``slice_out_ready`` into ``slice_out_chroma``,
whose registers were clocked 25 ps before the mean; hence the 15 ps port
register limit.

The run was stopped in its routed repair.

Second run (``29ec072``, routed repair of ``cf8ab45``)
-----------------------------------------------------

Tree stage: 6,416 cells, 430 hold buffers, setup -22 ps, hold +2 ps at FF;
the port register check delayed six leaf groups (``slice_out_chroma``'s
two among them) by one cell and moved 24 registers one level up. Global
route: -38 ps before its repair, -33 ps after. Detailed route: 3,021 s, no
marker.

Routed and extracted, at SS: port registers within -17 to +9 ps
(``core_clk``) and -6 to +8 ps (``fabric_clk``) of their means. Setup -38
ps on 63 endpoints, all from ``slice_out_ready`` and ``slice_in_valid``
into the east edge (FIFO pointers and count, credits, pixel counter,
``slice_out_chroma``); hold -8 ps at FF on scan inputs between the tile
pipeline stages. Every failing capture register was clocked within 9 ps of
the mean, had at least 140 ps of setup slack after it and 22 ps of hold
slack before it. The routed repair now puts each leaf net's failing capture
registers behind a delay cell of their own while they stay within 35 ps of
the mean (63 registers, 15 BUFx4 on this database; a scratch session read
-12 ps of setup before repair, and -14 ps of hold at FF, for the repair to
take).

Routed repair (``cf8ab45``), fix stage and final database:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS, before
     - hold FF, before
     - edits
     - nets rerouted
     - router markers
     - run time
   * - ``5_4_repair``
     - -0.038 ns
     - -0.008 ns
     - 63 registers behind 15 delay cells; repair_design 45 buffers, 9
       resized; setup sizing 14 cells (-10 ps left); 212 hold buffers
       within setup; 290 cells changed
     - 567
     - 0
     - 2,760 s
   * - ``5_5_fix``
     - +0.002 ns
     - -0.002 ns
     - 49 pins over 288 ps: 50 buffers, 2 drivers sized; 4 hold buffers;
       56 cells changed
     - 86
     - 0
     - 3,172 s
   * - ``5_6_fix``
     - +0.002 ns
     - +0.007 ns
     - none (clean: no pin over 288 ps, no clock pin over 57 ps)
     - 0
     - 0
     - 481 s

The final top (``make top-final``): 6,746 cells of its own (991.1 um2),
setup +2 ps at SS, hold +7 ps at FF and +19 ps at SS (the flow's own
extraction and report), SLVT 5.86%.

Sign-off of that top, and the inputs' hold
-------------------------------------------

A full ``signoff run --record`` of this database (the top of ``cf8ab45``)
passed setup, port skew, clock slew, electrical, LVS, IR, routing and the
function checks, and read two hold misses, in both modes::

    fail hold/func/FF: -0.004921 ns, slice_in_valid to u_east_edge.pixels_left[7]/D; 2 of 2749 endpoints miss
    fail hold/func/TT: -0.000989 ns, slice_in_valid to u_east_edge.pixels_left[7]/D

(the second at FF: ``slice_out_ready`` into ``u_east_edge.u_fifo.count[3]``,
-1.2 ps), where the flow's own report read +7 ps at FF. Two differences
account for it. Sign-off reads the SDC in a session for each corner, so
``at_mean_arrival`` picks the register nearest that corner's mean as the
inputs' reference: at FF it chose ``g_tile_stage[0].u_done_stage.q``,
clocked 16 ps before the flow's choice (``g_tile_stage[0].u_refill_stage.q[0]``,
picked with SS and FF loaded together). And it extracts with the vias'
resistance (the platform's ``set_layer_rc -via`` figures), which the flow's
extraction leaves out. The run was stopped in ``drc``, since the database
was to change; its ``clocks`` and ``slack`` also failed on pending rows
that nothing failed under any more.

``flow/top_hold.tcl`` reads the database as sign-off does, one session for
each of func and shift at FF and TT, with the vias' resistance, and lists
the input hold paths under 3 ps: it reproduced -4.92 and -1.18 ps at FF and
-0.99 ps at TT. A last session swaps the cells of each listed path to a
slower flavour, endpoint first (SLVT to LVT, then LVT to RVT), keeping a
swap only while every setup path through the cell keeps 5 ps at SS, and
last the endpoint register's own flavour. The flavours share footprint and
pins, so no cell moves and no wire changes. On this database: 10 swaps;
``pixels_left[7]``'s path gained 5.7 ps (4 cells to LVT, the register
SDFHx2 LVT to SLVT, which holds 1.6 ps less), ``count[3]``'s 5.0 ps, and
``u_tile1/scan_in[0]``'s 1.9 ps. The trunk cells of ``slice_in_valid`` keep
their flavour (setup). The final top (``make top-final`` at ``4b19f2a``):
setup +2 ps at SS, hold +8 ps at FF in the flow's reading, SLVT 5.77%.

Sign-off of the final top, both revisions
-----------------------------------------

``make handoff`` wrote both revisions' views of the final top (the round
revision's GDS with the round tile merged in), and ``signoff run
signoff/urchin_bgs.toml --record`` ran in both revisions side by side, seven
jobs each. The first pair failed ``slack`` and ``clocks`` only on their
pending rows, which nothing failed under any more, and was stopped; the
rows were removed and the runs started again. The base run of the second
pair was stopped by the kernel for lack of memory (with the round run and
flat timing beside it, 8.5 GB of its own) and was started a third time.
Neither run had finished when this record was written; the checks that
they reached, all passed:

.. list-table::
   :header-rows: 1

   * - revision
     - passed
     - not reached
   * - base
     - lock, size, structure, design, equiv, parasitics, electrical, slack,
       corners, crossings, placement, clocks, constrained, exceptions, sdc,
       grid, macros, bench, power, coverage, gatesim, ir, lvs, routing, rtl
     - mutants, drc, levels, goals, faults, record
   * - round
     - the same, and ir, routing, lvs, rtl, mutants
     - drc (in progress), levels, goals, faults, record

Slack from the runs' timing reports (the two revisions read the same
figures):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +0.0180 ns
     - +0.1038 ns
     - +0.1440 ns
     - +0.0054 ns
     - +0.0062 ns
     - +0.0008 ns
   * - shift
     - +4.5324 ns
     - +4.6370 ns
     - +4.7016 ns
     - +0.0054 ns
     - +0.0062 ns
     - +0.0008 ns

IR drop (both runs): 1.78% on VDD and 2.06% on VSS at the bumps, against
2.2%. LVS (both runs): clean, traced to the partitions' and cells' pins
(the kit has no LVS deck). The round run had drawn 201 DRC windows with
``drc`` still running at 16:00 UTC.

Own checks on the final top
---------------------------

- scan shift: PASS in both hierarchies (12 chains; the top's own 940
  ``core_clk`` and 78 ``fabric_clk`` flops on chains 10 and 11).
- reset X on the final netlists: PASS in both.
- floorplan (``check-floorplan-top``), channel overflow (no congested gcell
  in the three tile channels or the block), SLVT share 5.77%: PASS.
- flat timing, every mode and corner, base: func SS setup -3 ps on two
  endpoints (``slice_out_ready`` into ``u_east_edge.u_fifo.read_pointer[3]``),
  hold met everywhere (FF +1 ps); shift met. Round: func SS setup and FF
  hold each under 0.5 ps short on one endpoint; shift met. Flat timing
  counts the port budgets from the mean of every register, the partitions'
  included, whose reference register lies inside the unit and is clocked
  later than the top's own mean; sign-off times the top by the partitions'
  views. The miss is listed, not waived.

At 16:31 UTC the round run finished: ``drc`` passed (354 windows, 6,094 s),
``levels`` and ``goals`` passed, and the verdict was **SIGNOFF PASS
urchin_bgs-round: 29 passed**; its 23 figures are in ``runs/signoff.csv``.
The base run was then in ``drc`` with 26 checks passed.

The base run was stopped with the session. A new run of the same top and
views (``make handoff`` found every view current), ``signoff run
signoff/urchin_bgs.toml -j 10 --record``, beside the next pass's top
stages and flat-timing sessions, finished with **SIGNOFF PASS
urchin_bgs-base: 29 passed** (not applicable: ``frozen``, ``antenna``,
``rebuilt``, ``faults``, ``record``). ``drc`` passed on 354 of 1,770
windows in 5,441 s, ``routing`` and ``lvs`` passed, ``ir`` passed, and
``levels`` read the base tile's and the unit's runs. Its figures replace
the older base rows in ``runs/signoff.csv``: setup +18.0 ps, hold +0.8 ps,
wire length 164,909 um, 206.98 mW. Its ``mutants`` check passed at its bar
with two survivors, both in the control class and both on
``u_tile1.u_jacobi.fresh_valid`` (``rtl/tile/tile_jacobi.sv``, line 121:
103, ``stream_valid[3]`` stuck at 1; 110, ``stream_plane[3] != 5'd24``
stuck at 1). The round run's draw left the same two. No test for them has
been written yet.
