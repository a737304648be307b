===================================
Lane to GDS, and the rule partition
===================================

Lane
====

The lane went from its placed database through repair, clock tree, global and detailed routing, antenna and rule
repair, fill and the final views to a GDS (``make final-hrw_lane`` with ``BUILD_DIR=build/rt``, working tree
between commits 7e50d9b and cd0e190, which holds these scripts). The sign-off command then ran its placement,
macros, grid, routing, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions
checks, and separately drc and lvs. None of its other checks (function, power, IR drop, equivalence) has run on the
routed lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off
   * - setup WNS, func, slow corner
     - +49.6 ps
     - +52.2 ps
   * - hold WNS, func, fast corner
     - +2.6 ps (shift the same)
     - +3.6 ps
   * - global-route overflow
     - none over the raw capacity
     -
   * - router markers, fresh rule check
     - 0, 0
     - routing PASS, drc PASS (48 of 240 windows; markers of stock rules not judged)
   * - cells, cell area
     - 44,671, 7,504 um2
     - utilization 51.5%
   * - clock slew, skew, port skew
     -
     - 34.8 ps, 48.9 ps, 35.8 ps

The sign-off verdicts of those two runs were SIGNOFF PARTIAL with every check that ran passing (antenna N/A, since
ASAP7 has no antenna rules), and lvs passed with the fakerams as black boxes.

What decided it. The tree is built with the RAM clock pins taken off, at a 50 ps slew aim and a 25 ps skew bound,
which gave 279 to 300 ps of insertion delay. Each RAM is then hung on an ungated tree net whose slow-corner
arrival is about 60 ps ahead of the flops' mean, so the RAMs' 50 ps input hold is met mostly by skew. The first
attempt hung one byte RAM (and, in the rule partition, all eight RAMs) on clock-gate outputs; candidate nets are
now limited to the ungated tree. A first routed run showed a false hold miss of -58.8 ps on ``rs_tag[1]``: the
constraints chose the port delays' reference register before any parasitics were loaded and picked a gated
register 60 ps early. Every stage now reads the constraints after its parasitics are in, and the routed stages
read the extracted SPEF for both corners, after which the flow's figures agree with sign-off within 3 ps.

About 10,400 hold cells, mostly on scan shift paths from flop to flop, took the lane from 47.65% to 51.5%
utilization. A hold margin of 10 ps at global route did not survive routing and cost 25 ps of setup, so the
margin stays at 5 ps. The lane's hold slack of +3.6 ps leaves little for timing across the hierarchy, which reads
a few picoseconds worse inside a block.

Rule partition
==============

At the specified 55% utilization the rule partition does not route globally in any run: about half the die is over
capacity, up to more than three times it beside string RAMs 1 to 3 on the west side, where about 2,500 nets must
cross a strip that has about 2,000 tracks. The core is 72.3 um wide and the RAM column takes 33 um of it, which
leaves logic strips of about 18 um on each side against the 24 um that the plan assumed. The congestion is the same
before the clock tree, with a lower placement density and with no layer adjustment, so it comes from the floorplan.

As a measurement only, a core at 45% utilization routes globally. Its sign-off failed routing (8 M4 markers at the
pin edge of the mirrored string RAMs), slack (-10.8 ps into a string RAM's ``ce_in``), electrical (77 slew
violations from a hold-repair fault in the flow, since fixed) and port skew (54.9 ps against 50 ps). Since 45%
breaks the specification's 55%, the fix had to be a new floorplan of the rule partition.

The cause is the data flow: every response to the lanes and the table write bus cross each horizontal cut between
the north port band (lanes 0 and 2) and the south band (lanes 1 and 3), about 1,300 to 1,900 nets, and the centre
column blocked M2 to M4 over 33 um at every cut. The new floorplan puts the RAMs in bank rows at both ends with
their pins facing a 22 um channel, one string RAM inset in each port band, and the middle rule RAMs against opposite
sides, with ten M4 tracks between stacked RAMs and the south RAMs flipped to face north. Rejected on the way, each
at least as congested at global route: rule RAMs on the centre line (14,301 edges over the adjusted capacity), a
mirrored south row, rule RAMs meeting halfway, port-band RAMs moved east, and the old orientations kept (3,662
edges, and setup -189 ps after routing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Centre column (rules-route-5)
     - Bank rows (rules-fp-9)
   * - global route
     - fails, about half the die over capacity
     - passes, no edge over its raw capacity (879 over the adjusted one)
   * - setup and hold after detailed routing
     - not reached
     - +21.7 ps, +7.8 ps
   * - router markers
     - not reached
     - 0

On commit 5019665 the placement reads WNS +2.2 ps at 54.90% utilization (rules-place-3). Fill, the final views,
the GDS and the sign-off command have not been run on the new floorplan. The four north RAMs are hung on trunk nets
far from them, so their clocks come late and their write inputs take long hold chains; the setup at routing rests on
where the tree lands. The power grid lacks M4 to M5 vias along the pin edge of the two west rule RAMs, and IR drop
was not measured.
