=================================
Release run from a clean checkout
=================================

``make signoff`` was run on a clean clone of commit c80357b (run release-1), with an empty ``build/`` and
``SIGNOFF_JOBS=5``. It built every level from the RTL to GDS, ran the sign-off command whole on each level and
then the project's own checks. The run took 3 hours 6 minutes: 3 minutes for each partition's layout, 20 for the
top's, 21 and 48 for the partitions' sign-off runs, and 2 hours 13 minutes for the top's, in which drc
ends last. The layouts came out the same as those of lane-final-2, rules-final-2 and top-route-7 (same netlists and
SPEF, the same figures), so the flow repeats exactly from committed files.

Its last line was ``signoff: 14 passed, 3 failed``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Result
     - Figures
   * - Sign-off, hrw_lane
     - SIGNOFF PASS
     - 28 checks; setup +47.1 ps at SS, hold +7.0 ps at FF, 25.8 mW
   * - Sign-off, hrw_rules
     - SIGNOFF PASS
     - 28 checks; setup +38.0 ps, hold +4.4 ps, 47.9 mW
   * - Sign-off, hrw_top
     - failed: record
     - 29 checks pass, drc over 295 windows and levels included; setup +12.4 ps, hold +1.8 ps, 162.6 mW.
       record failed because ``runs/signoff.csv`` held no power figure for the top
   * - Equivalence of the final netlists
     - passed
     - EQUIVALENT at every level
   * - Scan flush
     - passed
     - lane 4 of 4 chains, rule partition 4 of 4, top 23 of 23 through the partitions
   * - Physical checks, hrw_lane
     - failed
     - utilization 52.08% against 48% within one point; SLVT 0%
   * - Physical checks, hrw_rules
     - failed
     - utilization 56.03% against 55% within one point; SLVT 0%
   * - Physical checks, hrw_top
     - passed
     - channels 4.30 to 6.02 um; SLVT 0%
   * - Reset check, four-state
     - passed
     - 4 of 4 runs
   * - Flat timing
     - passed
     - func setup +8.6 ps at SS, hold +7.4 ps at FF; shift and capture hold +7.4 ps at FF

The top's power had never been recorded, since the earlier whole run with ``--record`` ended with an error in
its power check. It was recorded from the same build with ``signoff run signoff/hrw_top.toml --only power
--record`` (162.622 mW). A second whole run of the top on the same build (``signoff run signoff/hrw_top.toml -j 8``,
run release-2) then passed: SIGNOFF PASS, 30 checks, record among them, in 1 hour 32 minutes. With release-1's
partition runs, every level passes sign-off on the build of one clean checkout.

The two utilization misses stand in ``signoff/pending``; their cause and a trial that shrinks them are in the
scan order record. The flat timing figures come from the flow's own extraction, which differs from sign-off's
by up to about 17 ps of hold on paths between ``hclk`` and ``core_clk`` whose trees share no buffer (seen on the
trial's top, same record).

Release run of both revisions (release-3)
=========================================

``make signoff`` was run on a clean clone of commit 3700663 (run release-3), with an empty ``build/`` and the
default jobs (three for a partition's sign-off run, six for a top's). It built both revisions of every level to
GDS, ran the sign-off command whole on the six configurations and the project's own checks on both revisions, and
collected the hand-off views. It took 3 hours 24 minutes: 7 and 8 minutes for the partitions' layouts, 36 for the top's,
8 and 16 for the partitions' rounds (each with its margins run), 9 for the top's round, 29 and 74 minutes for the
partitions' base sign-off runs, 44 and 72 for their revision runs, and 104 and 106 minutes for the two tops'
runs, side by side. Every layout came out byte for byte that of closure-4 (the same DEF digests), and the revised
layouts those of eco-3, so the flow and the rounds repeat exactly from committed files.

Its last line was ``signoff: 33 passed, 3 open, 2 failed``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Result
     - Figures
   * - Sign-off, hrw_lane
     - SIGNOFF PASS
     - 29 checks, record among them; setup +40.6 ps, hold +10.5 ps, 25.85 mW, 203.5 Gb/s
   * - Sign-off, hrw_rules
     - SIGNOFF PASS
     - 29 checks; setup +41.9 ps, hold +12.0 ps, 47.89 mW
   * - Sign-off, hrw_top
     - SIGNOFF PASS
     - 30 checks, drc, levels and record among them; setup +13.0 ps, hold +5.5 ps, 162.57 mW with the partitions'
       runs, IR 0.76%, 203.5 Gb/s
   * - Sign-off, hrw_lane_eco
     - SIGNOFF OPEN
     - 28 checks pass; frozen and the changed-share goal open (``tool:`` rows); setup +25.2 ps, hold +10.5 ps at
       961.5 ps, 26.49 mW, 209.8 Gb/s
   * - Sign-off, hrw_rules_eco
     - SIGNOFF OPEN
     - 28 checks pass; frozen and the changed-share goal open (``tool:`` rows); setup +26.5 ps, hold +12.0 ps,
       48.94 mW
   * - Sign-off, hrw_top_eco
     - SIGNOFF OPEN
     - 30 checks pass, drc, lvs, frozen and record among them; levels open on the partitions' open runs; setup
       +5.0 ps, hold +5.5 ps at 961.5 ps, 166.55 mW, IR 0.77%, 209.8 Gb/s, changed share 0.186%
   * - Equivalence of the final netlists, base
     - passed
     - EQUIVALENT at every level
   * - Equivalence of the revised netlists with the base's
     - passed
     - EQUIVALENT at every level
   * - Change count of the rounds
     - passed
     - top 116 of 62,364 resized (0.19%), SLVT 0.19%; partitions 0, their DEFs the base's byte for byte
   * - Scan flush, both revisions
     - passed
     - lane 4 of 4 chains, rule partition 4 of 4, top 23 of 23 through the partitions, in each revision
   * - Physical checks, hrw_lane, both revisions
     - failed
     - utilization 49.41% against 48% within one point (``signoff/pending``); SLVT 0%
   * - Physical checks, hrw_rules and hrw_top, both revisions
     - passed
     - rule partition 55.65%; channels 4.30 to 6.02 um; SLVT 0% in the base, 0.19% at the revised top
   * - Reset check, four-state
     - passed
     - 4 of 4 runs, on the RTL that both revisions share
   * - Flat timing, base
     - passed
     - func setup +12.7 ps at SS, hold +10.5 ps at FF; shift and capture hold +5.5 ps at FF
   * - Flat timing, revision
     - passed
     - func setup +4.7 ps at SS, hold +10.5 ps at FF; shift and capture hold +5.5 ps at FF
   * - Hand-off views
     - passed
     - both revisions, every level: GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and the three modes' SDC,
       each folder with its manifest

The base passes the sign-off command at every level in one run, record included, but the project's utilization
check still fails on the lane, so the base is not signed off as a whole. The revision's partitions are open only on
the sign-off command's refusal to compare a layout with itself, and the top's levels check reads their open runs
as open. Release 1.0 is not declared.

The first attempt of this run, on commit fefda39, was stopped after 11 minutes: the two partitions' rounds, run
side by side, wrote the same design file of the revision at once, and the lane's round failed. The run now writes
the revision's constraints and design files once before the rounds.

Release run on the closure-5 top (release-4)
============================================

``make signoff`` was run on a clean clone of commit 7ef02df (run release-4), with an empty ``build/`` and the
default jobs. The clone's sibling folder with the locked limits was put in place only after the run had begun, so
the four partition runs, which had started, found no locked limits and gave ``lock`` as not applicable; the lock
was then compared for each of those configurations on the same clone (``--only lock``, each PASS, 2 of 2 and 1 of
1 items), and the two tops' runs, which started later, passed it themselves. It took 3 hours 43 minutes: 7 and 5
minutes for the partitions' layouts, 14 for the top's (from an empty build), 19 and 10 for the partitions' rounds,
10 for the top's, 33 and 78 minutes for the partitions' base sign-off runs, 45 and 70 for their revision runs,
and 124 and 127 minutes for the two tops' runs. Every layout came out byte for byte that of closure-5 (the top) and of
closure-4 (the partitions), and every revised layout is its base's.

Its last line was ``signoff: 33 passed, 3 open, 2 failed``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Result
     - Figures
   * - Sign-off, hrw_lane
     - SIGNOFF PASS
     - 28 checks, record among them, lock apart (above); setup +40.6 ps, hold +10.5 ps, 25.85 mW, 203.5 Gb/s
   * - Sign-off, hrw_rules
     - SIGNOFF PASS
     - 28 checks, lock apart; setup +41.9 ps, hold +12.0 ps, 47.89 mW
   * - Sign-off, hrw_top
     - SIGNOFF PASS
     - 30 checks, lock, drc, lvs, levels and record among them; setup +57.6 ps, hold +9.1 ps, 162.16 mW with the
       partitions' runs, IR 0.76%, 203.5 Gb/s
   * - Sign-off, hrw_lane_eco
     - SIGNOFF OPEN
     - 27 checks pass, lock apart; frozen and the changed-share goal open (``tool:`` rows); setup +25.2 ps, hold
       +10.5 ps at 961.5 ps, 26.49 mW, IR 0.50%, 209.8 Gb/s
   * - Sign-off, hrw_rules_eco
     - SIGNOFF OPEN
     - 27 checks pass, lock apart; frozen and the changed-share goal open; setup +26.5 ps, hold +12.0 ps, 48.94 mW,
       IR 0.50%
   * - Sign-off, hrw_top_eco
     - SIGNOFF OPEN
     - 28 checks pass, lock, drc, lvs and record among them; frozen and the changed-share goal open (``tool:`` rows),
       levels open on the partitions' open runs; setup +38.3 ps, hold +9.1 ps at 961.5 ps, 166.13 mW, IR 0.77%,
       209.8 Gb/s
   * - Equivalence of the final netlists, base
     - passed
     - EQUIVALENT at every level
   * - Equivalence of the revised netlists with the base's
     - passed
     - EQUIVALENT at every level
   * - Change count of the rounds
     - passed
     - 0 cells added, removed, resized or moved at every level (37,031, 17,383 and 51,477 base cells), no SLVT cell,
       each revised DEF the base's byte for byte
   * - Scan flush, both revisions
     - passed
     - lane 4 of 4 chains, rule partition 4 of 4, top 23 of 23 through the partitions, in each revision
   * - Physical checks, hrw_lane, both revisions
     - failed
     - utilization 49.41% against 48% within one point (``signoff/pending``); SLVT 0%
   * - Physical checks, hrw_rules and hrw_top, both revisions
     - passed
     - rule partition 55.65%; channels 4.30 to 6.02 um; SLVT 0%
   * - Reset check, four-state
     - passed
     - 4 of 4 runs, on the RTL that both revisions share
   * - Flat timing, base
     - passed
     - func setup +57.7 ps at SS, hold +10.2 ps at FF; shift and capture hold +9.6 ps at FF
   * - Flat timing, revision
     - passed
     - func setup +38.4 ps at SS, hold +10.2 ps at FF; shift and capture hold +9.6 ps at FF
   * - Hand-off views
     - passed
     - both revisions, every level, in 57 s

The base passes the sign-off command at every level in one run, record included, and against release-3 the top
gains 44.6 ps of setup and 3.6 ps of hold with 10,883 fewer hold buffers. The project's utilization check still
fails on the lane, so the base is not signed off as a whole. Every level now meets the revision unchanged, so all
three revision runs meet the frozen check's refusal to compare a layout with itself, and the top's levels check
reads the partitions' open runs as open. Release 1.0 is not declared.
