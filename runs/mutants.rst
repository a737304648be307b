=======
Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic at each level and runs the
twelve bench runs against each. The bars are 85% and 70%. The first runs were made on commit 803b909 (top) and on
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

The lane passes with no margin: one more survivor there fails its bar.
