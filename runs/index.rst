Runs
====

Each row is a run that decided something. Slack is at the slow corner with
the end-of-life derates, in ps, from the stage named. Overflow is the
placement overflow before routing and the global-route overflow after it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS core
     - TNS core
     - WNS fabric
     - hold
     - overflow
     - DRC
     - area um2
   * - :doc:`2026-12-22-first-placement`
     - e35e8e9
     - placement
     - 53,964
     - -9.1
     - -17.8
     - +248.7
     - not timed
     - 0.099
     - not routed
     - 16,047 cells
   * - :doc:`2026-12-23-throughput`
     - 826de3d
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only: 998.6 updates per 1,000 cycles
   * - :doc:`2026-12-23-placement-paths`
     - a2230f7
     - placement
     - 61,771
     - -37.7
     - -139.8
     - +235.3
     - not timed
     - 0.099
     - not routed
     - 16,777 cells
   * - :doc:`2026-12-23-first-route`
     - 28d3b05
     - GDS
     - 61,641
     - +50.0
     - 0
     - +184.9
     - +7.3
     - 0
     - 660
     - 16,892 cells
   * - :doc:`2026-12-23-signoff`
     - 802d357 RTL, flow of the next commits
     - sign-off
     - 67,385
     - +89.6
     - 0
     - +237.7
     - +9.8
     - 0
     - 0
     - 9,194 cells, 27,413 core
   * - :doc:`2026-12-23-cell-classes`
     - 9e52b38 to 2bd3cfb, trials from d3b004d
     - sign-off, record
     - 50,441
     - +45.1
     - 0
     - +192.7 (flow)
     - +12.4
     - 3 tracks
     - 0
     - 8,517 cells, 27,413 core
   * - :doc:`2026-12-23-release`
     - 1dc8661, clean clone, release bar
     - sign-off
     - 50,441
     - +45.1
     - 0
     - +192.7 (flow)
     - +12.4
     - 3 tracks
     - 0
     - 8,517 cells, 27,413 core
   * - :doc:`2026-12-23-release-1.1`
     - 16e55b6 (record run), d0b4a25 (clean clone, release bar), trials from ed535ac
     - sign-off, record
     - 42,352
     - +26.0
     - 0
     - n/a
     - +4.2
     - n/a
     - 0
     - 8,178 cells, 27,413 core
   * - :doc:`2026-12-23-release-1.2`
     - fe9d12e (record run), ad95c0b (clean clone, release bar), trials from b3422e8
     - sign-off, record
     - 41,807
     - +25.2
     - 0
     - n/a
     - +4.2
     - n/a
     - 0
     - 8,156 cells, 27,413 core
   * - :doc:`2026-12-24-release-1.3`
     - 858685c (record run), 73b56e2 (clean clone, release bar), trials from 888591f
     - sign-off, record
     - 48,157
     - +24.7
     - 0
     - n/a
     - +2.7
     - n/a
     - 0
     - 9,378 cells, 28,194 core
   * - :doc:`2026-12-24-release-1.4`
     - 76a70d9 (record run), 945c71d (clean clone, release bar), trials from 77b45d9
     - metal-only change, sign-off of both configurations, record
     - 48,157
     - +24.7
     - 0
     - n/a
     - +2.7
     - n/a
     - 0
     - 9,378 cells, 28,194 core
   * - :doc:`2026-12-24-bench-periods`
     - 47b3ba4
     - bench of the patched copy at 1.111 and 1.25 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench only: 12 of 12 runs at both periods, 999.6 and 998.8 updates per 1,000 cycles
   * - :doc:`2026-12-24-grade-900`
     - 314d192 to 9f7188a
     - placement (P0 to P8), GDS (F1 to F4), at 1.111 ns
     - 47,887 (F4)
     - -307.4 (P0), -100.2 (P5, best), -262.4 (P8) placed; +19.7 (F4, flow's final)
     - -33,989.8 (P0), -2,433.4 (P5), -3,872.5 (P8)
     - +174.4 (P8)
     - +5.1 (F4, flow's final, FF)
     - not read
     - not run
     - 14,667.8 (P0) to 14,756.7 (P8) cells and macros, synthesis report
   * - :doc:`2026-12-24-release-2.0`
     - cef7155 (record), 81ffe1f (figures)
     - sign-off, both configurations, at 1.111 and 1.25 ns
     - 47,985
     - +23.6 (hmu_900), +162.6 (hmu), sign-off
     - 0.0
     - +166.8 (flow's final)
     - +4.2 (sign-off, FF)
     - 0 router violations
     - 0
     - 9,500.7 cells (sign-off), 14,927.9 cells and macros (floorplan check)
   * - :doc:`2026-12-25-release-2.1`
     - 034904b (record), 452a929 (figures)
     - sign-off, both configurations, at 1.111 and 1.25 ns
     - 47,949
     - +25.2 (hmu_900), +164.2 (hmu), sign-off
     - 0.0
     - +167.7 (flow's final)
     - +4.5 (sign-off, FF)
     - 0 router violations
     - 0
     - 9,489.4 cells (sign-off), 14,927.9 cells and macros (floorplan check)
   * - :doc:`2026-12-25-release-2.2`
     - f231928 (R0, stopped), 8842020 (record)
     - sign-off, both configurations, the layout of 2.1 (same DEF)
     - 47,949
     - +25.2 (hmu_900), +164.2 (hmu), sign-off
     - 0.0
     - +167.7 (flow's final)
     - +4.5 (sign-off, FF)
     - 0 router violations
     - 0
     - 9,489.4 cells (sign-off), 14,927.9 cells and macros (floorplan check)
   * - :doc:`2026-12-25-documents`
     - 0769639 (RTL of 8842020)
     - RTL simulation only, documents corrected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - one bank: 454.2 to 456.9 records per 1,000 cycles
