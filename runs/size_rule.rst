=========================================
Cell counts and the lookup size parameter
=========================================

The plan keeps ``RULE_LOOKUPS`` at the value whose placed cell count comes nearest 114,000. We synthesized every
level at both values and placed each level at the build value.

Synthesis
=========

Counts from the synthesis script's summary (``build/syn/LEVEL/counts.txt``). The rows at 2 were made with a copy of
the package by ``make synth-rl2-LEVEL`` on the working tree before the clock gates went in, so they compare with the
first row of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - RULE_LOOKUPS
     - Cells
     - Flops
     - Cell area (um2)
   * - hrw_lane
     - before clock gates
     - 1
     - 47,711
     - 12,424
     - 7,032
   * - hrw_lane
     - before clock gates
     - 2
     - 47,893
     -
     -
   * - hrw_lane
     - 7d4e42a
     - 1
     - 30,629
     - 12,439
     - 5,565
   * - hrw_rules
     - before clock gates
     - 1
     - 13,483
     - 3,525
     - 1,990
   * - hrw_rules
     - before clock gates
     - 2
     - 38,313
     -
     -
   * - hrw_rules
     - 7d4e42a
     - 1
     - 12,194
     - 3,366
     - 1,839
   * - hrw_top (own logic)
     - before clock gates
     - 1
     - 37,130
     - 9,634
     -
   * - hrw_top (own logic)
     - before clock gates
     - 2
     - 37,231
     -
     -

At 2 the rule partition doubles its banks to 16 RAMs (28 in the block), and the lane gains its second port set.
The whole block at 1 synthesizes to about 4 x 47,700 + 13,500 + 37,100 = 241,400 cells before clock gates, and at
2 to about 267,100, so 1 is nearer the target at synthesis, and placement keeps that order (below).

Clock gates
===========

Most of the flops are wide storage (the lane's receive buffers, the fetch's 12-entry result buffer of rule and
string words, the egress FIFO, the top's skid buffers). Putting them behind ``hrw_clock_gate`` removed their enable
multiplexers: the lane fell from 47,711 to 30,508 cells and the top from 37,130 to 28,015, with the flop counts
unchanged.

First placement
===============

Counts after global placement, scan swap and stitching (taps not counted). The tree, hold repair on the RAM inputs
and routing repair will add to these.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Placed cells
     - Buffers added
     - Run
   * - hrw_lane
     - 7d4e42a
     - 32,988
     - 1,733
     - lane-place-2
   * - hrw_rules
     - 7d4e42a
     - 15,627
     - 2,807
     - rules-place-2

The block then holds 4 x 32,988 + 15,627 + the top's own cells, about 183,000 at the first placement, against the
statement of work's figure of about 114,000. The lane is the main difference: it has 12,400 flops against the
estimate of 8,300, mostly the result buffer (12 entries of 320 bits), the two four-entry receive buffers and the
edit pipeline's two-word window and eight-word egress buffer. The value 1 stays, since 2 adds about 26,000
synthesized cells and eight RAMs. The miss against 114,000 is open, in ``signoff/pending`` (row ``placed_cells``)
and in the README's targets.

Plan from the frozen RTL
========================

The statement of work's figure cannot be met without taking out function, so the specification's section Size
counts a plan from the units of the frozen RTL. The target stays the statement of work's. Two runs give the plan's
figures.

Run syn-units-1 is ``make THREADS=3 synth-units-LEVEL`` on a clean checkout of commit 71d9505. Each level is built
as in ``make synth-LEVEL`` and its cells are then grouped into the RTL's modules, so the totals equal the flat
runs: 30,629, 12,194 and 29,416 cells with 12,439, 3,366 and 10,076 flops, the same as ``make synth-LEVEL`` gave
on the same tree. The count stops with an error when the instances do not add up to the flat total, and it did so
on a copy of the lane's log with one module's table taken out (29,147 against 30,629 cells).

Run size-1 rebuilt every level with ``make THREADS=3 final-hrw_top`` in ``build/`` (18 minutes). The working tree
read by the flow was that of commit 71d9505, whose RTL, flow and constraints are those of c80357b. Its counts and
slow-corner figures after the final stage equal release-1's at every level, and ``make physical-checks-LEVEL``
gave release-1's utilization and RAM hold buffers for both partitions:

.. code-block:: text

   hrw_lane   cells 46248  setup_wns_ps 43.6  hold_wns_ps 7.4   utilization 52.08%  RAM hold buffers 490
   hrw_rules  cells 18346  setup_wns_ps 36.3  hold_wns_ps 5.4   utilization 56.03%  RAM hold buffers 1375
   hrw_top    cells 58643  setup_wns_ps 6.4   hold_wns_ps 10.1

Release-1 did not write its placed counts, so size-1's stand for them. ``make cell-kinds-LEVEL`` on size-1:

.. list-table::
   :header-rows: 1

   * - Cells
     - Lane, placed
     - Lane, final
     - Rule partition, placed
     - Rule partition, final
     - Top, placed
     - Top, final
   * - from synthesis
     - 30,580
     - 30,472
     - 12,176
     - 11,969
     - 29,413
     - 29,368
   * - port buffers
     - 965
     - 964
     - 1,957
     - 1,949
     - 2,774
     - 2,771
   * - scan-out buffers
     - 4
     - 4
     - 4
     - 4
     - 3
     - 3
   * - repair
     - 1,493
     - 2,068
     - 1,593
     - 1,917
     - 2,337
     - 5,187
   * - clock tree
     -
     - 727
     -
     - 175
     -
     - 665
   * - hold buffers
     -
     - 12,013
     -
     - 2,332
     -
     - 20,649
   * - all
     - 33,042
     - 46,248
     - 15,730
     - 18,346
     - 34,527
     - 58,643

The top places at 34,527 cells on the frozen RTL. The figure of 34,559 used until now was top-place-3 on e840cd4,
before the egress fix, so size-1's block count is 182,425 rather than 182,457. The plan is set from these counts
with a tolerance of 1% per level. The lane's repairs after release 1.0 set its plan again at 33,424 (the
specification, section Size), and the top's at 35,015 once its placement density fell from 0.60 to 0.42 (run
top-8, commit 6f84a9c; 1.4% more placed cells). The release-8 layouts keep to the plan with 184,491 placed cells,
which is the open miss against 114,000 above. The count after routing is not planned, and the utilization miss
that it causes stays open too.

Not run on size-1: the sign-off command (other than its size and design checks on each level, which pass),
equivalence, the scan flush and flat timing. The statement of work gives no split by unit, so the specification's
shares compare each unit with its whole level's estimate.
