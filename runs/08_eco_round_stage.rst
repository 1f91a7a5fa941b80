Rounding revision as an ECO stage on the second-pass tile
==========================================================

The trial of ``04_eco_round_trial.rst`` made revision ``round`` from the base
RTL with a define, so the frozen RTL carried the round logic and the round
tile's design file could not name its own RTL. The round logic now lives
only in ``eco/round.patch``. ``make rtl-round`` applies it to a copy of the
RTL under ``build/rtl_round/``, the round synthesis and the round design
file read that copy, and ``make eco-round`` is the stage that ``make signoff``
calls. The patch script itself is the trial's.

The move was proved by ``make check-normalize-equiv``. The normalizer as it
was frozen, read without ``BGS_ROUND``, equals the base RTL now, and read
with it, equals the patched copy (6,566 of 6,566 points proved in each).
The self-test holds the frozen normalizer with the define against the base
RTL and finds 20 unproven points, the ten target bits of each channel.
``make rtl-round`` was seen to fail on a changed context line and on a
one-line offset.

Run
---

``make eco-round ECO_THREADS=2`` on the second-pass tile (the base tile of
``06_second_pass.rst``), 83 minutes in all, 78 of them in the patch
(``eco_patch.rpt``). The cone and the patch came out as in the trial:

.. code-block:: text

    cone: 20 word bits, 23 register outputs, 87 cells
    new cone: 75 new cells, 12 spare gates
    old cone: 38 cells removed, 0 kept for other loads
    max displacement            1.7 u
    router violations  3

The 1.7 um is the legalizer's move of new cells from their drawn places. No
existing cell moved. The three router markers are the base tile's own, at
``u_bank5`` and ``u_rf1``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - round
   * - setup WNS at SS (ns)
     - -0.088
     - -0.088
   * - setup TNS at SS (ns)
     - -0.525
     - -0.524
   * - hold WNS at SS / FF (ns)
     - +0.012 / +0.003
     - +0.013 / +0.004
   * - word target bits, setup at SS (ns)
     - 0.729
     - 0.419
   * - word target bits, hold at FF (ns)
     - 0.026
     - 0.039
   * - cells added / removed / resized / moved
     -
     - 75 / 38 / 0 / 0
   * - spare gates taken into the logic
     -
     - 12

``make check-eco`` passes every limit (87 cells added or resized, spare
gates included, against 300; no cell moved; no flop or port added; the 8
macros and the 781 clock tree cells and their 782 nets unchanged).
``make check-eco-selftest`` passes: a cell moved by 5 um passes, and a cell
moved by 6 um, an added flop, an added port and a register clock pin moved
to another leaf net each fail.

Sign-off
--------

``signoff run signoff/bgs_tile_round.toml`` says SIGNOFF FAIL (22 passed).
``design``, ``bench`` (the 12 runs with ``+rev=round``), ``coverage``,
``mutants``, ``gatesim``, ``equiv``, ``rtl``, ``frozen`` (38 exceptions),
``lvs`` and ``drc`` pass. ``slack``, ``clocks``, ``electrical`` and
``routing`` fail with the base tile's figures, which are listed in
``signoff/pending``. ``ir`` fails at 0.68% on VDD against the 0.5% of the
limits file in this checkout, as the base tile does. ``lock`` failed because
the checkout's limits files were older than the locked ones, and ``record``
has no row for the round tile yet, since the run was made without
``--record``.

Not run: the round revision of the top, whose tiles would need the round
tile's views, and a global-route overflow check of the patched tile.
