===================================
Extraction as sign-off reads it
===================================

Run extraction-1, on the routed lane of run release-1 (commit c80357b, ``6_final.def``).

In the scan order trial the top's sign-off read hold in the shift and capture modes at -6.9 ps, where the flow had
read +10.0 ps on the same paths (``hclk`` table words into ``u_cdc_table``). Both extract with the kit's one set of
rules. We ran the layout tool's ``extract_parasitics`` and OpenROAD's on the same DEF, each with the kit's via
resistances and one process corner, and compared the SPEF files net by net with the sign-off command's
``parasitics/SS.spef`` of the same layout.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Nets
     - Capacitance, all nets (pF)
     - Resistance, all nets (kOhm)
     - Segments
   * - layout tool, as the flow ran it (``6_final.spef``)
     - 47,668
     - 61.46
     - 15,730
     - 477,557
   * - layout tool, sign-off's commands on the DEF
     - 47,668
     - 61.46
     - 15,730
     - 477,554
   * - OpenROAD, sign-off's commands on the DEF
     - 47,619
     - 56.36
     - 16,001
     - 415,364
   * - sign-off command
     - 47,619
     - 56.36
     - 16,001
     - 415,364

The layout tool's extractor gives 9% more capacitance and 2% less resistance whatever it is told, and setting the
cut layers' resistance changes nothing in its output. The extra load slows the data paths at the fast corner more
than the clock paths, so it reads hold better than sign-off does. OpenROAD's SPEF has the same values as sign-off's
on every net (the files differ only in the date line).

Fix: the flow's routed stages take their parasitics from OpenROAD in a session of their own (``flow/extract.tcl``,
on a DEF that the stage writes), and the hand-off SPEF, the partitions' timing views and flat timing follow. The
lane's final timing on these parasitics read +46.9 ps setup and +7.0 ps hold against sign-off's +47.1 and +7.0 on
the same layout. The layout tool's own routed repair still extracts for its rounds with its own extractor, and the
last hold repair (``flow/last_hold.tcl``) then times every mode on OpenROAD's parasitics.
