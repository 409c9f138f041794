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
