.. ============================================================================
.. 2026-12-28_top_pins_east.rst : top with client pins east of the keep-out
.. ============================================================================

==================================================
Top with the client pins east of the keep-out
==================================================

The global routing stage of 27 Dec (placement of 18:16) kept its overflow at
the spine's south edge just west of the keep-out's column, where the west
end of the client pin group (from x 220 um) met the hub's wires. This run
moved the group to start 5 um east of the column. It ran with make from
synthesis in the main build, on the routed slice views of 27 Dec 18:08
(``make -o slice-abstract``, so that the slice's stages were left alone).
Times are UTC, 27 and 28 Dec.

1 Change
========

flow/bannerfish_tlb/pins.tcl finds the keep-out as the block's one hard
placement blockage and starts the client group 5 um east of it (5930167).
The placement log reads:

.. code-block:: text

   [INFO FLW-0044] pins: 658 south from 261.364 to 429.812 um, 144 north, 8 west

2 Results
=========

The stages gave the figures in the following table (setup at SS with the
flow's SDC, placement parasitics).

==========  ========  ====================================================
Stage       Time      Result
==========  ========  ====================================================
synthesis   234 s     100,001 cells
floorplan   182 s
placement   2,218 s   setup -12.5 ps, TNS -0.017 ns, 69 % utilisation
clock tree  1,804 s   setup -87.1 ps, TNS -33.3 ns on 4,296 endpoints,
                      hold -2.3 ps (56 buffers); register latency 594.6 ps,
                      the slices' flops from 591.9 to 609.9 ps
global      stopped   1,155 congested cells at iteration 5 (920 on the
routing               placement of 18:16), stopped in iteration 9
==========  ========  ====================================================

The placement's figure is not comparable with the -42.1 ps of 18:16, which
read the slice's views from its tree stage.

3 Congestion
============

The congestion report of iteration 5 puts the cells at x 250 to 275 um,
y 75 to 150 um, at the new group's west end: 348 over the top edge of
``u_slice1`` (no horizontal capacity, nets such as ``pr_comp[58]`` and
``client1_req_data[32]`` pushed out of the spine), 375 in the spine's first
25 um and 197 above that. The hot spot followed the group's west end. The
placed cells in the spine stand at 45 to 55 % of the area over x 125 to
475 um, and at 70 % in the bin at x 250 to 275 um, y 100 to 112.5 um, where
the slices' pins, the client trunks coming down from M7 and the ports'
logic meet.

4 Timing after the tree
=======================

The failing endpoints fall into the following main families (worst slack,
endpoints).

=================================================  ========  =========
Family                                             Worst     Endpoints
=================================================  ========  =========
slice ``rs_`` outputs to the ports' response        -82.6    about 2,500
buffers
slice ``cp_port`` and ``fill_stall`` to a port's    -87.1    about 80
busy and replay registers
client request data to hold-match and descriptor    -86.4    about 40
select registers
port lookahead valid to the slices' ``lk_`` pins    -80.1    60
``scan_en`` to the walk link's fill registers       -72.6    357
=================================================  ========  =========

The flow's SDC leaves the scan enable free, so that shift paths get hold
repair. Sign-off holds it by case analysis in each mode.

The worst response path runs from ``u_slice0`` (x 4 to 147 um) to port 0's
response buffer at x 455 to 463 um. The ports followed their pins east of
the hub. Of the top's 503 ps on it, 135 ps are two wire segments of about
150 um each, one with a 257 ps slew.

The slices hang on a branch that leaves the clock port at once, so the
launch and capture paths share only the port. The 5 % derates on about
600 ps of clock on each side therefore come back in no path between a
slice and a top register (about 55 ps on each). The register tree itself is
tight: at SS with placement parasitics its flops' arrivals have a median of
597.6 ps, half of them within 593 to 602 ps, and 90 % within 580 to
633 ps. Only the spare flops at the spine's ends are later (640 to 700 ps).

5 Next
======

Moving the group east did not relieve the spine's edge and put the ports
east of the hub. The next run returns the group to the hub, reserves room
for routing in the spine's band along the slices' edges, where the slices'
pins and the client trunks enter, and starts the slices' branch from a
trunk shared with the register tree, so that the common path removes most
of the derate pessimism.

Detailed routing was not started, since neither the overflow nor the
timing was near its target.
