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
