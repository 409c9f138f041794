.. ============================================================================
.. 2026-12-28_top_edge_bands.rst : top with density-limited spine edge bands
.. ============================================================================

============================================
Top with density-limited spine edge bands
============================================

The run with the client pins east of the keep-out (the record of that run)
showed that global routing overflowed where the placed cells stood at 70 %
in the spine's first 12 um above the south row, where the slices' pins, the
client trunks coming down from M7 and the ports' logic meet. This run
returned the client group to the hub and limited the cells to 30 % of the
area in a 15 um band along each of the spine's edges during global
placement. It ran in build/exp20 on the routed slice views of 27 Dec 18:08,
from 00:30 on 28 Dec (UTC).

1 Change
========

flow/bannerfish_tlb/blockages.tcl creates the two bands as placement
blockages with a density limit (13088fd). The detailed placer takes such a
blockage as a full one, and the first attempt stopped with
``DPL-0004 Placed in rows check failed (1576)`` on the taps inside the
bands, so flow/bannerfish_tlb/place.tcl removes the bands after global
placement (8d23176). A probe on the slice's placement first showed that the
global placer keeps to the limit (20 % asked, 9.5 % of the cell area in a
third of the core).

2 Results
=========

The following table compares the stages with the run of 23:32 (pins east
of the keep-out, no bands). The failing endpoints were counted in an STA
session of their own on the tree stage's database, with the flow's SDC
and placement parasitics at SS.

==============================  =====================  =====================
Figure                          Pins east, no bands    Pins at hub, bands
==============================  =====================  =====================
placement setup, TNS            -12.5 ps, -0.017 ns    -27.2 ps, -0.043 ns
placement time                  2,218 s                2,544 s
tree setup after repair         -87.1 ps               -125.4 ps
tree hold after repair          -2.3 ps (56 buffers)   +9.8 ps (1,565)
failing endpoints after tree    4,296                  4,169
tree time                       1,804 s                2,234 s
congested cells, iteration 5    1,155 (overflow 1,729) 363 (overflow 634)
==============================  =====================  =====================

The bands cut the congestion at iteration 5 to a third. What is left sits
at x 225 to 250 um and y 100 to 125 um (244 cells), the group's west end
below the keep-out's column. The router's later reports did not converge,
as given in the following table, and the stage was stopped in its 17th
iteration at 03:15.

=========  ================  ========  ==================================================
Iteration  Congested cells   Overflow  Where
=========  ================  ========  ==================================================
5          363               634       244 at x 225 to 250 um, y 100 to 125 um
10         271               493       not read
15         342               474       155 there, 119 at x 300 to 325 um on the die's
                                       south edge, where the channel between
                                       ``u_slice1`` and ``u_slice2`` meets the pins
=========  ================  ========  ==================================================

3 Timing after the tree
=======================

The new worst family runs from the ports' demand valid registers through
the crossbar to the east slices' lookup inputs (``u_slice3`` -125.4 ps,
``u_slice7`` -92.8 ps). The family of the slices' result outputs into the
ports' response buffers stays at -85.7 ps on about 2,000 endpoints, about
as before. Port 0's response buffer stands at x 490 um, though its pins
are now centred on the hub. On the worst path the slice's output leaves at
949.7 ps (its clock pin at 328.9 ps), and the capturing register is
clocked at 504.6 ps after the edge in the setup check, against the
registers' median of 587.4 ps (late arrival). With the 5 % derates the
late arrival of that register is about 558 ps, so it is clocked about
30 ps early, and the rest of the miss is the derate on clock paths that
the slices' branch and the register tree do not share.

4 Next
======

* The response buffers and their output registers can take a later clock
  (a delay buffer on their leaf nets after the tree), as far as their
  paths to the client pins allow. The bands stay, since they cut the
  overflow by two thirds.
* The crossbar's paths to the east slices and the ports' placement east
  of their pins are to be read from the placement.
* Detailed routing was not started, since neither the overflow nor the
  timing was near its target.
