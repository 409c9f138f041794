.. ============================================================================
.. 2026-12-25_slice_placement.rst : slice long paths at placement
.. ============================================================================

======================================
Run record: slice placement at SS
======================================

The slice was placed on its floorplan (SRAMs along the south edge, pins at
the east end of the north edge, four scan chains stitched by location,
spare cells on a grid) with timing-driven placement and setup repair at the
SS corner, 888.8 ps and 27 ps of uncertainty, ideal clock.

The first run with repair (05:43, PAIR_ENTRIES 16) ended at -192.6 ps and
-368.8 ns of TNS. The worst paths were the following.

=======================================  =======  ============================================
Path                                     Slack    Cause
=======================================  =======  ============================================
lk_valid to the valid bits               -193 ps  valid updates behind the cycle-2 address mux
wr_grant to the miss table               -188 ps  next walk offer computed through the grant
fl_header to the pair tracker            -160 ps  fill compare with 576 loads on the kind bit
pixel SRAM to the miss-table write gate  -104 ps  allocation in cycle 3 behind the tag compare
comp SRAM to rs_comp                     -59 ps   output budget of 520 ps
=======================================  =======  ============================================

The fixes were made in the RTL (commit eb01aad). The valid, surface-id and
pointer updates are driven from registered fill-engine state. The walk offer
is registered and the grant picks between two registered candidates. The
fill bus is registered at the slice's pins, so every slice sees a fill one
cycle later, in step. The miss-table write moves to cycle 4, and the pending
entry takes part in the next lookup's compares as if it were an entry.
Completions find their tag from registered masks. The rs_comp budget was
moved to 500 ps of output delay in the slice's SDC, which leaves the top
388 ps from the slice pin to its join registers.

The results before and after are given in the following table.

=============  ============  ======  ========  =======  ========
Run            PAIR_ENTRIES  WNS     TNS       Cells    Util
=============  ============  ======  ========  =======  ========
05:43          16            -192.6  -368.8    46,186   55.6 %
07:46          16            -0.3    -0.3      38,203   55.4 %
08:17          8             +0.4    0.0       30,565   54.3 %
=============  ============  ======  ========  =======  ========

The run of 08:17 is at the design's setting of 8 entries on a core of
123.3 x 108.3 um, sized for 54 % from its own synthesis. Its worst endpoints
are rs_comp outputs at +0.4 ps. Repair stops at zero slack, so these small
positive slacks are no margin for the clock tree. The clock tree of the
16-entry slice (07:46) read -44.6 ps and -0.4 ps of hold with the stock
clock-wire estimate; the tree has not been tuned yet and the 8-entry slice
has not been taken through it. The check of the floorplan and scan targets
passed on the 08:17 database (54.3 %, pin edges, four chains of 1,483 and
1,484 flip-flops, M6).
