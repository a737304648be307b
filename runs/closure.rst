========================================
Closure at 1.0 GHz: hold and utilization
========================================

The release run (release-1, commit c80357b) passed the sign-off command at every level, but the layouts carried
12,013 hold buffers in each lane, 2,332 in the rule partition and 20,649 at the top, and both partitions missed
their utilization after routing (52.08% and 56.03% against 48% and 55% within one point). The top's test-mode
hold had passed only with a margin that covered a difference between the flow's extraction and sign-off's.
The runs below are ``make final-LEVEL`` in a build folder of their own on the commits named (``runs/README.rst``).

Hold buffers by class
=====================

``scripts/hold_buffers.tcl`` classes each hold buffer (instances named ``hold*``) by the pin at the end of its
chain of buffers: a scan input, a path from an input port, a RAM input, a D pin behind a clock gate or on a free
clock, a synchronizer (crossing), a partition pin at the top, or a logic gate (other).

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, release-1
     - Lane, closure-4
     - Rules, release-1
     - Rules, closure-3
     - Top, release-1
     - Top, closure-4
   * - scan input
     - 9,761
     - 410
     - 372
     - 31
     - 3,192
     - 336
   * - input port
     - 1,003
     - 1,205
     - 604
     - 578
     - 3,596
     - 4,068
   * - RAM input
     - 603
     - 472
     - 1,264
     - 619
     -
     -
   * - D behind clock gate
     - 105
     - 71
     - 22
     - 42
     - 4,684
     - 6,070
   * - D, free clock
     - 262
     - 367
     - 3
     - 13
     - 156
     - 332
   * - crossing
     -
     -
     -
     -
     - 433
     - 1,202
   * - partition pins and output ports
     -
     -
     -
     -
     - 7,988
     - 9,569
   * - logic gate (other) and mixed
     - 279
     - 448
     - 67
     - 60
     - 600
     - 3,072
   * - total
     - 12,013
     - 2,973
     - 2,332
     - 1,343
     - 20,649
     - 24,649

The rule partition of closure-3 is the layout of closure-4 too: rebuilt from the closure-4 commit, its DEF is the
same file.

Scan inputs. The chains were stitched by location after global placement, before the tree existed, so nearly
every step from one scan flop to the next ran between two leaf nets (``runs/scan_order.rst``). The flow now
reorders every chain leaf net by leaf net right after the tree (``flow/scan_reorder.tcl``, at every level and on the
top's own chains), keeping each chain's flops and ends and the rule that no chain ends on a synchronizer's first
stage. In the lane 764 of 12,435 steps still cross between leaf nets, and the scan-input hold buffers fell from
9,761 to 410. The scan flush passes on every chain of the partitions of closure-3.

RAM inputs. Each RAM clock pin hangs on a tree net earlier than the flops' mean arrival. At 60 ps, 422 of the
lane's 570 RAM input pins still needed buffers; at 90 ps the lane's count fell to 338 (lane-util-3) and the rule
partition's from 1,249 to 619 (closure-3). Hung straight on the earlier trunk nets, the lane's three RAM clock pins
then loaded them, and the port registers below came up to 62.7 ps after the mean at sign-off, over the 50 ps limit
(235 of 2,328 port registers, closure-3). The rule partition had met the same fault before and drives each RAM clock
through a buffer of its own; the lane now does too (closure-4, port skew 11.6 ps at sign-off, 472 RAM input
buffers).

Input ports. The partition port budgets give 0 ps of minimum input delay from the mean clock arrival, and a port
register clocked after the mean needs the difference, its hold time and the hold uncertainty in buffers. This is
now the lane's largest class. The sign-off command holds port registers within 50 ps of the mean, which leaves
this class as it is; it stays open.

The top. Its classes grew from release-1 to closure-4 in every class but the scan inputs. They follow the
partitions' timing views: the top held 23,746 with the closure-1 views, 31,896 with those of closure-3 and
24,649 with those of closure-4. We traced them on the closure-4 build (run hold-trace-1) by timing the stage
databases at the fast corner with the hold buffers taken out in memory, each stage on the parasitics that its
repair read, and joining each final hold buffer to the first timing in which its endpoint failed. No layout was
changed. The clock tree stage inserts 8,985, the global route stage 11,899 and the last repair 3,784.

* The top's registers sit 330 to 405 ps down the tree at FF, and the clock derates put about 45 ps between a
  register's early and late arrival. Reconvergence credit takes that back only on a shared clock path, so it
  stays on paths from input ports (the budget counts from a reference register), from the partitions (their
  branch leaves near the root) and between ``core_clk`` and ``hclk`` in the test modes. With the clock derates
  at 1.0 the tree stage's hold deficit falls from 161.8 to 32.4 ns.
* Input ports (4,068, and 2,549 more counted behind clock gates): 2,755 of the 3,099 failing endpoints are the
  ingress skid data registers, with a median slack of -36.8 ps before repair (46 ps of skew, of which about
  1 ps is the tree's own). Clocking that group 40 to 50 ps early would cut its deficit by 80 to 93%; it has
  295 ps of setup from the ports and 110 ps out of it.
* Partition outputs (7,324): the partitions' registers run 13 to 18 ps ahead of the top's at FF with 9 ps of
  credit (median -2.1 ps, 1,139 endpoints below zero). The views are derated once, as they should be (the
  lane's own timing with its derates off gives the view's 148.2 and 189.8 ps). A 10 to 20 ps later clock at
  the partitions' pins (11 ps at ``u_lane2``, whose inputs hold 21.2 ps) would take the class from 1,949 to
  563 endpoints.
* The global route stage reads the tree on the router's estimate, on which ``core_clk``'s registers arrive
  79.2 ps later than on the final extraction with 19.7 ps of spread. On the extraction only 154 of the 4,128
  of its cells that were measured are still needed, and the endpoints that it repaired end with 31.6 to 57.8 ps
  of median hold slack against the 10 ps aimed at. Leaving hold to the last repair, which reads the sign-off
  extraction, or timing the clock nets there on parasitics that agree with it, would save about 11,500.
* D behind clock gate (6,070) is mostly the classes above passing a logic gate: gated registers are clocked
  3 to 12 ps before free ones, and only 125 buffers sit on register-to-register paths into them. A skew bound
  between gated and free branches would save little.
* The test-mode crossings (1,202) and gated paths into ``u_ahb_regs.read_data`` (1,577) come from two test
  clocks without a shared path, with ``hclk`` 18.6 ps later on the extraction than the placement estimate that
  sized its root delay. A shared test clock path would bound their deficit at 3.6 ns instead of 16.3 ns; it is
  an RTL and test change.
* The egress registers are not clocked early (559.0 ps against a mean of 557.9 ps at SS); the worst setup path
  (``egr1_tready`` into an egress entry) has 76 ps of early and late spread and 15 ps of skew.

These reductions are estimated from slack lists, not built and timed; hold at SS and the scan-input class were
not examined. The fixes change the top's layout, which the release run and the revision take as their base,
so none is applied yet and the class is listed as open.

The top without hold repair at global route (closure-5)
=======================================================

Of the fixes estimated above, the one that changes no constraint, clock or RTL was made first: the top's global
route stage no longer repairs hold (``GRT_REPAIR_HOLD = 0`` in the top's settings; ``flow/global_route.tcl``
still repairs setup and limits there), so hold after the tree is left to the routed repair and to the last repair,
which reads the sign-off extraction. The run (closure-5) rebuilt the top from its global route stage on a copy of
commit 9178d01 with that change, which commit 64b7e72 makes, against the closure-4 partitions, whose layouts the
changed stage script rebuilt byte for byte. The top then took 13 minutes from global route to its final stage.

.. code-block:: text

   stage                         closure-4                       closure-5
   5_1 global route, hold cells  11,705 (+194 inside setup)      0 (+194 inside setup)
   5_4 routed repair             1 hold cell                     44 hold cells
   5_5 last repair               3,783 hold cells                4,562 hold cells
   after 5_5 (the last repair's report, on the sign-off extraction)
     func SS setup / FF hold     +13.2 / +10.6 ps                +59.0 / +10.2 ps
     shift, capture FF hold      +5.5 ps                         +9.6 ps

Hold buffers by class at the top (``scripts/hold_buffers.tcl`` on each final layout):

.. list-table::
   :header-rows: 1

   * - Class
     - Top, closure-4
     - Top, closure-5
   * - scan input
     - 336
     - 263
   * - input port
     - 4,068
     - 3,462
   * - D behind clock gate
     - 6,070
     - 4,879
   * - D, free clock
     - 332
     - 148
   * - crossing
     - 1,202
     - 1,199
   * - partition pins and output ports
     - 9,569
     - 3,299
   * - logic gate (other) and mixed
     - 3,072
     - 516
   * - total
     - 24,649
     - 13,766

The partition-pin class fell to a third and the logic-gate class to a sixth, as the trace had put them on the
global route stage's clock estimate. The input-port, clock-gate and crossing classes, which the trace put on the
clock derates' early and late spread where launch and capture share no clock path, are as they were; they stay
open. One correction to the trace's estimate for the input ports: the port budgets count from the mean arrival
of all the clock's registers (the sign-off command's ``at_mean_arrival``), and the ingress registers are 2,780 of
the top's 10,072 registers of both clocks (about 30% of ``core_clk``'s, counted from the netlist), so a group clocked 40 ps early would pull that mean about 11 ps with it and gain about 29 ps,
not 40, against the median deficit of 36.8 ps. The fix needs the ingress registers on a tree of their own, hung
from an earlier trunk net, which the flow does not build yet. The sign-off command on the closure-5 top (``--only placement,routing,power,parasitics,slack --record``):

.. code-block:: text

   PASS  slack        72 of 72 items passed
   figures: cell_area_um2=7109.8 wire_length_um=4.8125e+05 power_mw=162.16 period_ns=1
            setup_slack_ns=0.057588 hold_slack_ns=0.009115

Against closure-4: setup +13.0 to +57.6 ps, hold +5.5 to +9.1 ps, cell area 7,936 to 7,110 um2 (-10.4%), wire
length 500,529 to 481,252 um, power 162.57 to 162.16 mW. Timed at the revision's 961.5 ps the top now has
+38.3 ps of setup at SS (sign-off's parasitics, ``make eco-hrw_top``'s margins run), so its ECO round finds no
end to work on and writes the base layout back, as the partitions' rounds do (``runs/revision_eco.rst``).

Lane: hold left to the repairs on extracted wires (lane-util-4)
===============================================================

The same idea was tried on the lane, with the clock tree stage's hold repair left out as well, since the lane's
global route stage had added only 287 hold cells: hold then fell to the routed repair (1,682 cells) and the last
repair (1,178 cells and about 1,100 resized). It ran on a copy of 9178d01 with the change, in a build folder of
its own. The result was worse on every count: 3,347 hold buffers (closure-4: 2,973), utilization 49.52% (49.41%),
and hold at FF +4.5 ps in the flow's own report of the last repair, so the lane's placement-time estimate was not
pessimistic the way the top's global route estimate was. The change was not kept. This is the fourth attempt on
the lane's band; it stays in ``signoff/pending``.

Test-mode hold and the extraction
=================================

The flow's parasitics now come from OpenROAD's extractor, whose SPEF equals sign-off's (``runs/extraction.rst``).
The top's former test-mode stages (capture constraints, one corner a session, 10 ps of margin) are replaced by a
last repair at every level (``flow/last_hold.tcl``). It loads func, shift and capture at the slow and fast corners
in one session on those parasitics, mends slew and capacitance, and repairs hold. ``repair_timing -hold`` keeps no
change that takes any mode's setup below the 5 ps margin, functional setup at the slow corner included, so the
case of the scan order trial cannot recur: there the fast-corner test-mode stage sized a BUFx12f on
``ing1_hdr_tuser[0]`` down to HB1xp67 (-20 ps of functional setup) and buffered the ``egr0_tready`` paths into the
egress clock-gate enables (-8.3 ps), because it saw neither the slow corner nor the functional mode.

Top, closure-1 (commit af95a8a), from the last repair's own report:

.. code-block:: text

   before func     slow  setup_wns_ps     15.1  hold_wns_ps    25.2
   before func     fast  setup_wns_ps    216.2  hold_wns_ps     6.2
   before capture  slow  setup_wns_ps   4408.5  hold_wns_ps   -78.9  hold_tns_ps -16239.2
   before capture  fast  setup_wns_ps   5011.9  hold_wns_ps   -52.0  hold_tns_ps -11597.0
   Found 595 endpoints with hold violations. Resized 542 instances. Inserted 4866 hold buffers.
   after  func     slow  setup_wns_ps     13.8  hold_wns_ps    32.5
   after  capture  slow  setup_wns_ps   4060.7  hold_wns_ps    32.5
   after  capture  fast  setup_wns_ps   4842.3  hold_wns_ps    10.0

Sign-off on that layout (``--only slack,electrical,clocks``) passed all 72 slack items, the test modes included,
and failed electrical on one net: ``u_rules/tbl_status[0]`` at 322.3 ps of slew against 320 at the slow corner.
The last repair then got ``repair_design`` on the sign-off extraction (closure-2), which could not mend it: the
rule partition's output buffer stood 147 um from its pin, inside the partition. Each partition's constraints now
hold its outputs to the 320 ps limit that the top applies to the partition's pins (closure-3). That cost the rule
partition 157 cells (56.02%, over its band), which its RAM clock advance and the repairs without narrow padding
won back (55.65%).

In closure-3 the top's last repair added 7,400 hold buffers, and its detailed route left 13 markers after 64
iterations. The router now goes on from its standing wires while markers remain, twice at most.

Lane utilization, attempts
==========================

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells after routing
     - Utilization
     - Setup (ps, flow)
     - Hold (ps, flow)
   * - closure-1
     - scan reorder, sign-off extraction, last repair in every mode
     - 37,270
     - 49.48%
     - +40.2
     - +10.8
   * - lane-util-1
     - repairs before the last aim just under 0 ps of hold, which leaves out the narrow padding
     - 36,999
     - 49.41%
     - +50.3
     - +10.4
   * - lane-util-2
     - as 1, setup margin 20 ps after the tree and area recovery in the routed repair
     - 36,970
     - 49.24%
     - +18.8
     - +8.9
   * - lane-util-3
     - as 1, RAM clocks 90 ps early and a skew bound of 10 ps
     - 36,965
     - 49.43%
     - +64.7
     - +8.1
   * - closure-4
     - as 3, outputs held to 320 ps of slew, a buffer for each RAM clock
     - 37,031
     - 49.41%
     - +34.8
     - +10.5

The band is 48% within one point, so 49.0% at most. Of the 7,050 um2 of cells, the 12,439 scan flops take
4,534 (64%), the logic 1,934, hold buffers 209, repair buffers 159, the clock tree 124 and port buffers 69; taps add
73. Attempt 2 bought 0.17 points with 31 ps of setup, which the 1.04 GHz revision needs, so it was not kept. The
miss stays in ``signoff/pending``: what limits it is the flops' area in an outline sized at placement (47.65%), and
the hold buffers on input port paths that the port budgets call for.

Cell counts
===========

The specification (section Size) plans each level's placed cells from the units of the frozen RTL and what
placement adds, within 1%. The placed column is from run closure-4 on commit 4cd1aa8 (``make cell-kinds-LEVEL``,
placed after scan stitching), which the later runs keep; the routed counts at the final stage are from release-4
(commit 7ef02df, the top of closure-5; the top had 62,364 in closure-4), whose layouts release-5 (c593418) rebuilt
unchanged, with release-1 (c80357b) for comparison.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 16 18

   * - Level
     - Statement of work
     - Plan, placed
     - Placed, closure-4
     - After routing, release-4
     - After routing, release-1
   * - ``hrw_lane``, each of four
     - 21,000
     - 33,042
     - 33,049
     - 37,031
     - 46,248
   * - ``hrw_rules``
     - 20,000
     - 15,730
     - 15,768
     - 17,383
     - 18,346
   * - ``hrw_top``, own cells
     - 10,000
     - 34,527
     - 34,614
     - 51,477
     - 58,643
   * - block
     - about 114,000
     - 182,425 within 1,820
     - 182,578
     - 216,984
     - 261,981
