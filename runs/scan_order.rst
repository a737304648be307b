=====================================
Scan order and hold buffers (trial)
=====================================

After routing, the lane holds 12,013 hold buffers (790 um2, 3.7 points of its utilization) and the top 20,649.
The chains are stitched by location after global placement, before the clock tree exists, so almost every step
from one scan flop to the next runs between two leaf nets of the tree. We wanted to know how much of the
partitions' utilization miss (``signoff/pending``, row ``routed_utilization``) comes from that, and tried a
reorder of the chains after the tree. The trial ran on a copy of the flow at commit c80357b; the flow as
committed does not contain it.

Diagnosis
=========

A probe in the lane's clock tree stage read the hold slack at every scan input (SI) after the tree was built and
before hold repair, with the functional constraints and ``scan_en`` at 1. Of 12,439 SI pins, 6,435 were below
the repair's 5 ps margin and 271 were below -10 ps (worst -46.0 ps). A typical step, at the slow corner:

.. code-block:: text

   Startpoint: u_fetch.entry_string[1494]$_DFF_P_   (leaf clkbuf_leaf_6__13022_, behind u_response_gate[5])
   Endpoint:   u_fetch.response_string[181]$_DFF_P_ (leaf clkbuf_leaf_164_core_clk)
      283.5   launch clock at CLK
      340.4   data arrival at SI (clock to QN 56.9)
      386.8   capture clock at CLK
     -24.1    clock reconvergence pessimism
      384.5   data required time
      -44.1   slack (VIOLATED)

The two flops are close together but on different branches, one behind a clock gate, so the step sees about 100
ps of skew and the on-chip variation of both branches. Within one leaf net the same step has about 14 ps of hold
slack at the fast corner (clock to QN 31.5 ps, hold time 7.0 ps, uncertainty 10 ps).

Trial
=====

After the tree (and the RAM clocks and root delays), each chain keeps its flops, its scan input and its scan
output, but takes its flops leaf net by leaf net: the leaf nets in the order of their flops' mean position along
the old chain, and the flops of one leaf net in their old order. The rule that no chain ends on a synchronizer's
first stage is applied again. In the lane, 764 of 12,435 steps then run between leaf nets, and 108 SI pins are
below the 5 ps margin.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Lane, stitched by location
     - Lane, reordered
     - Rule partition, stitched by location
     - Rule partition, reordered
   * - Hold buffers inserted at the tree stage
     - 9,800
     - 2,168
     - 1,730
     - 1,635
   * - Cells after routing
     - 46,248
     - 37,144
     - 18,346
     - 18,015
   * - Cell area after routing (um2)
     - 7,623.0
     - 7,058.4
     - 2,599.7
     - 2,573.5
   * - Utilization after routing (target 48% and 55% within one point)
     - 52.08%
     - 49.45%
     - 56.03%
     - 55.91%
   * - Sign-off setup / hold (ps)
     - +47.1 / +7.0
     - +40.8 / +5.2
     - +38.0 / +4.4
     - +56.6 / +9.1
   * - Hold buffers at RAM inputs
     - 490
     - 492
     - 1,375
     - 1,363

The rule partition's whole sign-off run on the reordered layout says SIGNOFF PASS (28 checks). The lane's passes
27 checks and fails only record, since its cell area and wire length moved more than 2% from
``runs/signoff.csv``, as a changed layout's do until they are recorded again. The lane's
utilization comes within 0.45 points of its band, but does not meet it. After the reorder the probe found
1,531 functional D pins below the margin, against 108 SI pins. The one path printed runs from an input port
into a flop behind a clock gate; the others were not examined.

The top, rebuilt on the reordered partitions with its own three chains reordered, has 54,687 cells after routing
instead of 58,643, and 16,878 hold buffers. Sign-off's slack check alone (``--only slack``) gave setup +1.3 ps
and hold -6.9 ps in the shift and capture modes at FF: 83 endpoints, all from the register block's table words
(``hclk``) into ``u_cdc_table.dst_word`` (``core_clk``). The test-mode hold stage had aimed at 10 ps on those
paths. The flow's timing read the worst one at +10.0 ps with its own extraction and at -6.9 ps with sign-off's
SPEF, so the two extractions differ by about 17 ps on these paths, whose launch and capture trees share no
buffer. The via resistances that sign-off sets before extraction did not change the flow's SPEF. In the same run
the fast test-mode stage sized a BUFx12f on an ingress path (``ing1_hdr_tuser[0]``) down to HB1xp67, which cost
20 ps of functional setup that the stage does not time. With the test-mode stages aiming at 25 ps instead of
10, sign-off's hold passed (+9.4 ps) and its setup fell to -8.3 ps, on three ends from ``egr0_tready`` to the
enables of egress clock gates, so the top does not close this way yet. The cause of those three misses was not
examined.

Decision
========

The reorder is kept out of this release: the top would have to be closed again and every level signed off once
more, and that does not fit before the release. It is the first change for the next layout pass, together with a
test-mode hold stage that allows for the difference between the two extractions and keeps functional setup. Not
run on the trial: the top's whole sign-off, the scan flush, equivalence and flat timing.
