====
Runs
====

One row for each run that decided something. Timing is at the slow corner with the functional constraints after the
stage named; hold, overflow and DRC are blank until a stage measures them. Area is the core area. The runs of the
first full pass (first_pass) were made with ``make final-LEVEL`` in ``build/`` on the working tree of the named
commit, or of the time before it. Runs on a commit were made with ``make BUILD_DIR=build/rec ...`` from that
commit; the others ran on the working tree of the time, before the named commit. The release runs (release-1, release-3 to release-9) are
``make signoff`` on a clean checkout of their commits, and release-2 a whole sign-off run of the top on its build; the
scan order trial (scan-order-1) ran on a copy of its commit with the trial's changes, which are not in the flow.
The closure runs (closure-N) are ``make final-LEVEL`` on the named commit in a build folder of their own, and the
lane-util runs the same on a copy of commit af95a8a with the changes named; from closure-1 on, the timing figures
are the flow's on the sign-off extraction (``runs/extraction.rst``).
The runs of the 1.04 GHz revision (``margins-r104`` and ``eco-*``) are timed at 961.5 ps; they ran on the working tree of
the named commit, with ``ECO_BASE`` set to copies of the base layouts that commit 4a4fd9f built.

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
   * - lane-place-3
     - 0a9608a
     - hrw_lane
     - global placement
     - +37.3
     - 0
     -
     -
     -
     - 33,042
     - 21,426
     - first_pass
   * - lane-final-1
     - before 0a9608a
     - hrw_lane
     - GDS, sign-off
     - +50.6
     - 0
     - +7.3
     -
     - 0
     - 45,315
     - 21,426
     - first_pass
   * - lane-final-2
     - 0a9608a
     - hrw_lane
     - GDS, sign-off
     - +43.6
     - 0
     - +7.4
     -
     - 0
     - 46,248
     - 21,426
     - first_pass
   * - rules-final-1
     - 22d193b
     - hrw_rules
     - GDS, sign-off
     - +21.6
     - 0
     - +7.8
     - none over raw capacity
     - 0
     - 19,585
     - 20,928
     - first_pass
   * - rules-place-4
     - 6fe3492
     - hrw_rules
     - global placement
     - +2.2
     - 0
     -
     -
     -
     - 15,730
     - 20,928
     - first_pass
   * - rules-final-2
     - 6fe3492
     - hrw_rules
     - GDS, SIGNOFF PASS
     - +36.3
     - 0
     - +5.4
     - none over raw capacity
     - 0
     - 18,346
     - 20,928
     - first_pass
   * - top-place-3
     - e840cd4
     - hrw_top
     - global placement
     - +103.9
     - 0
     -
     -
     -
     - 34,559
     - 137,923
     - first_pass
   * - top-route-1
     - before 0811827
     - hrw_top
     - detailed route, lost
     -
     -
     -
     - none over raw capacity
     - 2 shorts
     -
     - 137,923
     - first_pass
   * - top-route-2
     - before 07cf4c7
     - hrw_top
     - GDS
     - -10.0
     - -10
     - +6.5
     - none over raw capacity
     - 0
     - 60,402
     - 137,923
     - first_pass
   * - top-route-3
     - before 1ac9a21
     - hrw_top
     - GDS
     - +7.4
     - 0
     - +6.0
     - none over raw capacity
     - 0
     - 58,989
     - 137,923
     - first_pass
   * - top-route-4
     - before e840cd4
     - hrw_top
     - test-mode hold stage
     - +6.8
     - 0
     - -101.4 (capture)
     - none over raw capacity
     - 0
     -
     - 137,923
     - first_pass
   * - top-route-5
     - e840cd4
     - hrw_top
     - GDS
     - +6.9
     - 0
     - +6.1
     - none over raw capacity
     - 0
     - 59,901
     - 137,923
     - first_pass
   * - top-route-6
     - 02590a6
     - hrw_top
     - GDS, sign-off
     - +7.7
     - 0
     - +10.1
     - none over raw capacity
     - 0
     - 60,123
     - 137,923
     - first_pass
   * - top-route-7
     - 9f9481c
     - hrw_top
     - GDS, sign-off
     - +6.4
     - 0
     - +10.1
     - none over raw capacity
     - 0
     - 58,643
     - 137,923
     - first_pass
   * - release-1
     - c80357b
     - hrw_lane
     - GDS, sign-off (make signoff, clean checkout)
     - +43.6
     - 0
     - +7.4
     -
     - 0
     - 46,248
     - 21,426
     - release
   * - release-1
     - c80357b
     - hrw_rules
     - GDS, sign-off (make signoff, clean checkout)
     - +36.3
     - 0
     - +5.4
     -
     - 0
     - 18,346
     - 20,928
     - release
   * - release-1
     - c80357b
     - hrw_top
     - GDS, sign-off (make signoff, clean checkout)
     - +6.4
     - 0
     - +10.1
     - none over raw capacity
     - 0
     - 58,643
     - 137,923
     - release
   * - release-2
     - c80357b
     - hrw_top
     - sign-off of the release-1 build, SIGNOFF PASS
     - +6.4
     - 0
     - +10.1
     - none over raw capacity
     - 0
     - 58,643
     - 137,923
     - release
   * - scan-order-1
     - c80357b and trial
     - hrw_lane
     - GDS, sign-off
     - +38.0
     - 0
     - +5.4
     -
     - 0
     - 37,144
     - 21,426
     - scan_order
   * - scan-order-1
     - c80357b and trial
     - hrw_rules
     - GDS, sign-off
     - +54.1
     - 0
     - +9.6
     -
     - 0
     - 18,015
     - 20,928
     - scan_order
   * - scan-order-1
     - c80357b and trial
     - hrw_top
     - GDS, sign-off slack only
     - -3.4
     - -3.4
     - +9.7
     -
     - 0
     - 54,687
     - 137,923
     - scan_order
   * - syn-units-1
     - 71d9505
     - all
     - synthesis by unit
     -
     -
     -
     -
     -
     - 30,629 / 12,194 / 29,416
     -
     - size_rule
   * - size-1
     - working tree of 71d9505
     - hrw_lane
     - GDS (make final-hrw_top, three threads)
     - +43.6
     - 0
     - +7.4
     -
     -
     - 46,248 (33,042 placed)
     - 21,426
     - size_rule
   * - size-1
     - working tree of 71d9505
     - hrw_rules
     - GDS
     - +36.3
     - 0
     - +5.4
     -
     -
     - 18,346 (15,730 placed)
     - 20,928
     - size_rule
   * - size-1
     - working tree of 71d9505
     - hrw_top
     - GDS
     - +6.4
     - 0
     - +10.1
     -
     -
     - 58,643 (34,527 placed)
     - 137,923
     - size_rule
   * - extraction-1
     - c80357b
     - hrw_lane
     - parasitics of release-1's layout, layout tool against OpenROAD
     -
     -
     -
     -
     -
     -
     -
     - extraction
   * - closure-1
     - af95a8a
     - hrw_lane
     - GDS, scan reorder, OpenROAD extraction, last repair
     - +40.2
     - 0
     - +10.8
     -
     - 0
     - 37,270
     - 21,426
     - closure
   * - closure-1
     - af95a8a
     - hrw_rules
     - GDS
     - +54.3
     - 0
     - +11.1
     -
     - 0
     - 18,060
     - 20,928
     - closure
   * - closure-1
     - af95a8a
     - hrw_top
     - GDS; sign-off slack 72 of 72, electrical 1 net over slew
     - +14.6
     - 0
     - +10.0
     -
     - 0
     - 62,075
     - 137,923
     - closure
   * - lane-util-1
     - af95a8a with hold margins -0.1 ps
     - hrw_lane
     - GDS, 49.41%
     - +50.3
     - 0
     - +10.4
     -
     - 0
     - 36,999
     - 21,426
     - closure
   * - lane-util-2
     - as lane-util-1, setup margin 20 ps, area recovery
     - hrw_lane
     - GDS, 49.24%
     - +18.8
     - 0
     - +8.9
     -
     - 0
     - 36,970
     - 21,426
     - closure
   * - lane-util-3
     - as lane-util-1, RAM clocks 90 ps early, skew 10 ps
     - hrw_lane
     - GDS, 49.43%
     - +64.7
     - 0
     - +8.1
     -
     - 0
     - 36,965
     - 21,426
     - closure
   * - closure-2
     - 15cfea4
     - hrw_top
     - GDS; sign-off slack 72 of 72, electrical 1 net over slew
     - +1.4
     - 0
     - +7.9
     -
     - 0
     - 61,645
     - 137,923
     - closure
   * - closure-3
     - d0fb7de
     - hrw_lane
     - GDS, 49.43%
     - +50.2
     - 0
     - +10.2
     -
     - 0
     - 37,000
     - 21,426
     - closure
   * - closure-3
     - d0fb7de
     - hrw_rules
     - GDS, 55.65%
     - +42.8
     - 0
     - +12.0
     -
     - 0
     - 17,383
     - 20,928
     - closure
   * - closure-3
     - d0fb7de
     - hrw_top
     - GDS, 13 router markers left
     - +4.0
     - 0
     - +5.5
     -
     - 13
     - 69,717
     - 137,923
     - closure
   * - margins-r104
     - 52b5ee5
     - hrw_lane
     - base at 961.5 ps, sign-off parasitics and slack
     - +31.7
     - 0
     - +7.0
     -
     -
     - 46,248
     - 21,426
     - revision_margins
   * - margins-r104
     - 52b5ee5
     - hrw_rules
     - base at 961.5 ps, sign-off parasitics and slack
     - +22.6
     - 0
     - +4.4
     -
     -
     - 18,346
     - 20,928
     - revision_margins
   * - margins-r104
     - 52b5ee5
     - hrw_top
     - base at 961.5 ps, sign-off parasitics and slack
     - -6.8
     - -204
     - +1.8
     -
     -
     - 58,643
     - 137,923
     - revision_margins
   * - eco-lane-1
     - 66b41e1
     - hrw_lane
     - ECO round, nothing to change
     - +31.5
     - 0
     - +7.0
     -
     -
     - 46,248
     - 21,426
     - revision_eco
   * - eco-lane-trial
     - 66b41e1
     - hrw_lane
     - ECO round at a 60 ps target, sign-off check
     - +60.5
     - 0
     - +7.0
     -
     - 0
     - 46,248
     - 21,426
     - revision_eco
   * - eco-rules-1
     - 66b41e1
     - hrw_rules
     - ECO round, nothing to change
     - +22.8
     - 0
     - +4.4
     -
     -
     - 18,346
     - 20,928
     - revision_eco
   * - eco-top-1
     - 66b41e1
     - hrw_top
     - ECO round, sign-off check
     - +4.1
     - 0
     - +1.8
     -
     -
     - 58,643
     - 137,923
     - revision_eco
   * - eco-top-2
     - ebd0251
     - hrw_top
     - revision round on closure-4 at 961.5 ps; sign-off check of timing, frozen and goals passes
     - +5.0
     - 0
     - +5.5
     -
     -
     - 62,364 (116 swapped)
     - 137,923
     - revision_eco
   * - revision-signoff-1
     - 6c276ac
     - all
     - whole sign-off of the eco-3 layouts at 961.5 ps (top in two parts); lane and rules OPEN on the frozen refusal, top's levels open
     - +5.0
     - 0
     - +5.5
     -
     - 0
     - 62,364 (116 swapped)
     - 137,923
     - revision_eco
   * - release-3
     - 3700663
     - all
     - make signoff on a clean checkout: both revisions to GDS, six sign-off runs, own checks, hand-off; 33 passed, 3 open, 2 failed
     - +13.0
     - 0
     - +5.5
     -
     - 0
     - 182,578 placed
     - 137,923
     - release
   * - hold-trace-1
     - 71f7d31
     - hrw_top
     - hold repairs of closure-4 timed again at FF, stage by stage, hold buffers taken out in memory
     -
     -
     -
     -
     -
     - 24,649 hold buffers
     -
     - closure
   * - eco-3
     - 3c3926b
     - all
     - revision rounds on closure-4 at 961.5 ps, views from the open extractor; revision checks at 0ec17fe
     - +5.0
     - 0
     - +5.5
     -
     -
     - 62,364 (116 swapped)
     - 137,923
     - revision_eco
   * - closure-4
     - 4cd1aa8
     - hrw_lane
     - GDS; whole sign-off run, SIGNOFF PASS (28 checks), 49.41%
     - +40.6
     - 0
     - +10.5
     -
     - 0
     - 37,031
     - 21,426
     - closure
   * - closure-4
     - 4cd1aa8
     - hrw_rules
     - whole sign-off run of the closure-3 layout, which 4cd1aa8 rebuilds unchanged; SIGNOFF PASS (28 checks), 55.65%
     - +41.9
     - 0
     - +12.0
     -
     - 0
     - 17,383
     - 20,928
     - closure
   * - closure-4
     - 4cd1aa8
     - hrw_top
     - GDS; whole sign-off run, SIGNOFF PASS (29 checks)
     - +13.0
     - 0
     - +5.5
     -
     - 0
     - 62,364
     - 137,923
     - closure
   * - closure-5
     - 64b7e72
     - hrw_top
     - from global route, with no hold repair at that stage, on the closure-4 partitions (copy of 9178d01 with the change); sign-off ``--only placement,routing,power,parasitics,slack,clocks,electrical`` passes, 13,766 hold buffers
     - +57.6
     - 0
     - +9.1
     -
     - 0
     - 51,477
     - 137,923
     - closure
   * - lane-util-4
     - before 64b7e72
     - hrw_lane
     - GDS with hold left from the tree on to the repairs on extracted wires (copy of 9178d01 with the change, not kept): 49.52%, 3,347 hold buffers
     - +50.9
     - 0
     - +4.5
     -
     - 0
     - 37,382
     - 21,426
     - closure
   * - eco-4
     - 64b7e72
     - all
     - revision rounds on closure-5 at 961.5 ps: no end below the 5 ps target at any level, every layout written back unchanged
     - +38.3
     - 0
     - +9.1
     -
     -
     - 51,477 (none changed)
     - 137,923
     - revision_eco
   * - release-4
     - 7ef02df
     - all
     - make signoff on a clean checkout: both revisions to GDS, six sign-off runs, own checks, hand-off; signoff: 33 passed, 3 open, 2 failed
     - +57.6
     - 0
     - +9.1
     -
     - 0
     - 182,578 placed, 216,984 routed
     - 137,923
     - release
   * - mutants-wrap-1
     - before 3081842
     - hrw_top
     - ``--only coverage,mutants`` with counter_wrap as an extra bench: coverage passed, mutants failed to build (the flattened mutant RTL has no ``u_counters``); the run went to ``make bench-extra`` instead
     -
     -
     -
     -
     -
     -
     -
     - mutants
   * - frozen-retry-2
     - c593418
     - revision, all
     - ``signoff run signoff/LEVEL_eco.toml --only frozen`` on release-4's layouts: refused at every level ("frozen.start is the final layout itself")
     -
     -
     -
     -
     -
     -
     -
     - release
   * - release-5
     - c593418
     - all
     - make signoff on a clean checkout with the locked limits in place (release 1.0): both revisions to GDS, six sign-off runs, own checks, hand-off; signoff: 33 passed, 3 open, 2 failed; layouts the same as release-4's
     - +57.6
     - 0
     - +9.1
     -
     - 0
     - 182,578 placed, 216,984 routed
     - 137,923
     - release
   * - release-5-bars
     - c593418
     - base, all
     - ``signoff run signoff/LEVEL.toml --release`` on the release-5 build: lane and rule partition SIGNOFF PASS, top SIGNOFF PASS (30 checks)
     - +57.6
     - 0
     - +9.1
     -
     - 0
     -
     - 137,923
     - release
   * - trial-6
     - 8f7a264
     - all
     - ``make final-LEVEL`` on the working tree with the three RTL repairs, before release-6: lane setup +61.0 ps, hold +10.7 ps, utilization 49.35%; top +58.9 ps, +6.5 ps
     - +58.9
     - 0
     - +6.5
     -
     -
     -
     -
     - throughput
   * - four-lane-1
     - 99e8c21
     - lane, rules
     - a copy of the testbench with monitors on the fetch, planner and request side, and three attempts at four-lane throughput; none kept
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - bench-6
     - 0ec4b2d
     - all
     - ``make bench-extra`` on release-6's checkout: framing, lookup_order, dense_edits pass; four_lanes open (184.6 and 168.7 Gb/s least lane)
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - mut-delay-2
     - 0ec4b2d
     - lane
     - dense_edits on a copy of the RTL with the edit queue's free delay at 2: fails on wrong bytes in the replaced-and-deleted case
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - ram-clock-1
     - 8f7a264
     - lane, rules
     - clock arrivals at the RAM clock pins against the mean of the register clock pins on trial-6's layouts (functional constraints, propagated clocks, the layouts' parasitics), SS and FF: lane leads 19 to 35 ps at SS and -1 to 20 ps at FF; rule partition up to 45 and 29 ps, bank 3's pair 48 to 57 ps late
     -
     -
     -
     -
     -
     -
     -
     - specification, Corners and margins
   * - bench-rl2-6
     - 0ec4b2d
     - all
     - ``make bench-rl2`` on release-6's checkout: lookup_order seeds 1 to 3 and framing pass at ``RULE_LOOKUPS`` 2
     -
     -
     -
     -
     -
     -
     -
     - repairs
   * - bench-7
     - 9d5fac1
     - all
     - ``make bench-extra`` on release-7's checkout, with the dense_edits case of two lines in turn: the same figures as bench-6
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - bench-rl2-7
     - 9d5fac1
     - all
     - ``make bench-rl2`` on release-7's checkout: lookup_order seeds 1 to 3 and framing pass
     -
     -
     -
     -
     -
     -
     -
     - repairs
   * - release-6
     - 0ec4b2d
     - all
     - make signoff on a clean checkout with the lane's repairs: stopped after the lane's sign-off failed its die area goal (22,749 against 22,711 um², the width still following the netlist); rule partition SIGNOFF PASS and its revision OPEN
     -
     -
     -
     -
     -
     - 184,044 placed
     -
     - release
   * - release-7
     - 9d5fac1
     - all
     - make signoff on a clean checkout with the outlines frozen in the settings; signoff: 32 passed, 2 open, 4 failed: lane and rule partition SIGNOFF PASS, their revisions OPEN on the frozen refusal, top and its revision FAIL on 10 routing shorts and the record; the top's round swapped 3 cells to SLVT and its frozen check passes
     - +16.8
     - 0
     - +5.9
     - 4,099 gcell edges over adjusted capacity
     - 10 shorts
     - 184,094 placed, 220,249 routed
     - 137,923
     - release
   * - floorplan-7
     - 9d5fac1
     - lane, rules
     - ``make check-floorplan-LEVEL`` on release-7's placed partitions: lane 27 passed, rule partition 35 passed
     -
     -
     -
     -
     -
     -
     -
     - design review
   * - reroute-1
     - 9d5fac1
     - hrw_top
     - a copy of release-7's top after the last hold repair, with the wires of the 20 nets named in its 10 markers destroyed and routed again: 15 markers left at the same spot, more nets than tracks
     -
     -
     -
     -
     - 15
     -
     -
     - release
   * - reroute-2
     - 9d5fac1
     - hrw_top
     - a copy of release-7's top after the last hold repair, with a placement blockage 2 um around its markers, the 286 cells inside moved by detailed placement and their nets routed again: 2,475 markers; not kept
     -
     -
     -
     -
     - 2,475
     -
     -
     - release
   * - ram-clock-2
     - 9d5fac1
     - lane, rules
     - as ram-clock-1 on release-7's layouts: lane leads 6 to 29 ps at SS and -8 to 19 ps at FF; rule partition as before (its layout is unchanged)
     -
     -
     -
     -
     -
     -
     -
     - specification, Corners and margins
   * - reroute-3
     - 9d5fac1
     - hrw_top
     - a copy of release-7's top after the last hold repair, with the wires of the 1,114 nets that pass within 3 um of its markers destroyed and routed again: 46 markers after the router's seventh round, stopped
     -
     -
     -
     -
     - 46
     -
     -
     - release
   * - reroute-4
     - 9d5fac1
     - hrw_top
     - as reroute-3 with the 1,837 nets within 8 um: 24 markers after the seventh round, stopped
     -
     -
     -
     -
     - 24
     -
     -
     - release
   * - reroute-5
     - 9d5fac1
     - hrw_top
     - a copy of release-7's top after the last hold repair, with the wires of every net but the clock nets destroyed, a new global route and a detailed route: 15 to 30 markers from the sixth round on, stopped; the spot does not route with its cells where they stand
     -
     -
     -
     -
     - 15 to 30
     -
     -
     - release
   * - hold-pad-1
     - 16af81c
     - hrw_top
     - the top from its floorplan with the last hold repair's new cells padded by one site on each side: 39 markers at the same strap pair, stopped (a first try, in which the top's setting reached the partitions' runs too, was stopped and is not counted)
     -
     -
     -
     -
     - 39
     -
     -
     - release
   * - mouth-1
     - 16af81c
     - hrw_top
     - the top from its floorplan with a soft blockage 6 um wide beside the access fence's east edge in the north strip: the last repair changed 6,052 cells and the markers moved to the next strap pair west, at x = 186.3 um (34 when stopped)
     -
     -
     -
     -
     - 34
     -
     -
     - release
   * - density-1
     - 16af81c
     - hrw_top
     - the top from its floorplan at a placement density of 0.50: last repair 5,020 cells, 47 markers at the same spot, stopped
     -
     -
     -
     -
     - 47
     -
     -
     - release
   * - density-2
     - 16af81c
     - hrw_top
     - the top from its floorplan at a placement density of 0.42: last repair 5,079 cells, its route left no marker; kept (commit 6f84a9c)
     - +58.3
     - 0
     - +9.6
     -
     - 0
     - 51,008 routed
     - 137,923
     - release
   * - density-3
     - 16af81c
     - hrw_top
     - as density-1 with the last repair's new cells padded by one site: 6 markers, stopped
     -
     -
     -
     -
     - 6
     -
     -
     - release
   * - top-8
     - 6f84a9c
     - hrw_top
     - ``make final-hrw_top`` and ``make eco-hrw_top`` in a build holding release-7's partitions: DEF the same as density-2's by SHA-256; 35,015 placed and 51,008 routed cells, 12,207 hold buffers; the revision's round swapped no cell (+35.2 ps at 961.5 ps before it)
     - +58.3
     - 0
     - +9.6
     -
     - 0
     - 35,015 placed, 51,008 routed
     - 137,923
     - release
   * - frozen-retry-3
     - 16af81c, 6f84a9c
     - lane, rules, top
     - ``signoff run ... --only frozen`` on release-7's partition revisions and top-8's revision, each equal to its base: refused ("frozen.start is the final layout itself")
     -
     -
     -
     -
     -
     -
     -
     - release
   * - record-8
     - 6f84a9c
     - hrw_top, hrw_top_eco
     - ``signoff run ... --only ... --record`` on top-8 and its revision, to renew ``runs/signoff.csv``: size, placement, parasitics, slack, power, routing (no short; 6 of 6 items) and, in a first run stopped before it wrote its record, lvs (7 of 7); setup +66.8 ps and +39.1 ps at 961.5 ps, hold +9.6 ps, 162.49 and 166.47 mW, 545,804 um of wire against 481,252
     - +66.8
     -
     - +9.6
     -
     - 0
     -
     -
     - release
   * - release-8
     - 3cdfc34
     - all
     - make signoff on a clean checkout with the top at a placement density of 0.42; signoff: 33 passed, 3 open, 2 failed: every base SIGNOFF PASS, the top's routing, drc, lvs and record among its 30 checks; every revision OPEN on the frozen refusal and the change-share goal (the top's also on levels); the lane's utilization fails in both revisions; partitions' layouts those of release-7 and the top's that of top-8 byte for byte; 2 hours 5 minutes
     - +66.8
     - 0
     - +9.6
     - 5,863 gcell edges over adjusted capacity
     - 0
     - 184,491 placed, 218,611 routed
     - 137,923
     - release
   * - release-8-bars
     - 3cdfc34
     - all bases
     - ``signoff run signoff/LEVEL.toml --release`` on the release-8 build, the three side by side: hrw_lane, hrw_rules and hrw_top SIGNOFF PASS (29, 29 and 30 checks), the same checks and items as release-8's runs
     - +66.8
     -
     - +9.6
     -
     - 0
     -
     -
     - release
   * - four-lanes-rl2-0
     - 06124f7
     - all
     - ``make bench-rl2`` with four_lanes added, on the RTL of 552cb82: four_lanes fails its rate checks, least lane 193.4 Gb/s with one edit and 179.5 with two, four lanes busy (200.0 and 184.6 with one lane)
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - stage-lane-1
     - 480d909
     - hrw_lane
     - ``make abstract-hrw_lane`` on the working tree with the four-message staging: 31,255 synthesized cells (12,572 flops), no routing marker, utilization 49.73% (``make physical-checks-hrw_lane``); the revision round swaps no cell (+55.4 ps at 961.5 ps)
     - +70.8
     - 0
     - +9.9
     -
     - 0
     - 33,727 placed, 37,646 routed
     - 21,426
     - throughput
   * - stage-top-1
     - 480d909
     - hrw_top
     - ``make final-hrw_top`` on the new lane's views, placement density 0.42: the last hold repair adds 5,822 buffers and routes with no marker; the revision round swaps no cell (+37.0 ps at 961.5 ps)
     - +56.2
     - 0
     - +10.0
     -
     - 0
     - 35,006 placed, 54,423 routed
     - 137,923
     - throughput
   * - bench-9
     - 480d909
     - all
     - ``make bench-extra``, ``make bench-rl2`` and the workload, short_messages and backlog runs on a clean checkout: four_lanes 200.0 and 184.6 Gb/s on every lane with four busy, at both values of ``RULE_LOOKUPS``; workload 224.9 to 227.2 Gb/s; 3.95 to 4.00 cycles a short message; every run passes
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - staging-faults-1
     - c6b9191
     - hrw_lane
     - ``+test=staging`` on three scratch copies of the RTL: a ring that never reports full fails cases 1 and 2 (``+test=backlog`` also fails), a descriptor RAM that takes a write with 256 unread fails case 4 only (backlog and random pass), and a class read from the next record fails every case (backlog and random too)
     -
     -
     -
     -
     -
     -
     -
     - throughput
   * - record-9
     - c9b1611
     - all six
     - ``signoff run signoff/LEVEL.toml --record`` on the stage-lane-1 and stage-top-1 layouts and their revisions, to renew ``runs/signoff.csv`` (the bench figure moved from 203.5 to 224.9 Gb/s at every level): hrw_lane, hrw_rules and hrw_top SIGNOFF PASS with 28, 28 and 29 checks (record not applicable while recording); every revision open on the frozen refusal and the change-share goal, the top's also on levels; top setup +56.9 ps, hold +10.0 ps, 169.3 mW; revisions +56.2, +26.5 and +37.6 ps at 961.5 ps
     -
     -
     -
     -
     -
     -
     -
     - release
   * - release-9
     - 1877b05
     - all
     - make signoff on a clean checkout with the lane's four staged messages; signoff: 33 passed, 3 open, 2 failed: every base SIGNOFF PASS (29, 29 and 30 checks, the top's routing, drc, lvs, levels and record among them); every revision OPEN on the frozen refusal and the change-share goal (the top's also on levels); the lane's utilization (49.73%) fails in both revisions; layouts those of stage-lane-1, stage-top-1 and, for the rule partition, release-8 byte for byte; 1 hour 51 minutes
     - +56.9
     - 0
     - +10.0
     -
     - 0
     - 185,682 placed, 222,390 routed
     - 137,923
     - release
   * - release-9-bars
     - 1877b05
     - all bases
     - ``signoff run signoff/LEVEL.toml --release`` on the release-9 build: hrw_lane, hrw_rules and hrw_top SIGNOFF PASS (29, 29 and 30 checks), the same checks and items as release-9's runs
     - +56.9
     -
     - +10.0
     -
     - 0
     -
     -
     - release
