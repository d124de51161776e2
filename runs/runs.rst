Runs
====

Each row is one layout run of the full design in one speed grade, with the
figures of the flow's own reports at SS (setup) and FF (hold), and of the
sign-off where one ran. A record of each run that decided something stands beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - grade
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS (FF)
     - overflow
     - DRC
     - cell area, utilization
     - record
   * - R01
     - 1.125 GHz
     - 7dff706
     - clock tree, stopped
     - -2,122 ps
     - -30,223 ns
     - +2.6 ps
     - 0
     - not routed
     - 21,505 um2, 60%
     - ``R01_first_layout.rst``
   * - R02
     - 1.125 GHz
     - 1fb2bc6
     - GDS, whole sign-off
     - +19.2 ps (sign-off +22.6)
     - 0
     - +5.6 ps (sign-off +5.3)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,596 um2, 60%
     - ``R02_first_closure.rst``
   * - R03
     - 1.125 GHz
     - a180dae
     - leakage ECO on R02 and R04
     - +10.3 ps after recovery
     - 0
     - +5.3 ps
     - not rerouted
     - 0 router
     - unchanged
     - ``R03_leakage_recovery.rst``
   * - R04
     - 1.125 GHz
     - 15e799e
     - GDS, whole sign-off stopped at 45 min
     - +35.2 ps
     - 0
     - +5.4 ps
     - 0
     - 0 router
     - 21,752 um2, 60%
     - ``R04_reset_entry.rst``
   * - R05
     - 1.125 GHz
     - 65c6a5c
     - GDS, both whole sign-offs stopped at 30 min
     - +24.0 ps
     - 0
     - +6.6 ps
     - 0
     - 0 router
     - 21,598 um2, 60%
     - ``R05_hold_buffer_slew.rst``
   * - R06
     - 1.125 GHz
     - f65792c
     - GDS, SIGNOFF PASS in both configurations
     - +24.0 ps (sign-off +29.9; +16.4 after recovery)
     - 0
     - +6.6 ps (sign-off +6.6)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,598 um2, 60%
     - ``R06_delivery.rst``
   * - R07
     - 1.125 GHz
     - 069fbb6
     - R06 layout rebuilt unchanged, SIGNOFF PASS in both configurations
     - sign-off +29.9 ps; +16.4 ps after recovery
     - 0
     - +6.6 ps (sign-off)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,598 um2, 60%
     - ``R07_extended_bench.rst``

   * - R08
     - 1.125 GHz
     - 616a85c
     - GDS, SIGNOFF PASS in both configurations
     - +27.5 ps (sign-off +34.6; +14.9 after recovery)
     - 0
     - +6.1 ps (sign-off +6.0)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,606 um2, 60%
     - ``R08_macro_clocks.rst``
   * - R09
     - 1.125 GHz
     - 9fd78dc
     - release 1.0: R08 rebuilt from a fresh clone, SIGNOFF PASS in both configurations with the release bars
     - +27.5 ps (sign-off +34.6; +14.9 after recovery)
     - 0
     - +6.1 ps (sign-off +6.0)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,606 um2, 60%
     - ``R09_release_1_0.rst``
   * - R10
     - 1.25 GHz
     - 0cd8f10 and the grade setting (uncommitted)
     - GDS; sign-off timing checks passed, audit stopped
     - +22.0 ps
     - 0
     - +5.6 ps
     - 0
     - 0 router
     - 21,593 um2, 60%
     - ``R10_first_1250.rst``
   * - R10
     - 1.125 GHz
     - 0cd8f10 and the grade setting (uncommitted)
     - GDS
     - +24.9 ps
     - 0
     - +6.2 ps
     - 0
     - 0 router
     - not kept
     - ``R10_first_1250.rst``
   * - R11
     - 1.125 GHz
     - 79a72e6
     - GDS, views; record sign-offs (13 checks) passed in both configurations
     - +22.9 ps (sign-off +28.3; +13.4 after recovery)
     - 0
     - +6.3 ps (sign-off +5.5; +5.4 after recovery)
     - 0
     - 0 router
     - 21,634 um2, 60%
     - ``R11_both_grades.rst``
   * - R11
     - 1.25 GHz
     - 79a72e6, last stages 529a7dd
     - GDS, views; record sign-offs (13 checks) passed in both configurations
     - +12.7 ps (sign-off +16.8; +16.8 after recovery)
     - 0
     - +7.2 ps (sign-off +7.1; +7.4 after recovery)
     - 0
     - 0 router
     - 21,800 um2, 60%
     - ``R11_both_grades.rst``
   * - R12
     - 1.125 GHz
     - 16e7b53
     - release 1.1: R11 rebuilt from a fresh clone, SIGNOFF PASS in both configurations with the release bars
     - +22.9 ps (sign-off +28.3; +13.4 after recovery)
     - 0
     - +6.3 ps (sign-off +5.5; +5.4 after recovery)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,634 um2, 60%
     - ``R12_release_1_1.rst``
   * - R12
     - 1.25 GHz
     - 16e7b53
     - release 1.1: R11 rebuilt from a fresh clone, SIGNOFF PASS in both configurations with the release bars
     - +12.7 ps (sign-off +16.8; +16.8 after recovery)
     - 0
     - +7.2 ps (sign-off +7.1; +7.4 after recovery)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,800 um2, 60%
     - ``R12_release_1_1.rst``
   * - R13
     - 1.125 GHz
     - 80c4507
     - spare groups, GDS, both ECOs; whole sign-off of the closed design, the ECO's in two runs (the first killed for memory)
     - +18.8 ps (sign-off +24.7; +10.2 after recovery, flow)
     - 0
     - +6.2 ps (sign-off +5.8; +5.9 after recovery)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,830 um2, 60%
     - ``R13_spare_base.rst``
   * - R13
     - 1.25 GHz
     - 80c4507
     - spare groups, GDS, both ECOs, whole sign-off of both
     - +15.4 ps (sign-off +20.3; +16.1 after recovery)
     - 0
     - +7.3 ps (sign-off +7.1; +7.3 after recovery)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 22,024 um2, 61%
     - ``R13_spare_base.rst``
   * - R14
     - both
     - 4bbf6bf, d966adb
     - metal revision 1 on R13's delivered bases; first layouts failed sign-off's port check, second layouts keep the port buffers
     - new paths +309.6 / +205.6 ps
     - 0
     - new paths +49.7 / +48.1 ps
     - 0
     - 0 router
     - unchanged (no cell added)
     - ``R14_metal_revision_1.rst``
   * - R15
     - both
     - 6af7674, a754248
     - no layout: whole sign-off of R14's second metal layouts (SIGNOFF OPEN, frozen M1 tool item only) and record runs of every configuration
     - metal: sign-off +15.4 / +16.1 ps
     - 0
     - metal: sign-off +5.9 / +7.3 ps
     - 0
     - 0 deck beyond the stock markers
     - unchanged
     - ``R15_release_1_2_record.rst``
   * - R16
     - both
     - b6903c0
     - release 1.2 from a fresh clone: both grades rebuilt side by side, six whole sign-offs with the release bars, own checks
     - sign-off +24.7 / +15.4 ps (1.125 GHz), +20.3 / +16.1 ps (1.25 GHz), closed / ECO
     - 0
     - sign-off +5.8 / +5.9 ps, +7.1 / +7.3 ps
     - 0
     - 0 router, 0 deck beyond the stock markers
     - as R13
     - ``R16_release_1_2.rst``
   * - R17
     - both
     - 44d9cc2
     - GDS, whole sign-off of both closed designs; macro taps chosen on a trial route (three builds)
     - +21.2 / +21.4 ps (sign-off +28.6 / +27.8 ps)
     - 0
     - +6.0 / +7.2 ps (sign-off +5.9 / +7.1 ps)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 12,377 / 12,568 um2, 60.4% / 61.0%
     - ``R17_macro_taps.rst``
   * - R18
     - both
     - 18cf810 to c1108eb
     - R17's bases with the leakage ECO in halved steps and a macro floor, views with derated delay tables, metal revision 1 routed with the clock rule kept; whole sign-off of the leakage ECOs and metal revisions
     - ECO: sign-off +13.9 / +11.8 ps; metal +13.9 / +11.8 ps
     - 0
     - ECO: sign-off +5.9 / +6.8 ps; metal +5.8 / +6.8 ps
     - 0
     - 0 router, 0 deck beyond the stock markers
     - as R17 (Vt swaps only)
     - ``R18_views_spacing.rst``
   * - R19
     - both
     - 0629545 to 76b7bee
     - the AVS3 mends laid out: GDS of both grades' bases, leakage ECOs and metal revision 1; record runs of the six configurations over the timing, power and layout checks
     - +23.6 / +14.8 ps closed, +10.0 / +10.0 ps after the ECO (sign-off +28.1 / +20.9, +12.7 / +12.5 ps)
     - 0
     - +5.4 / +5.1 ps closed, +7.2 / +4.6 ps after the ECO (sign-off +5.3 / +5.4, +6.5 / +4.2 ps)
     - 0
     - 0 router
     - 12,475 / 12,598 um2, 60.7% / 61.1%
     - ``R19_avs3_mends.rst``
   * - R20
     - both
     - a5ccbc0
     - release run in a fresh clone: the R19 layouts rebuilt byte for byte and the six configurations signed off with the release bars
     - sign-off as R19
     - 0
     - sign-off as R19
     - 0
     - 0 router, 0 deck beyond the stock markers
     - as R19
     - ``R20_release_1_3.rst``

Synthesis of the array at four and five lanes, which set ``LANES``, is
recorded in ``lane_count.rst``.
