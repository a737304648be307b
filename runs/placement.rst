==============================
First placements of each level
==============================

Every level was synthesized with its wide storage behind clock gates, then floorplanned, given its macros, pins,
taps and power grid, swapped to scan flops, globally placed and stitched into chains. Timing is read at the slow
corner (SS 0.63 V 100 C) with the functional constraints, 5% derates, 30 ps of setup uncertainty and wire
parasitics estimated from placement. No clock tree is built yet, so clocks are ideal.

Lane and rule partition
=======================

Both met at their first placement (lane-place-1, rules-place-1 in the runs table, on the working tree of that
time) and again on commit 7d4e42a:

.. code-block:: text

   hrw_lane   cells 32988  flops 12439  utilization_pct 47.65  setup_wns_ps 30.9  setup_tns_ps 0.0
   hrw_rules  cells 15627  flops 3366   utilization_pct 54.99  setup_wns_ps 12.6  setup_tns_ps 0.0

The lane's worst path runs from ``out_tready`` (600 ps of port budget) through the egress credit count to
``u_edit.credits``, and the next ones to the egress output register's load enables. The rule partition's worst
paths start at its reset port and at the table port's clear state, and end at the bank grant's row registers.
In the first rule partition run the grant paths were 26 ps short (WNS -25.8 ps, TNS -337 ps); gating the
request buffers' storage took the enable multiplexers off the bank queues and the partition then met.

Top
===

The top's first placement missed by far: WNS -1216.9 ps, TNS -523.8 ns (top-place-1). The worst paths ran from
``u_steer_west.pending`` to the ingress steering flops ``head_hdr_other_lane``, through about 20 gate levels and a
chain of rebuffers with 100 to 150 ps of wire each:

.. code-block:: text

   u_steer_west.pending[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     88.0
   rebuffer6357/Y (BUFx6f_ASAP7_75t_L)                          150.1   377.1
   _32778_/Y (OR4x1_ASAP7_75t_L)                                316.0   799.3
   ...
   g_ingress[0].u_ingress.head_hdr_other_lane$_DFF_P_/D                  2158.8
   slack (VIOLATED)                                                      -1216.9

The placement picture showed why. The top's cells were spread over the partitions and channels, the steering
tables and pending flags sat in the north strip beside the register block, so every grant crossed 300 um or more,
the top's scan chains were stitched in row bands across the die, and one reset flop fed all three strips. Some
one-cycle paths crossed the die by design: steering reads from the north strip through a side strip and back,
the counter read multiplexer over 1,024 flops, steering write data and the lane event pulses.

The fixes went in over twelve runs, each read at placement (top-place-r1 to r17 in the runs table):

* a soft blockage over the partitions and channels, and fences that hold each side's steering tables beside its
  lanes' ingress pins and the counters and register handshake in the north strip (a hard blockage put the
  channels' taps under it, and the first fences without the logic that only feeds them made timing worse);
* lanes 1 and 3 given their stream pins in mirrored order, the partitions' scan ports beside the partitions, and
  the top's chains walked up the west strip, along the north strip and down the east strip;
* in the RTL, a reset copy for each strip, lane events registered beside their lanes, steering writes through one
  register stage with the outstanding-zero test in a flop of its own, copies of the steering words for reads,
  counter reads from a snapshot register, and counters as two 16-bit halves with a registered carry.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - top-place-1
     - as first written
     - -1216.9
     - -523.8
   * - top-place-r2
     - blockage and steering-table fences
     - -908.5
     - -41.9
   * - top-place-r4
     - pin order and chain order
     - -661.4
     - -20.7
   * - top-place-r8
     - RTL changes to the steering, counters and access
     - -233.1
     - -2.5
   * - top-place-r12
     - request word fenced with the access
     - +42.8
     - 0
   * - top-place-r17
     - fence positions settled
     - +35.5
     - 0

The same database rebuilt from commit 603579e (top-place-2) reads WNS +67.0 ps and TNS 0, with 34,523 cells
and a utilization of 86.52% of the top's core (the partitions count as macros there).

Runs r16 and r17 differ only by a 1 um fence shift and read +71.7 and +35.5 ps, so these paths carry about
40 ps of placement noise. The worst paths at r17 are ``ing3_hdr_tuser`` through the steering lookup to
``head_hdr_other_lane`` (the 40% port budget) and the steering write word from the register handshake to
``u_steer_east.write_data_q``, about 370 um in one cycle.

What is not checked yet
=======================

No clock tree, hold repair, routing or extraction has been run on these databases. The shift and capture
modes were not timed at placement. In those modes the crossing bound of 1 ns also covered the reset bypass from
``hresetn``, which missed by 3.3 ns behind its 4 ns port budget; the test-mode constraints now time the two tester
clocks as one, and that change has only been through the sign-off command's early check.
