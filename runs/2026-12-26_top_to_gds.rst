.. ============================================================================
.. 2026-12-26_top_to_gds.rst : the top routed to GDS and its first sign-off
.. ============================================================================

===========================================================
Run record: the top routed to GDS, and its first sign-off
===========================================================

The top of the first full pass (RTL of 3949927, placement, tree and global
routing of 2026-12-25, 20:46 to 22:48) was taken through detailed routing,
fill and GDS on 2026-12-26 with the flow of 1dda42c
(``make top-final TOP_EARLY=1``), and then through its first complete
sign-off run. Figures are at SS with the flow's SDC unless a sign-off run
is named, in ps and ns. Times are UTC on 2026-12-26.

1 Detailed routing
==================

The router ran alone on the machine with 14 threads (TOP_ROUTE_THREADS),
from 01:46 to 05:46; detailed_route itself took 3 h 54 min, with a peak of
35.5 GB. It ended with no violation after ten passes.

====  ==========  =========  ===========
Pass  Violations  Elapsed    Processor
====  ==========  =========  ===========
0     66,358      37.6 min   7 h 37 min
1     14,218      50.5 min   10 h 04 min
2     11,796      49.9 min   9 h 27 min
3     510         30.7 min   5 h 30 min
4     79          14.5 min   1 h 01 min
5     71          25.7 min   0 h 29 min
6     16          14.2 min   0 h 17 min
7     11          1.6 min    0 h 03 min
8     11          1.7 min    0 h 02 min
9     0           7.3 min    1 h 37 min
====  ==========  =========  ===========

At 8 threads (2026-12-25) the first two passes gave the same counts in 48
and 72 minutes. From pass 4 on, one or two workers ran alone for most of
each pass. The report of pass 5 (5_route_drc.rpt-5) places 56 of its 71
violations in one area, x 360 to 380 um and y 160 to 200 um, on M2 and M3
(end-of-line keep-out and spacing), among the walk link's fill words and
their clock gates. Final wire length 1,628,824 um and 1,569,653 vias.

2 Finishing
===========

Fill, the final report and the GDS merge with the eight slices' GDS took
474 s. The flow's final report (6_final_timing.rpt, one corner, SS):

=====================  =============================================
Figure                 Value
=====================  =============================================
Setup WNS              -281.9 ps (rst_core_n to the descriptor table)
Setup TNS              -986.8 ns
Hold WNS               -20.5 ps
Cells                  112,363 (own check on 6_final.odb)
=====================  =============================================

The routed picture (runs/bannerfish_tlb_routed.png) shows the top's own
logic packed into the middle of the spine: of the 112,363 cells, all but
about 500 lie between x = 120 and 520 um of the 660.96 um die, and the
spine's two ends hold only spare clusters. The placer stopped spreading at
its density target (PLACE_DENSITY 0.55), so the centre that holds the walk
link is the densest part of the die, where the router spent its last
passes. A lower target that spreads the logic along the whole spine is the
first change for the next placement; it also shortens the wires to the
outer slices.

3 Sign-off
==========

``signoff run signoff/bannerfish_tlb.toml -j 12`` ran on the final
database from 05:54 to 07:18 (5,048 s; drc took most of it, then the
routing check). It ended::

  SIGNOFF FAIL bannerfish_tlb (not signed off): 20 passed; failed: structure,
  crossings, macros, ir, slack, clocks, electrical, record; open: size, levels

The pending rows for ir, slack, clocks, electrical, macros and record were
written while the run went on, so this run counts those groups as failed;
structure and crossings were mended in the configuration (below). Its
figures: synth_cells 97,040, cell area 16,636 um2, wire length 1,628,800 um,
power 264.85 mW, setup slack -0.28187 ns, hold slack -0.029677 ns. Its
groups, in the order they ended:

===========  =======  =========================================================
Group        Result   Figure or item
===========  =======  =========================================================
lock         pass
design       pass
size         open     86,418 cells against 57,000 (pending row bannerfish_tlb:size)
bench        pass     16 of 16 items
structure    fail     20 unread request bits not listed under [[allow]]
equiv        pass     compared with scan_en = 0 and test_mode = 0
coverage     pass
gatesim      pass     24 of 24 items
grid         pass
rtl          pass
mutants      pass
lvs          pass     7 of 7 items
crossings    fail     1,927 crossings of the walk link with no [[crossing]] entry
macros       fail     lef/tlb_slice: the placed slice's abstract in the database
power        pass
placement    pass
electrical   fail     slew: 408 pins over at SS, worst 0.490 ns
parasitics   pass
slack        fail     see below
corners      pass
ir           fail     VDD 8.37 %, VSS 8.60 % against 2.5 %
exceptions   pass
clocks       fail     port skew 66.9 ps on spare_315_flop (44.4 ps); clock slew 344.9 ps at TT on 147 spare-flop pins (60 ps)
constrained  pass     19 of 19 items
sdc          pass     23 of 23 items
drc          pass     456 of 2,278 windows; 252,082 markers in 18 rules that stock blocks break too, not judged
routing      pass     6 of 6 items
levels       open     the slice's report says OPEN
goals        pass
record       error    runs/signoff.csv has no row for the top (no --record)
===========  =======  =========================================================

The slack misses::

  setup/func/SS   -0.28187 ns  u_slice0/rs_pixel_fault to port 2's rsp_data[89]; 8,333 of 37,138 endpoints
  output_setup/SS -0.13335 ns  port 1's rsp_data[95] to client1_rsp_data[95]; 87 of 435 endpoints
  setup/func/TT   -0.08245 ns  client2_rsp_ready to port 2's rsp_data[39]; 240 endpoints
  setup/func/FF   -0.03049 ns  client2_rsp_ready to port 2's rsp_data[37]; 59 endpoints
  setup/shift/SS  -0.23491 ns  rst_core_n to u_descriptors.entry_valid[9]; 399 endpoints
  hold/func/SS    -0.02051 ns  port 0's response older[47] to g_entry[5].word[49]/SI; 383 endpoints
  hold/func/TT    -0.02509 ns  the same path; 1,877 endpoints
  hold/func/FF    -0.02968 ns  spare_168_flop to port 0's header_word[26]/SI; 3,766 endpoints

Hold misses at every corner, mostly on scan-in pins. The top's flow
repairs hold at the tree and at global routing at the slow corner only (its
configuration, unlike the slice's, sets no CORNERS and no
HOLD_SLACK_MARGIN), so the fast corner was never repaired and routing took
the rest; no repair ran on the routed top. A hold ECO on the routed
database, at the fast corner with the extracted parasitics, is the first
step of the next pass, with the output slew of the response paths.

The structure and crossings failures were entries missing from the
configuration. The 20 unread inputs (bits 9 to 11 and 60 to 61 of each
client's request data) are read by no request, by the interface
specification's request packet and descriptor tables, and are now listed
under [[allow]]; the walk link's crossings are listed by scheme
(synchroniser for the Gray pointers, credit count, hold and link-up flags;
reset for the released resets; qualified for the FIFO words). Runs of
those checks alone on the same database then passed
(``--only structure``: 7 of 7 items; ``--only crossings``: 8 of 8 items).
No complete run has been made with them yet.

The drop is not alike on the two rails (ir/VDD.voltage.csv and
ir/VSS.voltage.csv of the run): VDD's exceeds 2.5 % at 252 instances, at
the edges of the spine (median 0.59 %), while VSS's exceeds it at 439,501
of the 506,242 instances, worst in the slices (6.8 to 8.6 %). Since the
bump points of both rails were drawn alike, the VSS path from the M9
straps into the slices' grid is the suspect; it has not been traced yet.

The macro view check compares the slice's abstract in the top's database
with the routed slice's LEF. With TOP_EARLY = 1 the database took the
placed slice's abstract at synthesis, and the later stages kept it; its
obstructions on M1 to M6 and the Vt layers start at y = 0.264 um where the
routed slice's start at 0.1315 um. lvs traced no short between the top's
wires and the slices. The next top run starts from the routed slice's
views.

4 Own checks
============

==============================  =======  ==============================================
Check                           Result   Figure
==============================  =======  ==============================================
scan shift (top and slices)     pass     3 chains: 31,681, 31,682 and 1,780 flops
targets on 6_final.odb          fail     10 cells up to 116.6 um from a spare cluster;
                                         SLVT 11.7 %, spares 2.27 %
flat timing func SS             fail     setup -419.4 ps into u_slice3, hold -20.5 ps
flat timing func TT             fail     setup -198.5 ps into u_slice0, hold -25.1 ps
flat timing func FF             fail     setup -82.6 ps, hold -29.7 ps, boundary -17.4 ps
flat timing shift SS            fail     setup -590.3 ps into u_slice4, hold -5.1 ps
flat timing shift TT            fail     setup -273.2 ps into u_slice6, hold -16.9 ps
flat timing shift FF            fail     setup -68.1 ps into u_slice6, hold -34.4 ps
==============================  =======  ==============================================

Flat timing first failed every corner on 14,798 drivers without
parasitics. Each of them drives no load (the trees' dummy loads, spare
gates, unread SRAM bits, the unread request bits), so the script now
counts such drivers in a note and fails only on loaded drivers; the new
bad-input case case-flat-annotation (50 nets removed from the slice's
SPEF) failed as it must, on 400 loaded drivers. The flat figures above
are from the changed script.

Clock arrival in the flat session at SS: the top's clk_core pins 428 to
668 ps, the slices' 433 to 616 ps, clk_walk 274 to 394 ps.
