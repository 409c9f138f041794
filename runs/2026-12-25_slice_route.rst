.. ============================================================================
.. 2026-12-25_slice_route.rst : slice routed, GDS and first full sign-off
.. ============================================================================

==========================================================
Run record: slice routed to GDS and its first sign-off run
==========================================================

The slice (PAIR_ENTRIES 8, slice RTL of eb01aad) was taken from placement to
a filled GDS with the slice flow committed with this record: two corners from the
floorplan on (SS for setup, FF for hold, the SRAMs' typical views in both), a
hold margin of 10 ps, a 140 ps early clock on the clock gates ahead of the
tree, detailed routing, a timing repair on the extracted routing with the
touched nets routed again, and the finishing steps. The runs are given in the
following table (SS setup and FF hold in ps, 8 threads unless noted).

===  =====  ======  =====  ======  ====  ========  ===========  ======  ====  =======
Run  End    Stage   WNS    TNS     Hold  Overflow  DRC          Cells   Util  Time
===  =====  ======  =====  ======  ====  ========  ===========  ======  ====  =======
R1   11:55  place   0.0    0       -     -         -            32,760  54.4  462 s
R1   12:00  cts     -9.4   -       -4.3  -         -            37,518  -     302 s
R1   12:03  grt     -18.2  -108.9  -5.2  0         -            37,638  58.0  473 s
R2   12:27  place   0.0    0       -     -         -            32,940  54.5  416 s
R2   12:31  cts     -0.5   -       -8.9  -         -            38,191  -     251 s
R2   12:46  grt     +0.1   0       -3.2  0         -            38,344  58.5  463 s
R2   13:32  route   -      -       -     -         13,832 to 0  -       -     2,803 s
R2   13:35  final   -28.9  -594.6  -7.6  -         -            -       -     193 s
R2   14:06  repair  -      -       -     -         0            -       -     1,632 s
R2   14:10  final   -14.2  -73.9   -4.6  -         0            38,419  58.5  227 s
===  =====  ======  =====  ======  ====  ========  ===========  ======  ====  =======

R1's clock tree missed the clock gates' enable checks by 12 to 18 ps,
because placement had timed the gates with an ideal clock that the tree then
put 140 ps early. R2 gives the gates that latency in the flow's SDC until
the tree is built. R1's detailed routing was stopped once R2 had passed
global routing, and R1 and R2 ran side by side at 4 threads each for their
tree and global route. Cells count instances without fill, taps included.

Setup fell from +0.1 ps at global route to -28.9 ps on the extracted
routing: a placement buffer that drives 37 loads had about 130 ps of wire
delay, and the gated branches of the tree picked up 48 ps of skew. The
repair on the extracted routing brought it to -14.2 ps. A second repair
with repair_design and port buffers (6 threads) fixed the slew and port
buffer misses below but cloned a NOR2 onto 18 loads and ended at -54.3 ps,
so it was not adopted.

1 Sign-off
==========

`signoff run signoff/tlb_slice.toml --only` with every check but bench,
gatesim and mutants ran on R2 (14:10) and ended in SIGNOFF FAIL. It passed
lock, design, placement, grid, structure, size, parasitics, corners, lvs,
equiv, crossings, exceptions, clocks, constrained, sdc, macros, routing,
coverage (99.4 % of lines, 99.0 % of branches), drc and rtl, with power at
29.5 mW on the workload. The failures are given in the following table.

===========  ====================  =================================================================
Check        Figure                Cause
===========  ====================  =================================================================
slack        setup -15.2 ps        comp SRAM read to rs_comp: 240 ps derated read and three gates in
                                   the slice's 388.8 ps of cycle 4; 19 endpoints, -81.8 ps in all
slack        setup -11.4 ps        lk_header_vpn to the header SRAM address, behind a hold buffer
                                   that the repair added on a shared gate; 8 endpoints
slack        hold -4.5 ps (FF)     lk_pixel to the pixel SRAM's ce_in: the SRAM needs 50 ps of hold
                                   at FF, the lk minimum input delay is 0, and the pin is setup
                                   critical at SS
electrical   slew 0.413 ns         42 pins of one BUFx10 net with 84 loads, over 0.32 ns once
                                   extracted; global routing's estimate passed it
electrical   port buffers          scan_in[0], scan_out[2] and scan_out[3] reach flops directly,
                                   because the chains are stitched after the ports are buffered
ir           VDD 1.32 %, VSS 1.53  at the SRAM supply pins and in the compare column between the
                                   comp and pixel SRAMs; elsewhere at most 0.27 %. The SRAM grid
                                   joins only M4 to M5
record       no row                runs/signoff.csv holds no figures for the slice yet
===========  ====================  =================================================================

The report's lines for the two setup items read::

  setup/func/SS  -0.01135 ns, lk_header_vpn[6] to u_sram_header.u_ram/addr_in[3]; 8 of 12148 endpoints miss
  output_setup/func/SS  -0.015216 ns, u_sram_comp.u_ram/rd_out[33] to rs_comp[33]; 19 of 246 endpoints miss

The next changes are a minimum input delay of about 20 ps on lk_* (they
leave registers through the crossbar), a split of the rs_* budget with the
top that gives the slice about 20 ps more, M5 and M6 straps over the SRAMs
and through the compare column, and the second repair without gate
cloning. The SRAM clock pins were left on the stock tree, which puts them
63 ps ahead of the registers at SS and 28 ps behind at FF.

The hand-off views (LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC)
were written from the routed database, one corner a session. Their min
clock-tree paths are 230, 175 and 144 ps.

Not run on this database: bench, gatesim and mutants at this level, and
the spare-cell placement changes that the own target check asked for
(spares below 2 % after routing at 1.90 %, none in the gap between the SRAMs,
and 12 spare flops on clock leaves of their own), which came after it.

2 Rerun with the spare-cell changes
===================================

R3 took the slice through global routing with the flow of 7d4ef8a (spare
sites in the gaps between macros, spare flops moved onto working leaves
after the tree). The own target check passes on its global-routed
database: spares 2.17 % of standard-cell area, every logic cell within
7.9 um of a cluster (pitch 9.9 um), 12 spare flops moved off their own
leaves. Global routing has no overflow, but setup is -22.3 ps (TNS -55.1
ps) against R2's +0.1 ps, and hold is -13.0 ps from lk_valid to the pixel
SRAM, the same input-to-SRAM hold window as R2's sign-off miss, which the
flow's repair cannot close while the lk_* minimum input delay is zero. R3
was not routed further.
