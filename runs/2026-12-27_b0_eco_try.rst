.. ============================================================================
.. 2026-12-27_b0_eco_try.rst : first try of the B0 metal-only ECO
.. ============================================================================

==================================================
Run record: first try of the B0 ECO
==================================================

The B0 ECO scripts (``flow/tlb_slice/eco_b0.tcl``,
``flow/bannerfish_tlb/eco_b0.tcl`` and their procedures in ``flow/eco.tcl``)
were tried through the make stages of ``flow/b0.mk`` at 2 threads on two
routed databases that were copied into the build folder as A0's: the slice
of 27 Dec 09:28 (flow of b60dd46, unrepaired routing) and the top of
26 Dec 05:47 (RTL of 3949927, the old outline). The A0 stages were left out
with ``B0_SLICE_A0=`` and ``B0_TOP_A0=``. The top's B0 synthesis read the
RTL of 3949927 with ``eco/b0_walk_reserve.patch`` applied
(``B0_TOP_RTL=...``), so that its equivalence proof compares like with
like. Times are UTC on 2026-12-27.

1 Slice
=======

1.1 Patch
---------

The script found every input by register name or by simulated function, as
the following lines of ``logs/6_0_eco.log`` show, and checked the patch
against the B0 equations on 1,024 random patterns.

.. code-block:: text

   [INFO FLW-0085] eco: cp_valid on net414
   [INFO FLW-0085] eco: cp_ready on net50
   [INFO FLW-0085] eco: reset_n on net6318
   [INFO FLW-0085] eco: pixel_hit on net5849
   [INFO FLW-0085] eco: header_hit on net5843
   [INFO FLW-0094] eco: 13 spare gates and one spare flop
   [INFO FLW-0086] eco: 37 nets routed again
   [INFO FLW-0088] eco: 34346 nets held while the touched nets are routed

The spares taken are given in the following table. All lie between
x = 57 and 89 um and y = 44 and 83 um, among the pair tracker's registers.

=================  ======================================================
Spare cluster      Gates taken
=================  ======================================================
spare_71           flop (the flag), nand (header_n), ao21 (flag_next)
spare_47           nor (status_read)
spare_58           nor (flag_kept)
spare_59           nor (status_select), ao21 (status_bit0)
spare_84           nand (taken_n)
spare_85           nor (header_only), ao21 (flag_set)
spare_86           nor (pair_resolved)
spare_99           nor (taken_good), ao21 (completed)
spare_100          nand (hits_n)
=================  ======================================================

The flag's flop, ``spare_71_flop``, was already clocked from
``clknet_leaf_103_clk_core_regs``, a leaf that also clocks working flops,
where A0's tree step had moved it. Its clock pin was not touched, so the
tree keeps its cells, places and sinks, which is what the frozen table's
clock_tree item compares (a flop joined to a leaf would count as a new
sink). Its QN still feeds the next scan flop.

``pair_resolved`` and ``completion_taken`` are kept in the RTL but had no
load, and the layout flow removed their gates (the synthesised
``_31575_`` and ``_31129_`` are absent from A0's ``6_final.v``), so both
were built again from spares. A0's constant 0 of status bit 0 became a
synchronous clear of ``ppn_bypass[0]`` by ``s3_status``
(``ppn_bypass[0]$_SDFF_PP0_``, D from an OA211 with ``~s3_status``), so the
flag joins by an AO21 after that D.

1.2 Routing: causes and fixes
-----------------------------

The stock order (``global_route -start_incremental``, edits,
``dbWire_destroy``, ``-end_incremental``, ``detailed_route``) swept the whole
slice for 25 minutes a pass at 13 GB and stopped on

.. code-block:: text

   [ERROR DRT-1231] Pin u_tag_state.gen_pixel\[35\].sid\[2\]$_DFF_P_/SE does not have access point

the same pin on which A0's own routed repair stopped, 11 um from the
nearest spare used. With that net's wire destroyed the next pass read 7,010
violations at 60 % and was stopped. The scripts now hold every untouched net
as special wires (copies of its shapes, its own wire detached) and clear the
pin access catalog, after which the router routes only the touched nets.
The steps to get there were DRT-0218 on the held nets' guides (cleared),
the held nets' wires dropped by the router (detached and attached again),
and a segmentation fault in ``dbITerm::setAccessPoint`` when the router
wrote A0's catalog back (the catalog is cleared first). The routing itself
then took 2 minutes, from 66 violations to 0 in five passes, and the whole
ECO stage 519 to 623 s.

The router does not judge corner spacing between its wires and special
ones. Four attempts to close that gap failed and were taken out again, as
given in the following table.

======================================  ==========================================
Attempt                                 Result
======================================  ==========================================
nets near the touched guides            DRT-1231 on the same pin, also with its
left to the router (4,706)              net and every net within 5 um held
non-default spacing 0.036 um (M2, M3)   about 500 violations, not cleared
non-default spacing 0.02 um (M2, M3)    491 violations after the first pass
nets over used spares left to the       0 router violations after 28 minutes;
router (276)                            sign-off 39 corner and 4 end-of-line misses
======================================  ==========================================

1.3 Figures
-----------

``signoff run signoff/tlb_slice_b0.toml --only frozen,goals,equiv,routing,drc,lvs
-j 2 --out build/signoff/b0-slice`` on the held routing gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 95 s
   PASS  lvs          7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 190 s
   OPEN  routing      5 of 7 items passed, 696 s
           fail rules/Corner_Spacing/M2: 6 ...
           fail rules/Corner_Spacing/M3: 15 ...
   OPEN  drc          3 of 5 items passed, 1127 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   ERROR goals        2 of 3 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2

routing and drc read OPEN because signoff/pending now lists them; without
those rows they fail.

The figures against A0 are given in the following table (timing from the
flow's final report at SS).

======================  ============  ============
Figure                  A0            B0
======================  ============  ============
cells_added             -             0
cells_moved             -             0
cells_removed           -             0
cells_resized           -             0
nets_rerouted           -             37
equivalence             -             pass
routing violations      0             21 (corner spacing)
DRC deck, judged rules  -             8 (M2.S.6, M3.S.6)
setup WNS               -30.5 ps      -30.5 ps
setup TNS               -292.1 ps     -305.6 ps
hold WNS                -29.8 ps      -29.8 ps
======================  ============  ============

The goal on die_area_um2 errs only because ``--only`` left out the
placement check that measures it. The DRC deck ran on 36 of the die's 150
windows, so its count is a sample.

2 Top
=====

The top's script found the credit bits, the pending grant and the shared
credit term, and the one gate where the lookahead choice reads that term:

.. code-block:: text

   [INFO FLW-0085] eco: credit0 on _054878_
   [INFO FLW-0085] eco: granting on _076389_
   [INFO FLW-0101] eco: credit term on u_walk_arbiter.demand_credit_ok
   [INFO FLW-0105] eco: _142332_/B moves from _076424_ to b0_lookahead_ok0
   [INFO FLW-0094] eco: 6 spare gates
   [INFO FLW-0086] eco: 18 nets routed again
   [INFO FLW-0088] eco: 110932 nets held while the touched nets are routed

``_076424_`` is ``choice_ok & demand_credit_ok`` and ``_142332_`` (OA211)
forms ``choose_lookahead``. The B0 term takes spare_295 (nand, nor),
spare_339 (nor, nand) and spare_340 (nor), and the AND before
``_142332_/B`` spare_338's ao21; ``lookahead_allowed`` takes the B0 term
on its D. The ECO stage took 1,500 s at 9.6 GB. The router ended its 64
passes with two shorts on M2 between new wires and held ones, at spare
pins:

.. code-block:: text

   violation type: Short  srcs: net:_024223_ net:b0_high_n
   violation type: Short  srcs: net:net31726 net:b0_low_pair_n

Leaving the nets over the used spares to the router would free those pins,
but on the slice it added 22 sign-off misses, so it was not kept.

``signoff run signoff/bannerfish_tlb_b0.toml --only frozen,goals,equiv -j 2
--out build/signoff/b0-top`` gave the figures of the following table, next
to the flow's final report at SS. The top's timing is not comparable with
A0's, because B0 reads the new slice's views and A0 read the old one's.

======================  ============  ============
Figure                  A0            B0
======================  ============  ============
cells_added             -             0
cells_moved             -             0
cells_removed           -             0
cells_resized           -             0
nets_rerouted           -             18
equivalence             -             pass
router violations       0             2 (shorts)
setup WNS               -281.9 ps     -309.9 ps
hold WNS                -20.5 ps      -35.5 ps
======================  ============  ============

frozen and equiv passed (235 s and 120 s). goals erred on die_area_um2 and
the bench's two figures, which no check of the run measured. The final
stage took 628 s, and no endpoint of the walk arbiter is among the worst:
``lookahead_next[2]`` has 176.6 ps to spare.

3 Open
======

- Corner spacing on M2 and M3 between the new wires and their neighbours
  (21 on the slice) and the two shorts at the top's spares. Both come from
  holding the untouched nets as special wires. A route of the touched nets
  in a session from the DEF, as a patch spliced back, or a router pass that
  is allowed to move the neighbours without meeting the scan enable pin of
  ``u_tag_state.gen_pixel[35].sid[2]``, is still to be tried. The run
  record of the B0 ECO routing found the cause on the slice (held copies
  without patches and with extended ends, and a spare pin under a held
  wire) and gives its fix.
- The top was tried on an old database whose slices have another outline,
  so its GDS, DRC and LVS were not judged, and the B0 slice's views that it
  read do not match its slice abstract.
- Timing of the new paths was not judged by sign-off; the flow's report
  shows no new endpoint among the worst.
- The scan chain still passes through the flag's flop, which now holds
  state; the scan shift simulation was not run on B0.
