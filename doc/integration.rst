.. ============================================================================
.. integration.rst : notes for the SoC team that places the block
.. ============================================================================

==================================
Bannerfish-TLB integration notes
==================================

1 Design
========

Bannerfish-TLB is the translation co-prefetcher of one GPU and display
memory port, built in ASAP7 as the hard block ``bannerfish_tlb``. The SoC
places two instances, one for each memory port. Each instance holds eight
copies of the hardened partition ``tlb_slice`` and no other macro. It is
delivered as the views of section 9, for revision A0 and for the metal-only
revision B0, which keeps A0's outline, pins and base layers.

The ports, packets and reset behaviour are specified in the Bannerfish-TLB
interface specification, and the floorplan, clocking and power plan in the
Bannerfish-TLB specification. The block is not signed off, and section 10
lists what is still open. Figures that involve the SRAMs rest on their
typical-only views and are estimates.

2 Outline and pins
==================

The outline and the layers that the block uses are given in the following
table (the Bannerfish-TLB specification, section 7 Floorplan).

======================  =====================================================
Item                    Value
======================  =====================================================
Outline                 609.66 x 304.83 um (185,844 um2), 2:1
Core                    1.08 um inside each edge
Orientation             R0, so that the client pins face south (the abstract
                        declares no symmetry)
Partitions              eight ``tlb_slice`` of 142.182 x 97.47 um in two rows
                        of four, with 10.8 um channels between columns
Spine                   101.25 um high on the horizontal centreline, holding
                        the top's own logic and the keep-out
Signal layers           M1 to M7 (the slices use M1 to M6 and leave M7 to the
                        top)
Supply layers           M8 and M9 over the whole outline, supply pins on M9
======================  =====================================================

No routing track over the block is left to the SoC. M1 to M7 carry the
block's signals and M8 and M9 its grid.

The signal pins stand on three edges, as given in the following table. The
counts are those that the pin placement reported on the top of 27 Dec (the
record of the new outline and the reset stages, section 1). The spans are
the regions that the pin script gives each group, measured from the
south-west corner. The exact positions come with the LEF of section 9.

=====  ============================================  =====  ==========  ============================
Edge   Pins                                          Count  Layer       Span
=====  ============================================  =====  ==========  ============================
South  ``client0_`` to ``client3_`` (request and     658    M7          x from 241.66 to 368.00 um
       response channels), ``clk_core``,
       ``rst_core_n``
North  ``walk_`` (request, credit, fill and link     144    M7          x from 291.01 to 318.65 um
       up), ``clk_walk``, ``rst_walk_n``
West   ``test_mode``, ``scan_en``, ``scan_in[2:0]``  8      M4 and M6   y from 142.42 to 162.42 um
       and ``scan_out[2:0]``
East   none                                          0
=====  ============================================  =====  ==========  ============================

The client and walk groups are centred on the die's vertical centreline,
below and above the hub of the top's logic. Each of their pins takes three
M7 tracks (0.192 um), because their wires run north or south over a slice
row on M7 and the block's M7 straps take about a quarter of the layer.

3 Keep-out
==========

The block leaves a square free for the SoC's thermal and process monitor,
which sits at this port's hot spot. The square is given in the following
table (the Bannerfish-TLB specification, section 7 Floorplan).

=========  ==================================================================
Item       Value
=========  ==================================================================
Size       25 x 25 um
Centre     243.86 um from the west edge (40 % of the width), 152.42 um from
           the south edge (on the horizontal centreline)
Corners    x from 231.36 to 256.36 um, y from 139.92 to 164.92 um
Inside     no cell of the block and no shape on M1 to M5, supply or signal,
           wire or via
Above      the block's M6 and M7 wires and its M8 and M9 grid may cross it
=========  ==================================================================

The floorplan check found the square empty on the top's placements of
27 Dec 09:02 and 11:10 (the record of the new outline and the reset
stages, sections 1 and 5). The target check, which also reads wires and
vias, has not run on a routed top of this outline.

4 Clocks and resets
===================

4.1 Clocks
----------

The two clocks are asynchronous to each other, and every path between them
lies inside the block's walk link. They are given in the following table
(the block's constraints of the ``func`` and ``shift`` modes).

============  ======  ====================  =====  ======================  =====
Clock         Pin     Functional period     Shift  Setup uncertainty       Hold
============  ======  ====================  =====  ======================  =====
``clk_core``  south   888.8 ps (1.125 GHz)  10 ns  27 ps (35 ps in shift)  8 ps
``clk_walk``  north   1250 ps (800 MHz)     10 ns  35 ps                   8 ps
============  ======  ====================  =====  ======================  =====

The core period of 888.8 ps rounds 1/1.125 GHz down. Both clocks must run
during a reset, since the minimum lengths below count edges of both.

The block's clock tree adds its own insertion delay after the pin. On the
top's tree stage of 27 Dec 11:40 (placed, not routed) the registers of
``clk_core`` were clocked 554.9 ps after the pin at SS, and the slices'
flops came within 4 ps of them (the record of the new outline and the
reset stages, section 3). The routed insertion delay has not been measured
on this outline. The Liberty models of section 9 carry it.

4.2 Resets
----------

Both resets are asynchronous and active low, and can be asserted and
released in any order. Their figures are given in the following table (the
Bannerfish-TLB interface specification, section 7 Reset). Edges are rising
edges, and the first edge after the release counts as the first.

=========================  ==================================  ==================================
Item                       ``rst_core_n``                      ``rst_walk_n``
=========================  ==================================  ==================================
Pin                        south                               north
Minimum low time           12 ``clk_core`` and 8 ``clk_walk``  12 ``clk_core`` and 8 ``clk_walk``
                           cycles                              cycles
Client ports               ready and valid low from the 1st    keep running, hits return
                           or 2nd ``clk_core`` edge after the
                           fall to the 5th after the release
First request accepted     on the 6th ``clk_core`` edge after  ports keep accepting
                           the release, at every port
``walk_link_up`` low       by the 7th ``clk_walk`` edge after  from the 1st ``clk_walk`` edge
                           the fall, at the rated periods      after the fall
``walk_link_up`` high      by the 9th ``clk_walk`` edge after  by the 9th ``clk_walk`` edge after
again                      the later release, at the rated     the later release, at the rated
                           periods                             periods
=========================  ==================================  ==================================

When both resets are low together, or one is asserted while the other is
low, the block behaves as after a core reset, and the link comes up only
when both have been released. A core reset loses the responses in the
block, so each client drops the requests that it has in flight. The
release is taken to meet the recovery time of the reset synchroniser
before the first counted edge.

At power-up ``walk_link_up`` and ``walk_req_valid`` are unknown until the
first rising edge of ``clk_walk`` after ``rst_walk_n`` falls, or the seventh
after ``rst_core_n`` falls, so the MMU must ignore the port until it has seen
``walk_link_up`` low after that edge. After it rises the MMU returns its initial
credits, at most 16 (the interface specification, section 5 Walk port).

The bench of 27 Dec on 09a83d5 held the power-on reset for exactly the
minimum lengths and found the first request accepted on the sixth edge at
every port (the record of the bench after the core reset stages,
section 2). The
current RTL gates each client port's ready and valid with the port's two
reset stages, so that they fall after a clock edge, and has no bench
record yet.

5 Port budgets and skew
=======================

The port budgets assume a ``BUFx2_ASAP7_75t_R`` driver on every input and a
5 fF load on every output. They are given in the following table (the
block's constraints, which the sign-off limits hold). Delays count from the
mean arrival of the clock at the block's registers, so the SoC times its
side of these paths with the clock latency of the block's Liberty model,
not at the clock pin.

===================================================  ============  ==============  ===============
Ports                                                Clock         Input delay     Output delay
                                                                   (max, min)      (max, min)
===================================================  ============  ==============  ===============
``clientP_req_valid``, ``clientP_req_data``,         ``clk_core``  400, 0 ps
``clientP_rsp_ready``
``clientP_req_ready``, ``clientP_rsp_valid``,        ``clk_core``                  445, 0 ps
``clientP_rsp_data``
``walk_crd_return``, ``walk_fill_valid``,            ``clk_walk``  550, 0 ps
``walk_fill_data``
``walk_req_valid``, ``walk_req_data``,               ``clk_walk``                  550, 0 ps
``walk_link_up``
``test_mode``, ``scan_en``, ``scan_in[1:0]``         ``clk_core``  300, 0 ps
``scan_in[2]``                                       ``clk_walk``  300, 0 ps
``scan_out[1:0]``                                    ``clk_core``                  300, 0 ps
``scan_out[2]``                                      ``clk_walk``                  300, 0 ps
===================================================  ============  ==============  ===============

The reset pins are asynchronous. Inside the block, each is bounded by one
core period (888.8 ps) to its synchronisers and first reset stages.

Sign-off limits the clock skew between the port registers. The measured
figures are given in the following table.

==================  =====================================  ==============  ==================================================
Level               Port skew                              Result          Run
==================  =====================================  ==============  ==================================================
``tlb_slice``       27.0 ps at SS (limit 44.4 ps), on      pass            slice sign-off of 28 Dec 04:31 (the run record of
                    1,953 port registers                                   the slice on the lookup hold budget)
``bannerfish_tlb``  66.9 ps at SS, on the spare flop that  fail, limit     top sign-off of 26 Dec 05:54 on the old outline
                    ends scan chain 1 beside               44.4 ps         (the run record of the top routed to GDS,
                    ``scan_out[1]``                                        section 3), not measured on the current outline
==================  =====================================  ==============  ==================================================

6 Power
=======

The block has one supply, VDD and VSS at 0.7 V typical and 0.63 V at the
SS corner. Its grid is given in the following table (the Bannerfish-TLB
specification, section 8 Power), with widths and pitches for each net.

=====  =========  ======================================  ===================================
Layer  Level      Straps                                  Role
=====  =========  ======================================  ===================================
M1     both       0.018 um rails on every row             cell rails
M2     both       0.018 um over the M1 rails              cell rails
M5     slice      0.12 um at 2.7 um                       slice grid
M6     slice      0.288 um at 5.4 um                      slice grid, the slice's supply pins
M5     top        0.12 um at 5.4 um, in the spine         spine cells
M6     top        0.288 um at 5.4 um, in the spine        spine cells
M7     top        0.544 um at 5.4 um                      feeds every slice's M6 pins
M8     top        1.5 um at 5 um                          top grid
M9     top        4.0 um at 10 um                         top grid, the block's supply pins
=====  =========  ======================================  ===================================

The grid is fed at the SoC's bumps. They are assumed on a 40 um grid
centred on the die, with VDD and VSS alternating like a chessboard. On the
609.66 x 304.83 um outline that gives 15 columns and 7 rows, 105 sites (53
VDD, 52 VSS), the first at x = 24.83 um and y = 32.42 um. The M8 and M9
straps are offset so that every bump row and column falls in the gap
between a VSS and a VDD strap, beside an M8 to M9 via array of its own net.
If the SoC's bump plan differs, the strap offsets must be derived again
from the real sites.

The static IR drop of 3 % is shared between the levels, because their drops
add. The shares and the measured drops are given in the following table.

===========================  =====  ==============  ==============  ==================================================
Path                         Share  VDD             VSS             Run
===========================  =====  ==============  ==============  ==================================================
slice pins to slice cells    1.0 %  0.59 %          0.55 %          slice sign-off of 28 Dec 04:31 (the run record of
                                                                    the slice on the lookup hold budget); B0's the same
bumps to slice pins (top)    2.0 %  8.37 %          8.60 %          top sign-off of 26 Dec 05:54, old outline and old
                                                                    grid (the run record of the top routed to GDS,
                                                                    section 3)
===========================  =====  ==============  ==============  ==================================================

OpenROAD's own analysis of the top's present grid estimates 1.54 % on VDD
and 1.53 % on VSS (the sign-off configuration's list of open items). That
grid has not been routed or signed off.

Each SRAM is counted at 3 mW in the drop analysis, so 9 mW a slice and
72 mW an instance. The power that the sign-off runs measured is given in
the following table.

==================  =========  =========================================================
Level               Power      Run
==================  =========  =========================================================
``tlb_slice``       29.4 mW    slice sign-off of 28 Dec 04:31, on the activity of the
                               bench's sustained workload (the run record of the slice
                               on the lookup hold budget); B0 the same
``bannerfish_tlb``  264.85 mW  top sign-off of 26 Dec 05:54 on the old outline (the run
                               record of the top routed to GDS, section 3), not measured
                               on the current outline
==================  =========  =========================================================

7 Scan chains and test mode
===========================

Scan replaces every flip-flop with an SDFH cell. Each slice has four
chains, and each of the top's two core chains runs through the sixteen
chains of one row of slices before it takes the top's own flops in columns
from east to west, so that it ends near ``scan_out`` on the west edge. The
chains are given in the following table, with the lengths that the scan
shift simulation counted on the top of 27 Dec (placement of fdc4fe6 on the
old outline, the record of scan chains by clock leaf, section 4).

=====  ===================================  ============  ======  ===============================  ========
Chain  Pins                                 Clock         Flops   Content                          Output
=====  ===================================  ============  ======  ===============================  ========
0      ``scan_in[0]``, ``scan_out[0]``      ``clk_core``  31,703  16 slice chains and 7,911 flops  inverted
                                                                  of the top
1      ``scan_in[1]``, ``scan_out[1]``      ``clk_core``  31,704  16 slice chains and 7,912 flops  true
                                                                  of the top
2      ``scan_in[2]``, ``scan_out[2]``      ``clk_walk``  1,780   the walk side of the link        true
=====  ===================================  ============  ======  ===============================  ========

On the current outline the top's placement of 27 Dec 11:10 put 7,938,
7,938 and 1,780 of its own flops on the three chains (the record of the new
outline and the reset stages, section 5). The shift simulation has not run
on it.

The test controls are given in the following table.

=============  ==========  ================================================================
Pin            Functional  Test
=============  ==========  ================================================================
``test_mode``  0           1, which opens the clock gates and takes the reset pins past
                           the synchronisers to the 16 first-stage registers of the
                           core reset and to the walk domain
``scan_en``    0           1 while shifting, 0 for capture
=============  ==========  ================================================================

Shifting runs both clocks at 10 ns, and chain 2 shifts on ``clk_walk``, so
the tester drives both clock pins. No chain ends on a synchroniser's first
stage.

8 Spare cells and ECO
=====================

Spare cells of at least 2 % of the standard-cell area stand on a regular
grid in every slice and in the top. Each cluster holds the cells in the
following table, named ``spare_N_KIND``.

===========  ========  =========================================================
Cell         Kind      Use
===========  ========  =========================================================
NAND2x1      nand      gate
NOR2x1       nor       gate
INVx1        inv       gate, and the inverse select of the mux
AO21x1       ao21      gate
OA21x2       oa21      gate
AO22x1       mux       two-input mux with the inverter, since the library has
                       no MUX2
OA22x2       oa22      gate
SDFHx1       flop      scan flop on an existing clock leaf, stitched into a
                       chain, with ``scan_en``
TIELOx1      tie       holds every spare input low
===========  ========  =========================================================

The spare share is 2.35 % of the slice's 5,404.7 um2 of standard cells in
121 clusters, with every logic cell within 7.2 um of a cluster (the
project's target check on the slice of 28 Dec 04:31, the run record of the
B0 slice, section 4). In the top it was 2.27 %, where 10 logic cells stood
farther than one cluster pitch (17.1 um), at most 116.6 um (the run record
of the top routed to GDS, section 4), on the old outline.

A metal-only change is a script on A0's routed database. It takes spares
off their tie and wires them on metal and via layers only. No cell is
added, moved or resized, the base layers, placement, clock tree, pins and
outline stay as in A0, and a change uses at most 30 gates. The B0 sign-off
configurations hold the database to this with goals of zero added and zero
moved cells, and ``make xor`` compares A0's GDS with B0's on every layer
below M1 and fails on any difference there. The two B0 changes are given
in the following table (the Bannerfish-TLB specification, section 11).

=========================  ==========================  =======================================
Change                     Where                       Spares
=========================  ==========================  =======================================
Walk-credit reservation    top, walk arbiter           5 gates
Header-fault flag          every slice, status bit 0   1 SDFH on a ``clk_core`` leaf and 13
                                                       gates
=========================  ==========================  =======================================

B0 keeps every port, so its pins and outline are A0's. The SoC takes B0's
GDS, netlists, models and parasitics in place of A0's. At the ports, B0
differs only in bit 0 of a slice's status word and in the credits that it
keeps for demand walks (the interface specification, sections 4.2 and 5).

9 Views and corners
===================

``make handoff`` writes the views of both levels for each revision, into
``build/handoff/LEVEL`` for A0 and ``build/handoff/LEVEL_b0`` for B0, from
the routed databases of ``build/LEVEL`` and ``build/b0/LEVEL``. It rebuilds
nothing and stops when an input is missing. The files of one level are
given in the following table, where LEVEL is ``bannerfish_tlb`` or
``tlb_slice``.

==================================  =========================================================
File                                Content
==================================  =========================================================
LEVEL.gds                           layout, the top's with its slices' GDS
LEVEL.lef                           abstract with pins and obstructions, the slice's with
                                    X and Y flips allowed
LEVEL_ss.lib, _tt.lib, _ff.lib      timing model of one corner, with propagated clocks and
                                    no port drivers (the top's reads the slice's model of
                                    the same revision and corner)
LEVEL.v                             netlist without taps, fillers and decaps
LEVEL_ss.spef, _tt.spef, _ff.spef   parasitics
LEVEL_func.sdc, LEVEL_shift.sdc     constraints of each mode as sign-off reads them, with
                                    port drivers and loads
==================================  =========================================================

Each model is written in an OpenROAD session with one corner loaded,
because with several loaded the fast model takes the slow clock-to-output
and hides hold misses at the level above. The kit has one set of
extraction rules, so the three SPEF files of a level hold one extraction.
The corners are given in the following table.

======  ======================================  ==============================
Corner  Standard cells                          SRAMs (fakeram7)
======  ======================================  ==============================
SS      the kit's SS libraries, 0.63 V, 100 C   typical view, 10 % derate
TT      the kit's TT libraries                  typical view, 10 % derate
FF      the kit's FF libraries                  typical view, 10 % derate
======  ======================================  ==============================

Cells and wires carry 5 % OCV (derates of 0.95 and 1.05) at every corner.

The slice's views of both revisions have been written, by ``make
handoff-tlb_slice`` and ``make handoff-tlb_slice_b0`` on 28 Dec, from the
A0 slice that signed off at 04:31 and its B0 that signed off at 07:50 (the
run record of the B0 slice). The top's views are not written, since the
top is not routed on this outline.

10 Open items
=============

The items in the following table are open. Each miss that a check
measures also stands in the sign-off configuration's list of open items.

==============================  ==============================================================
Item                            State
==============================  ==============================================================
Sign-off                        the slice signs off at A0 and B0 (28 Dec); the top does not,
                                so the block is not signed off
Top layout on this outline      placed and clock tree only, not routed, so no routed timing,
                                IR drop, port skew, insertion delay, power, spare or scan
                                figure
Slice timing                    met with little margin: setup +6.1 ps at SS (B0 +5.0 ps)
                                and hold +0.7 ps at FF (slice sign-off of 28 Dec 04:31);
                                flat timing across the boundary not run on these slices
Top port timing                 output setup -133.4 ps at port 1's response outputs (top
                                sign-off of 26 Dec 05:54, old outline)
Top IR drop                     8.37 % and 8.60 % against 2.0 % on the old grid, and the
                                present grid only estimated (section 6)
B0                              the slice's B0 signs off and is identical to A0 below M1; the
                                top's B0 waits for the routed top
Monitor wiring                  no path is kept for the monitor's own wires to leave the
                                square below M6
Bump sites                      assumed, to be confirmed by the SoC's bump plan
Top hand-off views              not written, since the top is not routed on this outline
==============================  ==============================================================
