==========================================
First full pass: routing and sign-off
==========================================

Every level was taken from placement to a routed, filled database and GDS with ``make final-LEVEL`` (the top
with ``make final-hrw_top``, which builds the partitions' views first), and the sign-off command was run whole on
each level. All runs are in ``build/pnr`` at four threads. The partitions' timing views are now written from the
routed database with its extracted wires and built tree, one corner in each session, so the top balances its
tree against each partition's insertion delay (lane 287 ps at the slow corner, rule partition 320 ps).

Lane
====

The first whole sign-off run of the lane failed four checks. Each was mended and the run repeated:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Report line
     - Cause and fix
   * - structure
     - ``unread_input: 49 unread inputs not listed ... rs_rule[0], rs_rule[10] ...``
     - The lane keeps only the action and lengths of the rule word. The other bits are listed under
       ``[[allow]]`` with that reason.
   * - rtl
     - ``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``
     - The check's reader keeps an unpacked array written on one clock gate per entry as a memory, which it
       cannot map. The receive buffer, the descriptor queue and the egress buffer now hold their entries in
       packed arrays (two rounds: the egress buffer's struct array was found only by the second run).
   * - gatesim
     - ``Assertion failed ... hrw_top_egress: push into a full buffer`` at 1 ns, in all 96 runs
     - Gate-level runs start every register from random values or all ones, so the design's own
       assertions fired before any reset. The bench now turns assertions on once the first resets have acted.
   * - record
     - ``runs/signoff.csv has no row for hrw_lane``
     - Runs since then record their figures (``--record``).

The routed-layout ECO stage raised the lane's hold from +3.8 ps to +7.3 ps at the fast corner; flat timing
had shown that hold inside a partition reads a few ps worse at the top.

With these fixes the lane (run lane-final-2, commit 0a9608a) passes sign-off whole: SIGNOFF PASS, 27 checks.
Setup +47.1 ps at SS, hold +7.0 ps at FF, port skew 35.5 ps, clock slew 36.2 ps, 25.8 mW, IR drop 0.49%
(``runs/signoff/hrw_lane.txt``).

Rule partition
==============

The first whole run passed 25 checks and failed two:

* ``electrical port_buffers: 1 ports meet logic with no buffer or pad between: tbl_valid``. Timing-driven
  global placement had taken the port buffer out again. The resize stage now gives any input that meets logic
  a new buffer, which later repairs keep. Only ``tbl_valid`` needed one.
* ``clocks port_skew/func/SS/core_clk: 0.058466 ns (at most 0.05), u_return.rs_string[75]$_DFF_P_/CLK at
  0.332, mean 0.2736; 128 of 2441 port registers over``. The clock path of that register showed a level-3 tree
  buffer driving 113.4 fF: the eight RAM clock pins, hung on trunk nets after the tree, loaded it, and the
  registers below it came up to 80 ps late (response registers from 277 to 358 ps). Each RAM is now clocked
  through a buffer of its own at the trunk's driver (``RAM_CLOCK_BUFFER``). The response registers then lie
  between 269 and 284 ps, against a mean of 279 ps.

With both fixes the rule partition (run rules-final-2, commit 6fe3492) passes sign-off whole: SIGNOFF PASS, 27
checks. Setup +38.0 ps at SS, hold +4.4 ps at FF, port skew 20.5 ps, clock slew 39.5 ps, 47.9 mW, IR drop 0.49%
(``runs/signoff/hrw_rules.txt``). Setup after routing rose from +21.7 to +36.6 ps, and the partition holds 18,346
cells instead of 19,585, since fewer RAM inputs needed hold buffers.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - What was seen
     - Cause
     - Fix
   * - top-route-1
     - Detailed routing ended with two shorts, extraction refused the layout (RCX-0577), and the stage failed
       and lost its 38 minutes of routing.
     - The router's last pass left two M2 shorts.
     - The routing stage keeps its database when markers are left, and the repair stage routes on from it.
   * - top-route-2
     - Routed clean, setup -10.0 ps. Flat timing: shift and capture hold -386 ps, ``u_ahb_regs`` to
       ``u_cdc_table.dst_word``.
     - The test modes clock ``hclk`` and ``core_clk`` from one tester clock. The ``core_clk`` registers arrived
       at about 601 ps, the ``hclk`` registers at 164 ps.
     - Buffers at ``hclk``'s root until its registers' mean arrival meets ``core_clk``'s (20 BUFx4).
   * - top-route-3
     - Setup -39.7 ps after routing, ``ing1_hdr_tuser[0]`` into the west steering fence. The ECO stage undid
       every round.
     - With ``scan_en`` left free, the ECO timed ``scan_en`` itself as data into every scan flop (setup -457.8
       ps) and judged each round on it.
     - The ECO runs twice, with ``scan_en`` held at 0 and then at 1. Setup then +7.4 ps, hold +6.0 ps.
   * - top-route-3
     - Sign-off's slack check: hold in shift and capture -77.7 ps at SS, -51.1 ps at FF, 283 and 534
       endpoints, ``core_busy`` to ``u_core_busy_sync.stage1`` and ``u_cdc_table.response_held`` to
       ``u_ahb_regs.read_data``. Electrical passed.
     - Equal mean arrivals still leave paths between the two trees up to 60 ps apart, and derates count the
       whole of both trees, since they share no path.
     - A stage after the ECO repairs hold with the capture constraints.
   * - top-route-4
     - That stage, with both corners loaded, left capture hold at -101.4 ps at the slow corner.
     - It buffered 307 endpoints, but not the slow corner's. ``hclk`` had also been matched to all
       ``core_clk`` registers, and came 156 ps after the handshake registers in the north strip.
     - The stage runs at the slow and then the fast corner, each in a session of its own, and ``hclk`` is
       matched to the ``core_clk`` registers of the two handshake words.
   * - top-route-5
     - Setup +6.9 ps, hold +6.1 ps (functional constraints, both corners); capture hold at the slow corner
       from -108.6 to +12.6 ps, and at the fast corner to +5.4 ps. Sign-off's slack check: six shift and
       capture hold ends miss by 0.4 ps at FF, ``u_ahb_regs.table_string[127]`` to
       ``u_cdc_table.dst_word[127]``.
     - The stage aimed at 5 ps with its own extraction.
     - The test-mode hold stage keeps 10 ps.
   * - top-route-6
     - Setup +7.7 ps, hold +10.1 ps (functional constraints); sign-off's slack and electrical checks pass, 72
       of 72 and 19 of 19 items. CI's four-state reset check with traffic: ``egr0_tlast``, first and error
       unknown from cycle 22 to 289 after release.
     - A pop that emptied the egress buffer loaded the marks from its second entry, which held no word yet.
     - The marks clear when the buffer empties (RTL, commit 9f9481c).
   * - top-route-7
     - Setup +6.4 ps, hold +10.1 ps (functional constraints), capture hold +10.1 ps at FF after the test-mode
       stage; 58,643 cells.
     -
     -

Sign-off of the top
-------------------

The whole run on top-route-7 (``signoff run signoff/hrw_top.toml -j 6 --record``, patience 3) passed lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, lvs, corners, parasitics, slack (72 of 72 items), clocks (24), electrical, sdc, constrained and
exceptions; drc passed as well (295 windows), with setup +12.4 ps and hold +1.8 ps as the worst over modes and corners. Its power and ir checks ended in an error, and its levels check failed: the partitions'
runs were being repeated at the same time, because the levels check had refused their earlier reports
(``changed since: rtl/hrw_top_egress.sv``, the egress fix that came after them). Once both partitions passed
again, levels, power and ir passed in a run of their own (``--only levels,power,ir``): the top's power is
162.6 mW with each partition counted at its own run's power, and its static IR drop 0.76% against 1.5%. A second
whole run, which would give one SIGNOFF PASS verdict, was started but did not finish within the session.

Global routing of top-route-5 finds 4,907 gcell edges over their adjusted capacity (by 6,852 tracks), none
over the raw capacity. By region (``scripts/congestion_regions.py`` on the repair stage's congestion report):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - Horizontal gcells
     - Vertical gcells
     - Most tracks over adjusted capacity
   * - West strip
     - 0
     - 0
     - 0
   * - East strip
     - 0
     - 4
     - 1
   * - North strip
     - 2,271
     - 25
     - 10
   * - Partitions and channels
     - 0
     - 6
     - 2

The side strips carry the steering crossover without overflow, as the design review asked (DR-11). The north
strip, which holds the register block, the handshake words and the counters, is crowded along its length, but
detailed routing ends with no marker there.

The project's own checks on top-route-7 with the partitions' final layouts: flat timing passes in every mode at
both corners (functional setup +8.6 ps at SS, hold +7.4 ps at FF; shift and capture hold +25.7 ps at SS and
+7.4 ps at FF; hold inside the partitions +7.4 ps as seen from the top), the scan flush passes every chain (23 of
23, through the partitions), channels are 4.30 to 6.02 um, and the equivalence checker proves each level's final
netlist equal to its RTL. The global route figures below are from top-route-5; top-route-7 was not counted by region.

RAM clocks and hold
===================

Each RAM is hung on a tree net that arrives about 60 ps before the registers' mean, so that the RAMs' 50 ps
hold is met mostly by skew. ``make physical-checks-LEVEL`` now counts the hold buffers in front of RAM inputs:
the lane has 490 of them on 422 of its 570 RAM input pins, the rule partition 1,375 on 439 of 1,352 pins. The
skew alone does not meet the hold of most lane RAM inputs, so this aim is only partly met; the paths behind those
buffers were not examined.

Not run, and open
=================

* Utilization of each partition alone after routing is 52.08% (lane) and 56.03% (rule partition) against 48%
  and 55% within one point. The outlines are sized from the placed cells (47.65% and 54.90% after placement),
  and the tree, hold buffers and repair add more than the specification's 25% allowance over the synthesized
  area: hold buffers on shift paths from one scan flop to the next are most of it.
* The flush's chain trace first took a clock inverter, which repair had put on rule chain 1, for a break. It now
  knows the cell. The flush has no timing, so shift hold rests on the timing checks.
* The physical checks' clock slew item is not applicable: no constraint file sets a clock-path transition
  limit. Sign-off's clocks check holds the kit's 60 ps.
