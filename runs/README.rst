====
Runs
====

One row for each run that decided something. Timing is at the slow corner with the functional constraints after the
stage named; hold, overflow and DRC are blank until a stage measures them. Area is the core area. Runs on a commit
were made with ``make BUILD_DIR=build/rec ...`` from that commit; the others ran on the working tree of the time,
before the named commit.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 9 10 7 8 6 10 10 20

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - syn-1
     - before c02a458
     - all
     - synthesis
     -
     -
     -
     -
     -
     - 47,711 / 13,483 / 37,130
     -
     - size_rule
   * - syn-rl2
     - before c02a458
     - all
     - synthesis, RULE_LOOKUPS 2
     -
     -
     -
     -
     -
     - 47,893 / 38,313 / 37,231
     -
     - size_rule
   * - lane-place-1
     - before c02a458
     - hrw_lane
     - global placement
     - +43.6
     - 0
     -
     -
     -
     - 32,933
     - 21,395
     - placement
   * - rules-place-1
     - before c02a458
     - hrw_rules
     - global placement
     - -25.8
     - -337
     -
     -
     -
     - 17,064
     - 21,100
     - placement
   * - top-place-1
     - before c02a458
     - hrw_top
     - global placement
     - -1216.9
     - -523,800
     -
     -
     -
     - 34,177
     - 137,990
     - placement
   * - top-place-r2 to r17
     - before 8053166
     - hrw_top
     - global placement
     - -908.5 to +35.5
     - -41,900 to 0
     -
     -
     -
     - 34,501 (r17)
     -
     - placement
   * - lane-place-2
     - 7d4e42a
     - hrw_lane
     - global placement
     - +30.9
     - 0
     -
     -
     -
     - 32,988
     - 21,426
     - placement
   * - rules-place-2
     - 7d4e42a
     - hrw_rules
     - global placement
     - +12.6
     - 0
     -
     -
     -
     - 15,627
     - 20,928
     - placement
   * - top-place-2
     - 603579e
     - hrw_top
     - global placement
     - +67.0
     - 0
     -
     -
     -
     - 34,523
     - 137,923
     - placement
   * - bench-1
     - 803b909
     - hrw_top
     - bench, twelve runs
     -
     -
     -
     -
     -
     -
     -
     - lane_gbps 203.5 (sign-off bench check)
   * - lane-route-8
     - before cd0e190
     - hrw_lane
     - GDS, sign-off of 13 groups, drc, lvs
     - +52.2
     - 0
     - +3.6 (FF)
     - none
     - 0
     - 44,671
     - 21,426
     - lane_route
   * - rules-route-5
     - before cd0e190
     - hrw_rules
     - global route (failed)
     -
     -
     -
     - 51% of the die
     -
     -
     - 20,928
     - lane_route
   * - rules-fp-9
     - before 5019665
     - hrw_rules
     - detailed route
     - +21.7
     - 0
     - +7.8
     - none over raw capacity
     - 0
     -
     - 20,928
     - lane_route
   * - rules-place-3
     - 5019665
     - hrw_rules
     - global placement
     - +2.2
     - 0
     -
     -
     -
     - 15,730
     - 20,928
     - lane_route
