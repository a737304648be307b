=======
Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic at each level, runs the twelve
bench runs of the sign-off list against each, and asks for 26 of 30 and 14 of 20. The draw follows the RTL's text,
so the same mutants are drawn while the RTL is frozen.

Frozen RTL
==========

The first runs were made on commit 4a4fd9f (runs so-mut-lane-before, so-mut-rules-before and so-mut-top-before,
the top from a clean export of that commit), and the second on commit 0d029a2 (runs so-mut-lane, so-mut-rules and
so-mut-top, from a clean export), each with ``signoff run signoff/LEVEL.toml --only mutants``.

.. list-table::
   :header-rows: 1

   * - Level
     - All, 4a4fd9f
     - Control, 4a4fd9f
     - All, 0d029a2
     - Control, 0d029a2
   * - hrw_top
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - hrw_lane
     - 27 of 30
     - 20 of 20
     - 27 of 30
     - 20 of 20
   * - hrw_rules
     - 27 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20

The lane passes with one mutant to spare on the frozen RTL, because its mutant 20 of the earlier runs (the edit
queue's head after a pop) has since been proved equivalent and redrawn. The rule partition's draw holds one mutant set
aside for touching only a RAM's pins, also redrawn.

Rule partition mutant 22 makes the third port in priority order skip the first bank of the rotated bank order, so
that a port whose only free bank is that one gets no grant in that cycle. It survived the rate check added first,
which puts every lane on bank 0 (0.962 lookups per cycle measured, at least 0.9 asked), because there the first two
ports always take the bank. The contention run now sends 256 lone one-word messages, one field each, from every port
to every bank in each of the 16 phases of the port and bank orders. An uncontended lookup takes exactly six cycles,
so every one of them must take the same time from ingress to egress, 21 cycles on the frozen RTL. A scratch copy
with the mutant took 22 cycles in some phases, and the sign-off's own run of mutant 22 is now caught.

The new tests add about 2.5 s to the twelve runs in Verilator (13.0 s against 10.6 s for the runs one after another
on one thread), well inside the 40 s that the sign-off allows them.

Survivors left
--------------

None of these is proved by the sign-off's own prover, which gives up after about a minute on these levels.

* Lane 15 and top 98 remove or invert the reset of the lane's "stream cut" flags, which decide only what the lane
  drops when the message numbers at its two heads are two apart. The lane never sees such a gap. It is reset on the
  same edge as the steering unit, and the steering unit hands it whole messages, words and descriptors of one
  message at a time, from first-marked items with equal numbers. Every start in the lane therefore finds a gap of 0
  and the flags are never read, whatever they hold.
* Lane 27 clears the first mark of every descriptor passed to the fetch. The fetch stores that bit in its result
  entry and hands it to the edit, which uses it only in an assertion, and the mutants are built without
  assertions. No output depends on it.
* Rule partition 27 and top 14 change what the lane receives and never reads: bit 49 of the rule word (bit 5 of the
  string row, left out by the lane as the interface document's section Rule word allows) and the string word of a
  miss or of a keep or delete rule. The lane uses the string only through the inserted length, which is 0 unless the
  rule hits with action 2, 3 or 4, and the original logic selects the string in exactly that case.
* Rule partition 99 drops the refill of the last entry of lane 1's request buffer, which happens only when a request
  arrives at a full buffer in a cycle that also pops. The lane launches a request only with a copy of ready three
  edges old, and ready is high only while at most one entry is held after the edge, so at most three entries are
  held when a request arrives and the last entry is never refilled.
* Rule partition 6 inverts the clock of the gate of entry 3 of lane 2's request buffer. The entry then takes the
  same value half a cycle earlier. By the argument for 99 it is written only in a cycle without a pop, and it is
  read only by a pop, so no edge ever reads it in the half cycle in which the two differ.
* Top 7 keeps ``u_table.waiting`` set, so that any done pulse acknowledges the table handshake. A done pulse
  without an operation comes only from an operation abandoned by ``hresetn``. It arrives five core cycles after the
  rule partition accepted it, while the core half of the handshake is still held in reset for the 20 ns minimum
  that the interface asks of ``hresetn``, so it is never seen.
* Lane 11 is left open. It issues an empty second step for a segment whose insertion is followed at the same
  position by the next edit. The bytes and the planner cycles that the specification gives are the same, but the
  step holds an egress credit for a few cycles. A scratch run with insert-after and delete rules side by side in
  every word showed some output words leaving one cycle earlier and others one cycle later, with egress ready in
  every cycle. The bench has no cycle-exact reference for egress timing, and no rule of the specification fixes it,
  so no check of ours can tell the two apart.
* Top 24 holds bit 20 of lane 3's event 7 counter at 0, which shows only after 1,048,576 events. It still survives
  the sign-off command's draw. An event counts at most once per cycle, and the bench runs the top at about 16,000
  core cycles per second in Verilator (the actions run takes 5,000 cycles in 0.32 s), so counting that far through
  the ports takes over a minute, against 40 s for all twelve runs, each repeated for every mutant. We added a run
  that starts there instead. The counter_wrap test (``make bench-extra``, built with ``HRW_COUNTER_PRELOAD``) writes
  32'h000F_FFF0 into both halves of all 32 counters after reset, reads them back through AHB, and then sends 16
  rounds of three messages on every port (every ruled field of the port's class with two unruled ones, a 70-word
  message, and one whose last descriptor ends a byte past the message). Every counter must count at least 16
  events, and lane 3 event 7 counts exactly 16, so it reads 32'h0010_0000 at the end. Without the define the test
  fails at once, because only the RTL has the counter halves. On the tree of this change it passed in 0.8 s (6,487
  core cycles)::

     counter_wrap: lane 3 expects 16 events or more on every counter, event 7 at 00100000
     BENCH PASS

  A scratch copy with bit 4 of the high half of counter 31 masked on every write failed, while the twelve runs of
  the sign-off list passed on it (``make bench-extra`` on that copy fails the same way), and a second copy with the
  same bit of counter 0 failed as well::

     BENCH FAIL counter lane 3 event 7 is 0, expected 1048576 (core cycle 6487, 6487500)
     BENCH FAIL counter lane 0 event 0 is 32, expected 1048608 (core cycle 5867, 5867500)

  The run cannot count in the sign-off command's own draw. As an extra bench of the top's configuration it made the
  mutants check fail to build (``--only coverage,mutants`` on the working tree of this change: coverage passed,
  mutants failed with ``Can't find definition of 'u_counters' in dotted scope/variable: 'dut.u_counters'``),
  because that check simulates the mutated RTL flattened into one module, where the counter halves have no
  hierarchical name. So the run stays in ``make bench-extra``, which CI runs, and top 24 stays a survivor in the
  sign-off's count (27 of 30 at the top, against a bar of 26).

What went wrong on the way: the first top run on 4a4fd9f built the bench after the new tests had been started in the
working tree, so it was made again from a clean export. The first runs of the new bench failed to build in the
sign-off, whose split C++ did not take the new ``fork ... join`` blocks, fixed in 09b4b06. The lane run on 0d029a2
with three threads stopped without a verdict and was made again with one.

Four staged messages
====================

The four-message staging (commit 480d909) changed the lane's netlist, so the sign-off command drew new mutants
there. In the whole runs of record-9 on that RTL the lane caught 26 of 30 (86.7%, bar 85%) and 19 of 20 control
mutants, and the top 27 of 30 and 19 of 20. The top's survivors are the ones above (7, 14 and 24, and control 97
on the lane's stream-cut flags). Three of the lane's four are the old ones under new numbers: 12 is lane 11 above
(the empty second step), 18 is lane 15 (the stream-cut flags) and 30 is lane 27 (the first mark). The new one is:

* Lane 14 holds the valid bit of staged message record 1 at 1. The bit is set by a word store, together with a word
  count of at least 1, and cleared by the release, together with the count. The edit reads it only in its slot
  views, and each use is joined with a test that needs a stored word: the planner reads word i only below the
  count, and a field check needs the message done or the field's end within the stored words, while a non-empty
  field ends past byte 0. With the bit held at 1 the count of 0 still keeps the slot unreadable, so no output
  depends on it and no port test can tell the two apart. The sign-off command's prover did not settle it.

Before the RTL freeze
=====================

The first runs were made on commit 803b909 (top) and on
the working tree before 7e50d9b (partitions); the second on 7e50d9b, after the tests below were added.

.. list-table::
   :header-rows: 1

   * - Level
     - All, first run
     - Control, first run
     - All, second run
     - Control, second run
   * - hrw_top
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20
   * - hrw_lane
     - 25 of 30 (below the bar)
     - 20 of 20
     - 26 of 30
     - 20 of 20
   * - hrw_rules
     - 26 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20

The tests added for survivors: the steering pending bits of every port and half read back under traffic (top 108),
delete rules stored under another key's tag that must miss (rules 106), every bit of a string read back at 0 and at
1 in every bank (rules 23), a message of exactly 128 descriptors whose last one comes late (lane 13), and a core reset
in mid-message on both streams of every port, with the scoreboard failing a run if a message begun before the reset
leaves egress.

Survivors left, with the reason that no port test catches them (none of these is proved):

* top 7, ``u_table.waiting`` held: a stray done pulse of an abandoned operation falls inside the reset that
  abandoned it, or before the next command, which waits for STATUS[0].
* top 14 and rules 27: the string RAM read for a keep or delete rule, and bit 5 of the string row in the rule word
  returned to the lane. The lane uses neither.
* top 24: bit 20 of an event counter, which needs over a million events.
* top 98 and lane 15: the reset of the lane's own "stream cut" flags. They matter only for a message-number gap of
  two at the lane, and the steering unit realigns every port before the lane sees it.
* lane 11 and 20: planner steps and stalls that change only throughput, and lane 27, a first-mark flag read only by
  an assertion.
* rules 6, 22, 99: clock-gate polarity, grant order and buffer refill, which change only timing or order in a
  zero-delay simulation.

At the time the lane passed with no margin.
