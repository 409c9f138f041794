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

The RTL was then changed (commit 4862628). The hold-tag compare is the only
logic behind the request pins and feeds only the follow and leader bits and
the next req_ready; every tag and generation update moves to cycle 1. The
join's completion choice and the walk arbiter's grant are registered, and
the chosen slice is masked for one cycle. The crossbar's pairwise conflicts
and the join's slice selects come from registers. The results are given in
the following table.

=====  =======  ==========  ======  ========  ===============================
Run    RTL      Slices      WNS     TNS (ns)  Note
=====  =======  ==========  ======  ========  ===============================
07:46  1c167f7  16 entries  -435.4  -1,924    first placement
08:17  1c167f7  16 entries  -427.1  -1,776    same RTL, current constraints
08:59  4862628  16 entries  -308.3  -741      after the RTL changes
10:11  4862628  8 entries   -225.1  -429      die of 555.12 x 277.56 um
=====  =======  ==========  ======  ========  ===============================

The worst paths of the 08:59 run that touch no slice pin are the cycle-1
descriptor read into the 36-bit VPN add (-269 ps, a binary select with a
large fan-out), client request data into the next req_ready (-267 ps), the
client response data outputs (-242 ps, from a clock-gated output register
placed away from the pins), hold data into the peer-outcome registers (-222 ps) and
the lookahead add into the conflict registers (-207 ps). These are the next
RTL changes: a one-hot descriptor select, a final multiplexer on the
compare result for req_ready, an enable flop in place of the gated output
register, and registered hold data for the peer outcome. The worst path
into a slice, to u_slice7's lk_pixel_vpn at -308 ps, is about 380 ps of one
wire from the hub to the far column and includes the insertion-delay
effect.

A run with the 8-entry slices centred in the old 586.44 um die (09:23) did
not converge in global placement (GPL-0305) and was stopped by the tool. The
die was then sized for the 8-entry slice with the spine height of the first
placement (555.12 x 277.56 um).

The run of 10:11 (flow of commit 739d648, RTL of 4862628) placed the top with
the 8-entry slices on that die. The check of the floorplan targets passed
(2:1, keep-out at 222.05, 138.78 um empty, orientations, channels, three
chains of 7,470, 7,470 and 1,780 flip-flops, signal routing up to M7, grid
up to M9). The shorter spine took about 80 ps off the worst paths. The
worst endpoints are a slice's lk_header_vpn pin (-225.1 ps, with the
insertion-delay effect), the ports' decode registers behind the VPN adds
(-223.5 ps), req_ready (-220.7 ps), the lookahead page add (-218.5 ps) and
the crossbar's conflict registers (-214.2 ps). The flow SDC leaves
test_mode free, so the reset bypass of reset_sync puts test_mode in front of
the walk link's registers (-54.5 ps in the max-delay group); the sign-off
modes hold test_mode by case analysis, so that path is an artefact of the
flow's constraints.

Further RTL changes were then made and judged at placement (SS, ideal
clocks, 4 threads, the slices' post-CTS views). The cycle-1 descriptor read
uses a one-hot select register per port, so the read is one AND-OR ahead
of the VPN adds. The next req_ready, follow and leader values are formed
for both outcomes of the hold-tag compare, and a kept two-way select
(tlb_late_select) picks one as the last gate, because synthesis had folded
the compare ten gates deep into the ready logic. The clock-gated response
output register became an enable flop with rsp_ready as its last select.
Hold data for the peer outcome is registered in cycle 3, and the header
offset of the lookahead pair is shifted in cycle 1. The runs are given in
the following table. Top TNS counts only the paths that touch no slice pin.

=====  =========================================  ======  ========  ========  ===========
Run    RTL state                                  WNS     TNS (ns)  Top TNS   Own cells
=====  =========================================  ======  ========  ========  ===========
12:12  one-hot select, ready, enable flop, hold   -283.1  -550      -213      109,213
12:55  generation from the leader bit, split la   -218.8  -264      -135      108,587
13:24  tlb_late_select on req_ready, follow       -197.7  -324      -108      108,317
14:00  late selects on rsp_ready and release      -194.0  -262      -86       110,286
=====  =========================================  ======  ========  ========  ===========

A run of the 14:00 RTL at a placement density of 0.75 ended at -442.1 ps,
so a denser spine makes the wires longer, not shorter. The placer had
already raised the density from 0.55 to 0.72 on its own: the top's own
cells (about 16,200 um2) fill the whole spine, and a port's logic spreads
over about 500 um (port 1's output flops were placed 240 um from its pins).

The paths left at 14:00 are the request pins into req_ready and the follow
and leader bits (-194 to -160 ps: the pins and their wire reach the logic
at about 689 ps, then 210 ps of compare and 40 ps of select), the cycle-1
descriptor read into the VPN adds and the lookahead offset (-190 to -160
ps: the table stands at the west end of the spine and synthesis builds the
36-bit adds as near-ripple chains), and test_mode into the clock gates and
the walk link (-171 ps, the flow SDC's artefact). Closing them needs flow
work that was not tried: a region near the hub for each port's pin
registers, and faster adders from synthesis. ABC_CLOCK_PERIOD_IN_PS has no
effect here, because the platform's abc_speed script has no period
placeholder.

A synthesis of each top module alone (RVT, cells with flops) gives the
top's size: tlb_port 13,420 (3,286) four times, tlb_descriptor_table 10,439
(1,344; 13,887 before the one-hot select), tlb_join 8,214 (640),
tlb_walk_link 5,291 (2,262), tlb_crossbar 3,322 and tlb_walk_arbiter 425,
81,371 in all. The storage that the specification requires (eight hold
generations, 16 x 40 replay words and 8 x 96 response words a port, a
16 x 100 fill FIFO and 16 descriptors) comes to about 17,000 flops, so the
size check's ceiling of 57,000 cells cannot be met without a change to the
specification, such as a fill FIFO of 8 entries or one descriptor write a
cycle.
