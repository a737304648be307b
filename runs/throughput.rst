==========
Throughput
==========

Two throughput faults were found in the RTL of release 1.0 (commit c593418), and both are measured by bench runs
that the testbench gained for them: dense_edits and four_lanes, in ``make bench-extra`` (four_lanes also in ``make
bench-rl2``). Runs bench-6 and bench-7 are ``make bench-extra`` on the clean checkouts of commits 0ec4b2d and 9d5fac1
that release-6 and release-7 build, with the same RTL and the same figures. Run bench-9 is ``make bench-extra``,
``make bench-rl2`` and the workload, short_messages and backlog runs on a clean checkout of commit 480d909, whose lane
stages four messages.

Dense edits
===========

With an edit ending in every word, a 47-word message took about 110 cycles against the step rules' 95. The edit
queue's four places each hold an edit from the field stage's push until a place is counted free, which was four
cycles after the last step that uses its text. A segment with an insertion takes two steps, so with one in every
word the four places were held by edits still in the step pipeline, the field stage could not push the next word's
edit, and the planner waited for it. The crossbar's select stage reads a step's text four cycles after the step is
issued, so a place counted free after three cycles is written at the edge that ends that read. Commit 4c38610 frees
it then.

.. list-table:: Cycles a message of dense_edits, one lane, 1.0 ns
   :header-rows: 1
   :widths: 46 18 18 18

   * - Headers
     - Step rules
     - c593418
     - 9d5fac1 (bench-7)
   * - 47 fields of 32 bytes, each replaced
     - 95
     - 109.5
     - 95.0
   * - 47 fields of 32 bytes, a 32-byte line after each
     - 95
     - 109.5
     - 95.0
   * - 47 fields of 32 bytes, an 8-byte line after each
     - 95
     - 109.5
     - 95.0
   * - 47 fields of 32 bytes, replaced and deleted in turn
     - 95
     - 106.0
     - 95.0
   * - 47 fields of 32 bytes, each deleted
     - 95
     - 94.2
     - 94.1
   * - 51 fields of 40 bytes (64 words), a 32-byte line after each
     - 116 (1.8 a word)
     - 128.0
     - 113.8 (1.78 a word)

The c593418 column is the same bench on the RTL before the change. Every output of the run is compared with the
reference model. With the place freed after two cycles instead (run mut-delay-2, a copy of 0ec4b2d's RTL), the
replaced-and-deleted case fails on wrong bytes, where the next edit's text overwrites one still to be read. The
three cases with one rule for every field pass there in 93 cycles, because the text written over is the same.
Commit e60b497 therefore adds a case of 32 and 8-byte lines in turn, which takes 95.0 cycles on the repaired RTL
and fails on the same copy with wrong inserted bytes (mut-delay-2, second run).

Four busy lanes
===============

.. list-table:: Least lane of four_lanes, Gb/s at 1.0 ns (bench-7)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Headers
     - Throughput table
     - One lane
     - Four lanes
   * - 300 bytes, one edit (seven fields)
     - 200
     - 200.0
     - 184.6 (lanes 184.6 to 186.9)
   * - 300 bytes, two edits (eight fields)
     - 185
     - 184.6
     - 168.7 (lanes 168.7 to 172.3)
   * - 100 and 1,500 bytes in turn, two edits each
     -
     - 209.8
     - 200.2 (lanes 200.2 to 205.8)

One lane meets the table. With every port sending, the lanes miss it, and the run is listed in ``signoff/pending``
(row ``bench_four_lanes``). We traced the loss in a copy of the testbench with monitors on the fetch, the planner and
the rule partition's request side (run four-lane-1, on commit 99e8c21, whose fetch and rule partition are those of
0ec4b2d at ``RULE_LOOKUPS`` 1):

* A lane holds two messages, so the fields of a message are looked up while the one before it is edited. From the
  last step of message N-1 to the planner's need of field 0 of message N+1 is 12 cycles for 300 bytes with one
  edit, and the path from the slot's release through the ingress, the lookup and the field stage takes 11 of them.
  Every field has about one cycle of slack.
* With four lanes, a lookup takes 7.7 cycles from issue to the response register on average, and 14 to 22 at most,
  against 7 alone. A port takes at most one grant per cycle and a lane issues its descriptors at one a cycle, so a
  lost grant delays the rest of the burst. In 3,000 cycles each port had about 400 cycles in which every bank it
  offered went to another port, and about 250 in which a younger lookup was granted while its oldest waited.
* The planner waited for fields 200 to 230 cycles in 3,000 on each lane.

Three attempts were made in that copy, each measured over 3,000 cycles after 600 of warm-up, seed 1, with the
edit rules' field IDs 0 to 7. None reached the table, and none is kept.

.. list-table:: Attempts (four-lane-1), Gb/s per lane
   :header-rows: 1
   :widths: 34 22 22 22

   * - Change
     - One edit, four lanes
     - Two edits, four lanes
     - Cells added
   * - none
     - 184.3 to 186.6
     - 171.6 to 173.9
     -
   * - 1: each port's oldest lookup granted first, then the greedy pass
     - 189.4 to 190.6
     - 175.6 to 178.4
     - rule partition +1,893 (+10% area), and a tag-age compare ahead of the one-pass allocation
   * - 2: a slot started again in the cycle of its release, and a direct descriptor issued as it arrives
     - 193.7 to 195.2
     - 180.0 to 180.8
     - lane +24, no flops, the ingress start logic ahead of the fetch's issue
   * - 3: 1 and 2, and the lane's response register removed
     - 199.1 to 200.0
     - 183.4 to 183.8
     - as 1, lane -277 flops, the result buffer writes behind the lane's input pins

One lane alone stayed at 200.0 and 184.5 Gb/s in every attempt, and the actions, random, contention and tables runs
passed on each. Idealized models of the same copy put an upper bound on these remedies: a perfect age-ordered
allocation alone gives about 191 Gb/s with one edit, each cycle of slack about 5 more, and three cycles of slack
with a perfect allocation 199.1 to 199.7 and 184.2 to 184.4 Gb/s. Meeting the table with four busy lanes therefore
needs a lane that looks further ahead than one message, which is more than a repair. The four-lane rows stay open.

Four staged messages
--------------------

Commit 480d909 lets the lane stage up to four messages instead of two. The words of all staged messages share the
two byte RAMs as one ring of 128 places, each staged message has a record (first place, words, last bytes, user word,
size flags), and the edit sees the two oldest as its two slots by parity, so the edit itself is unchanged. The
descriptor RAM became one ring of 256 places that takes no new descriptor when full, and each descriptor carries
its record's number into the fetch's queue, where the lookup takes the class from the record. The lane adds 229
synthesized cells (31,255, with 12,572 flops against 12,438). A run of 300-byte headers arrives in 10 cycles each
and is edited in 12 or 13, so the staged messages fill up and a message's descriptors reach the fetch about two
messages ahead of the edit.

.. list-table:: Least lane of four_lanes, Gb/s at 1.0 ns, four lanes busy
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Headers
     - Table
     - ``RULE_LOOKUPS`` 1, 552cb82
     - ``RULE_LOOKUPS`` 2, 552cb82
     - 480d909 (bench-9), both values
   * - 300 bytes, one edit
     - 200
     - 184.6
     - 193.4
     - 200.0 (every lane)
   * - 300 bytes, two edits
     - 185
     - 168.7
     - 179.5
     - 184.6 (every lane)
   * - 100 and 1,500 bytes in turn, two edits each
     -
     - 200.2
     -
     - 224.2 (224.8 at 2)

The 552cb82 column at ``RULE_LOOKUPS`` 2 is the four_lanes run that ``make bench-rl2`` now carries (commit 06124f7),
on the RTL before the change, where it fails on its rate checks. With one lane busy the rates are 200.0 and 184.6
before and after. The same checkout gives 224.9 to 227.2 Gb/s on the workload run (203.5 least lane in release-8)
and 3.95 to 4.00 cycles a short message (about 8.5 to 9 before). The workload and short_messages runs had to queue
more messages (160 and 400, commit 446cf2b), because their drivers ran dry inside the measurement window, which
their own check reported. While egress was stalled in the backlog run, each port took 3 messages, 134 words and 371
to 381 descriptors, so the descriptor RAM filled its 256 places and held the stream off, and the lanes recovered to
223.2 to 224.3 Gb/s.

Every other bench run passed on the changed RTL: the sign-off command's bench, coverage and mutants checks of the top
and the lane (``--only lock,design,bench,coverage,mutants``), ``make bench-extra``, ``make bench-rl2`` and ``make
bench-four-state``.

