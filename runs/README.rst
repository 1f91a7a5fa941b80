Runs
====

Each row is a run that decided something. Timing is at SS with scan flops,
clock gates, 5% derates and the SDC's uncertainty; hold is with ideal clocks
until the clock tree exists. Area is placed standard-cell area, macros
aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold SS / FF (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - tile first placement
     - bgs_tile, LANES 1
     - place
     - -0.290
     - -702.6
     - +0.008 / -0.015
     - not run
     - not run
     - 4,195
     - 26,526
     - 01_trial_partitions_place.rst
   * - tile placement
     - bgs_tile, LANES 1
     - place
     - -0.002
     - -0.006
     - +0.007 / -0.015
     - not run
     - not run
     - 4,152
     - 26,816
     - 01_trial_partitions_place.rst
   * - tile placement, two lanes
     - bgs_tile, LANES 2
     - place
     - -0.002
     - -0.002
     - +0.007 / -0.011
     - not run
     - not run
     - 6,011
     - 37,897
     - 01_trial_partitions_place.rst
   * - unit placement
     - bgs_splat_slice
     - place
     - -0.006
     - -0.020
     - +0.011 / -0.015
     - not run
     - not run
     - 1,922
     - 14,633
     - 01_trial_partitions_place.rst
   * - top placement
     - urchin_bgs
     - place
     - -0.016 (func)
     - -0.056 (func)
     - +0.031 / +0.010
     - not run
     - not run
     - 814
     - 5,190
     - 02_trial_top_place.rst
   * - tile clock tree and global route
     - bgs_tile, LANES 1
     - global route
     - -0.236
     - -10.855
     - +0.006 / -0.013
     - 0
     - not run
     - not read
     - 31,225
     - 03_first_full_pass.rst
   * - unit clock tree and global route
     - bgs_splat_slice
     - global route
     - -0.063
     - -0.795
     - +0.021 / +0.001
     - 0
     - 0 router markers
     - not read
     - 16,133
     - 03_first_full_pass.rst
   * - top placement on routed-stage views
     - urchin_bgs
     - place
     - -0.012 (func)
     - -0.029 (func)
     - +0.029 / +0.010
     - not run
     - not run
     - 766
     - 4,751
     - 03_first_full_pass.rst
   * - tile final, signoff
     - bgs_tile, LANES 1
     - final
     - -0.193
     - -1.357
     - +0.019 / +0.005
     - 0
     - 3 router markers
     - 4,682
     - 33,024
     - 05_top_clock_and_signoff.rst
   * - tile, gates four levels up (trial)
     - bgs_tile, LANES 1
     - final
     - -0.088
     - -0.525
     - +0.012 / +0.003
     - 0
     - 3 router markers
     - 4,509
     - 30,668
     - 05_top_clock_and_signoff.rst
   * - unit final, signoff
     - bgs_splat_slice
     - final
     - met
     - met
     - met / -0.003
     - 0
     - 0
     - not read
     - 16,898
     - 03_first_full_pass.rst
   * - top, balanced clock, routed
     - urchin_bgs
     - final
     - -0.086 (func)
     - -1.891 (func)
     - +0.009 / -0.0002
     - 0
     - 59 router markers, clean in signoff routing
     - 1,046
     - 7,453
     - 05_top_clock_and_signoff.rst
   * - tile second pass, gates four levels up, signoff
     - bgs_tile, LANES 1
     - final
     - -0.088
     - -0.525
     - +0.012 / +0.003
     - 0
     - 3 router markers
     - 4,508
     - 30,668
     - 06_second_pass.rst
   * - top second pass, new grid and clock leaves, routed
     - urchin_bgs
     - final
     - -0.040 (func; -0.024 in signoff)
     - -1.074 (func)
     - +0.015 / +0.008
     - 0
     - 0 router markers
     - 1,043
     - 7,414
     - 06_second_pass.rst
   * - tile revision round, ECO on the second-pass tile, signoff
     - bgs_tile_round, LANES 1
     - eco
     - -0.088
     - -0.524
     - +0.013 / +0.004
     - not run
     - 3 router markers (the base tile's)
     - 4,513
     - 30,705
     - 08_eco_round_stage.rst
   * - tile closure pass, write-back, one-hot select, balanced tree, signoff
     - bgs_tile, LANES 1
     - final
     - +0.006
     - 0.000
     - +0.025 / +0.006
     - none in the four channels
     - 0 router markers, DRC clean
     - 4,665
     - 30,989
     - 07_closure_pass.rst
   * - tile fix stage, two rounds on the closure pass's routed tile, signoff PASS
     - bgs_tile, LANES 1
     - final
     - +0.006
     - 0.000
     - +0.024 / +0.006
     - none in the four channels (closure pass)
     - 0 router markers, DRC clean
     - 4,665
     - 30,989
     - 10_fix_stage.rst
   * - unit from its clock tree, routed hold margin 5 ps, fix stage, signoff PASS
     - bgs_splat_slice
     - final
     - +0.004
     - 0.000
     - +0.019 / +0.002
     - not run
     - 0 router markers, DRC clean
     - 2,124
     - 17,282
     - 10_fix_stage.rst
   * - top diagnostic, first-round partition views, global route
     - urchin_bgs
     - grt
     - -0.046
     - -0.624
     - +0.017 / -0.003
     - not run
     - not run
     - not recorded
     - 6,693 (at the tree)
     - 10_fix_stage.rst
   * - top, final partition views, final (``4b19f2a``); signoff PASS in both revisions
     - urchin_bgs
     - final
     - +0.002 (sign-off's timing reports: +0.018)
     - 0.000
     - +0.019 / +0.008 (sign-off's: +0.0054 / +0.0008)
     - none in its channels
     - 0 router markers, DRC clean (354 windows)
     - 991.1 (own cells)
     - 6,746
     - 11_top_closure.rst
   * - top with the flat fix stage, final (``393747b``)
     - urchin_bgs
     - final
     - +0.005
     - 0.000
     - +0.019 / +0.008
     - none in its channels
     - 0 router markers (no wire changed)
     - 991.1 (own cells)
     - 6,746
     - 12_flat_port_paths.rst
   * - top with a flat-timing delay cell, final (``037b2c3``); signoff FAIL in base (hold -1.3 ps)
     - urchin_bgs
     - final
     - +0.004 (sign-off's timing reports: +0.021)
     - 0.000
     - +0.021 / +0.008 (sign-off's: -0.0013 at FF)
     - none in its channels
     - 0 router markers after 6 passes, DRC clean (354 windows)
     - 991.2 (own cells)
     - 6,747
     - 13_flat_hold_delay_cell.rst
   * - revision round, ECO on the final base tile, signoff PASS
     - bgs_tile_round
     - final
     - +0.006
     - 0.000
     - +0.025 / +0.006
     - not run
     - 0 router markers, DRC clean
     - 4,669
     - 31,019
     - 10_fix_stage.rst
   * - release run, ``make signoff`` from a clean checkout (``285cdf0``); SIGNOFF PASS at all five runs
     - urchin_bgs, both revisions
     - final
     - +0.004 (sign-off's: +0.021)
     - 0.000
     - +0.017 / +0.002 (sign-off's: +0.0055 / +0.0003)
     - none in any channel
     - 0 router markers, DRC clean (354 windows)
     - 991.2 (own cells)
     - 6,747
     - 14_release.rst
   * - revision full, metal-only ECO on the routed round tile; SIGNOFF FAIL on ``routing``
     - bgs_tile, full
     - final
     - +0.006 (sign-off's: +0.0056)
     - 0.000
     - +0.024 / +0.006
     - not run
     - 5 corner-spacing markers (sign-off ``routing``), DRC clean (40 windows)
     - 4,669
     - 31,019
     - 15_full_eco.rst
   * - top laid out again for the START fix, ``make signoff`` at ``868eda6``; signoff FAIL on ``ir`` in both revisions, flat timing missed
     - urchin_bgs, both revisions
     - final
     - +0.011 (sign-off's: +0.0042; flat: -0.016 base, -0.012 round)
     - 0.000
     - +0.018 / +0.005 (sign-off's: +0.0177 / +0.0053)
     - none in any channel, in every global route
     - 0 router markers, DRC clean (354 windows)
     - 990.3 (own cells)
     - 6,585
     - 16_start_core_reset.rst
   * - the top's unfed rail, the last flat endpoints and a register hold path, on the top of ``868eda6`` from ``5_6_hold``; SIGNOFF PASS at all five runs
     - urchin_bgs, both revisions
     - final
     - +0.022 (sign-off's: +0.0207; flat: +0.004)
     - 0.000
     - +0.018 / +0.003 (sign-off's: +0.0030 at FF)
     - none in any channel, in every global route
     - 0 router markers, DRC clean
     - 994.6 (own cells)
     - 6,645
     - 17_top_rail_and_flat.rst
   * - ``make signoff`` from an empty build folder at ``5e51c05``, not finished; partitions SIGNOFF PASS, the top built to ``6_final``
     - every level, both revisions
     - final (top base ``--release`` SIGNOFF PASS; top checks not ended, round not run)
     - +0.022 (top, flow's reading)
     - 0.000
     - +0.018 / +0.003 (top)
     - none in any channel of the partitions (their check); the top's check not run
     - top: 0 router markers after its fix stages (165 after the routed repair)
     - 994.6 (top's own cells)
     - 6,645
     - 18_clean_signoff.rst
   * - ``make signoff`` from an empty build folder at ``9762468``, in one call (5 h 32 min); SIGNOFF PASS at all five ``--release`` runs, own checks pass
     - every level, both revisions
     - final
     - +0.022 (sign-off's: +0.0207; flat: +0.004)
     - 0.000
     - +0.018 / +0.003 (sign-off's: +0.0030 at FF)
     - none in any channel, in every global route
     - 0 router markers, DRC clean
     - 994.6 (top's own cells)
     - 6,645
     - 18_clean_signoff.rst
