.. ============================================================================
.. 2026-12-25_top_clock_tree.rst : first clock trees of the top
.. ============================================================================

========================================
Run record: first clock trees of the top
========================================

The top of commit 060a09b (RTL of 4862628, the 8-entry slices' post-CTS
timing views) was placed again and given two clock trees, at the SS corner
with placement parasitics. The placement repeated the record of 10:11
exactly (WNS -225.1 ps, TNS -429.1 ns). These runs used 4 threads, not the
committed 8.

1 Stock tree
============

With the slices on the clock net, the tree builder put the eight slice
clock pins and the top's 220 clock gates on one macro tree and balanced
each slice pin by the insertion delay that its timing view gives (275 to
380 ps). The clock gates were balanced to the slices' flops, and their
gated branches added about 120 ps below them, so the register tree was
given 22 delay buffers to match.

=================================  ===========
Point                              Arrival
=================================  ===========
slice clock pins                   468 to 506 ps
slice flops (pin plus insertion)   about 800 ps
top flops behind a clock gate      about 940 ps
top flops on the register tree     up to 1013 ps
=================================  ===========

The worst setup path then ran from a port's lookahead register to a
slice's lk_header_vpn pin (-522.5 ps), because the top's flops launched
about 200 ps after the slices' flops captured, and the top's registers sat
a whole period deep in the tree (227 delay buffers, 7,388 hold buffers).

2 Slices hung on the built tree
===============================

flow/bannerfish_tlb/clock.tcl now takes the slices off clk_core before the
tree is built, and slice_clock.tcl hangs each one on the finished tree:
it reads the slice's insertion delay from its timing view (the mean of the
rising min and max clock-tree paths, 327.4 ps), takes the median arrival
of the top's clk_core registers, and connects a BUFx12 beside each slice's
clock pin to the nearest tree buffer that arrives 30 to 90 ps before the
register latency less the insertion delay. The log of that run gives:

::

  [INFO FLW-0063] top register latency 637.8 ps, slice insertion 327.4 ps, slice pin target 310.4 ps
  [INFO FLW-0066] u_slice1 clock pin at 270.0 ps, its flops at about 597.4 ps
  [INFO FLW-0066] u_slice5 clock pin at 334.9 ps, its flops at about 662.3 ps

The results of both trees are given in the following table (SS, placement
parasitics, after the flow's setup and hold repair).

============================  ===========  ======================
Figure                        Stock tree   Slices hung on taps
============================  ===========  ======================
delay buffers from balancing  230          80
top register latency          942 ps       638 ps
slice flops                   about 800    597 to 662 ps
hold buffers                  7,388        6,351
clk_core setup WNS            -522.5 ps    -369.8 ps
worst hold after repair       -2.4 ps      -2.4 ps
============================  ===========  ======================

The worst clk_core path after the second tree runs from a slice's
rs_pixel_state output through the join and the response buffer into a
port's rsp_data register (-369.8 ps): 680 ps from the slice's clock pin to
its output, of which about 330 ps is the slice's insertion, and 18 levels
of logic on the top (711 ps). This is a real RTL path of cycle 4 and not an
effect of the ideal clocks at placement.

The path-delay group reads worse (-553 ps at the second tree, -847 ps at
the first), because the flow's SDC leaves test_mode free and the reset
synchronisers' bypass puts it in front of the walk link's registers with
the clock's latency in its input delay. The sign-off modes hold test_mode
at a constant, so that figure does not stand at sign-off.

Not yet done: global and detailed routing of the top, and a tree on the
top RTL that the placement record's changes produce.

3 Top RTL of 99d34c7 on the routed slice views
==============================================

The top RTL of commit 99d34c7 was placed (8 threads, flow of 7d4ef8a) on the
routed slice's views and given the same tree. Placement ended at -222.7
ps (TNS -462.5 ns, 110,977 own cells with 17,579 flops), worse than the
-194.0 ps that the same RTL reached at 2 threads on the slices' post-CTS
views: the worst paths all lie in port 0, whose request, decode and
response registers were placed far from its pins. The routed views give
a smaller insertion (270.1 ps), and the tree put the slices' flops at
517 to 589 ps against a register latency of 548.1 ps. After the flow's
repair (5,017 hold buffers) the worst clk_core setup path is port 0's
client request into req_ready at -358.4 ps, followed by its response data
register at -350.9 ps, and hold is within 0.5 ps. No spare flop needed a
new leaf at the top.
