==========================
Serifos-HRW specification
==========================

Serifos-HRW is the header edit stage of a layer-7 load balancer with four 200 GbE ports. The upstream parser
splits each HTTP/1.x request or response header into fields and sends the header bytes with one descriptor per
field. We look up a rule for each field, delete it, replace its value, or insert a new line before or after it,
and send the edited header on as a packed stream. Bodies bypass the block.

The block is built in ASAP7 with a 1.0 GHz core clock. It has three levels.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 12 40

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - lane partition
     - ``hrw_lane``
     - ``u_lane0`` to ``u_lane3``
     - 33,424 each
     - two ``fakeram7_64x256`` (message bytes), one ``fakeram7_256x32`` (descriptors)
   * - rule partition
     - ``hrw_rules``
     - ``u_rules``
     - 15,730
     - four ``fakeram_256x64`` (rules), four ``fakeram7_64x256`` (strings)
   * - top
     - ``hrw_top``
     -
     - 35,015 of its own
     - none

That is 184,441 placed cells and 20 SRAMs, as planned in `Size`_, against the statement of work's figure of
about 114,000 cells. The lane is hardened once and placed four times. The partitions take no parameter overrides,
so all sizes live in the package ``hrw_pkg``. The ports and registers are given in the Serifos-HRW interface
document, and this document refers to it for the bit layouts.


Size
====

The statement of work sets the block at about 114,000 placed cells, and estimates 21,000 for a lane, 20,000 for
the rule partition and 10,000 for the top's own logic. That figure is the target, and the block misses it.
``RULE_LOOKUPS`` 1 remains the value nearest it, and the frozen RTL (commit 9f9481c) synthesizes at that value to
164,126 cells, so the figure cannot be met without taking out function. We therefore plan each level from its
units and add what placement adds. The RTL reached this plan, and the miss against the statement of work is listed
among the open items.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 12 18 20

   * - Level
     - Statement of work
     - Synthesized cells
     - Flops
     - Added at placement
     - Planned placed cells
   * - ``hrw_lane``
     - 21,000
     - 31,026
     - 12,438
     - 2,398
     - 33,424 each
   * - ``hrw_rules``
     - 20,000
     - 12,194
     - 3,366
     - 3,536
     - 15,730
   * - ``hrw_top``, own cells
     - 10,000
     - 29,519
     - 10,076
     - 5,496
     - 35,015
   * - block
     - about 114,000
     - 165,817
     - 63,194
     - 18,624
     - 184,441

The synthesized counts of the rule partition are from ``make synth-units-LEVEL`` on commit 71d9505 (run
syn-units-1), which splits each level's synthesis by unit with the same totals as ``make synth-LEVEL``. The
lane's are from its synthesis and placement in release-6 (commit 0ec4b2d, with the repaired RTL), because the
repairs after release 1.0 (the crossbar's hold through empty steps and the edit queue's free delay) added 397 cells
to its synthesis and moved its placed count by more than 1%, which sets its plan again. The top's are from its
synthesis and placement in run top-8 (commit 6f84a9c), because its lower placement density (0.42 for 0.60) moved
its placed count by 1.4%, with 2,684 port buffers against 2,778 and 2,812 cells of placement repair against
2,321. What placement adds is measured, not estimated. It is taken from run size-1, a rebuild of every level from the frozen RTL and the release flow (commit
71d9505), counted with ``make cell-kinds-LEVEL``. Size-1 ends with the same cell counts and timing as the release
run (release-1) at every level. Placement puts a buffer on each port bit in use, except the clock and test ports,
and adds the repair of timing-driven placement:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells, run size-1
     - Lane
     - Rule partition
     - Top
   * - synthesized
     - 30,629
     - 12,194
     - 29,416
   * - port buffers
     - 965
     - 1,957
     - 2,774
   * - placement repair and scan-out buffers, net
     - 1,448
     - 1,579
     - 2,337
   * - placed
     - 33,042
     - 15,730
     - 34,527
   * - clock tree buffers
     - 727
     - 175
     - 665, with 19 root delay buffers of ``hclk``
   * - hold buffers (at RAM inputs)
     - 12,013 (490)
     - 2,332 (1,375)
     - 20,649
   * - repair after the tree, net
     - 466
     - 109
     - 2,802, mostly slew buffers on long wires
   * - after routing
     - 46,248
     - 18,346
     - 58,643

Run release-9 (commit 1877b05) placed 33,727 cells in each lane, 15,768 in the rule partition and 35,006 at the
top, 185,682 in all. The lane's four staged messages added 229 cells to its synthesis (31,255) and 303 to its
placed count, 0.9% of its plan, so the plan stands. Each level is within 1% of its plan, which is 330 cells for a lane, 160 for the rule
partition, 350 for the top and 1,840 for the block. Synthesis writes the same netlist for the same RTL, so only
the port buffers and the placement repair vary. On the same netlist and settings the largest change seen was 103
cells (0.7%), when the rule partition's RAMs were rearranged (rules-place-2 to rules-place-3). A change to the
RTL, the floorplan or the placement settings that moves a level by more than 1% sets the plan again.

The cells after routing are a measurement, not part of the plan. In run size-1 most of the growth was hold
buffers on scan shift paths, which were stitched by location before the clock tree was built. The flow now
reorders the chains after the tree, and the release layouts (run release-9) hold 37,646 cells in each lane,
17,383 in the rule partition and 54,423 at the top, 222,390 in all.

Many cells in every unit are inverters behind flops. The kit's LVT flop (``DFFHQNx1``) has only an inverted
output, and synthesis keeps each register with its source polarity so that sign-off and the equivalence check can
pair the registers by name. A flop that is read in its source polarity therefore drives an inverter, as 2,732
flops of the lane, 2,549 of the rule partition and 7,778 of the top do. The counts by unit group the cells after
optimization across unit borders, and a cell on a net between two units is counted at the level, in the rows
"between units" below. The share column gives each unit's cells as a part of its level's estimate, since the
statement gives no split by unit.

.. list-table:: Lane, 21,000 cells estimated (8,300 flops and 12,700 gates)
   :header-rows: 1
   :widths: 18 9 9 9 55

   * - Unit
     - Flops
     - Cells
     - Share
     - Reason
   * - ``hrw_lane_ingress``
     - 2,292
     - 4,044
     - 19%
     - Receive buffers of four entries on both streams (in_hdr 4 × 314 bits, in_desc 4 × 32), which every flopped
       boundary needs, the two one-word write buffers of the byte RAMs (512) and the read data register that
       bypasses a word still in its write buffer (256).
   * - ``hrw_lane_fetch``
     - 4,347
     - 7,206
     - 34%
     - The 12-entry result buffer holds each field's string word, rule fields, offset and length (12 × 298 bits,
       3,576 flops), since twelve entries cover the lookup round trip. The response port register (277) and the
       field register to the edit (283) hold a string word each, and the 12-way select in front of that register
       is much of the logic.
   * - ``hrw_lane_edit`` without the units below
     - 1,823
     - 6,931
     - 33%
     - The four-entry edit queue keeps each edit's text rotated to its split (4 × 256 bits) with its positions
       (209), and the field register keeps the formatted inserted text (256). The rotators and the step planner
       are the logic.
   * - ``hrw_lane_prefix``
     - 390
     - 1,482
     - 7%
     - Two pipeline stages of lane masks and prefix sums (e1 and e2).
   * - ``hrw_lane_xbar``
     - 1,065
     - 4,873
     - 23%
     - The read word (256), the five-stage compaction select (224), the packed step (287) and the window word
       (256), with the 32-by-32 byte compaction and the five-level rotation.
   * - ``hrw_lane_egress``
     - 2,514
     - 4,898
     - 23%
     - The output register and its seven-entry FIFO (8 × 313 bits), one word for each of the planner's eight
       credits.
   * - between units, RAM wrappers
     - 8
     - 1,195
     - 6%
     - Mostly inverters on nets between units, and the event pulse register.
   * - ``hrw_lane``
     - 12,439
     - 30,629
     - 146%
     - The registers named above hold 11,305 flops, against 8,300 estimated for the whole lane.

.. list-table:: Rule partition, 20,000 cells estimated (3,000 flops and 17,000 gates)
   :header-rows: 1
   :widths: 18 9 9 9 55

   * - Unit
     - Flops
     - Cells
     - Share
     - Reason
   * - ``hrw_rules_request``, 4
     - 804
     - 2,189
     - 11%
     - Each lane's four-entry receive buffer (4 × 18 bits) and its four bank queues of two entries (8 × 14 bits).
   * - ``hrw_rules_bank``, 4
     - 568
     - 1,845
     - 9%
     - The grant, rule word and string row registers of each bank pair, and the RAM input logic.
   * - ``hrw_rules_return``
     - 1,304
     - 4,204
     - 21%
     - A response register of 326 bits beside each lane's port group, after the 4:1 bank select, which is most
       of the logic.
   * - ``hrw_rules_table``
     - 654
     - 1,625
     - 8%
     - The table port's operand registers (a rule and a string word), its read data (256) and the string row
       counts.
   * - ``hrw_rules_grant``
     - 36
     - 54
     - 0.3%
     - The rotating port and bank orders.
   * - between units
     - 0
     - 2,277
     - 11%
     - Mostly inverters on nets between units.
   * - ``hrw_rules``
     - 3,366
     - 12,194
     - 61%
     - The flops are near the estimate. The tables are in the RAMs, so the logic is mostly the response selects
       and comes to half of the 17,000 gates estimated.

.. list-table:: Top, 10,000 cells of its own estimated
   :header-rows: 1
   :widths: 18 9 9 9 55

   * - Unit
     - Flops
     - Cells
     - Share
     - Reason
   * - ``hrw_top_ingress``, 4
     - 2,780
     - 6,089
     - 61%
     - The two-entry skid at the die edge on each stream of each port (header 2 × 312 bits, descriptors 2 × 32),
       whose ready leaves a flop.
   * - ``hrw_top_egress``, 4
     - 2,528
     - 5,128
     - 51%
     - The two-entry skid after each lane (2 × 313 bits), whose first entry drives ``egr{n}_*``.
   * - ``hrw_steer``, 2
     - 1,942
     - 5,060
     - 51%
     - The input registers of two lanes (word and descriptor), the steering tables of two ports (2 × 64 bits),
       the pending updates and the counts of messages not yet out.
   * - ``hrw_counters``
     - 1,121
     - 5,821
     - 58%
     - 32 counters of 32 bits in two halves with a registered carry, the event registers and the read snapshot.
       The 32 incrementers and the read select are the logic.
   * - ``hrw_ahb_regs``
     - 692
     - 1,689
     - 17%
     - The staging registers of a table operation (a rule and a string word), the read data (256) and the AHB-Lite
       slave.
   * - ``hrw_cdc_word``, 2
     - 695
     - 989
     - 10%
     - The held request and response words of the two handshakes (table 339 and 258 bits, access 39 and 33).
   * - ``hrw_top_access``, ``hrw_top_table``
     - 259
     - 538
     - 5%
     - Copies of the steering words for reads (256).
   * - synchronizers
     - 18
     - 34
     - 0.3%
     - Two reset synchronizers and five ``hrw_sync2``.
   * - between units
     - 41
     - 4,068
     - 41%
     - Mostly inverters on nets between units, the lanes' event registers and the reset copies.
   * - ``hrw_top``
     - 10,076
     - 29,416
     - 294%
     - The port skids and the lane input registers hold 6,704 flops.


Data flow
=========

Take one request arriving on ingress port 0. Its header words go into the ingress flops of the top, and the west
steering unit looks up entry ``hash[5:0]`` of port 0's table to pick lane 0 or lane 1. Say lane 0. The lane
stages the words in its ring of header words and the descriptors in its descriptor queue. For each field the
fetch sends the key {flow class, field ID} to the rule partition, which answers six cycles later with a hit bit,
the 64-bit rule and the 256-bit string word of the rule's bank. The edit engine then walks the message word by
word, drops the bytes of deleted fields, puts replacement values and inserted lines in place, and packs the result
into 32-byte words. Egress port 0 carries the result. A message starts in the edit as soon as its first word is stored
and the fields that reach into that word have their rules, so a long header is edited while its tail is still
arriving.

Each lane takes and emits one 32-byte word per cycle and resolves one rule per cycle. The rule partition serves
all four lanes from four bank pairs, one lookup per bank per cycle.

The sizing parameter ``RULE_LOOKUPS`` is the number of lookups a lane can issue per cycle. The build value is 1.
At 2 each lane gets two request and response ports and the rule partition eight bank pairs (28 SRAMs), which
would fill 78% of the core of the rule partition with RAM, so this floorplan is for 1. The RTL elaborates at both
values.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 1.000 ns, 0.9615 ns in the ECO revision
     - north edge, centre
     - lanes, rule partition, top datapath, steering, counters
   * - ``hclk``
     - 2.5 ns, asynchronous
     - north edge
     - AHB-Lite slave and register file, at the top only

The partitions see ``core_clk`` alone. All crossings between the two clocks are at the top and goes through one of
two wrappers: ``hrw_sync2``, a two-flop synchronizer for levels, and ``hrw_cdc_word``, a toggle handshake that
carries a held word each way. Table operations, counter snapshots and steering accesses use the handshake.

Both resets are active low and asserted asynchronously. Each goes through an ``hrw_reset_sync`` in its clock:
two flops with an asynchronous clear, then two plain flops. All synchronous resets in the design are taken from
the last plain flop. The plain stages are there because an output that asserts asynchronously can reach the
synchronous-reset flops of a running domain inside their setup window, so that some of them reset a cycle later
than others. With the plain stages the synchronized reset changes only on a clock edge, both when it asserts and
when it releases. The synchronized core reset then passes one pipeline flop at the top before it reaches any core
flop. There is one such flop for the ``rst_n`` of each partition, one for the top's own logic in the north strip and
one for each side strip, so the top's skids, steering units and counters leave reset on the same edge as the lanes.
What each reset does alone, and how long it must be held, is in `Resets`_.

Control flops use a synchronous reset, because ASAP7's scan flops have no asynchronous reset. Wide datapath
registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` 1.0 ns, ``hclk`` 2.5 ns
   * - shift
     - 1
     - 1
     - both 10 ns
   * - capture
     - 1
     - 0
     - both 10 ns

Every flop except the asynchronous stages of the reset synchronizers is a scan flop. Chains do not mix the two
clock domains, so no lock-up latches are needed. There are four chains in each partition and three of the top's
own, 23 in all. Clock gates are ASAP7 ``ICGx1`` cells behind ``hrw_clock_gate``, with ``test_mode`` on their
scan enable. ``test_mode`` also bypasses the reset synchronizers, so the scan controller drives the resets
directly.


Lane partition
==============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``hrw_lane_ingress``
     - Receive buffers for both streams, a ring of 128 words for up to four messages, the byte RAMs' write
       buffers, the descriptor queue and the descriptor RAM writes.
   * - ``hrw_lane_fetch``
     - One lookup per cycle, a 12-entry result buffer, and the fields handed to the edit in order.
   * - ``hrw_lane_edit``
     - Steps through a message word by word and applies the rules.
   * - ``hrw_lane_prefix``
     - Prefix sum of the keep mask of the step and insert lengths, giving each byte its place within the step.
   * - ``hrw_lane_xbar``
     - 32-by-32 byte compaction, then rotation by the running output offset into a two-word window.
   * - ``hrw_lane_egress``
     - Emits the lower word of the window with TKEEP, TLAST and TUSER through a skid buffer.

Every valid/ready boundary that is flopped on both sides, inside a partition or across one, has a receive buffer
of at least four entries. The receiver's ready is a flop that is high while the buffer will have at least three
free entries after the current edge. The sender captures ready in a flop and launches valid only while
that copy is high, and each cycle with valid high is a transfer that the receiver must take. Ready thus takes
three edges to act, and up to two items can arrive after it falls, which the two spare entries absorb. The lane's
in_hdr and in_desc buffers and the request buffers of the rule partition work this way, and so do their senders.

Staging
-------

A lane stages up to four messages at a time. Their words share the two byte RAMs as one ring of 128 places,
and each staged message has a record with its first place, its word count, the byte count of its last word, its
user word and its size flags. A message takes a record when the heads of both streams are first-marked with equal
message numbers and a record is free, because the two streams are paired by order. Its first word and first
descriptor are taken in that cycle when a place of the ring and the descriptor path are free, so a message start
costs no idle cycle. Its words then take the next places of the ring while any is free, and a word waits while
none is. The edit frees the message's places and its record when it issues the message's last step, the one that
flushes its output window. The oldest message never waits for a place, since a header has at most 64 words and no
later message has a place while the oldest is still stored, so the ring cannot stall the edit.

Place q is row ``q[6:1]`` of byte RAM ``q[0]``, so consecutive words alternate between the RAMs, across messages
too, and the first message after reset starts on RAM 0 at place 0. For example, a three-word message at places 0
to 2 is followed by a message that starts at place 3, on RAM 1. If every message started on RAM 0, all one-word
messages would go there, where the edit's reads and the ingress writes would meet on each of them.

The edit works on the two oldest staged messages. It calls them slots 0 and 1 by the parity of their place in
the message order, so that it keeps its own state for two messages, and reads word i of slot s from the place
that is the slot's first place plus i. It takes the fields of a message only while fewer than two earlier
messages have all their fields in and some steps still to issue, so the fields of a third message wait in the
fetch's result buffer. A step carries what it needs of its message (the user word, the error bit and the last
word's byte count) down the pipeline, so nothing after the planner reads a record that may already be freed.

Staging four messages is what keeps the lookups ahead of the edit. A run of 300-byte headers arrives in 10
cycles each and is edited in 12 or 13, so the staged messages fill up, and a message's descriptors reach the fetch
about two messages before the edit needs its rules. With two messages staged, the lookups of a message could only
start when the edit moved on to the message before it, and a 300-byte message left about one cycle of the twelve
for bank contention, which four busy lanes exceed.

Every accepted word goes first into the one-word write buffer of its RAM, and is readable by the edit from the
next cycle, two cycles after it was valid at the lane port. A buffer writes its RAM in any cycle in which the
edit does not read that RAM, because edit reads always win. The ingress takes one word per cycle while the target
RAM's buffer is empty or writing. Read data appears exactly two cycles after the read request, from the RAM or,
for a word still in its write buffer, from the buffer.

The ingress hands each descriptor to the fetch in one of two ways. It goes straight into the four-entry
descriptor queue of the fetch when nothing is waiting in the descriptor RAM and the queue has room. It is written to the
descriptor RAM at the next place of a ring of 256 when the RAM has a free place and the fetch is not reading it
in that cycle, and either the queue is full or older descriptors are still waiting in the RAM. Otherwise it waits in
the in_desc buffer. Every descriptor carries the number of its message's record into the fetch's queue, and a
lookup takes the flow class from that record. A record is written when its message starts and is freed only after
the message's last step, so the class stands for every lookup of the message.
Once one descriptor has gone to the RAM, the later ones follow it there until the RAM has been read empty, so the
order is kept. A descriptor that goes through the RAM is read back once.

The fetch reads the RAM whenever descriptors are waiting there and its queue has room for the data, and such a
read always takes the single RAM port. Descriptor RAM reads therefore have priority over writes, and new
descriptors wait in the in_desc buffer while a backlog is read back. In the one cycle in which the last read lands
in the queue the next descriptor also waits rather than going to the RAM. Without that wait, all later
descriptors would go through the RAM at half a field per cycle for good.

The ingress also checks the size limits. Words after the 64th are dropped up to TLAST, and descriptors after the
128th up to the next last-marked one. The descriptor marks passed on are rewritten from the descriptor's place in
the message, so the 128th is passed as the last. Event 6 pulses once when the edit releases a message that hit
either limit.

Fetch
-----

The fetch issues one descriptor per cycle while an entry of its 12-entry result buffer is free. The tag of a
lookup is the entry's index (0 to 11), given out in order, so the responses of the rule partition may come back in any
order. Fields leave the buffer for the edit in issue order, with their offset, length, hit bit, rule and string,
and an entry is free again when its field moves on. The fetch moves on to the next message as soon as the current
message's last descriptor has been issued. A null descriptor takes an entry but sends no lookup, and is complete
at once as a miss without a count. Events 1 and 2 pulse one edge after a response arrives. At ``RULE_LOOKUPS`` 2
the lane still issues one lookup per cycle, on its second port when the first is not ready, and takes up to two
responses per cycle.

.. list-table:: Uncontended path of one field
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - a
     - descriptor valid at ``in_desc`` in cycle a
   * - a+1
     - in_desc buffer
   * - a+2
     - fetch descriptor queue, on the direct path
   * - a+3
     - request port register (lookup edge 0) and result buffer entry
   * - a+9
     - response port register (lookup edge 6)
   * - a+10
     - field register to the edit

Twelve entries cover this round trip. From issue to the field register takes seven cycles, so about eight entries
are in use at one lookup per cycle, and the spare entries absorb a few cycles of bank contention. A descriptor read
from the RAM enters the queue two edges after its read.

Edit engine
-----------

The edit works on one message at a time and keeps a running output offset. Each field has its rule from the fetch.
A miss, an invalid rule, and actions 0 and 5 to 7 keep the field. Any other action turns the field into one
edit, which deletes bytes ``[start, end)`` and then inserts ``L`` bytes at ``end``:

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Action
     - start
     - end
     - Inserted bytes
   * - 1 delete
     - offset
     - offset + length
     - none
   * - 2 replace
     - offset + name length
     - offset + length - 2
     - string bytes ``[0, value length)``
   * - 3 insert before
     - offset
     - offset
     - the inserted line
   * - 4 insert after
     - offset + length
     - offset + length
     - the inserted line

So a replace keeps the first ``name length`` bytes of the field (the name, colon and space, as the rule counts
them) and its last two bytes (CRLF), and replaces the bytes between. An inserted line is ``NAME: VALUE`` followed
by CRLF. NAME is string bytes ``[0, name length)`` and VALUE is string bytes ``[name length, name length + value
length)``. The colon and space (0x3A 0x20) and the CRLF (0x0D 0x0A) are added by the edit and are not stored in
the string. Note that the name length of a replace rule counts the colon and space of the existing line, while
the name length of an insert rule counts the name alone. When several edits fall on one byte position, for
example an insert after one field and an insert before or delete of the next, they apply in field order.

For example, with the string word ``X-Forwarded-Protohttps-tls13`` (name length 17, value length 11) an insert
after the ``Accept: */*`` line gives::

    Accept: */*\r\n
    X-Forwarded-Proto: https-tls13\r\n

That is the longest inserted line: name and value together hold at most 28 bytes, and the line is then 32
bytes. A replacement value holds at most 32 bytes. With name length 8 and the string ``text/html`` (value length
9), a replace turns ``Accept: */*\r\n`` into ``Accept: text/html\r\n``. A replace may leave an empty value, and
one whose name length plus 2 equals the field length with value length 0 changes nothing but still counts as a
replacement. An insert may have an empty name or value.

Before a field gets its rule it is checked against its message, as described in `Errors`_. Rules that cannot be
applied leave the field as it is and count as a descriptor error: a replace whose name length plus 2 is more than
the field length, a replace with a value length over 32, and an insert whose name length plus value length is over
28. Other fields of the message are edited as usual. Events 3, 4, 5 and 7 pulse in the cycle after the field is
checked, not when its bytes leave.

Step rules
^^^^^^^^^^

The planner of the edit walks the message word by word and issues at most one step per cycle. A step covers part or
all of one input word and carries at most 32 bytes, in output order: the word's kept bytes and the inserted bytes
that belong among them.

An edit belongs to the word of its first deleted byte and to the word that holds its insertion point. The
insertion point within that word is the split, 1 to 32. An insertion at the word boundary ``32k`` (k > 0) belongs
to the end of word k-1 (split 32), and only position 0 gives split 0. A deletion that ends at a word boundary
likewise ends in the word before it. For the current word, starting from its first byte:

1. When no edit touches the word, one step covers the rest of it (up to the end of the message on its last word), and
   the planner moves to the next word.
2. When an edit deletes through the word into a later one, one step covers the rest of the word without the
   deleted bytes, and the planner moves straight to the edit's last word. If the deletion covers all that is left
   of the word, the step is left out and the move (a jump) takes one cycle. The whole words inside a deletion are
   never read.
3. When an edit ends in the word, one segment covers the word up to the cut of the next edit that starts in the
   same word (its first deleted byte, or its insertion point when it deletes nothing), or up to the end of the word. The
   segment drops the edit's deleted bytes and carries its insertion at the split. The planner then goes on from
   the cut, or moves to the next word.

A segment with an insertion is issued as two steps over the same 32 byte lanes. The lower step holds the word's
bytes below the split followed by the first ``32 - split`` inserted bytes, and the upper step holds the rest of the
inserted bytes followed by the word's bytes from the split to the cut. The lower step is left out when nothing of
the word is left below the split, and the upper step when the insertion fits below the end of the word and no word
bytes lie above the split. A segment without an insertion is one step.

.. list-table:: Planner cycles
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycles
   * - step
     - 1
   * - segment that takes an edit and is issued as one step
     - 1 more, while the edit queue shifts
   * - jump over a deleted run
     - 1
   * - end of message (window flush and record release)
     - 1
   * - waiting for a stored word, for the fields that reach into a word, or for egress room
     - as long as it lasts

A segment that takes an edit thus always costs two cycles, and any other segment one. A word with any number of
kept fields costs one cycle, because only edits cost steps. For a message of ``W`` words with ``E`` edits, each
ending in a word of its own and none deleting past a word, the planner takes ``W + E + 1`` cycles. Deleted whole
words are skipped and cost nothing. In general a message takes at most ``W + 2E + J + 1`` cycles, where the number
of jumps ``J`` is at most ``E``.

Pipeline
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Register
     - Holds
   * - F1
     - field register
     - the accepted field: end, kind, rule limits, split, insertion length, formatted inserted text
   * - Q
     - edit queue (4 entries)
     - edit positions (first word, last word, split, cut, lengths), text rotated to the split
   * - e0
     - step register
     - the range of the step, deletion, split, insertion end and half, and the word read request
   * - e1
     - prefix, middle
     - lane masks (word or inserted byte, kept) and two levels of prefix sums
   * - e2
     - prefix, out
     - drop count of each lane and the byte count of the step. The read word arrives in this cycle.
   * - e3
     - crossbar select
     - five stages of compaction selects, the kept-lane mask and the word
   * - e4
     - packed step
     - 32 packed bytes (zero past the count), the count, last, error and TUSER fields
   * - e5
     - window and egress
     - the running offset (two copies), the lower word of the window, and the emitted word in the output register or
       its FIFO

The prefix sum does not depend on the running offset and is pipelined freely. The offset loop runs from e4 to e5:
``next offset = offset + step count``, a 6-bit add of a count registered at e4, and the same register steers a
five-level byte rotation into the two-word window. No other logic is in the loop, so it closes in one cycle. A
message's first output word starts at offset 0, so no step mixes two messages.

From a word's read request to ``out_tvalid`` takes five cycles when the step fills a window word. A word that the
staging counts as stored at edge t can be requested at edge t+2 at the earliest and leaves at t+7, provided the
fields that reach into it have been accepted. A field is accepted only once the words up to its end are stored or
the message is complete.

Egress
------

The egress emits the lower word of the two-word window when it holds 32 bytes or the message has ended. Every
output word of a message is full except the last, whose TKEEP is contiguous from bit 0 and whose bytes outside
TKEEP are 0. A message whose edited length is 0 bytes still emits one word with TKEEP 0 and TLAST 1. TUSER
carries the first-word bit on the first output word of the message, the error bit on its last, and the ingress port,
class and hash of the message on all of them.

The ``out_*`` outputs are flops. The output register is backed by a seven-entry FIFO, and the planner holds eight
credits, one for each word of room. A message's last step takes two credits, for the word that its tail may spill
into, and the idle cycle after it gives the window time to send that tail. ``out_tready`` drives only the output
register load, the FIFO read side, the credits and the message-out event, so the ready from the top acts in one
edge.
Event 0 pulses in the cycle after the last word of a message is accepted.

Throughput
----------

At 1 GHz a lane can take one 256-bit word per cycle, which is 256 Gb/s. The line rate of 200 Gb/s is 0.781 words
per ns, so the edit has 1/0.781 = 1.28 cycles for each input word. The 28% over one cycle per word pays for the
edits, for the idle cycle at the end of each message, and for partial last words, which carry fewer than 32 bytes but
still take a whole step.

We size against the following workload, which the workload run of the testbench generates:

* headers of 800 to 1,500 and of 100 to 300 bytes in turn, sent back to back,
* a request or status line of 20 to 60 bytes, then as many fields of 20 to 80 bytes as fit, including runs of three
  to six fields of 26 to 34 bytes,
* one or two edits per message, each a replacement value of up to 32 bytes or an inserted line before or after a
  field.

A message of ``B`` bytes has ``W = ceil(B/32)`` words. An edit of a field of 20 to 80 bytes ends in a word of its
own, so the step rules give ``W + E + 1`` cycles, and the lane keeps line rate when this is no more than
``1.28 × B/32``. Since ``W`` is about ``B/32``, that holds for messages of at least ``(E + 1) / 0.28`` words: 3.6
words with no edit, 7.1 words (about 230 bytes) with one, and 10.7 words (about 340 bytes) with two.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 18 18

   * - Message
     - W
     - E
     - Cycles
     - Words per cycle
     - Gb/s at 1 GHz
   * - 900 bytes, the mean of 300 to 1,500
     - 28.6
     - 1.5
     - 31.1
     - 0.92
     - 231
   * - 1,500 bytes
     - 47
     - 2
     - 50
     - 0.94
     - 240
   * - 300 bytes, one edit
     - 10
     - 1
     - 12
     - 0.83
     - 200
   * - 300 bytes, two edits
     - 10
     - 2
     - 13
     - 0.77
     - 185

The four_lanes run of the testbench measures the two 300-byte rows (seven fields of 42 to 48 bytes, and eight of 37
to 41). Every lane takes 12.0 and 13.0 cycles a message, 200.0 and 184.6 Gb/s, with one lane or all four busy and at
both values of ``RULE_LOOKUPS`` (run bench-9). These rates hold with four busy lanes only because a lane stages up
to four messages. The lookups of a message are then issued about two messages before the edit needs them, so the
cycles that a lookup waits for its bank when the lanes' lookups meet are hidden. With two messages staged, the
lookups had about one cycle of slack for a 300-byte message with one edit.

Short fields do not slow the edit, because kept fields cost no steps. They do raise the descriptor rate, which is
covered below.

Short messages are limited by the edit's cycle at the end of every message and by the steps, since four staged
messages keep their lookups ahead. Back-to-back headers of one to three words take 3.95 to 4.00 cycles each on every
lane with all four ports sending, and the short_messages run checks that each lane takes at least one such message
in 10 cycles (run bench-9). A stream made only of short headers therefore does not reach line rate, and on the mixed
workload the long messages carry the rate. A 100-byte and a 1,500-byte message with two edits each, sent in turn,
take about the step rules' 57 cycles for 1,600 bytes: 225.9 Gb/s on one lane, and 224.2 to 225.6 Gb/s per lane
with four lanes busy (four_lanes run, headers of 25 and 50-byte fields without a request line, run bench-9; 224.8 to
225.9 at ``RULE_LOOKUPS`` 2). On the workload run every lane takes 224.9 to 227.2 Gb/s (run bench-9).

The worst cases for the edit are dense edits. With an edit ending in every word (fields of about 32 bytes, each one
deleted, replaced or inserted) a word takes two cycles, 0.5 words per cycle or 128 Gb/s. All-insert messages with
fields of ``F`` bytes (``F`` of 32 or more) take ``1 + 32/F`` cycles per input word, 1.8 for 40-byte fields. The
dense_edits run measures 95.0 cycles for a 47-word message with a replacement or an inserted line in every word
(the step rules' 95), 94.1 with deletions alone, and 1.78 cycles a word for 40-byte fields each followed by an
inserted line (run bench-9). The edit queue's four places keep up with this only because a place is free again
three cycles after its last step. With
fields under 32 bytes a word can hold two insertion points and costs four cycles. Long deletions are cheap, since
the whole words inside them are not visited.

Descriptors
^^^^^^^^^^^

At line rate a lane takes 0.78 words per cycle. With fields of 40 bytes that is 0.63 descriptors per cycle, and
with 30-byte fields 0.83. While the fetch keeps up, all descriptors take the direct path and the descriptor RAM
is not the limit.

The fetch falls behind when it cannot issue: its result buffer is full because egress is stalled, or the rule
partition is busy or clearing. Descriptors that keep arriving then go to the descriptor RAM. A descriptor that goes
through the RAM costs two RAM cycles, a write and a read. If the port alternated between those writes and the
fetch's reads, the fetch would get half a field per cycle, which is only 0.5 × 40 × 8 = 160 Gb/s for 40-byte
fields. The backlog would then not shrink, and one egress stall would leave the lane at that rate for good.
Because the reads of the fetch have priority whenever it can issue, the RAM delivers one field per cycle while new
descriptors wait. The backlog is bounded by the RAM's 256 places and clears in about as many cycles as
it holds, after which descriptors take the direct path again. In simulation a backlog of 103 descriptors, built
while the edit took no fields for 300 cycles, was read back in 106 cycles.


Rule partition
==============

A rule's key is {flow class[3:0], field ID[5:0]}, 1,024 keys for 1,024 rule rows, so every key has a row of its
own and any rule set loads. The bank is ``field ID[1:0] XOR flow class[1:0]``, which spreads one popular field
over all four banks, and the row within the bank is {flow class, field ID[5:2]}. The rule word holds the key as a
tag, and a lookup hits only when the valid bit is set and the tag equals the key.

A rule's string is always in the string RAM of the rule's own bank, so a bank pair works in lockstep and needs one
grant. Rules may share a string word, and each bank has 64 string rows. The string rows of a bank are handed out
in order by table operation 0 and freed only by a clear. Table operations are listed in the Serifos-HRW
interface document, section Table operations.

Each lane's requests enter a four-entry receive buffer. The buffer head moves to one of four queues, one per bank
with two entries each, whenever its bank's queue has room, and is served straight from the buffer when that queue
is empty and its bank is granted. A lookup that waits for a busy bank therefore holds back a later one to a free
bank only when its bank queue is already full.

The banks are allocated once per cycle:

1. The table port takes its bank first, one bank for one cycle per operation, or all banks in each cycle of a
   clear.
2. The lane ports are then visited in a rotating order. Each takes the first bank, in a rotating bank order, that
   it offers and that is still free. A port offers a bank when its queue for that bank is not empty, or when that
   queue is empty and the buffer head is for that bank.
3. A port gets at most one grant per cycle, so a lane gets at most ``RULE_LOOKUPS`` and a bank answers at most one
   port. Two responses cannot reach one port in one cycle.

The port order advances every cycle and the bank order each time the port order wraps. With all four lanes on one
bank, each lane is served at least once in four cycles, plus any table slots. The order of one lane's lookups to
one bank is kept, and lookups to different banks return by tag in any order.

A lookup is uncontended when it reaches the buffer head as it arrives, its bank queue is empty, neither another
port nor the table takes its bank, and its port takes no other bank in that cycle. An uncontended lookup takes
exactly six cycles from the lane's request register to its response register:

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Level
     - Register or RAM capture
   * - 0
     - lane
     - request port register
   * - 1
     - rule partition
     - request buffer (four entries)
   * - 2
     - rule partition
     - bank grant, rule RAM address
   * - 3
     - rule partition
     - rule word register
   * - 4
     - rule partition
     - string RAM read addressed by the rule word's string row, tag compare result, rule word (zero on a miss)
   * - 5
     - rule partition
     - response register beside the lane port group, after the 4:1 bank select
   * - 6
     - lane
     - response port register

The RAM inputs are driven from the edge 2 registers (rule RAM) and from the rule RAM's output (string RAM), not
from the allocator. On a miss ``rs_hit`` and ``rs_rule`` are 0. ``rs_string`` carries the string word only for a
hit whose action is 2, 3 or 4, and is 0 otherwise, because the string RAM is read only in that case. A string row
that was not written is therefore not read, which matters because RAM contents are random at power-up.

Table operations
----------------

The table port takes one operation at a time. An operation accepted at edge T runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - T
     - operands registered, ``tbl_ready`` falls
   * - T+1
     - status decided from the string row count of the key's bank, slot requested, count raised for operation 0
   * - T+2
     - bank slot granted, ahead of the lanes
   * - T+3
     - rule RAM write (operations 0, 1 and 2) or read (operation 3)
   * - T+4
     - string RAM write (operations 0 and 1) or read (operation 4)
   * - T+5
     - ``tbl_done``, ``tbl_status`` and ``tbl_rdata``, ``tbl_ready`` rises

Operations 0 to 4 take five cycles to ``tbl_done``, also when the status is not OK, in which case nothing is written
or read and ``tbl_rdata`` is 0. The rule is written at the edge where a lookup granted in the same slot reads the
rule, and the string two edges later, where that lookup reads the string. A lookup therefore sees the old rule
with the old string or the new rule with the new string, never a mix. The key field of the rule is stored as given, so
a rule written under a key other than its tag does not hit. Operations 6 and 7 do nothing at the partition, and the
register block refuses them before they get there.

After ``rst_n`` is released, and after operation 5, the table port takes all banks for 256 consecutive slots and
writes a zero rule word into one row of each bank in each slot, rows 0 to 255 in order, so all 1,024 rules become
invalid. The string row counts of all banks are set to 0, and the string RAMs are not written. After reset,
``tbl_busy`` is high and all ``rq_ready`` outputs and ``tbl_ready`` are low until the 256th edge after ``rst_n``
is first sampled high. For operation 5, ``tbl_busy`` is high from T+1 to T+257, and ``tbl_done`` comes at T+257. Lookups
already buffered when a clear begins wait and are served after it, so they miss.

Two lookups per lane
--------------------

At ``RULE_LOOKUPS`` 2 there are eight bank pairs and two request and response sets per lane. The bank is
``field ID[2:0] XOR flow class[2:0]``, the row stays {flow class, field ID[5:2]} (so each bank uses 128 of its 256
rule rows), and each bank has 64 string rows. Each port set has a separate buffer, ready and bank queues and takes at
most one grant per cycle. A response returns on the set its request was issued on, and the lane's two sets share
its tags. The lane still issues at most one lookup per cycle at this value. It sends every lookup to one bank on
the same set (set 0 for even banks, set 1 for odd), because the partition serves the sets independently and a
lookup on the other set could overtake an earlier one to the same bank and see an older rule.

The first synthesis estimate of the rule partition is 12,410 cells (3,306 flops) at the build value, against the
20,000 that the statement of work estimates, and 32,584 cells at 2.


Top
===

Steering
--------

Two ``hrw_steer`` units, one per side, connect ingress ports 0 and 1 to lanes 0 and 1 (west) and ports 2 and 3 to
lanes 2 and 3 (east). Each ingress port has a 64-entry table indexed by flow hash[5:0]. An entry of 0 picks the
port's own lane and 1 the other lane of its side. Steering stays within a side because ASAP7's M7 is vertical and
the partitions use up to M6, so the top has no horizontal layer above the rule partition to carry 256-bit streams
from one side to the other.

A port starts a message when the heads of both its streams are first-marked items with equal message numbers and
no steering update of the port is pending. Until then a first-marked head stays where it is, and its two-entry skid
fills behind it, so a port takes at most two items of a message on one stream before the first item of that message
on the other. The interface document gives this as a rule for the parser. The table entry of the first word's hash picks the lane, and both
streams of the message follow that one grant: words up to TLAST and descriptors up to the last-marked one. The
lane is free again when both have passed. When both ports of a side wait for the same free lane, the port that was
not granted last goes first, so the lane takes whole messages in turn. Order is kept within a port. Egress port n
always carries lane n.

A steering write is stored at once as pending, and the AHB write ends OKAY as soon as the core has taken it. From
its next message boundary the port starts no message until every message that it has sent has left the block, and
then the new table applies. To know when that is, each steering unit keeps, for each of its ports and each lane of
its side, a 6-bit count of messages granted and not yet out. A count goes up at the grant and down in the cycle
after egress port n hands a last word to the outside, against the ingress port named in that word's TUSER. While
a port's update is pending, another steering write to that port ends with ERROR and changes nothing. A flow is
never reordered, and a stalled egress port never holds the AHB bus.

Registers, handshakes and counters
----------------------------------

The AHB-Lite slave and its registers are in ``hclk``. Table operations go to the table port of the rule partition
through one ``hrw_cdc_word`` (``u_cdc_table``), and steering accesses and counter reads through another
(``u_cdc_access``). The request word is held stable while a request is outstanding, and a write to the staging
registers in that time ends with ERROR. A flag that says the core is in reset or clearing its tables
(``core_busy``, 1 in reset and while ``tbl_busy`` is high) is synchronized into ``hclk``. While it is set, accesses
that need the core end at once with ERROR and start no handshake.

Each lane has eight 32-bit event counters in ``core_clk``, fed by the registered event pulses of the lane. A counter
read snapshots one counter through the handshake. The events are listed in the Serifos-HRW interface document,
section Counters.

.. list-table:: Crossings between the clocks
   :header-rows: 1
   :widths: 34 16 16 34

   * - Signal
     - From
     - To
     - Synchronizer
   * - request toggle of each handshake
     - ``hclk``
     - ``core_clk``
     - ``hrw_sync2`` (``u_request_sync``)
   * - acknowledge toggle of each handshake
     - ``core_clk``
     - ``hclk``
     - ``hrw_sync2`` (``u_ack_sync``)
   * - core reset into the ``hclk`` half
     - ``core_clk``
     - ``hclk``
     - ``hrw_sync2`` (``u_dst_up``)
   * - ``hclk`` reset into the core half
     - ``hclk``
     - ``core_clk``
     - ``hrw_sync2`` (``u_src_up``)
   * - request words (table 339 bits, access 39 bits)
     - ``hclk``
     - ``core_clk``
     - none, held from before the toggle until the answer
   * - response words (table 258 bits, access 33 bits)
     - ``core_clk``
     - ``hclk``
     - none, held from the toggle until the next request
   * - ``core_busy``
     - ``core_clk``
     - ``hclk``
     - ``hrw_sync2``, reset value 1
   * - steering pending, 4 bits
     - ``core_clk``
     - ``hclk``
     - ``hrw_sync2``, for STATUS only

Each word is held at least one ``hclk`` cycle before its toggle flips, so a maximum delay of 1.0 ns on the word
paths, as on the synchronizer inputs, is enough.

Ingress and egress flops
------------------------

Each ingress port has a two-entry skid at the die edge, whose ready leaves a flop. The steering unit grants and
moves an item in the same cycle into the lane input register, and the receive buffer of the lane takes it from there. A
word taken from the die at one edge is in the lane buffer two edges later, and message starts cost no idle cycle.

Each egress port has a two-entry skid after its lane, whose first entry drives ``egr{n}_*``. This boundary is
flopped on both sides but needs only two entries, because the lane loads its output register from ``out_tready``
directly, so the ready from the top acts in one edge rather than three.

The flop stages that the port rules ask for make the top larger than planned. The first synthesis estimate of its
own logic is about 30,900 cells (9,600 flops, 4,480 um²), most of it in the ingress and egress skids, against the
10,000 planned.


Message alignment
=================

Every message is marked on both ingress streams: the first-word bit in the header TUSER and the first bit in its
first descriptor. Both streams also carry a 2-bit message number, the count of messages of the port modulo 4.

A message without fields carries one null descriptor (first 1, last 1, length 0). Without it such a message would
have no descriptors, and pairing by order would give its words the next message's descriptors. The null
descriptor keeps one descriptor group per message. It is not looked up and edits nothing.

Between messages, the steering unit and the lane ingress each drop any head item that is not first-marked.
When both heads are first-marked, the gap is the descriptor head's message number minus the word head's, modulo 4:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Gap
     - Action
   * - 0
     - The message starts.
   * - 1
     - The words are behind. The word head is dropped and the word stream looks for its next first mark.
   * - 3
     - The descriptors are behind and are dropped in the same way.
   * - 2
     - Cannot happen when the parser keeps to its rule below. One stream is dropped (the lane drops the one that
       was not cut in mid-message, the steering unit the descriptors), and alignment goes on from there.

This runs at each message boundary, and with well-formed input it drops nothing. Its purpose is the
restart after a core reset. The parser must start a message on one stream only after the other stream has started
the previous message. The heads are then at most one message apart after a reset, and alignment ends after at most
one drop.

A reset can fall between the two streams of one message, for example after the descriptors of message 6 have all
been taken but before its first word. Dropping to the next mark then leaves the descriptor stream at message 7
(number 3) and the header stream at message 6 (number 2). The gap is 1, the header stream drops message 6, and
both streams restart at message 7. A message cut by a reset is lost, and so is any message whose first word or
first descriptor was taken before the reset. The first message out after a reset is the first one whose first word
and first descriptor both arrive after it, and egress starts with its first-word mark.


Errors
======

No input makes a lane hang. Each error is marked with the error bit of egress TUSER on the last word of the message and
counted under its event. Fields that are not ignored are checked in order: a field is outside when its offset
plus length is over the byte count of the message, and it overlaps when its offset is below the end of the previous
checked field (0 for the first).

.. list-table::
   :header-rows: 1
   :widths: 28 52 10 10

   * - Case
     - What is emitted
     - Error bit
     - Event
   * - Header over 64 words
     - Words after the 64th are dropped up to TLAST. The 64th word is taken as the last, and the 2,048 bytes are
       edited as a whole message.
     - 1
     - 6
   * - Over 128 descriptors
     - Descriptors after the 128th are dropped up to the last-marked one. The first 128 are applied.
     - 1
     - 6
   * - Descriptor outside its message (offset + length over the byte count of the message, after any cut at 64 words)
     - That descriptor and all later ones of the message are ignored. Fields before it are edited, and the rest
       of the message passes unedited.
     - 1
     - 7
   * - Descriptor overlapping the previous one (offset below the previous field's end)
     - As for a descriptor outside its message.
     - 1
     - 7
   * - Replace with name length + 2 over the field length, or value length over 32
     - The field is kept. Other fields are edited.
     - 1
     - 7
   * - Insert with name length + value length over 28
     - Nothing is inserted. Other fields are edited.
     - 1
     - 7

Event 6 counts a message once even when it has both size errors. Event 7 counts each descriptor error: the
first descriptor outside or overlapping (the ignored ones after it are not counted) and each rule that cannot be
applied, so a message can count more than once. Null descriptors are not checked. The fields after a descriptor
error are still taken from the fetch up to the last-marked one, so the fetch does not stall on a faulty message.


Resets
======

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Its own domain
     - The other domain
   * - ``core_rst_n``
     - Lanes, rule partition and the core side of the top are cleared. Messages in flight are lost. After release the
       rule partition clears its tables in 256 cycles. Steering tables go back to own lane, pending updates are
       dropped, and counters are cleared.
     - The ``hclk`` half of each handshake is cleared through its synchronizer, so a table operation, steering
       access or counter read in flight ends with ERROR. The core-busy flag makes later ones end with ERROR until
       the clear is done. Staging registers, TBL_STATUS and TBL_RD keep their values.
   * - ``hresetn``
     - The AHB slave, the staging registers and the ``hclk`` halves of the handshakes are cleared.
     - The core half of each handshake is cleared through its synchronizer, two or three ``core_clk`` edges
       later. A table operation that the rule partition has not yet accepted is abandoned, and one that it has
       accepted completes there. A steering write or counter read that the core has seen has taken effect.
       Traffic, tables, steering, pending updates and counters are untouched.

Minimum lengths
---------------

The asynchronous stages of a reset synchronizer catch any pulse at once. The two plain stages and, for the core,
the pipeline flops then delay both edges. Every core flop, in the partitions and at the top, enters reset three
``core_clk`` edges after ``core_rst_n`` falls and leaves it five edges after it rises. The AHB slave enters reset two
``hclk`` edges after ``hresetn`` falls and leaves it four edges after it rises. A flop that enters reset at edge k is
cleared at edge k+1, so the ready outputs of the ingress skids fall on the fourth edge and rise on the sixth.

The other domain sees a reset through an ``hrw_sync2`` on the synchronized reset, so a reset must be held for long
enough that:

* the other domain's two flops sample the synchronized reset while it is low, which needs at least one period of
  the sampling clock plus setup (2.5 ns for ``hclk``, 1 ns for ``core_clk``), and
* after a core reset, the ``hclk`` half of each handshake is cleared before the core half restarts. Clearing it
  takes about 2 ``core_clk`` and 3 ``hclk`` cycles, just under 10 ns, while the core half restarts five
  ``core_clk`` cycles after ``core_rst_n`` rises.

Both chains are under 10 ns from the reset's assertion, so a reset held for 10 ns covers them, and we ask for twice
that. Both ``core_rst_n`` and ``hresetn`` must be held low
for at least 20 ns, which is 20 ``core_clk`` cycles or 8 ``hclk`` cycles. The two plain stages of each
synchronizer are counted in these figures. The testbench drives each reset at that length.


Floorplan
=========

The die is a rectangle. The rule partition is in the middle, lanes 0 and 1 are stacked on the west side, and lanes
2 and 3 on the east side, mirrored about the vertical axis. Lane 0 is placed ``R0`` and lane 1 ``MX``, so that the
two lanes' ingress pin groups face each other across their channel. Lane 2 is ``MY`` and lane 3 ``R180``.
Channels between partitions are 8 um, within the 10 um limit.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - west and east strips, 22 um
     - The ingress and egress flops of the top, the steering unit and the crossover between the side's two lanes.
   * - north strip, 15 um
     - The AHB block, the counters, the table handshake and the clock entry.
   * - middle
     - The rule partition.

About 700 nets cross between the two lanes of a side (a 256-bit word stream with its TKEEP and TUSER, and the
descriptors, in each direction). The top cannot bring a wire down over a lane, because all layers up to M6
belong to the lane and M7 runs vertically, so all of them pass the lane-pair boundary inside the side strip. The
vertical layers M3, M5 and M7 give about 26 usable tracks per micron there, so a 22 um strip has about 1,060
tracks, enough for the 700 nets and the flops' wiring. A 12 um strip would have had 580.

AHB-Lite pins are on the north edge. Each lane's ingress and egress pins are on its outer edge, which lies on the
die's west or east edge, with ingress at the south end of the lane module (next to the lane-pair boundary once
lane 1 is flipped) and egress at the north end. The rule ports of the lane are on its inner edge, facing the rule
partition's port group for that lane.

Macros
------

All fakeram pins are on the macro's left edge in M4. A RAM's pin edge faces the logic it talks to, with at least
15 um of standard cells in front of it. In a west lane the two byte RAMs sit in the inner corners with their pins
facing west, the rule port group is on the inner edge between them, and the descriptor RAM is on the south edge
near the ingress pins.

The first floorplan of the rule partition held all eight RAMs in a centre column. It did not route: every response
and the table write bus cross each horizontal cut between the north port band (lanes 0 and 2) and the south band
(lanes 1 and 3), about 1,300 to 1,900 nets, and a column 33 um wide blocked M2 to M4 at every cut, leaving about
2,000 tracks in two strips of 18 um for about 2,500 nets (run record "Lane to GDS, and the rule partition"). The
RAMs are now arranged by bank rows instead:

* at the north and south ends of the core, one bank row each, with the string RAM and the rule RAM against
  opposite sides of the core and their pins facing a channel of 22 um between them;
* in each lane port band, one string RAM inset from the sides, leaving strips of 19.5 um for the lane's request
  and response registers on both sides;
* in the middle band, rule RAMs 1 and 2 against opposite sides, so that at most 16.7 um of M2 to M4 is blocked
  across any cut;
* 0.48 um (ten M4 tracks) between RAMs stacked in one column, and the south RAMs flipped so that their read pins
  face north.

Every pin edge keeps at least 19.5 um of cells in front of it, and a RAM against a side of the core faces the
middle. The rule partition keeps its core height of 289.4 um, which two lanes of 140.4 um and the channel between
them match.

Outlines
--------

Utilization is measured on each partition alone as the area of cells, taps and macros over the core area, and must
equal 48% for the lane and 55% for the rule partition within one point. The outline comes from the synthesized
cell area:

``core area = (1.25 × synthesized cell area + tap area + macro area) / utilization``

The 25% covers what placement adds: the clock tree, hold buffers on RAM inputs and repair. The height is fixed as
above, and the width is the core area over the height. The first estimate, before synthesis, counts 0.36 um² per
scan flop and 0.12 um² per gate:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Lane
     - Rule partition
     - Basis
   * - synthesized cells
     - 8,300 flops + 12,700 gates = 4,510 um²
     - 3,000 flops + 17,000 gates = 3,120 um²
     - planned counts
   * - placed cells (× 1.25)
     - 5,640 um²
     - 3,900 um²
     -
   * - macros
     - 2 × 33.25 × 46.8 + 8.36 × 42 = 3,463 um²
     - 4 × 33.25 × 46.8 + 4 × 16.72 × 42 = 9,033 um²
     -
   * - core at 48% / 55%
     - 19,000 um²
     - 23,520 um²
     - taps neglected
   * - height
     - 141 um
     - 290 um
     - macro column
   * - width
     - 135 um
     - 81 um
     -

The die is then 22 + 135 + 8 + 81 + 8 + 135 + 22 = 411 um wide and 305 um tall.

The first synthesis estimates of the RTL, before placement, are well above these counts: about 42,600 cells for a
lane (30,900 with the register enables turned into clock gates) and about 30,900 for the top's own logic, most of
it in the port skids. The lane outline, and with it the die, will grow accordingly when it is set from the first
synthesis.

**Outlines from the first synthesis.** The floorplan scripts derive each partition's core from the synthesized
cell area, grown by the share that scan flops, port buffers and placement repair added in the first placement, plus
taps and macros, at the target utilization and a fixed height. The figures below are from commit 7d4e42a (runs
lane-place-2 and rules-place-2) and the top from 603579e (top-place-2). A 2.16 um margin on every side puts the core
edges on both the row grid and the M4 track grid.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Lane
     - Rule partition
     - Top
   * - synthesized cells, cell area
     - 30,629 cells, 5,565 um²
     - 12,194 cells, 1,839 um²
     - 29,431 cells (own logic)
   * - placed cells, cell area
     - 32,988 cells, 6,674 um²
     - 15,627 cells, 2,351 um²
     - 34,523 cells, 5,704 um²
   * - taps
     - 73 um²
     - 124 um²
     - 272 um²
   * - macros
     - 3,463 um²
     - 9,033 um²
     - 113,350 um² (partitions)
   * - core width × height
     - 152.6 × 140.4 um
     - 72.3 × 289.4 um
     - 446.5 × 308.9 um
   * - core area, utilization
     - 21,426 um², 47.65%
     - 20,928 um², 54.99%
     - 137,923 um²
   * - die width × height, area
     - 156.9 × 144.7 um, 22,710 um²
     - 76.6 × 293.8 um, 22,509 um²
     - 450.8 × 313.2 um, 141,205 um²

The lane came out 18 um wider than the first estimate because its placed cell area is 6,674 um² against 5,640. The
die is 451 um wide: two side strips, two lanes of 156.9 um, the rule partition of 76.6 um and two channels of 6 um.
Stacked lanes leave a channel of 4.32 um between them.

**Outlines at the freeze.** Set again from the frozen RTL's placed cells, taps and macros at the same fixed
heights, the outlines came out as before (die edges 2.16 um outside the core; runs lane-place-3 and rules-place-4):

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 14 14 12

   * - Level
     - Core (um)
     - Die (um)
     - Core area (um2)
     - Die area (um2)
     - Placed utilization
   * - hrw_lane
     - 152.604 x 140.400
     - 156.924 x 144.720
     - 21,425.6
     - 22,710.0
     - 47.65% (target 48%)
   * - hrw_rules
     - 72.306 x 289.440
     - 76.626 x 293.760
     - 20,928.2
     - 22,509.7
     - 54.90% (target 55%)
   * - hrw_top
     - 446.526 x 308.880
     - 450.846 x 313.200
     - 137,923.0
     - 141,205.0
     - partitions, strips and channels



Power grid
==========

Partitions route on M1 to M6 and bring their power pins out on M6. Inside a partition the standard-cell rails on
M1 and M2 connect through M5 straps (0.12 um wide, 5.4 um pitch) to M6 straps (0.288 um wide, 5.4 um pitch),
which also cross all fakerams. The top routes on M1 to M7 and reaches the partitions' M6 power pins from its M7
straps.

The static IR-drop limit is 2.5% per rail for the whole block, with 2.5 mW for each SRAM. The drops of the levels
add, so we share the limit out: 1.0% to each partition and 1.5% to the top.

The top is fed as the chip grid above M7 would feed it, at feed points on its M7 straps. The M7 straps are 0.544 um
wide with a VDD and a VSS strap every 10.8 um, and the feed points lie every 43.2 um (160 cell
rows) along each strap. The pitch comes from the drop along a strap between two feed points. We estimate about 140
mW for the block (50 mW in the 20 SRAMs and about 0.8 uW per cell for the logic), or 200 mA at 0.7 V over 0.125
mm², which is 1.6 uA per um². A strap then carries 1.6 × 10.8 = 17.3 uA per um of its length. M7 has about 0.40
ohm per square, so a 0.544 um strap has 0.74 ohm per um. Fed at both ends of a span d, the drop in the middle is
``i × r × d² / 8``, which for d = 43.2 um is 17.3e-6 × 0.74 × 43.2² / 8 = 3.0 mV, or 0.4% of 0.7 V. That leaves
about 1.1% of the share of the top for its vias and lower layers. The first synthesis counts are well above the
planned ones, but even at 1.5 times this current density the strap drop is 4.5 mV (0.6%). These power figures
are estimates until the first power analysis with the workload activity.


Timing
======

Corners and margins
-------------------

Setup is checked at SS, 0.63 V, 100 C, and hold at both SS and FF. All checks use 5% on-chip variation as
early and late derates on cells and nets. The fakeram timing views are typical only, so they get 10% instead, and
all figures that rest on them are estimates. Setup uncertainty is 3% of the period (30 ps for ``core_clk``,
75 ps for ``hclk``) and hold uncertainty 10 ps. LVT is the main library. Repair may use SLVT for at most 35% of the
cells of each level.

The paths that we expect to bind are the rotation and offset loop, the prefix sum, the string RAM read
through the 4:1 bank select to the response register, and the flop-to-flop hops between partitions. The RAM's
clock-to-output is 0.218 ns in the typical view, 0.240 ns with the derate.

Every input of the three fakeram macros needs 50 ps of setup and 50 ps of hold, at every slew of their Liberty
tables and at all corners, and the derates leave these checks as they are. We meet part of the hold by clocking
each RAM early against the flops that drive it, rather than by about five buffers on each of the 3,632 RAM inputs.
Each RAM hangs on the tree net nearest, in arrival and in distance, to 90 ps before the registers' mean at SS,
through a ``BUFx8`` of its own (`Clock tree`_). The buffer's delay and the choice of net give much of the 90 ps
back. As built in release-7 (run ram-clock-2, functional constraints, clocks propagated on the layouts' own
parasitics), the lane's three RAM clocks lead the mean of its register clock pins by 6 to 29 ps at SS and by -8 to
19 ps at FF. The lane of release-9, laid out again for its four staged messages, was not measured this way. The rule
partition, the same in release-7 to release-9, has its eight lead by up to 45 ps at SS and 29 ps at FF, except bank
3's pair, which arrives 48 to 57 ps after the mean at both corners.

A lead costs the same amount of setup on the RAM input paths, which are short paths from a register near the pins,
and gives it back to the read paths. A late RAM clock does the reverse. For hold, a RAM input needs its 50 ps and
the 10 ps of hold uncertainty after the RAM's clock. A lead of at most 29 ps at FF covers at most half of that, and
the launching flop's clock-to-output and the hold repair cover the rest. In release-9 the lane carries 384 hold
buffers on 382 of its 570 RAM input pins (``make physical-checks-hrw_lane``).

The base layout is repaired to about 40 ps of setup margin at 1.0 GHz. The 1.04 GHz revision (0.9615 ns) takes 38.5
ps off each path, so a path that keeps that margin through routing meets it as it is, and the ECO limit of 4%
of the instances of each level is for the paths that lose some of it.

Partition port budgets
----------------------

Each signal between two partitions, or between a partition and the top's flops, leaves a flop and is captured by
a flop. Such a hop has three parts: the launching partition's clock-to-output, logic and wire to its pin, the wire
across the channel with the skew between the two clock pins, and the receiving partition's wire and logic from its
pin to the capturing flop with setup.

We give each partition 40% of the period for its part and keep 20% for the channel, skew and uncertainty. At
1.0 ns that is 400 ps on each side and 200 ps between. The constraints of each partition therefore put an output delay
of 60% of the period on all output ports and an input delay of 60% on all input ports. A path from a flop to an
output pin must arrive 400 ps after the clock, and a path from an input pin has 400 ps to its flop. In the ECO
revision the same shares give 385 ps and 192 ps.

The 200 ps between is far more than the wire needs. The longest hop runs from a flop beside one partition's pin,
across an 8 um channel, to a flop beside the other's, about 30 um of M4 to M6 in all. With about 20 ohm and 0.18
fF per um that wire is 600 ohm and 5 fF, which adds well under 20 ps to a buffer's delay at SS. The rest of the 200
ps covers the 30 ps of uncertainty and the skew between the partitions' clock pins, which the top's clock tree
balances. Flat timing across the levels checks these hops and the port registers' skew.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Ports
     - Input and output delay
     - Other side
   * - ``ing*``
     - 40% of ``core_clk``
     - upstream parser
   * - ``egr*``
     - 50% of ``core_clk``
     - egress scheduler
   * - ``ahb_*``
     - 45% of ``hclk``
     - AHB-Lite fabric
   * - all others
     - 40%
     - driven by a ``BUFx2`` cell, 4 fF load

Crossings between ``hclk`` and ``core_clk`` are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns,
with ``set_false_path -hold``. We do not use clock groups in the functional mode, so all crossings keep a bound.

Constraints of the 1.04 GHz revision
------------------------------------

The revision runs the same netlist with ``core_clk`` at 1.04 GHz, a period of 961.5 ps. Its constraints are those
of the base with only that period changed, so every budget that is written as a share of the period follows it.
Setup uncertainty stays at 30 ps. Three percent of 961.5 ps would be 28.8 ps, but 30 ps is the floor of the locked
limits, so we keep it. Hold uncertainty stays at 10 ps. ``hclk`` keeps 400 MHz, and the shift and capture modes
keep 10 ns on both clocks, so their constraints are the base's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Share
     - Base (ps)
     - Revision (ps)
   * - ``core_clk`` period
     -
     - 1000.0
     - 961.5
   * - Setup uncertainty, ``core_clk``
     - 3%, at least 30 ps
     - 30.0
     - 30.0
   * - Hold uncertainty
     -
     - 10.0
     - 10.0
   * - Partition ports, delay outside
     - 60%
     - 600.0
     - 576.9
   * - Partition ports, time inside
     - 40%
     - 400.0
     - 384.6
   * - Parser ports (``ing*``)
     - 40%
     - 400.0
     - 384.6
   * - Egress scheduler ports (``egr*``)
     - 50%
     - 500.0
     - 480.8
   * - Other ``core_clk`` ports of the top
     - 40%
     - 400.0
     - 384.6
   * - AHB-Lite ports, of ``hclk``
     - 45%
     - 1125.0
     - 1125.0
   * - Crossings between the clocks
     -
     - 1000.0
     - 1000.0

A path between two registers loses 38.5 ps against the base, and a path through a partition port loses 40% of
that, 15.4 ps. The crossing bound stays at 1.0 ns, the most that the locked limits allow. It is not a share of
either period, because a crossing word is held until its toggle has passed a synchronizer, which takes at least
two cycles of the receiving clock. The revision's SDC of each level and mode is written from the base's by
``make revision-constraints``, which replaces the functional period and nothing else.

Clock tree
----------

The clock enters at the middle of the north edge. The clock tree of the top reaches the five partition clock pins
and balances the insertion delays of the partitions, taken from their timing views, against the flops of the top.
The views are written from each partition's routed layout, so they carry its built tree (about 290 ps in the lane
and 320 ps in the rule partition at the slow corner). The top's own registers arrive at about 700 ps.

In a partition the RAM clock pins are left off the tree while it is built. Each RAM is then clocked through a
``BUFx8`` of its own, placed at the driver of the ungated tree net nearest, in arrival and in distance, to 90 ps
before the registers' mean at SS. Both partitions are built this way (``RAM_CLOCK_ADVANCE`` and
``RAM_CLOCK_BUFFER`` in each partition's settings), and `Corners and margins`_ derives what the advance gives and
costs. The buffer keeps the RAM's clock pin and wire off the trunk net, because RAM pins hung straight on trunk
nets delay the registers below them (by up to 80 ps in the rule partition).

``hclk`` has a short tree of its own in the north strip. The test modes clock both domains from one tester clock,
so ``hclk`` is delayed at its root by a chain of buffers until its registers' mean arrival meets that of the
``core_clk`` registers of the two handshake words, which hold nearly every path between the clocks. The hold of
those paths in the test modes is then repaired on the routed layout with the capture constraints, at each corner.


Verification
============

The reference model (``hrw_model_pkg``) is written from this document. It holds the rule, string and steering
tables, edits one message at a time as the sections Edit engine and Errors say, and gives the expected egress
bytes, error bit and event counts. Its self-test runs it against a set of vector files, with cases for each
action at word boundaries and inside words, the longest insert and replacement, and each error case. The
self-test passes all 52 cases in Verilator and in the simulator, and it was seen to fail on a copy of the vectors
with one wrong expected output. The model does not cover timing, steering order or the register block, which the
testbench checks at the ports.

The top-level testbench drives ``hrw_top`` at its ports only and compares each egress message with the model. Its
runs are selected by plusargs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - ``+test=actions``
     - each action at word boundaries and inside words, the longest insert and replacement, null descriptors
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic, rules, back-pressure and gaps on all lanes, descriptors leading and trailing the words, then
       48 message starts held on one stream until the other has stalled, in both orders
   * - ``+test=contention``
     - all lanes on one bank with one lane also on an idle bank, and the lookup rate of one bank shared by all
       lanes
   * - ``+test=tables``
     - table operations, a full rule set, FULL and BAD_ROW, rules rewritten under lookups
   * - ``+test=steering``
     - steering writes under traffic, pending updates, per-flow order
   * - ``+test=resets``
     - each reset alone and both together, in mid-traffic, at the minimum length, and the last and first transfer
       of every port around each reset
   * - ``+test=cdc_resets``
     - resets in each cycle of a transfer between the clocks, and the first access after each reset
   * - ``+test=malformed``
     - each case of the section Errors
   * - ``+test=workload``
     - the workload above, printing ``FIGURE lane_gbps N``
   * - ``+test=backlog``
     - a descriptor backlog behind a stalled egress, and the rate after it clears
   * - ``+test=short_messages``
     - back-to-back messages of one to three words
   * - ``+test=egress_events``
     - event 0 read while messages wait behind a stalled egress port (Serifos-HRW design review, DR-21). The sign-off
       command's list of twelve runs is full, so ``make bench-extra`` runs it, in CI.
   * - ``+test=framing``
     - two and three deleted fields after an exactly full last word, beside single deletions, kept last fields and
       messages edited to 0 bytes, with TREADY high and then at random. ``make bench-extra`` runs it.
   * - ``+test=lookup_order``
     - a rule rewritten again and again while every lane looks it up, where no field may show an older version of
       the rule than a field issued before it on its lane. ``make bench-extra`` runs it, and ``make bench-rl2`` at
       ``RULE_LOOKUPS`` 2 with seeds 1 to 3.
   * - ``+test=dense_edits``
     - 47-word headers of 32-byte fields with an edit in every word (replacements, inserted lines of 32 and 8 bytes,
       the two lines in turn, replacements and deletions in turn, deletions), which must take the step rules' ``W + E + 1`` cycles within
       half a cycle, and 40-byte fields each followed by an inserted line, at most 1.82 cycles a word. ``make
       bench-extra`` runs it.
   * - ``+test=four_lanes``
     - 300-byte headers with one edit (seven fields) and with two (eight fields), every port sending, where every
       lane must keep the Throughput table's rate, then the same on one lane, and 100 and 1,500-byte headers in turn
       with two edits each, whose rates are printed. ``make bench-extra`` runs it, and ``make bench-rl2`` at
       ``RULE_LOOKUPS`` 2.
   * - ``+test=staging``
     - the lane's four staged messages: 240 messages a port of 1 to 64 words (some cut) with egress stalled and
       released at random, so that the word ring wraps with starts on both RAMs, then behind a stalled egress two
       64-word messages that fill the ring, one-word messages until four are staged, and messages of 100 to 131
       short fields that fill the descriptor RAM, each with the words, messages and descriptors that a port may
       take while stalled. ``make bench-extra`` runs it.

``FIGURE lane_gbps`` is the least of the four lanes' accepted ingress rate over the measurement window, in Gb/s,
computed from the clock period of the run. The limit is 200.
