.. ============================================================================
.. 2026-12-27_b0_eco_routing.rst : B0 slice ECO routed clean
.. ============================================================================

==================================================
Run record: B0 slice ECO routing
==================================================

The B0 header-fault ECO of the slice (``flow/tlb_slice/eco_b0.tcl`` with
the procedures of ``flow/eco.tcl``) was run through ``make b0-slice-eco``
and ``b0-slice-final`` at 2 threads on a copy of the routed A0 slice of
27 Dec 18:08 (flow of eb02fd6), with ``B0_SLICE_A0=`` so that no A0 stage
ran. That slice passes A0's routing and DRC checks. Times are UTC on
27 and 28 Dec.

1 Cause
=======

The first try (see the run record of the first B0 ECO try) held every
untouched net as special wires while the touched nets were routed, and
sign-off then found 21 corner-spacing misses on M2 and M3 between the new
wires and their neighbours. On this A0 the same scripts ended with one
short on M2 that the router could not clear in 16 passes, and the run was
stopped:

.. code-block:: text

   [INFO FLW-0088] eco: 35110 nets held while the touched nets are routed
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M2
   Short                1

The router did see the special copies, but not as drawn, for two reasons:

- The copies came from the wire's path shapes, which leave out the patches
  of a routed wire (its RECT entries, the small M2 and M4 pieces that meet
  minimum area at a via).
- The copies had shape type NONE. The router extends such a special
  segment by half its width at each end, although the box of a routed
  segment already includes that extension, so it saw every held wire too
  long by half its width (9 nm on M2 and M3) at each end.

Either way the router judged a new corner against a shape that differs
from the one that sign-off reads.

The short was of another kind. The router fixes each pin's access point
before it sees the held wires, and the nearest spare AO21 (``spare_85_ao21``)
has its A2 pin under an M2 wire of the clock leaf
``clknet_2_0__leaf_u_pair_tracker.gen_entry[1].header_clk``, which it may
not move:

.. code-block:: text

   violation type: Short
           srcs: net:clknet_2_0__leaf_u_pair_tracker.gen_entry\[1\].header_clk net:net350
           bbox = (66.8470, 72.9720) - (66.9110, 72.9900) on Layer M2

2 Fix
=====

``eco_special_copy`` now copies each held wire exactly: segments and vias
from the path shapes, patches from the raw wire at the decoder's point and
layer, all as IOWIRE, which the router takes as drawn. Only held nets with
a shape within 5 um of a touched net's guides or pins are copied (14,064 of
35,107), and the others are held with no shapes, so that the router's
passes over the rest of the slice find nothing to do. After routing,
``eco_route`` stops with FLW-0089 if a new wire comes within 1 um of the
edge of that region. ``eco_take_spare`` passes over a spare whose output
pin, or an input pin that the change connects, lies under another net's M2
wire, and takes the nearest spare only when every spare of the kind is
covered. The run with both changes gave:

.. code-block:: text

   [INFO FLW-0099] eco: spare_85_ao21 passed over, a pin under another net's wire
   [INFO FLW-0086] eco: 41 nets routed again
   [INFO FLW-0087] eco: held nets fixed in 3401 um2 around the touched nets
   [INFO FLW-0088] eco: 35107 nets held while the touched nets are routed, 14064 of them as shapes
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The router finished in four passes (7 minutes, 5.9 GB at most), and the
ECO stage took 533 s. The flag's flop is now ``spare_71_flop`` and the
AO21 gates are ``spare_98_ao21`` (completed), ``spare_101_ao21``
(flag_set), ``spare_46_ao21`` (flag_next) and ``spare_49_ao21``
(status_bit0). Every unused NAND2 and NOR2 of the slice has its output pin,
which spans the cell, under some M2 wire, so those gates are still the
nearest ones (FLW-0098). The new wires add up to 923 um against 724 um
with the nearest spares.

Four other ways of holding the nets came before that run, as given in the
following table.

=============================================  ==========================================
Held nets                                      Result
=============================================  ==========================================
every untouched net as a FIXED copy of its     pin access 7 min (21,310 groups); first
regular wire                                   pass at 10 % after 2.4 min at 10.1 GB
FIXED copies of the 22,780 nets in the         first pass at 10 % after 1.8 min, 8.3 GB
touched nets' bounding box, others special
FIXED copies of the 13,319 nets in the         first pass at 10 % after 1.2 min, 9.9 GB
region of 5 um, others special
exact special copies in the region, nearest    1 short (above) through 64 passes, 1,576 s
spares
=============================================  ==========================================

The router keeps a net of FIXED wires in its own model of each pass, where
special shapes are only obstacles, so those runs were too slow and too
large for an ECO at 2 threads. On the run with exact
copies and the nearest spares, ``drt::check_drc`` over the box from 46.8,
34.9 to 111.4, 92.1 um found 259 markers against 258 on A0's database in
the same box, the one new marker being the short. No corner-spacing marker
was new.

3 Figures
=========

The figures before and after are given in the following table. The first
try ran on the slice of 27 Dec 09:28, the others on the slice of 18:08.

======================  ==============  ==============  ==============
Figure                  First try       Same, this A0   Fixed
======================  ==============  ==============  ==============
nets routed again       37              38              41
router violations       0               1 (short)       0
sign-off corner misses  21              not run         0
DRC deck misses         8               not run         0
cells added and moved   0               -               0
setup WNS at SS         -30.5 ps        -               +0.2 ps
hold WNS                -29.8 ps        -               -14.0 ps
======================  ==============  ==============  ==============

The timing figures are the flow's final report, against +0.3 ps and
-13.9 ps on A0's report of the same slice. ``signoff run
signoff/tlb_slice_b0.toml --only frozen,equiv,routing,drc,lvs -j 2 --out
build/signoff_b0_slice`` gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 137 s
   FAIL  routing      6 of 7 items passed, 450 s
           fail pending/*: nothing fails under the pending row tlb_slice_b0:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1036 s
           fail pending/*: nothing fails under the pending row tlb_slice_b0:drc: remove the row
           note: the deck ran on 36 of the die's 150 windows; --seed draws others

The routing check found 0 violations, 0 shorts and 0 opens on 35,148
nets, and the deck 0 judged markers, so both pending rows were removed.
The frozen check counted 0 cells added, moved, removed or resized and 41
nets routed again. The deck ran on a sample of windows, while the routing
check covers the whole die. The XOR of the A0 copy against B0
(``make BUILD_DIR=build B0_SLICE_A0= xor-tlb_slice XOR_THREADS=2``) gave:

.. code-block:: text

   XOR PASS: 36 layers below M1 are identical (M1 and above: 3155 differing shapes)

4 Open
======

- The top's ECO (``flow/bannerfish_tlb/eco_b0.tcl``) runs through the same
  procedures, so its held wires are now copied exactly and its spares are
  chosen the same way, but it was not run, because the top's A0 is not
  routed on its current outline. Its two shorts of the first try were
  between new and held wires at spare pins (``b0_high_n`` and
  ``b0_low_pair_n``), the pattern of the slice's short. If either is at
  the output of a NAND2 or NOR2, whose pins are always covered, the check
  of covered pins does not avoid it.
- The covered-pin test takes a pin's bounding box, so it cannot tell an
  L-shaped output pin with a free leg from a blocked one.
- Timing of the new paths was judged only by the flow's final report, and
  the scan shift simulation was not run on B0.
- This A0 slice is not the final one, so B0 must be built and signed off
  again on the final A0 slice.
