==============================
Serifos-HRW integration notes
==============================

Serifos-HRW goes into the chip as one hard block, ``hrw_top``, 450.846 um wide and 313.200 um tall. The four lane
partitions and the rule partition are hardened on their own and placed inside it as blocks, and the top's own logic
fills the strips around them. The chip gives the block two clocks, two resets, the test controls and power on M7,
and routes over it only above M7. The block gives the chip four header streams in, four edited header streams out,
an AHB-Lite slave and 23 scan chains, and every output of the block leaves a flop. The ports and registers are
described in the Serifos-HRW interface document and the plan behind the budgets below in the Serifos-HRW
specification.

The block comes in two revisions with the same logic, outline, pins and power grid. The base runs ``core_clk`` at
1.0 GHz. The 1.04 GHz revision (``r104``) is made from the routed base by timing-ECO rounds, which swap cells to
their SLVT twins and may size cells, but leave the ports, the pins, the clock tree and the placement of every other
cell as they were. In release-9 every level meets the revision as built, so the rounds change nothing and the
revised layouts and netlists are the base's. ``make
eco-equivalence-LEVEL`` proves a revised netlist equal to the base's, register by register. The chip sees the same block in both, except for the ``core_clk`` period and the
port budgets that follow it.

These notes describe release 1.2, commit 1877b05, built and judged by the release run release-9, which carries
the lane's repairs after release 1.0, the lane's four staged messages that keep the Throughput table's rates with
every port sending, and the top placed at a lower density. Its base passes the sign-off command at
every level; the block as a whole is not signed off (Open items).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 40 24

   * - Clock
     - Base
     - Revision
     - Source
     - Pin
   * - ``core_clk``
     - 1.000 ns
     - 0.9615 ns
     - The chip's core clock. Streams, lanes, rule partition and counters run on it.
     - north edge, centre, M5
   * - ``hclk``
     - 2.5 ns
     - 2.5 ns
     - The AHB-Lite fabric's clock, asynchronous to ``core_clk``. Only the top's register block uses it.
     - north edge, centre, M5

Setup uncertainty is 30 ps on ``core_clk`` in both revisions and 75 ps on ``hclk``, and hold uncertainty is 10 ps.
Every crossing between the clocks is inside the block. The clock tree of the top balances the partitions' clock pins
against its own flops, which the clock reaches about 700 ps after the port (the specification, section Clock
tree). The Liberty views of the top carry the latency of the built tree, so the chip's timing takes it from them.

In scan shift and capture both clock ports must be driven from one tester clock, in phase, at 10 ns. ``hclk`` is
delayed at its root inside the block so that the registers of the two clock-crossing handshakes are clocked
together in these modes.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Reset
     - Clock
     - Behaviour
     - Held low at least
   * - ``core_rst_n``
     - ``core_clk``
     - Active low, asserted asynchronously. The core logic enters reset on the third ``core_clk`` edge after it
       falls and leaves it on the fifth edge after it rises.
     - 20 ns (20 ``core_clk`` cycles)
   * - ``hresetn``
     - ``hclk``
     - Active low, asserted asynchronously. The AHB-Lite slave leaves reset on the fourth ``hclk`` edge after it
       rises.
     - 20 ns (8 ``hclk`` cycles)

Each reset passes a synchronizer of its own clock inside the block, and its port is timed as an input of that clock
(budgets below). Either reset may be asserted alone at any time. After either one, software waits for STATUS[0]
before it sends a table command, a steering access or a counter read (the Serifos-HRW interface, section Resets seen
at the ports). In shift and capture ``test_mode`` bypasses the synchronizers, so the scan controller drives both
resets directly.


Port budgets
============

A budget is the part of the clock period that the chip's logic on the other side of a port may take. An input may
arrive that long after the clock edge, and the path from an output to the chip's capturing flop may take that long.
The delays count from the mean clock arrival at the block's registers, not from the clock port, and the minimum
delay of every port is 0 ps. The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input and 4 fF on each
output.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 14 14

   * - Ports
     - Clock
     - Share
     - Base (ps)
     - Revision (ps)
   * - ``ing*`` (upstream parser)
     - ``core_clk``
     - 40%
     - 400.0
     - 384.6
   * - ``egr*`` (egress scheduler)
     - ``core_clk``
     - 50%
     - 500.0
     - 480.8
   * - ``ahb_*`` (AHB-Lite fabric)
     - ``hclk``
     - 45%
     - 1125.0
     - 1125.0
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``core_clk``
     - 40%
     - 400.0
     - 384.6
   * - ``hresetn``, ``scan_in[22]``, ``scan_out[22]``
     - ``hclk``
     - 40%
     - 1000.0
     - 1000.0
   * - every port in shift and capture
     - both, 10 ns
     - 40%
     - 4000.0
     - 4000.0

The partitions' own ports take 60% of the period outside (600.0 ps, 576.9 ps in the revision) and the crossings
between the clocks are bounded at 1.0 ns in both revisions. These paths are inside the block, and the chip meets
them only when it times the levels one by one rather than through the top's model. The shares are derived in the
specification, sections Partition port budgets, Top ports and Constraints of the 1.04 GHz revision.


Pins and routing
================

The signal pins sit on the die edges on the kit's pin layers, M4 on the west and east edges and M5 on the north
edge. Nothing comes out on the south edge. The streams of each port and the four scan chains of each lane sit on
the die edge beside that lane's own pins, so ports 0 and 1 are on the west and ports 2 and 3 on the east.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``ing0_*``, ``egr0_*``, ``ing1_*``, ``egr1_*``, scan chains 0 to 7, ``scan_in[20]`` at the south end
   * - east
     - M4
     - ``ing2_*``, ``egr2_*``, ``ing3_*``, ``egr3_*``, scan chains 8 to 15, ``scan_out[21]`` at the south end
   * - north
     - M5
     - ``core_clk`` and ``hclk`` in the middle. ``ahb_*`` to the west of them, above the rule partition.
       ``core_rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_out[20]``, ``scan_in[21]`` and chain 22
       to the east. Scan chains 16 to 19 at the rule partition's north-west corner.

The exact positions are in the LEF, which is the same in both revisions. The LEF blocks M1 to M7 over the whole
die, so the chip routes across the block on the layers above M7 only.


Power
=====

The top brings VDD and VSS out as M7 straps, 0.544 um wide, that run north to south across the die, and reaches
the partitions' M6 power pins from them. The static IR-drop limit is 2.5% of each rail for the whole block, shared
out because the drops of the levels add:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - Power pins
     - IR-drop share
     - Measured
   * - ``hrw_top``
     - M7
     - 1.5%
     - 0.76% (1877b05, release-9)
   * - ``hrw_lane``
     - M6
     - 1.0%
     - 0.49% (1877b05, release-9)
   * - ``hrw_rules``
     - M6
     - 1.0%
     - 0.48% (1877b05, release-9)

The chip grid must feed every M7 strap along its length. The specification (section Power grid) sizes the straps
for feed points every 43.2 um along each strap, and the sign-off command's IR check feeds each rail at all of its
pin shapes with an ideal supply. Each SRAM is counted at 2.5 mW.


Scan and test
=============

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
     - ``core_clk`` and ``hclk`` as above
   * - shift
     - 1
     - 1
     - both 10 ns, from one tester clock
   * - capture
     - 1
     - 0
     - both 10 ns, from one tester clock

``test_mode`` opens the clock gates and bypasses the reset synchronizers, and ``scan_en`` shifts the chains. Every
flop is a scan flop except the asynchronous stages of the two reset synchronizers. No chain mixes the two clocks, so
the block has no lock-up latches. There are 23 chains on ``scan_in[22:0]`` and ``scan_out[22:0]``:

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Chains
     - Through
     - Clock
     - Flops in each chain
   * - 0 to 15
     - lane n, chains 4n to 4n+3
     - ``core_clk``
     - 3,110, 3,110, 3,110 and 3,109 in each lane
   * - 16 to 19
     - rule partition
     - ``core_clk``
     - 842, 842, 841 and 841
   * - 20, 21
     - the top's own flops
     - ``core_clk``
     - the top's ``core_clk`` flops, shared evenly
   * - 22
     - the top's own flops
     - ``hclk``
     - the top's ``hclk`` flops

Each partition's flops are split evenly over its four chains, 12,572 in a lane and 3,366 in the rule partition (the
specification, section Size). Chains 20 to 22 hold the top's 10,076 flops less the four asynchronous stages, 10,072
in all. Their split between the clocks is not in our records. ``make scan-flush-LEVEL`` lists every chain with its
length and whether it inverts, and in the release run release-9 (1877b05) every chain flushed at every level, in
both revisions.


Views
=====

``make handoff`` builds both revisions as far as it must and copies the views that the chip takes into one folder
for each revision and level:

.. code-block:: text

   build/handoff/base/hrw_lane/    build/handoff/r104/hrw_lane/
   build/handoff/base/hrw_rules/   build/handoff/r104/hrw_rules/
   build/handoff/base/hrw_top/     build/handoff/r104/hrw_top/

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - View
   * - ``LEVEL.gds``
     - Layout. The top's has the partitions' layouts merged in.
   * - ``LEVEL.lef``
     - Abstract, with every layer that the level routes on blocked whole.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing model of the functional mode at SS (0.63 V, 100 C), FF and TT, with the built clock tree and the
       extracted wires. The top's model times its partitions through their models of the same corner.
   * - ``LEVEL.v``
     - Netlist without taps and fill. The top's names ``hrw_lane`` and ``hrw_rules`` as modules, which are in their
       own folders.
   * - ``LEVEL.spef``
     - Parasitics of the level's own nets.
   * - ``LEVEL.MODE.sdc`` (base), ``LEVEL.MODE.r104.sdc`` (revision)
     - Constraints of func, shift and capture, as the flow and sign-off use them.
   * - ``manifest.sha256``
     - A line naming the level, revision, clock, the commit that collected them and, when given, the run that built
       them (``HANDOFF_RUN``), then the SHA-256 of every file.
       ``sha256sum -c manifest.sha256`` checks the folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make handoff``
     - both revisions, as the two targets below
   * - ``make handoff-base``
     - ``make abstract-LEVEL`` for every level (each to GDS with its LEF and Liberty), then the copy
   * - ``make handoff-r104``
     - the base's abstracts, ``make eco-LEVEL`` for every level (a round on the base layout, which needs the sign-off
       command for its margins), ``make eco-views-LEVEL``, then the copy
   * - ``make handoff-copy-base``, ``make handoff-copy-r104``
     - the copy alone, from ``build/pnr/LEVEL/`` or ``build/eco/LEVEL/``. It builds no view and stops on a
       missing one.

The layout flow wrote LEF and Liberty only for the partitions, which the top reads. The chip needs them for the
top too, so ``make abstract-hrw_top`` writes the top's views of the base and ``make eco-views-hrw_top`` those of the
revision, whose round writes views for the partitions only. The revision's LEF of the top is compared with the
base's, implant layers aside, and must be the same. Some views do not exist and are not made:

* There is no Liberty of the test modes. Shift and capture are timed with the netlist, the SPEF and their SDC.
* The SRAMs (``fakeram7_64x256``, ``fakeram7_256x32`` and ``fakeram_256x64``) have a LEF and a typical-only Liberty
  view in the kit and no layout, so the GDS holds none of them. Their views are not copied, and timing through them
  is an estimate (the specification, section Corners and margins).
* The writer of the timing models leaves out path exceptions given with ``-to`` or ``-through``, which in the top's
  SDC are the bounds and hold exclusions of the crossings between the clocks, and warns that the model may be
  tighter than the block.
* The SDC sources the sign-off command's own procedures (``source /opt/signoff/sdc.tcl``) to find the mean clock
  arrival, so it reads only where that command is installed. The functional SDC that the layout wrote, with the
  reference pins filled in, stays in ``build/pnr/LEVEL/6_final.sdc`` for the base.
* The DEF is not copied. It stays in ``build/pnr/LEVEL/`` and ``build/eco/LEVEL/``.


Area, power and timing
======================

The outlines are frozen and the revision keeps them:

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Level
     - Die (um)
     - Die area (um2)
     - Instances
   * - ``hrw_top``
     - 450.846 x 313.200
     - 141,205.0
     - the block
   * - ``hrw_lane``
     - 156.924 x 144.720
     - 22,710.0
     - ``u_lane0`` to ``u_lane3``
   * - ``hrw_rules``
     - 76.626 x 293.760
     - 22,509.7
     - ``u_rules``

Figures are the sign-off command's unless another check is named, setup at SS and hold at FF. Each names its
commit and run, which the run list (Runs) describes. Both revisions' figures are from the whole sign-off runs of
the release run release-9 (commit 1877b05), whose ``make handoff`` collected the views, and whose
manifests name that run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Base, 1.0 GHz
     - Revision, 1.04 GHz
   * - ``hrw_lane`` setup, hold
     - +71.6 ps, +9.9 ps, SIGNOFF PASS (1877b05, release-9)
     - +56.2 ps, +9.9 ps on the base layout, which the round left unchanged; SIGNOFF OPEN, open only on the frozen check's refusal to compare the unchanged layout with itself and the change-share goal (1877b05, release-9)
   * - ``hrw_rules`` setup, hold
     - +41.9 ps, +12.0 ps, SIGNOFF PASS (1877b05, release-9)
     - +26.5 ps, +12.0 ps on the base layout, unchanged; SIGNOFF OPEN as the lane (1877b05, release-9)
   * - ``hrw_top`` setup, hold
     - +56.9 ps, +10.0 ps, SIGNOFF PASS (1877b05, release-9)
     - +37.6 ps, +10.0 ps on the base layout, unchanged; SIGNOFF OPEN, open only on the frozen check's refusal, the change-share goal and the levels check, which reads the partitions' open runs (1877b05, release-9)
   * - Flat timing, every mode
     - func setup +56.3 ps and hold +9.9 ps, shift and capture hold +9.9 ps (1877b05, release-9,
       ``make flat-timing``)
     - func setup +37.0 ps, hold +9.9 ps; shift and capture hold +9.9 ps (1877b05, release-9, ``make revision-flat-timing``)
   * - Lane throughput, least of four lanes
     - 224.9 Gb/s against 200 (1877b05, release-9); with every port sending 300-byte headers, 200.0 Gb/s with one edit and 184.6 with two on every lane, the Throughput table's rates, at both values of ``RULE_LOOKUPS`` (run bench-9)
     - 233.8 Gb/s, the bench run at 0.9615 ns (1877b05, release-9)
   * - Power
     - lane 27.15 mW, rule partition 48.05 mW, top with the partitions 169.3 mW (1877b05, release-9)
     - lane 27.83 mW, rule partition 49.11 mW, top with the partitions 173.5 mW (1877b05, release-9)
   * - Static IR drop
     - lane 0.49%, rule partition 0.48%, top 0.76% (1877b05, release-9)
     - lane 0.50%, rule partition 0.50%, top 0.78% at the revision's power (1877b05, release-9)

The power figures are from the sign-off excerpts of those runs. Their activity comes from a run without cell
delays, so glitch power is left out, and each SRAM counts at its 2.5 mW. The specification's estimate for the
block is about 140 mW.


Open items
==========

* The design is not signed off. In the release run (1877b05, release-9) every level's base passes the sign-off
  command, but ``signoff/pending`` holds the lane's utilization after routing, 49.73% against 48% within one
  point, and the placed cell count against the statement of work's estimate.

* The revision is not signed off. Every level meets 961.5 ps unchanged, so the revised layouts are the base's
  byte for byte, and the sign-off command's frozen check refuses to compare a layout with itself. The revision
  runs are open on that check and on the change-share goal that needs its counts (``tool:`` rows in
  ``signoff/pending``), with ``make eco-count-LEVEL`` standing in, and the top's levels check reads the
  partitions' runs as open.
* The top carries 13,660 hold buffers in release-9. They are traced (run record "Closure at 1.0 GHz: hold and
  utilization") to the clock derates' early and late spread on paths that share no clock path: input ports
  (4,007), D pins behind clock gates (4,379), the partitions' pins and output ports (3,038) and the test-mode
  crossings (1,422). Their fixes (the ingress
  registers on an earlier tree of their own, a later clock at the partitions' pins, a shared test clock path) are
  estimated, not applied. The lane's largest class is the input port paths, which the 0 ps minimum input delay of
  the port budgets calls for.
