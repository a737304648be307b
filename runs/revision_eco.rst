=========================================
First ECO rounds of the 1.04 GHz revision
=========================================

These are the first runs of ``make eco-LEVEL`` (``eco/round.tcl``) on the routed base layouts, made at commit
66b41e1 in a build folder whose base layouts are copies of the base build of commit 4a4fd9f, the same layouts
as in ``runs/revision_margins.rst``. The top's equivalence proof and its check ran at 8b14737, whose two
changes since touch only those targets. The trial and the top's round were made again at e76931f, which bounds
the sizing by the budget, and at 957ffa6, which sizes through a hook, and gave the same layouts each time (the
same DEF digests as the checked ones). Each round reads the base database with the sign-off command's
parasitics of that layout (SS and FF, read per corner), times all three modes at both corners with the
revision's constraints, and swaps LVT cells to their SLVT twins on the worst path of each end below the setup
target, slowest cell first. A swap is kept only if hold at FF stays above 5 ps, or above the base's own hold
where that is less, in every mode. Where swaps leave an end short, the repair may size cells on it, and the
sized cells alone are placed legally and their nets routed again. Every run here used 4 threads.

Lane (eco-lane-1)
=================

The lane already meets the revision with 31.5 ps to spare, so the round (setup margin 5 ps) found no end to
work on and wrote the base layout back unchanged: its DEF is byte for byte the base's, and its views and
abstract equal the base's. ``make eco-hrw_lane`` took 56 s, 26 s of it in the round. The revised netlist was
proved equal to the base netlist by the equivalence checker (registers paired, EQUIVALENT).

Its check at e76931f first ended in ERROR on frozen (``frozen.start is the final layout itself``): the sign-off
command will not compare a layout with itself, and the goal of changed cells then has no counts. The check of
an unchanged round now leaves frozen and goals to the byte-identical DEF and runs the rest, which passed
(placement, parasitics, and slack at +31.7 ps setup and +7.0 ps hold). The rule partition's check passed the
same way (+22.6 ps, +4.4 ps). A whole sign-off run of an unchanged level meets the same refusal, which is open.

Lane trial at a 60 ps target (eco-lane-trial)
=============================================

To see the swaps, the sizing, the legal placement and the routing at work on a real layout, the lane was run
again with ``REVISION_SETUP_MARGIN=60`` into ``build/eco-trial``. 157 ends were under 60 ps. 115 swaps took
the worst end from +31.5 to +59.7 ps, none was refused for hold, and the repair then sized two buffers
(``rebuffer3005`` INVx4 to INVx5, ``rebuffer2416`` BUFx6f to BUFx4f). The grown inverter was placed one site
over, four nets were routed again with no violation, and fill went back everywhere but under it. The round took
40 s and the whole target, with the GDS and the views, 73 s.

``make eco-check-hrw_lane`` (``--only parasitics,slack,placement,frozen,goals``) then judged the trial with the
sign-off command's own extraction of the revised layout::

    PASS  placement    4 of 4 items passed, 23 s
    PASS  frozen       8 of 8 items passed, 137 s
            note: placement: frozen.except allows 1 changes
    PASS  parasitics   3 of 3 items passed, 518 s
    PASS  slack        54 of 54 items passed, 521 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... period_ns=0.9615 setup_slack_ns=0.060455 hold_slack_ns=0.006952 changed_share=0.0025515

Its counts equal the round's own: 117 cells resized (115 swaps and two sizes), one moved, four nets rerouted,
none added. The trial's netlist was proved equal to the base netlist (EQUIVALENT, strict, register by register,
2 s). The same proof on a copy with one AND2 turned into an OR2 failed as it should (NOT-EQUIVALENT, with the
changed gate named as the suspect).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 10 10

   * - Run
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold at FF, worst mode (ps)
     - Changed cells
     - Share
     - SLVT
   * - lane base at 961.5 ps
     - +31.5
     - 0
     - +7.0
     -
     -
     - 0
   * - eco-lane-1
     - +31.5
     - 0
     - +7.0
     - 0
     - 0%
     - 0
   * - eco-lane-trial, round
     - +60.0
     - 0
     - +7.0
     - 118
     - 0.26%
     - 115 (0.25%)
   * - eco-lane-trial, sign-off
     - +60.5
     - 0
     - +7.0
     - 118
     - 0.26%
     -

The round's setup figure after sizing comes from the flow's own extraction, since four nets had new wires; with
swaps alone it is sign-off's parasitics of the base, which the swaps leave valid.

Rule partition and top (eco-rules-1, eco-top-1)
===============================================

The rule partition meets the revision with 22.6 ps to spare (22.8 ps in the round's timing), and its round
changed nothing either (30 s); its
netlist was proved equal to the base's. Its views, like the lane's, equal the base's, since a timing model
does not depend on the period.

The top was run with those revised views. At 961.5 ps its base misses by 6.1 ps at 67 ends in the round's own
timing (6.8 ps at 75 ends in sign-off's, ``runs/revision_margins.rst``): every failing end is an egress entry
register fed from an ``egr*_tready`` port, whose path carries hold delay cells for the port's zero minimum
delay. The round swapped 134 cells in 36 s, 103 of them those delay cells (HB2xp67, HB3xp67 and HB4xp67) and
28 AO32x1 gates, and met the target: +4.9 ps at SS with hold unchanged at +9.4 ps (func) and +1.7 ps (shift and
capture) at FF. The sizing step found nothing to size. 134 of 58,643 cells changed (0.23%), all swaps, none
moved, and the revised netlist was proved equal to the base's (EQUIVALENT, strict, the five partitions as
boxes).

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 14 10 10

   * - Run
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold at FF, worst mode (ps)
     - Changed cells
     - Share
     - SLVT
   * - top base at 961.5 ps, sign-off
     - -6.8
     - -204.3
     - +1.8
     -
     -
     - 0
   * - eco-top-1, round
     - +4.9
     - 0
     - +1.7
     - 134
     - 0.23%
     - 134 (0.23%)
   * - eco-top-1, sign-off
     - +4.1
     - 0
     - +1.8
     - 134
     - 0.23%
     -

``make eco-check-hrw_top`` judged it with the sign-off command's extraction, and with the bench, which the top's
locked throughput goal needs (its figure is the bench's at its own 1.0 ns clock)::

    PASS  placement    4 of 4 items passed, 48 s
    PASS  frozen       7 of 7 items passed, 137 s
    PASS  bench        16 of 16 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 481 s
    PASS  slack        72 of 72 items passed, 482 s
            note: timed by the project's Liberty views as given, not flat: hrw_lane, hrw_rules
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_lane_gbps=203.5 ... period_ns=0.9615 setup_slack_ns=0.004142 hold_slack_ns=0.001773 changed_share=0.002285

Sign-off reads 0.8 ps less setup than the round, as it did on the base (6.8 against 6.1 ps), so the round's
5 ps margin left 4.1 ps. Flat timing of the revised levels together has not been run.

What failed on the way
======================

* With the libraries read before the SLVT layouts, every SLVT cell was barred for want of a LEF master, so the
  round reads the layouts first.
* Fill beside an SLVT cell must be SLVT fill: the first trial stopped in fill, which found no SLVT filler, so the
  round offers the SLVT twins of the fill cells as well.
* The repair's legaliser shifted 16 neighbours of the grown inverter by one site, a clock buffer
  (``clkbuf_4_1__f_core_clk``) among them, even with only that cell free. Fill is now taken out before the
  repair and put back after routing, and any start cell that the repair shifted goes back to its place before
  the sized cells alone are placed legally.
* The trial's target first stopped at its last step, the comparison of the revised abstract with the base's:
  the abstract blocks the implant layer of each threshold in use, and now had SLVTN and SLVTP beside LVTN and
  LVTP. The comparison now leaves the implant layers out. It still fails, as it should, on a base abstract whose
  size was changed by one site.
* Naming the fill that had to make way in ``[frozen] except`` failed the frozen check (``names that match no
  change``), since that check passes over fill. Only moved cells are named now.
* The first margins run of the top ended in ERROR, because the lane's margins were redone beside it and its views
  were rewritten under it. The margins target had passed that run, since it took any verdict; it now needs
  parasitics to pass and slack to be judged, and the views are no longer deleted first.
* The first check of the top failed its goals with an ERROR, since the locked throughput goal needs the bench,
  which the check had left out; the top's check now runs the bench.
* The first equivalence run of the top was refused (exit 4), since the job named the partition views by paths
  relative to the project; it now names every library by its real path.

Not checked
===========

* No whole sign-off run of any revised level was made, so drc, lvs, antenna, electrical, clocks, sdc, power, ir
  and record are unjudged. In particular no DRC deck has seen SLVT cells beside the base's LVT cells and fill.
* No round has had a swap refused for hold or reached its 4% or 35% limit. The round leaves every cell with a
  pin on a clock net alone, registers included, so a register's clock-to-output is no lever yet, and whether
  the frozen clock-tree check would take a swapped register as a changed sink is unseen. Buffering of long
  nets is not among the round's moves.
* The round's figures after sizing use the flow's extraction for every net. Only the sign-off check stands
  for the revised layout.

Rounds on the closure-4 base (eco-top-2)
========================================

The same rounds were run again on the closure-4 layouts (commit 4cd1aa8, built in ``build/pnr``), with ``make
eco-hrw_lane``, ``eco-hrw_rules`` and ``eco-hrw_top`` at commit ebd0251, four threads each. The lane (+25.2 ps)
and the rule partition (+26.5 ps) meet the revision and were written back unchanged. The top, timed with their
revised views, missed by 6.2 ps; the round swapped 116 cells to SLVT and changed nothing else.

.. list-table::
   :header-rows: 1

   * - Top, closure-4 base
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Failing ends
     - Hold at FF, func / shift / capture (ps)
     - Cells changed
     - SLVT share
   * - before (round's own timing)
     - -6.22
     - -126.25
     - 54
     - +10.57 / +5.48 / +5.48
     -
     - 0%
   * - after (round's own timing)
     - +5.04
     - 0
     - 0
     - +10.57 / +5.48 / +5.48
     - 116 of 62,364 (0.19%)
     - 0.19%

``make eco-check-hrw_top`` (the sign-off command with ``--only`` placement, frozen, bench, parasitics, slack and
goals, on the revision's configuration) passed every item: setup +5.0 ps and hold +5.5 ps over every mode and
corner at 961.5 ps, frozen 7 of 7, goals 4 of 4 with a changed share of 0.186%. No whole sign-off run of the
revised levels has been made; the unchanged partitions meet the refusal of the frozen check described above.

The partitions' revised views (eco-3)
=====================================

The revised partitions' Liberty views were written from the SPEF that the round wrote, and the round extracted
with the layout tool's own extractor, which reads about 9% more wire capacitance than sign-off
(``runs/extraction.rst``). The lane's views at the revision then differed from its base views in about 100,000
lines, although its layout was the base's byte for byte. The round now extracts with the open extractor in a
session of its own, as the base flow does (commit 3c3926b). Run again on the closure-4 layouts at that commit
(``ECO_DIR`` in a folder of its own, four threads), both partitions' views at the revision equal their base
views line for line, date aside, as they should, since a timing model does not depend on the period. The top's
round with those views gave the same figures and the same 116 swaps as eco-top-2 (setup -6.22 to +5.04 ps,
hold +10.57 / +5.48 / +5.48 ps), so the old views had not changed its result.

On the same revised layouts the project's own checks for the revision (``make revision-flat-timing``,
``revision-scan-flush-hrw_top`` and ``revision-physical-checks-hrw_top``, commit 0ec17fe) passed: flat timing
at the revision's constraints in every mode at SS and FF, functional setup +4.7 ps and hold +10.5 ps, shift and capture hold +5.5 ps;
the top's 23 chains flush through the partitions with its 116 SLVT cells; physical checks 7 passed with an SLVT
share of 0.19%. ``make eco-count-LEVEL`` gives 116 resized of 62,364 (0.19%) at the top and 0 of 37,031 and of
17,383 in the partitions, whose DEFs equal the base's.

Whole sign-off runs of the revision (revision-signoff-1)
========================================================

The revised layouts of eco-3 were signed off whole with their own configurations (``signoff/LEVEL_eco.toml``) and
``--record``, on the working tree of commit 6c276ac. Each configuration now takes a design file at the revision's
clock (``make eco-LEVEL`` writes it from the base's), so the bench runs ``core_clk`` at 0.9615 ns and the
throughput and the power workload are the revision's. The partitions ran whole (seven and five jobs). The top
ran in two parts with eight jobs: 30 checks first (drc took 97 minutes), then levels, power and IR once the
partitions' runs were in ``build/signoff``, since the top counts each partition with its own run's power.

.. list-table::
   :header-rows: 1

   * - Level at 961.5 ps
     - Verdict
     - Setup at SS, hold at FF (ps)
     - Power (mW)
     - IR drop
     - Lane throughput
   * - ``hrw_lane``
     - SIGNOFF OPEN: 27 passed, frozen and goals open
     - +25.2, +10.5
     - 26.49
     - 0.50%
     - 209.8 Gb/s
   * - ``hrw_rules``
     - SIGNOFF OPEN: 27 passed, frozen and goals open
     - +26.5, +12.0
     - 48.94
     - 0.50%
     - 209.8 Gb/s
   * - ``hrw_top``
     - 29 passed; levels open
     - +5.0, +5.5
     - 166.55 with the partitions' runs
     - 0.77%
     - 209.8 Gb/s

The top's first part passed every check that it ran, drc and lvs among them, so the kit's deck has now seen the
116 SLVT cells and their fill beside the LVT cells. Its frozen check passed 7 of 7 and its goals 4 of 4 (changed
share 0.186%, period 0.9615 ns). The partitions' runs are open only on the frozen check's refusal to compare a
layout with itself, and on the changed-share goal that needs the frozen check's counts (``signoff/pending``, rows
that start with ``tool:``). ``make eco-count-LEVEL`` stands in for both: each partition's revised DEF is the base's
byte for byte. The top's levels check then reads both partitions' runs as open and leaves the top open too, so
no level of the revision is signed off. The bench's throughput at 0.9615 ns is 209.8 Gb/s for the least lane,
against 203.5 Gb/s at 1.0 ns; it is not 1.04 times that figure because ``hclk`` and the bench's own traffic keep
their timing.

Rounds on the closure-5 base (eco-4)
====================================

The closure-5 top leaves hold to the repairs on extracted wires (``runs/closure.rst``), and its setup at 1.0 GHz
rose from +13.0 to +57.6 ps. ``make eco-hrw_top`` (which makes the partitions' rounds first) ran on it in the
build folder of closure-5, four threads, on the working tree of commit 64b7e72. The partitions' rounds and views
are as in eco-3. The top's margins run (the sign-off command's parasitics and slack at the revision's
constraints) read +38.3 ps of setup at SS and +9.1 ps of hold, and the round's own timing:

.. code-block:: text

   before_setup_wns_ps 38.85      before_hold_wns_ps_func 10.15   shift 9.63   capture 9.63
   failing_ends_at_target 0       swaps 0

So no level needs a change at 961.5 ps: every round wrote its base layout back, and the revision's layouts are the
base layouts byte for byte at all three levels. The 116 SLVT swaps of eco-3 are gone with the hold cells that had
slowed the ``egr*_tready`` paths. The sign-off command's frozen check refuses to compare a layout with itself at
the top too (``frozen.start is the final layout itself``), so ``hrw_top_eco`` has the same two ``tool:`` rows in
``signoff/pending`` as the partitions, and ``make eco-count-hrw_top`` stands in (0 cells changed, DEF identical).
The top's revision figures recorded for the sign-off command's record check (``--only
placement,routing,power,parasitics,slack --record``, then ``--only power --record`` with the partitions'
revision runs in place): setup +38.3 ps, hold +9.1 ps, cell area 7,109.8 um2.
