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

Release 1.0 (release-5)
=======================

``make signoff`` was run on a clean clone of commit c593418 (run release-5), with an empty ``build/``, the default
jobs, and the locked limits beside the clone from the start, so that the lock check ran in all six
configurations. ``runs/signoff.csv`` was as recorded before release-4 (commit 7ef02df) on the same layouts, and
every record check passed against it. The run took 3 hours 42 minutes: 8 and 6 minutes for the partitions'
layouts, 13 for the top's (from an empty build), 18 and 10 for the partitions' rounds, 10 for the top's, 34 and
80 minutes for the partitions' base sign-off runs, 50 and 80 for their revision runs, and 117 and 115 minutes for
the two tops' runs. While it ran, the first parallel CI run, the base sign-off runs with ``--release`` (below) and
part of a first top run with ``--release`` shared the machine; that top run was stopped when free memory fell to
8 GB, and started again once the release run's top runs were in their last check.

Its last line was ``signoff: 33 passed, 3 open, 2 failed``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Result
     - Figures
   * - Sign-off, hrw_lane
     - SIGNOFF PASS
     - 29 checks, lock and record among them; setup +40.6 ps, hold +10.5 ps, 25.85 mW, 203.5 Gb/s
   * - Sign-off, hrw_rules
     - SIGNOFF PASS
     - 29 checks, lock and record among them; setup +41.9 ps, hold +12.0 ps, 47.89 mW
   * - Sign-off, hrw_top
     - SIGNOFF PASS
     - 30 checks, lock, drc, lvs, levels and record among them; setup +57.6 ps, hold +9.1 ps, 162.16 mW with the
       partitions' runs, IR 0.76%, 203.5 Gb/s
   * - Sign-off, hrw_lane_eco
     - SIGNOFF OPEN
     - 28 checks pass, lock among them; frozen and the changed-share goal open (``tool:`` rows); setup +25.2 ps,
       hold +10.5 ps at 961.5 ps, 26.49 mW, 209.8 Gb/s
   * - Sign-off, hrw_rules_eco
     - SIGNOFF OPEN
     - 28 checks pass; frozen and the changed-share goal open; setup +26.5 ps, hold +12.0 ps, 48.94 mW
   * - Sign-off, hrw_top_eco
     - SIGNOFF OPEN
     - 28 checks pass, lock, drc, lvs and record among them; frozen and the changed-share goal open (``tool:``
       rows), levels open on the partitions' open runs; setup +38.3 ps, hold +9.1 ps at 961.5 ps, 166.13 mW,
       209.8 Gb/s
   * - Equivalence of the final netlists, base
     - passed
     - EQUIVALENT at every level
   * - Equivalence of the revised netlists with the base's
     - passed
     - EQUIVALENT at every level
   * - Change count of the rounds
     - passed
     - every revised DEF the base's byte for byte, 0 cells changed, no SLVT cell
   * - Scan flush, both revisions
     - passed
     - lane 4 of 4 chains, rule partition 4 of 4, top 23 of 23 (63,194 scan flops, each on one chain)
   * - Physical checks, hrw_lane, both revisions
     - failed
     - utilization 49.41% against 48% within one point (``signoff/pending``)
   * - Physical checks, hrw_rules and hrw_top, both revisions
     - passed
     - rule partition 55.65%; channels 4.30 to 6.02 um; SLVT 0%
   * - Reset check, four-state
     - passed
     - 4 of 4 runs, 26 top outputs known from cycle 1 after release with traffic
   * - Flat timing, base
     - passed
     - func setup +57.7 ps at SS, hold +10.2 ps at FF; shift and capture hold +9.6 ps at FF
   * - Flat timing, revision
     - passed
     - func setup +38.4 ps at SS, hold +10.2 ps at FF; shift and capture hold +9.6 ps at FF
   * - Hand-off views
     - passed
     - both revisions, every level, in 63 s

Against release-4
-----------------

``make compare-layouts COMPARE_BUILD=...`` on the two builds found every DEF of both revisions the same by
SHA-256, and every GDS the same by its digest without the stream's write dates (``scripts/gds_digest.py``). The
GDS files themselves differ by SHA-256 in those dates only. Every figure above equals release-4's.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (base, and revision under ``eco/``)
     - Digest in release-4 and release-5
   * - ``hrw_lane`` DEF, both revisions
     - 54328b6541666b92ba6045037eafb3ccbb0407697a5e4ff55c8a3190f79f965c
   * - ``hrw_lane`` GDS without dates, both revisions
     - b9e1156264e6a01657f64901f099ccde24b8680a57d5e51acc76dca81ff6e1a9
   * - ``hrw_rules`` DEF, both revisions
     - 991add1363f41f175487ba7b9c742763e50418ce35f4c55e20682c66eae12f8d
   * - ``hrw_rules`` GDS without dates, both revisions
     - 45c58a41ecce9a9c006c3ce3f7e04b89f7c6482dd62276657580aba8245024bc
   * - ``hrw_top`` DEF, both revisions
     - f66b8f95fecf10d612cf792704d0e454e29be4ce2197f655a9b8424393142469
   * - ``hrw_top`` GDS without dates, both revisions
     - 245b1931cfaf3631d82689989078a92253d037d6454f05f11d1d062be4ee1ede

``make compare-layouts-case`` fails as it should on a copy of the lane's GDS with one byte changed, and the
digest fails on a stream cut short (no ENDLIB record).

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` was run on the release-5 build for the three base configurations,
each with a folder of its own (``--out build/signoff/release_LEVEL``); the excerpts were
``runs/signoff/release_LEVEL.txt`` at commit 7b4dcb6 (those files now hold release-8's).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Configuration
     - Last line
     - Notes
   * - hrw_lane
     - SIGNOFF PASS
     - 29 checks passed, 80 minutes at 3 jobs; the same checks and items as the run without ``--release``
   * - hrw_rules
     - SIGNOFF PASS
     - 29 checks passed, 31 minutes at 3 jobs; the same checks and items as the run without ``--release``
   * - hrw_top
     - SIGNOFF PASS
     - 30 checks passed, drc, lvs and levels among them, 78 minutes at 10 jobs (a first run at 4 jobs was stopped
       when free memory fell to 8 GB beside the release run's two top runs, and is not counted); the same checks
       and items as the run without ``--release``

``--release`` was not run on the three revision configurations: each holds open rows in ``signoff/pending`` (the
frozen check and the change-share goal, and at the top the levels check), and a release run allows nothing open,
so it could only fail on those rows.

Hand-off
--------

``make handoff`` ran last in the release run. Its manifests were then written again on the same build with
``make handoff ECO_COMMIT="c593418, run release-5"``, so that their first line names the run (``collected at commit
c593418, run release-5``); the views were not rebuilt, the files listed are those of the first copy, and
``sha256sum -c`` passes in every folder. Later checkouts name the run with ``HANDOFF_RUN`` (``RELEASE_RUN`` in
``make signoff``).

Not checked in this run
-----------------------

* ``make bench-extra`` (the DR-21 and counter_wrap runs) is not part of ``make signoff``. It was run afterwards on
  the release clone: ``pass +test=egress_events`` and ``pass +test=counter_wrap``, in one minute.
* The lane's utilization fails as before; the revision is not signed off by the command (the frozen refusal),
  with ``make eco-count-LEVEL`` standing in.

The base passes the sign-off command at every level in this one run with the locked limits in place, and release
1.0 is declared on it at commit c593418. The design as a whole is not signed off: the lane's utilization stands in
``signoff/pending``, and so do the revision's ``tool:`` rows.

The repairs laid out (release-6 and release-7)
==============================================

These runs carry the three RTL repairs of the lane (``runs/repairs.rst``). ``make signoff`` was first run on a
clean clone of commit 0ec4b2d (run release-6), with the locked limits beside it. The lane's sign-off run failed
one goal, its die area of 22,749 um² against the frozen outline's 22,711: the lane's width still followed its
netlist, and the repairs had added 397 cells to it. The run was stopped there, after the rule partition's two runs
(SIGNOFF PASS, and SIGNOFF OPEN on the frozen refusal only). Commit 9d5fac1 sets both partitions' widths in their
settings to the frozen outlines, and the rule partition's layout stays as it was.

``make signoff`` was then run on a clean clone of commit 9d5fac1 (run release-7) in the same way, with
``RELEASE_RUN=release-7``. It took 2 hours 52 minutes: 4 and 3 minutes for the partitions' layouts, 35 for the top's, 10
and 5 for the partitions' rounds and 7 for the top's, 57 and 24 minutes for the partitions' base sign-off runs, 57
and 39 for their revision runs, and 98 and 99 minutes for the two tops' runs. Its last line was ``signoff: 32 passed, 2 open, 4 failed``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Result
     - Figures
   * - Sign-off, hrw_lane
     - SIGNOFF PASS
     - 29 checks, lock and record among them; setup +54.4 ps, hold +11.3 ps, 25.85 mW, 203.5 Gb/s
   * - Sign-off, hrw_rules
     - SIGNOFF PASS
     - 29 checks; setup +41.9 ps, hold +12.0 ps, 47.89 mW
   * - Sign-off, hrw_top
     - SIGNOFF FAIL
     - 27 checks pass, levels and drc among them; routing and lvs fail on 10 shorts (7 on M2, 3 on M4), and record on setup (+16.8 ps against +57.6 recorded, within 20); hold +5.9 ps, 162.44 mW, IR 0.76%
   * - Sign-off, hrw_lane_eco and hrw_rules_eco
     - SIGNOFF OPEN
     - 28 checks pass each; open on the frozen check, which refuses a layout equal to its start, and the
       change-share goal that needs its counts; setup +39.0 and +26.5 ps at 961.5 ps
   * - Sign-off, hrw_top_eco
     - SIGNOFF FAIL
     - 27 checks pass, frozen (7 of 7 items, three cells changed) and the change-share goal among them; routing and lvs fail on the base's 10 shorts, record on setup (+7.2 ps against +38.3 recorded) and on the change share, which ``runs/signoff.csv`` does not hold yet; levels open on the partitions' open runs; 166.42 mW, IR 0.77%
   * - Own checks
     - pass, but the lane's utilization
     - equivalence of the final netlists, scan flush (4, 4 and 23 chains), physical checks (the lane's utilization
       49.53% fails, in both revisions), four-state reset (4 of 4 runs), flat timing (func +16.8 ps, hold +5.9
       ps), the revision's change count (0, 0 and 3 cells), equivalence with the base and flat timing (func +6.8
       ps), hand-off
   * - Top round of the revision
     - 3 cells
     - the base top misses 961.5 ps by 21.7 ps on the event counters' read paths, and three swaps to SLVT take it
       to +6.8 ps, hold unchanged at +5.9 ps

The top's setup margin fell from +57.6 ps in release 1.0 to +16.8 ps. Its worst paths run from the access
crossing's word register through the event counters' read multiplexer into ``u_counters.read_high`` and
``read_low``, and each ends in six to eight hold buffers (about 130 ps) that the hold repair put on those D pins
for their short paths. The top's RTL is unchanged, so the difference is the layout's: the lane's new netlist moved
its pins and the top's routing with them, and the top carries 14,701 hold buffers against 13,766.

Shorts at the top
-----------------

The last repair of the top (``flow/last_hold.tcl``) routed its new hold cells and left 10 shorts, 7 on M2 and 3 on
M4, after three calls of the router (14, 16 and 9 rounds). All lie at x = 191.3 to 191.7 um and y = 299 to 309 um,
in the north strip just above the rule partition's west corner (the partition spans x = 187.1 to 263.7 um and ends
at y = 295.9 um), where the router reports more nets than tracks. The global route of the top had 4,099 gcell edges
over their adjusted capacity, against 3,605 in release 1.0, and the densest lie along this strip. The stage ends
with markers left and the flow goes on, so the sign-off command's routing and lvs checks are the first to fail on
them. A trial on a copy of the stage's database (run reroute-1) destroyed the wires of the 20 nets named in the
markers and routed again: 15 markers were left at the same spot, so rerouting alone does not clear it. A second trial (run reroute-2) put a placement blockage 2 um around the
markers, let detailed placement move the 286 cells inside it and routed their nets again: 2,475 markers, so cells
cannot simply be pushed out of so dense a spot on the routed layout. The repair itself has to keep its hold cells
out of that spot, or the top's placement has to leave room there. That change and a new top layout and sign-off did not fit in this run's time and are not made.

The top's record check also fails, because its setup figure moved by more than the 20 ps that the record allows
from release 1.0's. ``runs/signoff.csv`` is not written again from a failing layout.

Not checked in this run
-----------------------

* ``make bench-extra`` and ``make bench-rl2`` are not part of ``make signoff``. Both were run on the release clone
  (runs bench-7 and bench-rl2-7): every run passes but four_lanes, which is open (``signoff/pending``).
* ``signoff run --release`` was not run on release-7's build.
* The lane's utilization fails as before. The partitions' revision runs are open on the frozen refusal, with
  ``make eco-count-LEVEL`` standing in.

The partitions pass the sign-off command in both runs, but the top fails it in both revisions on the 10 shorts, so
no release is declared on commit 9d5fac1. Release 1.0 (commit c593418, release-5) stays the last release whose base
passes at every level.

The top's shorts mended (release-8)
===================================

The shorts of release-7 lay at the strap pair of M5 at x = 191.4 um, the first east of the access fence and of the
rule partition's west edge. There the grid's via stacks from M2 to M5 stand at every rail, and the last hold
repair (``flow/last_hold.tcl``) put 4,221 hold cells for the test modes' hold into a north strip that placement had
already packed to 65 to 80% around the table port and the AHB-Lite registers. Three trials on copies of
release-7's top after that repair left the spot unroutable with its cells where they stood: the wires of the 1,114
nets within 3 um of the markers routed again (run reroute-3) left 46 markers, those of the 1,837 nets within 8 um
(reroute-4) 24, and every data net from a new global route (reroute-5) 15 to 30. The cells had to spread, and the
top was laid out again from its floorplan in four ways on copies of commit 16af81c:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Change
     - Last hold repair's route
   * - hold-pad-1
     - the last repair's new cells padded by one site on each side
     - 39 markers at the same strap pair
   * - mouth-1
     - a soft blockage 6 um wide beside the access fence's east edge
     - markers at the next strap pair west (x = 186.3 um)
   * - density-1
     - placement density 0.50 for 0.60
     - 47 markers
   * - density-3
     - density 0.50 and the padding of hold-pad-1
     - 6 markers
   * - density-2
     - placement density 0.42
     - no marker

Commit 6f84a9c sets the top's placement density to 0.42. Its top, built on release-7's partitions (run top-8), has
the same DEF as density-2, 35,015 placed and 51,008 routed cells and 12,207 hold buffers (14,701 in release-7),
and 545,804 um of wire against 490,113. The sign-off command's routing and lvs checks passed on it, and
``runs/signoff.csv`` was renewed for the top and its revision from that layout (run record-8) before the release
run. At 961.5 ps the top has 35.2 ps of setup before its revision round, which swaps no cell, so the top's revised
layout is its base's byte for byte and the frozen check refuses it as it does the partitions' (run
frozen-retry-3): the two ``tool:`` rows of the top's revision are back in ``signoff/pending``.

``make signoff`` was run on a clean clone of commit 3cdfc34 (run release-8) with the locked limits beside it and
``RELEASE_RUN=release-8``. It took 2 hours 5 minutes: 4 and 3 minutes for the partitions' layouts, 8 for the top's, 11 and 6 for the partitions' rounds and 6 for the top's, 49 and 22 minutes for the partitions' base sign-off runs, 48 and 31 for their revision runs, and 60 and 62 minutes for the two tops' runs. Its last line was ``signoff: 33 passed, 3 open, 2 failed``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Result
     - Figures
   * - Sign-off, hrw_lane
     - SIGNOFF PASS
     - 29 checks, lock and record among them; setup +54.4 ps, hold +11.3 ps, 25.85 mW, 203.5 Gb/s
   * - Sign-off, hrw_rules
     - SIGNOFF PASS
     - 29 checks; setup +41.9 ps, hold +12.0 ps, 47.89 mW
   * - Sign-off, hrw_top
     - SIGNOFF PASS
     - 30 checks, lock, routing, drc, lvs, levels and record among them; setup +66.8 ps, hold +9.6 ps, 162.49 mW
       with the partitions' runs, IR 0.76%, clock slew 41.6 ps, port skew 24.5 ps, 203.5 Gb/s
   * - Sign-off, hrw_lane_eco and hrw_rules_eco
     - SIGNOFF OPEN
     - 28 checks pass each; open on the frozen check, which refuses a layout equal to its start, and the
       change-share goal that needs its counts; setup +39.0 and +26.5 ps at 961.5 ps
   * - Sign-off, hrw_top_eco
     - SIGNOFF OPEN
     - 28 checks pass, routing, drc, lvs and record among them; open on the frozen check and the change-share goal
       as the partitions, and on levels, which reads the partitions' open runs; setup +39.1 ps, hold +9.6 ps at
       961.5 ps, 166.47 mW, IR 0.77%, 209.8 Gb/s
   * - Own checks
     - pass, but the lane's utilization
     - equivalence of the final netlists, scan flush (4, 4 and 23 chains), physical checks (the lane's utilization
       49.53% fails, in both revisions), four-state reset, flat timing (func +57.6 ps, hold +9.6 ps; shift and
       capture hold +9.6 ps), the revision's change count (0 cells at every level, each revised DEF its base's),
       equivalence with the base and flat timing (func +34.5 ps), hand-off
   * - Top round of the revision
     - no cell
     - +35.2 ps at 961.5 ps before the round, so it swaps nothing

The partitions' layouts of release-8 are those of release-7 byte for byte (their DEF files by SHA-256), and the
top's that of top-8.

Not checked in this run:

* ``make bench-extra`` and ``make bench-rl2`` are not part of ``make signoff``. CI ran both on commit 3cdfc34:
  every run passes but four_lanes, which is open (``signoff/pending``); the figures stay those of runs bench-7 and
  bench-rl2-7, since the RTL and the testbench are unchanged.

Release bars of release-8
-------------------------

``signoff run signoff/LEVEL.toml --release`` was run on the release-8 build for the three base configurations after
the release run, side by side, each with a folder of its own; the excerpts are ``runs/signoff/release_LEVEL.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Configuration
     - Last line
     - Notes
   * - hrw_lane
     - SIGNOFF PASS
     - 29 checks passed, 28 minutes at 4 jobs; the same checks and items as the run without ``--release``
   * - hrw_rules
     - SIGNOFF PASS
     - 29 checks passed, 18 minutes at 3 jobs; the same checks and items
   * - hrw_top
     - SIGNOFF PASS
     - 30 checks passed, drc, lvs and levels among them, 43 minutes at 8 jobs; the same checks and items

``--release`` was not run on the three revision configurations, which hold open rows in ``signoff/pending`` (the
frozen check and the change-share goal, and at the top the levels check) and so could only fail on them.

The base passes the sign-off command at every level in this one run with the locked limits in place, and release
1.1 is declared on it at commit 3cdfc34. The design as a whole is not signed off: the lane's utilization, the
placed cell count and the throughput with every port sending stand in ``signoff/pending``, and so do the
revision's ``tool:`` rows.

Four staged messages laid out (release-9)
=========================================

The lane now stages up to four messages (commit 480d909; ``runs/throughput.rst``), so every level was laid out
and judged again. The lane adds 229 synthesized cells and keeps its frozen outline. Its layout (run stage-lane-1)
routes with no marker, 33,727 placed and 37,646 routed cells, and utilization 49.73% against 49.53% before. The
top, laid out again on the new lane's views at its placement density of 0.42 (run stage-top-1), routes with no
marker after its last hold repair, which adds 5,822 buffers against 4,221 in release-8 (13,660 hold buffers in
all). The rule partition is the same as in release-8 byte for byte. No revision round swaps a cell: the lane meets
961.5 ps with +55.4 ps, the rule partition with +27.4 ps and the top with +37.0 ps before their rounds (the flow's own timing of each round). The
bench figure that every configuration records moved from 203.5 to 224.9 Gb/s (209.8 to 233.8 at 961.5 ps), so
``runs/signoff.csv`` was renewed at all six configurations by whole runs with ``--record`` on these layouts (run
record-9) before the release run.

``make signoff`` was run on a clean clone of commit 1877b05 (run release-9) with the locked limits beside it and
``RELEASE_RUN=release-9``. It took 1 hour 51 minutes: 3 minutes for each partition's layout, 8 for the top's, 5 and 9 for the partitions' rounds and 5 for the top's, 41 and 18 minutes for the partitions' base sign-off runs, 40 and 25 for their revision runs, and 58 minutes for each of the two tops' runs. Its last line was ``signoff: 33 passed, 3 open, 2 failed``:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Step
     - Result
     - Figures
   * - Sign-off, hrw_lane
     - SIGNOFF PASS
     - 29 checks, lock and record among them; setup +71.6 ps, hold +9.9 ps, 27.15 mW, 224.9 Gb/s
   * - Sign-off, hrw_rules
     - SIGNOFF PASS
     - 29 checks; setup +41.9 ps, hold +12.0 ps, 48.05 mW
   * - Sign-off, hrw_top
     - SIGNOFF PASS
     - 30 checks, lock, routing, drc, lvs, levels and record among them; setup +56.9 ps, hold +10.0 ps, 169.3 mW
       with the partitions' runs, IR 0.76%, clock slew 36.1 ps, port skew 26.1 ps, 224.9 Gb/s
   * - Sign-off, hrw_lane_eco and hrw_rules_eco
     - SIGNOFF OPEN
     - 28 checks pass each; open on the frozen check, which refuses a layout equal to its start, and the change-share goal that needs
       its counts; setup +56.2 and +26.5 ps at 961.5 ps
   * - Sign-off, hrw_top_eco
     - SIGNOFF OPEN
     - 28 checks pass, routing, drc, lvs and record among them; open on the frozen check and the change-share goal as the partitions, and on levels, which reads the
       partitions' open runs; setup +37.6 ps, hold +10.0 ps at 961.5 ps, 173.5 mW, IR 0.78%, 233.8 Gb/s
   * - Own checks
     - pass, but the lane's utilization
     - equivalence of the final netlists, scan flush (4, 4 and 23 chains), physical checks (the lane's utilization
       49.73% fails, in both revisions), four-state reset, flat timing (func +56.3 ps, hold +9.9 ps; shift and
       capture hold +9.9 ps), the revision's change count (0 cells at every level, each revised DEF its base's),
       equivalence with the base and flat timing (func +37.0 ps, hold +9.9 ps), hand-off

Every base DEF of release-9 equals that of runs stage-lane-1, stage-top-1 and, for the rule partition, release-8
(by SHA-256).

Not checked in this run: ``make bench-extra`` and ``make bench-rl2`` are not part of ``make signoff``. Run bench-9
ran them on commit 480d909, whose RTL the release commit carries, and CI ran them on 1877b05 (``ci: 20 passed, 0
failed``), with four_lanes and staging passing.

Release bars of release-9
-------------------------

``signoff run signoff/LEVEL.toml --release`` was run on the release-9 build for the three base configurations, each
with a folder of its own, the top's once the release run had ended; the excerpts are
``runs/signoff/release_LEVEL.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Configuration
     - Last line
     - Notes
   * - hrw_lane
     - SIGNOFF PASS
     - 29 checks passed, 29 minutes at 4 jobs; the same checks and items as the run without ``--release``
   * - hrw_rules
     - SIGNOFF PASS
     - 29 checks passed, 19 minutes at 3 jobs; the same checks and items
   * - hrw_top
     - SIGNOFF PASS
     - 30 checks passed, drc, lvs and levels among them, 58 minutes at 6 jobs; the same checks and items

``--release`` was not run on the three revision configurations, which hold open rows in ``signoff/pending`` and so
could only fail on them. The base passes the sign-off command at every level in this one run with the locked limits
in place, and release 1.2 is declared on it at commit 1877b05. The design as a whole is not signed off: the lane's
utilization and the placed cell count stand in ``signoff/pending``, and so do the revision's ``tool:`` rows.
