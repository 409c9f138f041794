.. ============================================================================
.. design_review.rst : review findings and their coverage
.. ============================================================================

================================
Bannerfish-TLB design review
================================

1 Findings
==========

The plan was reviewed against the requirements before design work by working
concrete cases through it, and the specification was reviewed again by a
second reading of the plan and by the protocol models. The findings that held
are listed in the following tables with the fix taken and the test or run
that covers each one. Bench runs are named by their plusargs, and every run
is at the design's setting of PAIR_ENTRIES = 8.

1.1 First review
----------------

The findings of the first review are given in the following table.

====  ==============================  ========  ================================  ===================================
Id    Failing case                    Severity  Fix                               Covered by
====  ==============================  ========  ================================  ===================================
R1    Two ports on one slice made a   high      Five-cycle hit pipeline; the top  ``+test=one_slice``; the workload's
      hit wait 3 cycles, and a pixel            priority port is never refused;   ``hit_pair_latency_max``;
      fill 2 more, for 9 to 12                  the wait rule of specification    case_followers_under_load
      cycles                                    2.5 bounds every accepted pair
R2    A client not ready for 20       high      Eight response places a port,     ``+test=backpressure``
      cycles with 5 hits in flight              reserved at acceptance
      lost responses or stalled
      every slice
R3    16 lookups to one missed page   high      Tag-mask merge, replay of demand  ``+test=slow_walks``,
      filled one slice's tracker                misses without an entry, drop of  lookahead_cap_in_a_row; the
      and stopped every port                    lookahead, lookahead cap of half  pair_protocol model
R4    The B0 credit reservation had   high      Class bit on walks and miss       the B0 walk-credit ECO run and its
      no demand or lookahead signal             entries from A0; separate         equivalence proof (not built yet)
                                                LOOKAHEAD_RESERVE term
R5    A walk dropped by a walk reset  high      Sent walks return to waiting and  ``+test=walk_reset``; the
      hung the stale owner entry                are sent again after link-up      pair_protocol model
R6    A one-sided reset cleared a     medium    Both sides held by the other's    ``+test=reset_sweep``
      Gray pointer while the other              synchronised reset before the
      side sampled it                           pointers clear; minimum lengths
R7    The throughput estimate left    high      Fills and lookahead take only     ``make -C model estimate``
      out fills and lookahead                   free slots; the cycle model       (mean 3.907, worst 3.610); the
                                                counts them over 200 placements   workload run
R8    Slice area was underestimated   medium    Outlines derived from the first   the first synthesis and placement
                                                synthesis                         records; the floorplan check in CI
R9    Slice and SRAM pins faced away  medium    Slices placed R0, MX, MY or R180  the floorplan check; the placed
      from the hub                              toward the hub; SRAMs at R0 or    timing record
                                                MY with pins toward the logic
====  ==============================  ========  ================================  ===================================

1.2 Second review
-----------------

The cases of the second reading of the plan are given in the following
table. Each has a directed case in the testbench, named in the last column,
which prints its figures on a CASE line. All five pass on the RTL of
3949927 at every seed from 1 to 250.

====  ==============================  ========  ================================  ===================================
Id    Failing case                    Severity  Fix                               Covered by
====  ==============================  ========  ================================  ===================================
S1    A port's second and third       high      Pixel and header hold registers,  ``+test=one_slice``,
      waiting pairs missed the                  so pairs of one page need no      case_back_to_back_hits: 306 pairs
      8-cycle bound, since only the             slot; the wait rule admits a      that need a slot, worst 8 cycles;
      first was granted in time                 pair only when the pair ahead is  the workload's
                                                sure to be granted in time        ``hit_pair_latency_max``
S2    A header translation read       high      Generations in the hold           ``+test=invalidate``,
      before an invalidation loaded             registers; lookups and entries    case_header_hold_invalidation: 28
      a hold register after it                  that predate an invalidation are  steps of the invalidation around
                                                stale and never load one          the leader, 466 pairs checked
                                                                                  after the acknowledgement; the
                                                                                  slice_pipeline model
S3    Continuous hits on one slice    high      Fills wait in their miss-table    ``+test=fill_stall``,
      left no slot for a fill, and              entry and hit from there; after   case_fills_and_replays_under_hits:
      the single fill bus stalled               32 cycles the slice raises fill   worst miss 57 cycles (bound 160),
                                                stall, and ports stop accepting   replay 86 cycles after release
                                                until the fill is written         (bound 384)
S4    A header miss with the miss     high      The outcome "not recorded": the   ``+test=slow_walks``,
      table full started no walk,               demand pair is replayed, the      case_header_miss_table_full: 64
      and its pair waited forever               lookahead pair dropped            demand pairs with their header
                                                                                  pages in one slice, with and
                                                                                  without lookahead; all complete;
                                                                                  last_miss_entry: a lookahead miss
                                                                                  with one entry free is recorded
S5    Fills had no back-pressure and  high      Each walk reserves a fill place   ``+test=fast_walks``,
      the credits were not defined              at its grant, released when its   case_fill_burst: 32 held fills
      to cover them                             fill leaves the FIFO; the MMU     sent back to back with credits
                                                returns a credit when it takes a  returned early, at most 16 walks
                                                request                           outstanding, none lost
====  ==============================  ========  ================================  ===================================

The cases cannot all be driven exactly as they were first written. Three
pairs that each need a slot are never accepted in consecutive cycles,
because the wait rule admits the second only when the first is sure of its
grant, so S1 counts pairs accepted back to back. A single port cannot keep
a slice busy in every cycle for the same reason, so S3 repeats its misses
under three streaming ports. The acceptance rule holds a port's request
ready low while one of its replays waits, so S4 reaches at most 24 accepted
pairs in flight, although all 64 are offered at once.

1.3 Protocol models
-------------------

The cases found by the Murphi models are given in the following table.

====  ==============================  ========  ================================  ===================================
Id    Failing case                    Severity  Fix                               Covered by
====  ==============================  ========  ================================  ===================================
M1    A stale walk's fill on the bus  high      The bus hits only a fresh         the slice_pipeline model;
      in a later lookup's cycle 3               miss-table entry                  ``+test=invalidate``, case a and
      returned the old PPN after                                                  case_stale_fill_last_on_bus
      the acknowledgement
M2    A pair allocated in the         high      A lookup is stale if an           the pair_protocol and
      invalidation's cycle captured             invalidation falls in its cycles  slice_pipeline models;
      an old fill, and a later tag              1 to 5                            ``+test=invalidate``, case b and
      merged into it                                                              case_stale_entry
M3    An invalidation in a fill's     medium    The invalidation wins             the slice_pipeline model;
      write cycle left the old                                                    ``+test=invalidate``, case c
      translation valid
M4    Without the capture of the      high      New entries capture the fill of   the slice_pipeline model;
      previous cycle's fill, a pair             their cycle and of the cycle      ``+test=invalidate``, case d;
      waited forever                            before                            ``+test=slow_walks``,
                                                                                  header_fill_on_pixel_vpn
====  ==============================  ========  ================================  ===================================

1.4 Review of the first full pass
---------------------------------

The first full pass to GDS was read (layout, constraints and run reports) and
the findings in the following table were taken into the plan.

====  ==============================  ========  ================================  ===================================
Id    Failing case                    Severity  Fix                               Covered by
====  ==============================  ========  ================================  ===================================
F1    The 660.96 x 330.48 um die      high      Slice of 142.182 x 97.47 um at    the floorplan check on the top's
      left 63 um at each end                    the same area, die of 609.66 x    placement on the new outline
      outside every slice                       304.83 um (185,844 um2)           (runs/2026-12-27_outline_and_reset.rst)
F2    One reset net reached every     high      Two register stages of equal      the bench's reset runs at the
      flop in one cycle (-250.5 ps              depth; the bypass reaches the     specification's lengths; the top's
      after the tree, -590.3 ps                 first stages only                 tree and flat timing on the next
      flat in shift mode)                                                         full pass
F3    11,099 of 11,173 hold buffers   medium    Chains stitched again by clock    the tree stage's hold buffer count
      sat on scan-in pins                       leaf after the tree               before and after
                                                                                  (runs/2026-12-27_scan_leaf_order.rst)
F4    The slices' flops sat 28 to     high      A branch from the clock port to   the tree stage's slice pin and
      97 ps after the top's; the                the slices' pins, padded to the   register latency lines
      SRAMs on the macro branch                 target; SRAM clock pins on the    (runs/2026-12-27_outline_and_reset.rst);
                                                slice's register tree             the slice record
                                                                                  (runs/2026-12-27_slice_outline.rst)
F5    The top's routing took 3 h 54   medium    Routing starts only with no       stage wall times in runs/runs.rst
      min, so make signoff could                overflow and the hot spot         (not yet measured on a full pass)
      not finish in a session                   spread; the slice's sign-off
                                                runs beside the top's flow
F6    The README had become a run     low       Short README with one picture     the README
      log                                       and one figure a target
====  ==============================  ========  ================================  ===================================

1.5 Review of the outline
-------------------------

The new outline was reviewed from the requirements and the changed plan
alone. The findings that held are given in the following table. The review
found no fault in the area and utilisation of both levels, the SRAMs' and the
pin group's fit in the slice, the M7 tracks over a slice column, the spine's
tracks past the keep-out, the bump sites or the slices' orientations.

====  ==============================  ========  ================================  ===================================
Id    Failing case                    Severity  Fix                               Covered by
====  ==============================  ========  ================================  ===================================
O1    656 client port buffers at      high      Client and walk pins on M7        the top's placement and global
      the foot of one 10.8 um                   alone; each client port buffer    route on the new outline
      channel need about 1,312                  in the spine straight north of    (runs/2026-12-27_outline_and_reset.rst)
      wires through its ends, which             its pin
      offer 618 vertical tracks
O2    The slice's straps came out     low       symmetric_offset returns the      the slice's next floorplan
      0.288 um off centre on M6 and             first strap's centre
      0.12 um on M5
O3    The plan's size table called    low       The sentence is dropped from the  none needed
      the ceilings twice the                    specification, which states the
      synthesis figures                         measured cells only
O4    The die stands 156 um2 below    low       The slice's outline is frozen;    none needed
      its ceiling, so a slice                   growth goes into utilisation
      grown to its own ceiling
      breaks the top's
====  ==============================  ========  ================================  ===================================

1.6 Review of the reset distribution
------------------------------------

The reset stages were reviewed from the requirements, the changed plan and
the specification, with simulations of the walk link at every clock ratio
from 0.23 to 5.6. No fault was found in the release, the minimum lengths, a
reset of either domain alone or both together, or test mode. The findings
that held are given in the following table.

====  ==============================  ========  ================================  ===================================
Id    Failing case                    Severity  Fix                               Covered by
====  ==============================  ========  ================================  ===================================
D1    First-stage registers far       low       The specification states entry    none needed
      apart can capture the                     on the third or fourth edge
      asynchronous fall one edge
      apart, so regions enter reset
      a cycle apart
D2    The client pins' ready and      medium    Gated with the port's first and   ``+test=core_reset``,
      valid fall asynchronously                 second stages, so they fall       ``+test=reset_sweep``,
      with the synchroniser's                   after the first or the second     ``+test=mixed`` and every run's
      output, inside a running                  rising edge and rise when the     power-on reset: the bench fails a
      client flop's setup window                second stage releases             pin that moves other than at a
                                                                                  rising edge of clk_core, or is
                                                                                  high from the second edge after
                                                                                  the fall; the old gate fails the
                                                                                  first two at seeds 1 to 20
D3    walk_link_up stays high for a   low       The interface specification       none needed
      few walk edges after a core               refers to its reset section and
      reset, and is unknown at                  asks the MMU to ignore the port
      power-up                                  until it has seen the pin low
                                                after the first walk edge after
                                                the walk reset falls, or the
                                                seventh after the core reset
                                                falls
D4    A crossing delay near the       low       The bounds are the seventh and    the bench's link-up checks
      constraint's 888.8 ps moves               ninth walk edges
      link-up by one walk edge
====  ==============================  ========  ================================  ===================================

1.7 Defects at the client ports
-------------------------------

Three defects were found at the client ports of the laid-out A0 design with
legal input. Their mends change the replay table, the hold registers' clear
and the miss table's allocation (sections 2.3, 2.6 and 3.3 of the
specification), and the changed plan was reviewed again from the
requirements, the specification and the RTL, with about 250 bench runs
beyond the project's own (tag reuse at once, invalidations every 1 to 6
cycles, descriptor writes that change every field, B0 with one credit). The
findings are given in the following table.

====  ==============================  ========  ================================  ===================================
Id    Failing case                    Severity  Fix                               Covered by
====  ==============================  ========  ================================  ===================================
P1    A lookup accepted before a      high      The replay table holds the        ``+test=one_slice
      descriptor write is replayed              pages that the pair's own         +then=replay_pages``
      and answered for the new                  decode formed
      value's pages
P2    A write or invalidation on      high      A clear clears the tags only;     ``+test=fill_stall
      any port delays other ports'              old data answers its followers    +then=hold_clear_latency``
      hit pairs to 10 to 22 cycles              and is reported as not recorded
                                                to the home slice
P3    Lookahead misses fill a         high      Lookahead entries capped at       ``+test=fast_walks
      slice's miss table, and its               half of the miss table            +then=lookahead_starvation``
      demand misses wait while
      other slices miss
P4    Held data from before an        high      The old-data mark of P2           ``+test=invalidate``
      invalidation reaches a fresh                                                (case_invalidation_merge: 1,423
      pair-tracking entry that                                                    pairs accepted after the
      later pairs merge into                                                      acknowledgement; fails in its
                                                                                  first round on a variant of the
                                                                                  port without the mark)
P5    The pipeline model still        medium    The pipeline model keeps old      ``make model``: four models pass;
      clears the hold data on an                data, reports it as not           variants that hand old data to an
      invalidation, so the new                  recorded and discards the         entry, leave it current, keep the
      clear rule is not model                   replay; the protocol model        tags or keep the replay each fail
      checked                                   refuses lookahead halves at the   one invariant
                                                cap, with a run of two
                                                lookahead pairs
====  ==============================  ========  ================================  ===================================

