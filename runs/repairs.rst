=========================
Repairs after release 1.0
=========================

Three faults of the release 1.0 RTL (commit c593418) are mended in the lane, and a fourth is listed as a miss.
Each has a bench run that fails on the old RTL. The runs were first made on commit 99e8c21, whose RTL is
c593418's, and then on the repaired RTL as runs bench-6 and bench-7 (``make bench-extra``) and bench-rl2-6 and bench-rl2-7 (``make
bench-rl2``) on the checkouts of commits 0ec4b2d and 9d5fac1 that release-6 and release-7 build, with the same
results. The throughput faults are described in ``runs/throughput.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Old RTL
     - Repaired RTL
   * - ``+test=framing``
     - fails: 48 mismatches and 48 protocol violations, every case with two or more deletions after a full last
       word ending in an extra word of TKEEP 0
     - passes (bench-7, and bench-rl2-7 at ``RULE_LOOKUPS`` 2)
   * - ``+test=lookup_order`` at ``RULE_LOOKUPS`` 2, seeds 1 to 3
     - fails: 144, 162 and 151 fields show an older version of the rule than a field issued before them on their
       lane
     - passes (bench-rl2-7)
   * - ``+test=lookup_order`` at ``RULE_LOOKUPS`` 1
     - passes
     - passes (bench-7)
   * - ``+test=dense_edits``
     - fails: 106.0 to 128.0 cycles a message against 95 and 116
     - passes (bench-7)
   * - ``+test=four_lanes``
     - fails: least lane 184.6 and 168.7 Gb/s against 200 and 184.6
     - fails the same, open (``signoff/pending``, row ``bench_four_lanes``)

Egress framing
==============

The crossbar holds a window word that fills exactly, so that a last step without bytes can still send it with
TLAST. Every deleted field in the last input word gives such a step. With two or more after the full word, the
first was not last and sent the held word without TLAST, and the last then sent an empty word with TLAST. Commit
9856811 keeps the word held through empty steps that are not last and returns their credits. The egress protocol
check of the testbench now also refuses a word of TKEEP 0 that is not the first of its message, so every run
checks this.

Lookup order at two lookups per lane
====================================

At ``RULE_LOOKUPS`` 2 the fetch sent a lookup on the second request set whenever the first was not ready. The rule
partition serves the two sets as separate requesters, so a later lookup on one set could be granted before an
earlier one to the same bank on the other, and a field could see an older rule than a field before it. Commit
8f7a264 sends every lookup to a bank on the set given by the bank's low bit. At ``RULE_LOOKUPS`` 1 the logic is the
same as before. The other bench runs are not run at ``RULE_LOOKUPS`` 2, because the testbench and the reference
model count string rows over four banks and that build has eight.
