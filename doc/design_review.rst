==========================
Serifos-HRW design review
==========================

The architecture plan was reviewed before the RTL, and a second review of the fixed plan looked again at the reset,
steering and throughput rules that the fixes had added. Each finding below came with a failing case, and each is
fixed in the design that the Serifos-HRW specification describes. The last column names the bench run, check or
flow run that covers it at the release commit 1877b05. Bench runs are named by their plusargs. The twelve runs of
the sign-off command's list passed in its bench check at every level in the release run release-9 (``make
signoff`` on a clean checkout of that commit), and again in four-state simulation in CI. The runs beyond that list
pass in ``make bench-extra`` and ``make bench-rl2``, which CI runs, and run bench-9 ran them on commit 480d909,
whose RTL the release commit carries.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lane's lookup waits in a busy bank while its later lookup goes to an idle bank. Both banks grant in the
       same cycle, the two responses meet at the lane's one response register, one is lost and the lane runs out
       of tags.
     - high
     - The four bank grants are one allocation per cycle: table port first, then lanes in rotating priority, at
       most ``RULE_LOOKUPS`` grants to a lane.
     - ``+test=contention``, with the assertions that every tag returns once
   * - DR-2
     - A reset of one clock domain leaves a handshake half toggled. A retried table write then completes OKAY
       without reaching the core, or the core runs a stale command after release.
     - high
     - Both halves of every handshake are cleared by either reset, each through a synchronizer in its own clock.
       Table and counter accesses end with ERROR while the core is in reset or clearing. Staging registers are
       locked while a request is outstanding.
     - ``+test=cdc_resets``, ``+test=resets``
   * - DR-3
     - A core reset in mid-message leaves trailing descriptors of the cut message in the queue, and every later
       message is edited with the previous one's fields.
     - high
     - The first item of a message is marked on both ingress streams and on egress. After a core reset each stream
       is dropped to its next mark, and a cut message is lost.
     - ``+test=resets``
   * - DR-4
     - A hashed, direct-mapped rule table cannot hold ordinary rule sets. A full set of 1,024 rules loses about a
       third to collisions.
     - high
     - The key {flow class, field ID} indexes the 1,024 rows directly, so every rule set loads. Strings are shared,
       64 per bank, and a load that exceeds them is reported as FULL.
     - ``+test=tables``
   * - DR-5
     - A steering change moves a flow to the other lane while its earlier message still waits in the old lane,
       and the flow leaves egress out of order.
     - medium
     - One table per ingress port, own lane at reset. A change applies at a message boundary once every message
       that the port sent has left egress.
     - ``+test=steering``
   * - DR-6
     - A rule and its string written in two operations are seen half updated by a lookup in between.
     - medium
     - A rule write carries its string, and both land in one grant slot of the bank.
     - ``+test=tables``, rewriting rules under lookups
   * - DR-7
     - Whole-message ping-pong buffers idle when long and short messages alternate: 24 words in 40 cycles, or
       154 Gb/s.
     - high
     - Cut-through edit from the first staged word, with words interleaved over the two byte RAMs.
     - ``+test=workload``
   * - DR-8
     - Every field written to and read from the single-port descriptor RAM caps a lane at half a field per cycle,
       or 160 Gb/s for 40-byte fields.
     - high
     - Descriptors go straight from the ingress queue to the fetch while it keeps up. Only a backlog is read from
       the RAM.
     - ``+test=workload`` with 30-byte fields, ``+test=backlog``
   * - DR-9
     - A two-entry buffer behind a ready that takes three edges to act overflows. Eight tags against a nine-cycle
       round trip allow 0.89 lookups per cycle.
     - high
     - Receive buffers of at least four entries with ready dropping at two free, 12 result entries with 4-bit
       tags, and the fetch moving to the next message at once.
     - ``+test=contention`` and ``+test=backlog`` with the overflow assertions, ``+test=short_messages``
   * - DR-10
     - The rule partition's macro column (271 um) is taller than the partition that two 130 um lanes allow.
     - high
     - A rule partition about 290 um tall and lanes about 141 um tall, with the widths set from the areas.
     - ``make check-floorplan-LEVEL`` on the placed rule partition of release-7 (release-9 builds it byte for
       byte) and, in CI, on the placed lane of the release commit, and the outlines in the specification (section
       Outlines)
   * - DR-11
     - The 700 crossover nets between the two lanes of a side must pass in the side strip, which has 580 usable
       tracks at 12 um.
     - high
     - Side strips of about 22 um, and the second lane of each side mirrored so that the ingress pin groups
       face each other.
     - The top's routing in release-9: no marker after detailed routing, and the sign-off command's routing, drc
       and lvs checks pass; the top is placed at a density of 0.42, which leaves room in the north strip for the
       last hold repair's cells (``runs/release.rst``). First seen in run top-route-5
   * - DR-12
     - A size rule on synthesized cells picks two lookups per lane, which places about 160,000 cells and fills
       78% of the rule partition with RAMs.
     - medium
     - One lookup per lane for this floorplan. Cells are counted at synthesis and placement, and the outlines carry
       25% for tree, hold buffers and repair.
     - Cell counts at synthesis, placement and routing (the specification, section Size; the record "Closure at
       1.0 GHz: hold and utilization", section Cell counts, with release-9's routed counts in the specification)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - After a core reset, one ingress stream has already passed the first item of a message that the other has
       not reached. Dropping each to its next mark then pairs message k's words with message k+1's descriptors.
     - high
     - A 2-bit message number on both streams. After a reset the stream that is one behind is dropped to its next
       mark until the numbers agree.
     - ``+test=resets``
   * - DR-14
     - A message without fields has no descriptor, so pairing by order joins its words with the next message's
       descriptors.
     - high
     - Such a message carries one null descriptor, which is neither looked up nor applied.
     - ``+test=actions``, ``+test=random +seed=1``, ``+test=random +seed=2``
   * - DR-15
     - A steering write that completes only when the new table applies holds the AHB bus for as long as an egress
       port is stalled.
     - medium
     - The write is stored as pending and ends OKAY as soon as the core has taken it, a handshake of a few
       ``hclk`` cycles whatever the stream ports do. STATUS shows the pending bit until the new table applies, and
       a second write to that port while pending ends with ERROR.
     - ``+test=steering``
   * - DR-16
     - A reset synchronizer whose output asserts asynchronously reaches synchronous-reset flops of a running domain
       inside their setup window, so some flops reset a cycle late.
     - high
     - Two plain stages after the two asynchronous ones, so the synchronized reset changes only at clock edges.
       They count in the minimum reset lengths.
     - ``+test=resets`` and ``+test=cdc_resets`` at the minimum length
   * - DR-17
     - After one egress stall, descriptor RAM writes and reads alternate, the fetch never catches up, and the lane
       stays at half a field per cycle.
     - high
     - Descriptor RAM reads have priority whenever the fetch can issue, so a backlog always clears.
     - ``+test=backlog``
   * - DR-18
     - With the even and odd word RAMs restarted at every message, one-word messages all land in the even RAM,
       where ingress writes and edit reads collide.
     - medium
     - The alternation continues across messages.
     - ``+test=short_messages``

Found in layout
===============

This change to the floorplan came after the reviews, from the first global route of the rule partition. It has not
been through a review of its own, but the rule partition on this floorplan has passed sign-off whole.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - With the rule partition's RAMs in one centre column, every response to the lanes and the table write bus
       cross each cut between the north and south port bands beside the column: about 2,500 nets against about
       2,000 tracks, and global routing fails at 55% utilization.
     - high
     - RAMs in bank rows at both ends, one string RAM inset in each port band and the middle rule RAMs on opposite
       sides, so that no cut is blocked over more than 16.7 um.
     - The rule partition's layout and its whole sign-off run in release-9 (SIGNOFF PASS, routing and drc
       among the checks); first seen in runs rules-fp-9 and rules-final-2

Review of the changed plan
==========================

The third review took three cases against the plan as changed since the RTL freeze. Each was run on the frozen RTL
with the test named in the last column. DR-21 failed there and is fixed in the RTL. Its run stays outside the sign-off
command's list of twelve bench runs, which is full, and runs in CI through ``make bench-extra``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - A parser sends a field's descriptor only once the word holding the field's last byte has been accepted. With
       a request line of 80 bytes, which ends in word 2, the port's word skid takes words 0 and 1 and drops ready,
       the steering waits for descriptor 0 to start the message, and the parser waits for word 2. The interface
       let descriptors trail their words by any amount.
     - high
     - The design is not changed. The interface now asks that each stream be offered without waiting for a
       transfer on the other, and states that the block takes at most two items of a message on one stream
       before the first item of that message on the other. In the held starts, 41 of 48 (seed 1) and 42 of 48
       (seed 2) stalled at two items and the rest were taken whole. A scratch copy of the bench whose trailing
       stream waits for a third item hangs port 0 with 2 of 7 words taken.
     - ``+test=random +seed=1`` and ``+seed=2``: message starts held on one stream in both orders, then every
       message checked against the model
   * - DR-21
     - Event 0 is pulsed by the lane when its last word enters the top's two-entry egress skid. With
       ``egr0_tready`` held at 0 the counter therefore counts messages that have not left the block, while the
       interface counts only messages whose last word is accepted on egress.
     - low
     - Fixed (commit 23e9745): event 0 is counted at the top from the handshake of ``egr{n}`` (valid, ready and
       TLAST), the strobe that already lowers the steering counts. On the RTL before the fix, event 0 of lane 0
       read 2 with no message out (core cycle 540) and 3 with one out (cycle 660), against 0 and 1. With the fix
       the run passes, and so do the twelve runs of the sign-off list.
     - ``+test=egress_events``, run by ``make bench-extra`` (CI, and run bench-7 on the checkout of release-7)
   * - DR-22
     - The documents gave the pipeline flop after the core reset synchronizer to the partitions only, so the
       top's ingress skid ready could rise one edge before the stated sixth edge and take a transfer on the sixth.
     - low
     - The case is wrong for the RTL: ``hrw_top`` has its own pipeline flop for the north strip and one for each
       side strip, so every core flop leaves reset on the fifth edge. The specification (Clocks, resets and
       modes; Resets, Minimum lengths) and the interface (Resets seen at the ports) now say so and give the last
       and first transfer of each port. Scratch copies of the RTL with the side strips on the synchronizer output,
       and with one synchronizer stage less, fail the run (first stream transfer on edge 6, first AHB address
       phase on edge 4).
     - ``+test=resets``: every stream port and the AHB port offer a transfer in every cycle around a core reset,
       an ``hresetn`` and both

Review of the four-message staging
==================================

The lane's staging was changed from two fixed slots to four staged messages in a word ring (the Serifos-HRW
specification, section Staging), to keep the Throughput table's rates with four busy lanes. The changed plan was
reviewed in the same way, with the requirements and the plan alone. None of the six findings needed a change to the
RTL, which already waits or carries the data that the cases ask for; five needed the plan's wording or figures put
right. The faulty copies named below were scratch copies of the RTL, built with the bench and not kept.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - A clear holds every lookup, so the edit waits at word 0 of a 64-word message, and a second 64-word message
       fills the ring. The plan let a third message take its first word at its start, into the place of the
       first message's word 0.
     - high
     - The RTL stores a word only into a free place, so the third message takes its record and its first word
       waits. The plan now says that a start takes its first items when a place and the descriptor path are free.
     - ``+test=staging``, ring full: each port takes 134 words of 8 messages while stalled; a copy whose ring never
       reports full fails it, and ``+test=backlog``
   * - DR-24
     - With the queue full and 256 descriptors waiting, a descriptor is written over the oldest unread one, since
       the plan tested the RAM's free place only on its second branch.
     - high
     - The RTL tests the free place for every write. The plan's sentence is rewritten.
     - ``+test=staging``, descriptor RAM full (335 to 363 descriptors taken while stalled); a copy that writes
       with 256 unread fails it, while ``+test=backlog`` and ``+test=random`` pass
   * - DR-25
     - The fetch runs two messages ahead, and the edit names messages only by slot parity, so the fields of the
       third staged message could be checked against the first message's fields.
     - high
     - The edit takes the fields of a message only while fewer than two earlier messages have all their fields
       and some steps still to come, so a third message's fields wait in the result buffer. The plan now says so.
     - ``+test=four_lanes`` and ``+test=short_messages``, where the fetch runs ahead, every output checked against
       the model
   * - DR-26
     - The plan gave the fetch no class for a lookup two messages ahead of the edit, and a class read by slot
       parity would give a later message the rules of the message in edit.
     - high
     - The RTL carries each descriptor's record number into the fetch's queue and reads the class from the record,
       which stays until the message's last step. The plan now says so.
     - ``+test=staging`` and ``+test=random``: a copy that reads the next record's class fails both
   * - DR-27
     - A cycle after a release the slot names the next-but-one message, so steps still in the pipeline that read
       the user word, the last byte count or the size flags by slot would send the wrong message's data.
     - medium
     - The steps carry the user word, the error bit and the last word's byte count from the planner, and event 6
       is taken from the record as it is freed. The plan now says so.
     - ``+test=malformed`` (size errors and event 6) and ``+test=staging`` (every length, cut headers)
   * - DR-28
     - The Throughput section still gave the two-slot figures: a short message every 8.5 to 9 cycles, a table of
       input rates, and the 11 of 12 cycles from a slot's release to the next message's first step.
     - medium
     - Rewritten from run bench-9 on the changed RTL: 200.0 and 184.6 Gb/s on every lane with four busy, at both
       values of ``RULE_LOOKUPS``, and 3.95 to 4.00 cycles a short message.
     - ``+test=four_lanes`` (``make bench-extra`` and ``make bench-rl2``), ``+test=short_messages``

