.. ============================================================================
.. 2026-12-25_top_route.rst : top on the taller die, first full pass
.. ============================================================================

=====================================================
Run record: the top on the taller die, first full pass
=====================================================

The top (RTL of 99d34c7, the routed slice views of 14:10) was taken from its
placement on the 660.96 x 330.48 um die through the clock tree and global
routing with the flow of f3b26b9 and a421c40, at 8 threads. The global
placement is the one of 16:41 (the same die given on make's command line),
and the later steps were run again with the committed hooks. The figures
are at SS with the flow's SDC, in ps and ns.

1 Pin wires over the slices
===========================

At the placement of 16:41 port 1's request ran from its pin through seven
repeaters (-392.4 ps). The report placed them as follows::

  client1_req_data[12] (port)  x 306 um
  wire50035/A 305.889 0.157    arr 412.7
  wire50034/A 233.931 1.136    arr 464.5
  wire50033/A 161.974 2.115    arr 525.2
  wire50032/A  90.018 3.094    arr 586.1
  wire12400/A  18.026 3.939    arr 647.0
  wire49542/A 117.498 61.078   arr 776.8
  _165813_/A 234.348 124.71    arr 930.7

Timing-driven global placement buffers each long pin wire, but a repeater
has no room over a slice, so these drifted west along the 4.32 um strip at
the south edge, and the wire ran 290 um west before it turned north.
flow/bannerfish_tlb/resize.tcl now removes the repeaters between each
client or walk pin's port buffer and the spine (728 of them) and holds the
780 wires for repair_design, which leaves them unbuffered over the slices
on M7 as the floorplan plans. They are released before timing repair,
because repair_timing stops on a dont_touch net (ODB-0372 and ODB-0373,
seen in two attempts).

==========================  ================  ==================
Figure at placement         16:41             17:47 (resize.tcl)
==========================  ================  ==================
WNS                         -392.4            -216.2
TNS                         -295.5            -337.9
worst path                  port 1 req_ready  port 2 req_ready
==========================  ================  ==================

The worst paths are now each port's request compare into its req_ready
and leader registers (-216.2 to -203.8 ps), the reset from the top's
synchroniser to the farthest slices (-201.9 ps at u_slice7), and the
response outputs of port 0 (-174.3 ps).

2 Clock tree
============

The tree was built with the slices taken off clk_core and hung on taps
afterwards, as in the record of the top's first clock trees. Repair after
the tree on all 9,575 failing endpoints ran for over an hour without moving
the worst one, so from the tree on the top's repair takes the worst tenth
(TNS_END_PERCENT = 10). test_mode, which is static in both modes and runs
about 300 um from the west edge to the walk link, now has the same two
flow-only cycles as scan_en; before that change the repair spent its
iterations on test_mode's paths to the walk link (-527 ps).

After the tree: setup -369.3 ps (port 2's req_ready), hold -0.9 ps after
2,473 hold buffers, 12.5 minutes. A timing session on the tree's database
(placement parasitics, propagated clocks) gives the clock pins of the top's
registers at 194 to 697 ps (10 %, 50 % and 90 % at 367, 526 and 543 ps), and
groups the failing endpoints as follows.

=============================================  =========
Start to end                                   Endpoints
=============================================  =========
u_slice0 result outputs to the port units      3,626
u_slice4 result and completion outputs         2,821
port unit to port unit                         594
rst_core_n to the port units                   325
descriptor table to the port units             229
port units to the slices' lk_* inputs          about 560
=============================================  =========

The slices of the western column are the cause of most of the TNS. Their
clock pins are 150 um from the nearest tap, and the tap's buffer and wire
put their flops at about 600 and 614 ps against the top's median of 526
ps, so their results launch about 80 ps late into the join and the port
units. Two changes were tried and not adopted: a second choice of tap from
the measured wire delay, with the clock port as a tap (every slice came
later, up to 834 ps, because the port's net then drove long wires), and the
hanging buffer placed at the tap instead of the slice (u_slice0 at 594 ps,
u_slice3 from 578 to 631 ps). An earlier branch for the far slices is the
next step.

3 Global routing
================

With the 101 um spine the router removed all overflow in its 30 extra
iterations (10,917 congested places after 5, 902 after 10, 10 after 15, 3
after 25), in 42 minutes::

  Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
  M2      2896993    653149    22.55%      0 / 0 / 0
  M3      3751900    863761    23.02%      0 / 0 / 0
  M4      2880973    669000    23.22%      0 / 0 / 0
  M5      2770398    434071    15.67%      0 / 0 / 0
  M6      1786704    364660    20.41%      0 / 0 / 0
  M7      1790548     70343     3.93%      0 / 0 / 0
  Total  15877516   3054984    19.24%      0 / 0 / 0

  [INFO GRT-0018] Total wirelength: 2063152 um

After global routing the flow's repair read setup -998 ps at
u_slice6/lk_header_vpn[16] and repaired hold on 3,973 endpoints (-238 ps
left on scan-in paths). The machine stopped during that repair, and the
build folder was lost with it, so neither the -998 ps path nor the detailed
routing of this run was examined. The first full pass was then rebuilt on
the RTL of 3949927 (the first full pass record).
