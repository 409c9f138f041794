.. ============================================================================
.. 2026-12-25_top_placement.rst : top long paths at placement
.. ============================================================================

====================================
Run record: top placement at SS
====================================

The top was placed on its floorplan (eight slices in two rows, the spine on
the centreline with the keep-out at 40 % of the width, client pins south,
walk pins north, test pins west) with timing-driven placement and setup
repair at the SS corner and ideal clocks. The slices are read from their
timing views written after the slice's clock tree, with the SRAMs inside
them.

The run of 07:46 (top RTL of commit 1c167f7, 16-entry slices) ended at
-435.4 ps and -1,924 ns of TNS, and a rerun at 08:17 with the same RTL at
-427.1 ps. The worst paths are given in the following table.

===============================================  =======  ===================================================
Path                                             Slack    Cause
===============================================  =======  ===================================================
client request data to the hold-tag compare      -435 ps  input delay, wire and 16 levels of compare
slice cp_valid through the join to cp_ready      -418 ps  valid and ready round trip over the spine
slice rs outputs to the join                     -401 ps  about 300 ps of it is the slices' clock insertion
port candidates through the crossbar to lk pins  -322 ps  17 levels of grant and multiplexing, 330 ps of wire
===============================================  =======  ===================================================

With ideal clocks at placement, every path from or to a slice pin reads
about 300 ps worse than it will once the top's tree is balanced to the
slices' internal clock, so those figures are pessimistic by about that much.
The client input path and the crossbar are real. The spine is filled along
its whole length by the top's own logic (98,754 cells at 08:17), so wires
from the hub run up to about 290 um.
