==========================
Serifos-HRW interface
==========================

Serifos-HRW is seen from outside as four header streams in, four edited header streams out, and one AHB-Lite
slave for the rule tables, the steering tables and the event counters. The streams run on ``core_clk`` and the
AHB-Lite port on ``hclk``. This document gives what a testbench or an integrator sees at the ports of ``hrw_top``
and in its registers. How the block produces it is in the Serifos-HRW specification.

All outputs of the block leave flops, and each valid or ready output is cleared by the synchronized reset of
its own domain. No port accepts or offers a transfer from the edge at which the logic behind it is cleared until
it leaves reset. The edges are given in `Resets seen at the ports`_.


Clocks, resets and test ports
=============================

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 ns (0.9615 ns in the ECO revision). Streams, lanes, rule partition, counters.
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 2.5 ns, asynchronous to ``core_clk``. It may stop between AHB accesses, and traffic goes
       on. Both clocks run while either reset is held.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released on ``core_clk``. At least 20 ns.
   * - ``hresetn``
     - in
     - 1
     - AHB-Lite reset, active low. Asserted asynchronously, released on ``hclk``. At least 20 ns.
   * - ``test_mode``
     - in
     - 1
     - 0 in the functional mode. 1 in scan shift and capture, where it also bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23
     - Scan chains. Chains 0 to 15 run through the lanes (lane n uses 4n to 4n+3), 16 to 19 through the rule
       partition, 20 and 21 through the top's ``core_clk`` flops and 22 through its ``hclk`` flops.

A reset may be asserted at any time, in either domain alone or in both. What each reset does to the other domain
is described in `Resets seen at the ports`_.


Ingress header streams
======================

Port ``n`` (0 to 3) carries one header stream from the upstream parser as AXI4-Stream.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``ing{n}_hdr_tdata``
     - in
     - 256
     - Header bytes. Byte 0 of the word (``tdata[7:0]``) comes first in the header.
   * - ``ing{n}_hdr_tkeep``
     - in
     - 32
     - All ones on all words but the last. On the last word, contiguous from bit 0 and not zero.
   * - ``ing{n}_hdr_tlast``
     - in
     - 1
     - Last word of a header.
   * - ``ing{n}_hdr_tuser``
     - in
     - 23
     - Per-message information, repeated on each word of the message (see below).
   * - ``ing{n}_hdr_tvalid``, ``ing{n}_hdr_tready``
     - in, out
     - 1
     - Handshake.

.. list-table:: Header TUSER
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [22:21]
     - Message number, counting messages of this port modulo 4. Equal to the message number of the message's
       descriptors.
   * - [20]
     - First word of a message.
   * - [19:16]
     - Flow class.
   * - [15:0]
     - Flow hash. Bits [5:0] index the port's steering table.

A header is at most 64 words (2,048 bytes). A longer one is accepted and cut, as given in `Errors`_.


Ingress descriptor streams
==========================

Port ``n`` also carries the field descriptors of the same messages, in the same message order, on a valid/ready
stream of 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``ing{n}_desc_data``
     - in
     - 32
     - One descriptor.
   * - ``ing{n}_desc_valid``, ``ing{n}_desc_ready``
     - in, out
     - 1
     - Handshake.

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31]
     - First descriptor of a message.
   * - [30]
     - Last descriptor of a message.
   * - [29:24]
     - Field ID. The rule key is {flow class, field ID}.
   * - [23:13]
     - Offset of the field in bytes from the start of the message.
   * - [12:2]
     - Length of the field in bytes, covering the whole line from the name through its CRLF.
   * - [1:0]
     - Message number, equal to the header TUSER message number.

The parser must keep to these rules:

* The descriptors of a message are in ascending offset order and do not overlap.
* A message without fields carries one null descriptor: first 1, last 1, length 0. Each message therefore has
  exactly one first-marked and one last-marked descriptor.
* A stream starts a message only after the other stream of the port has started the previous message, that is,
  after the block has taken its first item.
* Each stream is offered without waiting for a transfer on the other. The block takes at most two items of a
  message on one stream before it has taken the first item of that message on the other.

The last rule is where a parser can hang a port. Take a request line of 80 bytes, which ends in word 2, and a
parser that sends a field's descriptor only once the word holding the field's last byte has been accepted. The block
takes words 0 and 1, drops ready and waits for descriptor 0, while the parser waits for word 2 to be accepted.

A descriptor of length 0 anywhere in a message is a no-op. It is not looked up, not counted and not checked
against the message. Descriptors that break the first two rules are handled as in `Errors`_.


Egress streams
==============

Egress port ``n`` carries the edited headers of lane ``n``, as AXI4-Stream.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``egr{n}_tdata``
     - out
     - 256
     - Edited header bytes, byte 0 first.
   * - ``egr{n}_tkeep``
     - out
     - 32
     - All ones on all words of a message but the last. On the last word, contiguous from bit 0 and not zero,
       except in a message of 0 bytes.
   * - ``egr{n}_tlast``
     - out
     - 1
     - Last word of an edited header.
   * - ``egr{n}_tuser``
     - out
     - 24
     - See below.
   * - ``egr{n}_tvalid``, ``egr{n}_tready``
     - out, in
     - 1
     - Handshake. Data, TKEEP, TLAST and TUSER hold while TVALID is high and TREADY low.

.. list-table:: Egress TUSER
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [23]
     - First word of a message.
   * - [22]
     - Error. Valid on the last word of the message, where it is 1 if any error of `Errors`_ was found in the message.
       It is 0 on the other words.
   * - [21:20]
     - Ingress port that the message came from.
   * - [19:16]
     - Flow class.
   * - [15:0]
     - Flow hash.

Each message starts on a new word. Bytes outside TKEEP are 0. A message whose edited length is 0
bytes is one word with TKEEP 0 and TLAST 1. Messages of one ingress port that go to one lane leave that lane's
egress port in the order in which they arrived.


AHB-Lite port
=============

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start a transfer. IDLE and BUSY are ignored.
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (32 bits).
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready. An address phase is taken when ``ahb_hsel`` and ``ahb_hready`` are high.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low while the slave holds the data phase.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, valid in the cycle where ``ahb_hreadyout`` is high.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR. An ERROR takes two cycles: ``ahb_hreadyout`` low in the first and high in the second, with
       ``ahb_hresp`` 1 in both.

Only aligned word accesses are supported. An access with any other size, with ``ahb_haddr[1:0]`` not 0, to an
unmapped address, or a write to a read-only register ends with an ERROR response and changes nothing. Reads of
unused bits return 0, and writes to them are ignored. ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` leave
flops.

Table commands, steering accesses and counter reads are served in ``core_clk`` through a handshake, and the data
phase is held until the answer has come back. The wait states below were measured in simulation with one phase
relation of the two clocks and can be one more or one less with another.

.. list-table::
   :header-rows: 1
   :widths: 48 18 34

   * - Access
     - Wait states
     - Response
   * - write of TBL_ADDR, TBL_RULE0/1, TBL_STR0 to TBL_STR7
     - 0
     - OKAY
   * - read of any local register (ID, STATUS, TBL_CMD, TBL_ADDR, TBL_STATUS, TBL_RULE, TBL_STR, TBL_RD)
     - 1
     - OKAY
   * - read of STEER or CNT
     - 5 to 6
     - OKAY, ERROR if aborted by a reset
   * - write of STEER
     - 6 to 7
     - OKAY, ERROR if the port's update is pending or the access is aborted
   * - write of TBL_CMD, operations 0 to 4
     - 8 to 9
     - OKAY if the status is OK, else ERROR
   * - write of TBL_CMD, operation 5
     - about 110
     - OKAY
   * - any access refused at its address phase
     - 1, then the final ERROR cycle
     - ERROR

An access is refused at its address phase, with no handshake, for a wrong size or alignment, an unmapped address,
a write to a read-only register, a table command, steering access or counter read while STATUS[0] is 0, and a
write to a staging register or TBL_CMD while a table operation is outstanding. A TBL_CMD write with operation 6 or
7 takes one wait state to read HWDATA and then ends with ERROR.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x48525701
   * - 0x004
     - STATUS
     - RO
     - [0] core ready: the core domain is out of reset and its tables are not being cleared. [1] a table
       operation is outstanding. [7:4] a steering update is pending, bit 4+p for ingress port p.
   * - 0x010
     - TBL_CMD
     - W
     - [2:0] operation. The write starts the operation and its data phase ends when the operation is done.
   * - 0x014
     - TBL_ADDR
     - RW
     - [9:0] key {flow class, field ID}. [21:16] string row.
   * - 0x018
     - TBL_STATUS
     - RO
     - [1:0] status of the last completed operation. [13:8] string row taken by the last operation 0 that ended
       OK.
   * - 0x020, 0x024
     - TBL_RULE0, TBL_RULE1
     - RW
     - Rule word bits [31:0] and [63:32].
   * - 0x040 to 0x05C
     - TBL_STR0 to TBL_STR7
     - RW
     - String word, 32 bits each. TBL_STR0 holds bits [31:0], so string byte 0 is TBL_STR0[7:0].
   * - 0x060 to 0x07C
     - TBL_RD0 to TBL_RD7
     - RO
     - Read data of the last operation 3 or 4 that ended OK, TBL_RD0 holding bits [31:0]. An operation 3 fills
       TBL_RD0 and TBL_RD1 and sets TBL_RD2 to TBL_RD7 to 0.
   * - 0x100 + 8p + 4h
     - STEER p, half h
     - RW
     - Steering entries 32h to 32h+31 of ingress port p. Bit i is entry 32h+i.
   * - 0x200 + 32l + 4e
     - CNT lane l, event e
     - RO
     - Event counter, read through a snapshot.

Reset values are 0 except ID, and ``hresetn`` clears the staging registers, TBL_STATUS and TBL_RD. TBL_CMD reads as
0.

Rule word
---------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63]
     - Valid.
   * - [62:53]
     - Key tag. A lookup hits when the valid bit is set and the tag equals the lookup key.
   * - [52:50]
     - Action: 0 keep, 1 delete, 2 replace, 3 insert before, 4 insert after. 5 to 7 act as keep.
   * - [49:44]
     - String row, in the string RAM of the bank of the rule.
   * - [43:38]
     - Name length in bytes.
   * - [37:32]
     - Value length in bytes.
   * - [31:0]
     - Reserved, write 0.

What each action does to the field, and which lengths are legal, is given in the Serifos-HRW specification, section
Edit engine. String byte i is bits [8i+7:8i] of the string word.

Table operations
----------------

Software writes TBL_ADDR, TBL_RULE0/1 and TBL_STR0 to TBL_STR7 as the operation needs them, then writes the
operation code to TBL_CMD.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Op
     - Name
     - Effect
   * - 0
     - write rule, new string
     - Takes the next free string row of the key's bank, writes the string there and the rule at the key, with
       the rule's string row field set to the row taken. The row is returned in TBL_STATUS[13:8]. FULL when all
       64 rows of the bank are in use.
   * - 1
     - write rule and string
     - Writes the string at row TBL_ADDR[21:16] of the key's bank and the rule at the key, with the rule's string
       row field set to that row. BAD_ROW unless the row has been taken by an operation 0.
   * - 2
     - write rule
     - Writes the rule at the key. BAD_ROW when the action uses a string (2, 3 or 4) and its string row has not
       been taken.
   * - 3
     - read rule
     - Reads the rule at the key into TBL_RD0 and TBL_RD1.
   * - 4
     - read string
     - Reads string row TBL_ADDR[21:16] of the key's bank into TBL_RD0 to TBL_RD7. BAD_ROW unless the row has
       been taken.
   * - 5
     - clear
     - Clears the valid bit of all rules and frees all string rows. Takes 256 core cycles, during which
       STATUS[0] is 0.

Ops 6 and 7 are not defined, end with ERROR and change nothing. The bank of a key is field ID[1:0] XOR flow
class[1:0], and field ID[2:0] XOR flow class[2:0] over eight banks at ``RULE_LOOKUPS`` 2.

.. list-table:: TBL_STATUS[1:0]
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - Done as asked.
   * - 1
     - FULL
     - Operation 0 found no free string row. Nothing was written.
   * - 2
     - BAD_ROW
     - The string row named is not taken. Nothing was written.

A TBL_CMD write whose operation ends with a status other than OK ends with ERROR, and TBL_STATUS then tells
why. A write to TBL_CMD, TBL_ADDR, TBL_RULE or TBL_STR while an operation is outstanding ends with ERROR and
changes nothing.

Steering registers
------------------

Each ingress port has a table of 64 entries, indexed by flow hash[5:0]. An entry of 0 sends the port's messages
to its own lane (port p to lane p). An entry of 1 sends them to the other lane of its side (0 and 1 share the
west lanes, 2 and 3 the east lanes). All entries are 0 after a core reset.

A steering write is stored at once as pending and ends OKAY once the core has taken it, and STATUS[4+p] is set.
From its next message boundary the port starts no message until all messages that it has sent have left the
egress port, the new half-table then applies, and STATUS[4+p] clears. While the update is pending, a write to
either half of port p's table ends with ERROR and changes nothing. A read returns the pending half if there is one,
and the applied table otherwise. A core reset drops pending updates.

Counters
--------

Each lane has eight 32-bit event counters. They count on ``core_clk``, wrap at 2\ :sup:`32`, and are cleared by
``core_rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Event
     - Name
     - Counts
   * - 0
     - message out
     - each message whose last word is accepted on egress
   * - 1
     - rule hit
     - each descriptor of nonzero length that is looked up and hits
   * - 2
     - rule miss
     - each descriptor of nonzero length that is looked up and misses
   * - 3
     - field deleted
     - each field deleted
   * - 4
     - field replaced
     - each field whose value is replaced
   * - 5
     - field inserted
     - each line inserted
   * - 6
     - size error
     - each message over 64 words, over 128 descriptors, or both, once
   * - 7
     - descriptor error
     - the first descriptor of a message that lies outside it or overlaps the previous one, and each rule that
       could not be applied

Each descriptor of nonzero length among the first 128 of a message is looked up, including those that the edit
ignores after a descriptor error, so events 1 and 2 together count them all. A counter read returns the value that
the counter had in the core cycle in which the snapshot was taken, before that cycle's increment.


Errors
======

No input makes a lane hang. A header over 64 words, over 128 descriptors, a descriptor outside its message or
overlapping the previous one, and a rule that cannot be applied to its field are passed on in a defined form,
marked with the error bit of egress TUSER on the last word of the message and counted under event 6 or 7. The cases and
what is emitted for each are given in the Serifos-HRW specification, section Errors.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A lookup and a rule write on one key
     - The lookup returns either the old rule with the old string or the new rule with the new string, never a
       mix. Which one it gets depends on whether its bank grant comes before or after the write's, and the order
       between them is free.
   * - Lanes looking up keys in one bank in one cycle
     - The bank serves one lookup per cycle. Lanes take turns in rotating priority, so each is served at least
       once in four cycles, plus any table slots, and each lookup is answered once. The order of answers
       between lanes is free, and so is the order of one lane's answers from different banks.
   * - The table port and lanes on one bank
     - The table operation is served first. It takes one grant slot of its bank, and the lane lookups wait one
       cycle.
   * - Lookups and a clear (operation 5)
     - Lookups granted before the clear began return as usual. Lookups still buffered or queued wait until the
       clear is done and then miss.
   * - A steering write and traffic on its port
     - A message already started keeps its lane. The new table applies from the port's first message that starts
       after all earlier messages of the port have left egress. No flow is reordered.
   * - Two ingress ports steered to one lane
     - The lane takes whole messages, alternating between the two ports when both wait. Order within a port is
       kept. Order between ports is free.
   * - A counter increment and its snapshot in one cycle
     - The snapshot holds the value before the increment. The increment is kept.
   * - An AHB access while the core domain is in reset or clearing its tables
     - Table commands, steering reads and writes and counter reads end at once with ERROR and change nothing. ID,
       STATUS, the staging registers, TBL_STATUS and TBL_RD are answered normally.
   * - A table command, steering access or counter read in flight when ``core_rst_n`` asserts
     - The access ends with ERROR. A rule write that has already reached the rule partition is completed there
       and then cleared with the rest of the tables.
   * - A table command, steering access or counter read in flight when ``hresetn`` asserts
     - The transfer is dropped with the AHB bus. A table operation that the rule partition has not yet accepted is
       abandoned, and one that it has accepted completes there. A steering write or counter read that the core has
       already seen has taken effect, and otherwise it is dropped.


Resets seen at the ports
========================

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Own domain
     - Other domain
   * - ``core_rst_n`` alone
     - All stream ports drop their ready and valid. Messages in flight are lost. Rules are cleared (256 cycles
       after release), steering tables return to own lane, pending steering updates are dropped, and counters
       return to 0.
     - STATUS[0] falls within three ``hclk`` cycles of the core's synchronized reset and rises within three
       ``hclk`` cycles after the tables are cleared. Table commands, steering accesses and counter reads end with
       ERROR in that time. Staging registers, TBL_STATUS and TBL_RD keep their values.
   * - ``hresetn`` alone
     - The AHB slave leaves reset on the fourth rising ``hclk`` edge after release and ignores any address phase
       sampled up to that edge, with ``ahb_hreadyout`` high and OKAY. Staging registers, TBL_STATUS and TBL_RD
       are 0.
     - Traffic goes on. Rules, strings, steering tables, pending steering updates and counters keep their values.

After ``core_rst_n`` is released, each ingress stream is dropped up to its next first-marked item, and the two
streams of a port are then aligned by message number before any message is taken. The egress stream starts with
the first word of a message. A message that was cut by the reset does not appear on egress, and neither does a
message whose first word or first descriptor was taken before the reset, even if the rest of it came after. The
first message out of a port after a reset is the first one whose first word and first descriptor both arrive after
the reset.

Every core flop, in the partitions and at the top alike, takes its reset from one of the pipeline flops that
follow the core reset synchronizer. Counting rising ``core_clk`` edges after ``core_rst_n`` changes, the core logic
enters reset on the third edge after it falls and leaves it on the fifth edge after it rises, and the ingress ready
flops follow one edge later. An ingress stream therefore takes its last transfer on the fourth edge after
``core_rst_n`` falls, and that item is lost with the rest. The first transfer after a reset is taken as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port
     - First transfer
   * - ``ing{n}_hdr_*``, ``ing{n}_desc_*``
     - on the seventh ``core_clk`` edge after ``core_rst_n`` rises
   * - AHB-Lite
     - address phase sampled on the fifth ``hclk`` edge after ``hresetn`` rises, and answered as usual

A table command, steering access or counter read ends with ERROR until STATUS[0] is 1, so software waits for
STATUS[0] after either reset.


Partition ports
===============

The partitions are inside ``hrw_top`` and are not seen by software. Their ports carry the flop-to-flop budgets of
the Serifos-HRW specification, section Partition port budgets, and are checked by flat timing.

.. list-table:: Lane partition ``hrw_lane``
   :header-rows: 1
   :widths: 36 64

   * - Ports
     - Function
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - Clock, synchronous reset from the synchronizer of the top through one pipeline flop, scan.
   * - ``in_hdr_*``
     - Header stream as at the top, with the 2-bit ingress port in ``in_hdr_tuser[24:23]``.
   * - ``in_desc_*``
     - Descriptor stream as at the top.
   * - ``out_*``
     - Egress stream as at the top.
   * - ``rq_valid``, ``rq_ready``, ``rq_key[9:0]``, ``rq_tag[3:0]``
     - Rule lookup request.
   * - ``rs_valid``, ``rs_tag[3:0]``, ``rs_hit``, ``rs_rule[63:0]``, ``rs_string[255:0]``
     - Rule lookup response. There is no ready. A lane issues a tag only while its result entry is free.
   * - ``ev_pulse[7:0]``
     - One-cycle event pulses to the counters of the top, numbered as the counters.

.. list-table:: Rule partition ``hrw_rules``
   :header-rows: 1
   :widths: 36 64

   * - Ports
     - Function
   * - ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - As for the lane.
   * - ``l{n}_rq_*``, ``l{n}_rs_*``
     - Lookup request and response of lane n, as at the lane.
   * - ``tbl_valid``, ``tbl_ready``, ``tbl_op[2:0]``, ``tbl_key[9:0]``, ``tbl_row[5:0]``, ``tbl_rule[63:0]``,
       ``tbl_string[255:0]``
     - Table operation from the top, one at a time.
   * - ``tbl_done``, ``tbl_status[1:0]``, ``tbl_rdata[255:0]``
     - One-cycle pulse per accepted operation, with its status and read data. For operation 0, ``tbl_rdata[5:0]``
       is the row taken.
   * - ``tbl_busy``
     - 1 while the tables are being cleared, after reset and after operation 5. Lookups are not accepted then.

The request and response vectors are ``RULE_LOOKUPS`` times as wide at the sizing value 2.
