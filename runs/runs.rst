Runs
====

Each row is one layout run of the full design, with the figures of the
flow's own reports at SS (setup) and FF (hold), and of the whole sign-off
where one ran. A record of each run that decided something stands beside
this table.

.. list-table::
   :header-rows: 1

   * - run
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
     - 9fd78dc
     - release 1.0: R08 rebuilt from a fresh clone, SIGNOFF PASS in both configurations with the release bars
     - +27.5 ps (sign-off +34.6; +14.9 after recovery)
     - 0
     - +6.1 ps (sign-off +6.0)
     - 0
     - 0 router, 0 deck beyond the stock markers
     - 21,606 um2, 60%
     - ``R09_release_1_0.rst``

Synthesis of the array at four and five lanes, which set ``LANES``, is
recorded in ``lane_count.rst``.
