.. ============================================================================
.. 2026-12-26_top_to_gds.rst : the top routed to GDS and its first sign-off
.. ============================================================================

===========================================================
Run record: the top routed to GDS, and its first sign-off
===========================================================

The top of the first full pass (RTL of 3949927, placement, tree and global
routing of 2026-12-25, 20:46 to 22:48) was taken through detailed routing,
fill and GDS on 2026-12-26 with the flow of 1dda42c
(``make top-final TOP_EARLY=1``), and then through its first complete
sign-off run. Figures are at SS with the flow's SDC unless a sign-off run
is named, in ps and ns. Times are UTC on 2026-12-26.

1 Detailed routing
==================

The router ran alone on the machine with 14 threads (TOP_ROUTE_THREADS),
from 01:46 to 05:46; detailed_route itself took 3 h 54 min, with a peak of
35.5 GB. It ended with no violation after ten passes.

====  ==========  =========  ===========
Pass  Violations  Elapsed    Processor
====  ==========  =========  ===========
0     66,358      37.6 min   7 h 37 min
1     14,218      50.5 min   10 h 04 min
2     11,796      49.9 min   9 h 27 min
3     510         30.7 min   5 h 30 min
4     79          14.5 min   1 h 01 min
5     71          25.7 min   0 h 29 min
6     16          14.2 min   0 h 17 min
7     11          1.6 min    0 h 03 min
8     11          1.7 min    0 h 02 min
9     0           7.3 min    1 h 37 min
====  ==========  =========  ===========

At 8 threads (2026-12-25) the first two passes gave the same counts in 48
and 72 minutes. From pass 4 on, one or two workers ran alone for most of
each pass. The report of pass 5 (5_route_drc.rpt-5) places 56 of its 71
violations in one area, x 360 to 380 um and y 160 to 200 um, on M2 and M3
(end-of-line keep-out and spacing), among the walk link's fill words and
their clock gates. Final wire length 1,628,824 um and 1,569,653 vias.

2 Finishing
===========

Fill, the final report and the GDS merge with the eight slices' GDS took
474 s. The flow's final report (6_final_timing.rpt, one corner, SS):

=====================  =============================================
Figure                 Value
=====================  =============================================
Setup WNS              -281.9 ps (rst_core_n to the descriptor table)
Setup TNS              -986.8 ns
Hold WNS               -20.5 ps
Cells                  112,363 (own check on 6_final.odb)
=====================  =============================================

The routed picture (runs/bannerfish_tlb_routed.png) shows the top's own
logic packed into the middle of the spine: of the 112,363 cells, all but
about 500 lie between x = 120 and 520 um of the 660.96 um die, and the
spine's two ends hold only spare clusters. The placer stopped spreading at
its density target (PLACE_DENSITY 0.55), so the centre that holds the walk
link is the densest part of the die, where the router spent its last
passes. A lower target that spreads the logic along the whole spine is the
first change for the next placement; it also shortens the wires to the
outer slices.

3 Sign-off
==========

.. The sign-off section is completed below once the run ends.

``signoff run signoff/bannerfish_tlb.toml -j 12`` started at 05:54 on the
final database.

The structure check failed on 20 unread inputs: bits 9 to 11 and 60 to 61
of each client's request data. By the interface specification's request
packet and descriptor tables these bits are read by no request (61:60 is
the zero field, a lookup reads offset bits 47:12, and no descriptor field
takes value bits 11:9). They are now listed under [[allow]] with that
reason.
