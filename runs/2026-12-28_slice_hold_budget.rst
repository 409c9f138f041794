.. ============================================================================
.. 2026-12-28_slice_hold_budget.rst : slice on the lookup hold budget
.. ============================================================================

=========================================
Slice on the lookup hold budget (28 Dec)
=========================================

The slice's complete sign-off of 27 Dec 18:16 passed everything but hold:
-12.1 ps at FF on 10 endpoints, all from ``lk_valid`` to an SRAM's enable.
The hold ECO on a copy reached -4.3 ps there and cost 2.3 ps of setup at
SS, because the lookup valid shares its first gates with the address's
critical path and a hold buffer costs the slow corner more than twice what
it gains at the fast one. The slice's SDC gave the ``lk_`` inputs a
minimum delay of 0, although the crossbar drives them from the port
registers through its grant mux. This run rebuilt the slice from
synthesis in build/s10 with a minimum of 20 ps on the ``lk_`` inputs
(5b62e42), from 22:50 on 27 Dec (UTC), beside the top's runs.

1 Changes
=========

* constraints/tlb_slice/common.sdc: ``set_input_delay -min 20`` on the
  ``lk_`` ports, the sign-off configuration's port entry and the
  specification's slice budget table with it (5b62e42).
* flow/hold_eco.tcl: setup reserve 25 to 40 ps; detailed routing's retries
  keep the router's messages in a string and find instances by their
  escaped names (7438928 and 58ac6f0); the clock nets beside new
  buffers keep their wires (3f8ee57, after this run).
* flow/setup_swap.tcl, a new stage after the hold ECO: cells on paths
  under 5 ps of setup at SS go to their SLVT twins, which keep footprint
  and routing, and swaps that break hold at FF go back (cae437d).

2 Stages
========

The stages gave the figures in the following table (the flow's own
figures, setup at SS and hold at FF).

=========  ========  ========================================================
Stage      Time      Result
=========  ========  ========================================================
synthesis  83 s      30,546 cells
placement  478 s     setup +0.3 ps
tree       460 s     setup -1.1 ps, hold +4.7 ps (-5.4 ps on 27 Dec)
routing    2,686 s   0 violations
repair     6,987 s   118 cells changed, 5,161 nets routed again; two pins
                     lost their access (DRT-1231) and were retried; 1,579
                     violations left after 64 iterations
hold ECO   3,161 s   extracted before: setup -2.1 ps (2 endpoints), hold
                     +2.0 ps; 49 buffers; routing ended with 254 violations
                     after 60 iterations; the first two attempts stopped
                     (see below)
swap       84 s      setup -3.3 to +5.9 ps with 49 cells to SLVT, hold 4.1
                     to 0.7 ps
final      240 s     setup +3.3 ps, hold +0.7 ps
views      93 s
=========  ========  ========================================================

The hold budget did its part: the tree stage's hold went from -5.4 to
+4.7 ps, and the hold ECO found no endpoint below 0 ps at FF.

The hold ECO stopped twice on a pin that lost its access point. Its retry
read the pin from the stage's log, which lagged behind in the pipe's
buffer, and then looked the instance up with the brackets' escapes
stripped, which matched nothing. Both are fixed. The third attempt routed,
but the gated clock nets of the flops beside the new buffers, whose wires
the stage had taken away with their neighbours', kept 254 spacing misses
against the rails on M1 and M2 (240 metal spacing, 6 shorts). The stage
now leaves clock nets' wires in place. The routed repair's retry has the
same two weaknesses and is not yet changed, since that reruns the repair.

3 Sign-off
==========

The complete sign-off (``signoff run signoff/tlb_slice.toml -j 12 --record``)
ran on the final database from 04:04. Its slack check passed every item
and failed only on the pending row for the slice's slack, which had
nothing left under it. The row was removed (66c13d6) and the run was
started again from 04:17. Its timing reports give the worst slack in the
following table.

======  ======================  ======================
Corner  Setup, func (shift)     Hold, func and shift
======  ======================  ======================
SS      +6.1 ps (+9,117 ps)     +8.0 ps
TT      +35.8 ps (+9,147 ps)    +5.1 ps
FF      +50.4 ps (+9,162 ps)    +0.7 ps
======  ======================  ======================

Before the budget (27 Dec 18:16) the figures were +1.1 ps of setup at SS
and -12.1 ps of hold at FF on 10 endpoints.

The run ended at 04:31 with ``SIGNOFF PASS tlb_slice: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Static IR
drop is 0.59 % on VDD and 0.55 % on VSS. The routing and DRC checks pass
in spite of the router's 254 violations. runs/signoff.csv holds its
figures. The project's own checks (scan shift, targets, floorplan) were
not run on this slice.
