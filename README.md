# Bannerfish-TLB

Bannerfish-TLB is the compressed-surface translation co-prefetcher of a GPU
and display memory port. It translates pairs of virtual pages (the pixel page
of a compressed surface and the page of its compression header) for four
client ports, and returns both physical page numbers and the pixel page's
compression state in one response. A lookahead generator on each port runs
ahead of demand, and misses go to the system MMU over a credit link on its
own clock. The design is built in ASAP7 at 1.125 GHz as the top level
`bannerfish_tlb`, which holds eight copies of the hardened partition
`tlb_slice`, each with three SRAMs. A metal-only B0 revision (a walk-credit
reservation and a header-fault flag) is kept as patches and scripts on A0.

![bannerfish_tlb](runs/bannerfish_tlb_small.png)

The top as placed on 27 Dec 18:16 (f7409bb), on its 609.66 x 304.83 um
outline: eight slices (hatched) in two rows, the top's own logic in the
spine around the keep-out, spare cells in orange, client pins on the south
edge and walk pins on the north edge (red). Drawn by scripts/layout_picture.py.

## Targets and results

The design is not signed off. Each row gives one figure, the run that made
it (records in runs/, times UTC on 27 Dec 2026 unless marked) and its
commit. Figures that involve the SRAMs rest on their typical-only views and
are estimates.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput | at least 3.0 pairs a cycle | 4.0 pairs a cycle | bench in `signoff run --only design,bench`, 27 Dec 18:16 (slice sign-off) | df4fb42 |
| Hit-pair latency | at most 8 cycles | 5 cycles | same run | df4fb42 |
| Mutants | 85 % of 30, 70 % of 20 in control | top 28 of 30 and 19 of 20, slice 28 of 30 and 19 of 20 | mutants at both levels, 27 Dec 18:07 (runs/2026-12-27_mutant_survivors.rst) | eb3188d |
| Coverage | 90 % of lines and branches | slice 99.4 % and 99.0 % | slice sign-off, 27 Dec 18:16 | df4fb42 |
| Slice setup at SS, routed | met | +1.1 ps | slice sign-off, 27 Dec 18:16 (runs/2026-12-27_top_walk_write_and_client_wires.rst) | df4fb42 |
| Slice hold, routed | met | -12.1 ps at FF (10 endpoints) | slice sign-off, 27 Dec 18:16 | df4fb42 |
| Slice slew, capacitance, port buffers | at most 0.32 ns | pass | slice sign-off, 27 Dec 18:16 | df4fb42 |
| Slice static IR drop | at most 1.0 % | 0.59 % | slice sign-off, 27 Dec 18:16 | df4fb42 |
| Slice DRC, LVS | clean | pass | slice sign-off, 27 Dec 18:16 | df4fb42 |
| Slice outline | at most 14,000 um2, 54 % | 13,858 um2 | slice sign-off (goals), 27 Dec 18:16 | df4fb42 |
| Top outline | 2:1, at most 186,000 um2, channels at most 12 um | 609.66 x 304.83 um (185,844 um2), channels 10.81 um | own floorplan check on the placement of 27 Dec 11:10 | 1faeeaa |
| Keep-out | 25 x 25 um at 40 % of the width, empty | empty | own floorplan check, 27 Dec 11:10 | 1faeeaa |
| Top size | at most 1.5 times 95,000 cells | 100,150 cells at synthesis | `signoff run --only size`, 27 Dec | 1faeeaa |
| Top setup at SS, placed | within about 5 % of the period | -42.1 ps | top placement, 27 Dec 18:16 (runs/2026-12-27_top_walk_write_and_client_wires.rst) | f7409bb |
| Slices' clock against the top's | balanced | slices' flops within 8 ps of the registers' latency (650 ps) | top tree stage, 27 Dec 18:42 | f7409bb |
| Top setup after the tree | met | -90.5 ps after repair, flow estimate | top tree stage, 27 Dec 18:42 | f7409bb |
| Top hold after the tree | met | +9.9 ps with 1,520 hold buffers | top tree stage, 27 Dec 18:42 | f7409bb |
| Top routed timing, DRC, LVS, IR | met, clean, at most 2.0 % | not run on the current outline | - | - |
| SLVT | at most 32 % of cells | slice 12.7 % (old outline) | own target check, 26 Dec | c1634af |
| Spare cells | at least 2 % of cell area, spread evenly | slice 2.17 % (old outline) | own target check, 26 Dec | c1634af |

## Closed and open

Closed: the specification, interface specification and design review
(three reviews of the plan, the protocol models' cases, and the reviews of
the first full pass, the new outline and the reset stages), the reference
model and its throughput estimate, the Murphi models, the full-size RTL of
both levels with the reset stages, the self-checking testbench at the new
reset figures and the client pins' reset rule (finding D2, pins that change
only after a clock edge), the B0 RTL and bench as patches in eco/ with
their specification and sign-off configurations, the locked limits of
27 Dec, the slice routed to GDS on its new outline with setup, slew, IR,
clocks, DRC and LVS passing, the top's new outline, its pins on M7 clear of
the strap columns, the slices' clock branch, the scan chains ordered by
clock leaf, the XOR check and the hand-off target, and the integration
notes.

Open, each in signoff/pending with its figure where a check measures it:

- The slice's hold: -12.1 ps at FF on 10 endpoints (lk_valid to the header
  SRAM's write enable) and -3.1 ps at SS on one scan input. Everything else
  in the slice's complete sign-off of 27 Dec 18:16 passed. The routed repair
  can no longer buffer for hold (it stopped with signal 11 whenever a move
  called on the global router). A scripted hold ECO stage on the routed
  database (flow/hold_eco.tcl) took hold at SS to +13.8 ps and at FF to
  -4.3 ps on one endpoint, but cost 2.3 ps of setup at SS on three
  (runs/2026-12-27_slice_hold_eco.rst); its setup reserve is to be
  raised.
- The top is placed (-42.1 ps) and has its tree (-90.5 ps after repair,
  hold +9.9 ps) on the current outline, but is not routed. The global
  router counted M7 as full over the slices, because it blocks its top
  layer over a macro that obstructs the layer below, and left the client
  trunks on M3 and M5. With M8 in its range without capacity and the edge
  nets' trunks rewritten as straight M7 columns, the overflow of the probe
  database fell from 83,045 to 1,882, and the client and walk nets alone
  routed in detail without violations (runs/2026-12-27_edge_trunks.rst).
  On the current placement the stage's overflow fell to 379 by its 20th
  iteration, all of it at the spine's south edge beside the keep-out, and
  the run was stopped. After the tree the worst paths
  run from port registers that the tree clocks about 100 ps late to the
  slices' lookup inputs.
- The top's routed sign-off misses of the first full pass (setup, hold,
  slew, IR, clocks, the macro view, flat timing) stand until the next full
  pass. The IR feed points are now those of the current floorplan.
- Mutant survivors with written reasons (runs/2026-12-27_mutant_survivors.rst):
  slice 5, 17 and 108 and the top's 10 are equivalent, and the top's 107
  moves a fill across a walk reset by one cycle, which the specifications
  leave free. The specification now gives the RTL's stale window (an
  invalidation in a lookup's cycles 1 to 5). The invalidate run's
  case_stale_entry fails on a copy of the RTL with the top's mutant 9, run
  outside the command. The mutants check has not been run again since.
- CI time: the bench now builds in 139 s instead of 1,255 s (each test in a
  fork of its own), but the top's mutant check still takes about 22
  minutes, against CI's aim of 20 for the whole run. No CI run has
  measured the new total yet.
- The B0 ECO scripts (make b0) were tried on earlier A0 databases
  (runs/2026-12-27_b0_eco_try.rst): the slice kept 21 corner-spacing
  misses on M2 and M3 beside its new wires and the top two router shorts
  at its spares. They have not run on the current A0, so the XOR of A0
  against B0 and B0's hand-off views wait for it.

The design is not signed off.

## Use

The sign-off command `signoff` (installed on the build machine) is a tool
that the project needs, with OpenROAD and OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform. `make model` also
needs Rumur (Debian package `rumur`).

The test command, which `.ci/run` calls, is:

    make ci

It lints the RTL, runs `signoff run --only lock,design,bench,mutants,coverage`
at both levels, takes the slice through global placement with the
constraint, placement, supply, floorplan and scan checks, and runs
`signoff run --early` on the placed slice and on the top's synthesised
netlist. From a clean clone of 888df60 with an empty HOME it passed
(exit 0) in 6,470 s on 27 Dec. The commits after it change the RTL, the
bench, constraints and the flow, and have not yet had a CI run. `make signoff` rebuilds both levels to GDS and runs the command and
the project's own checks; it takes hours. `make b0-rtl` builds the B0 RTL
and bench from rtl/, tb/ and the patches in eco/, and `make b0` builds the
B0 layout of both levels from A0's routed databases by the ECO scripts.
`make xor` compares A0's GDS with B0's below M1 at both levels, and
`make handoff` writes the hand-off views of both revisions into
build/handoff. Other targets:
`make slice-final`, `make top-place`, `make top-cts`, `make top-final`,
`make own-cases`, `make model`, `make estimate`.

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review, integration notes |
| rtl/ | RTL (lib: wrappers; models: SRAM models; slice; top) |
| tb/ | top-level testbench |
| eco/ | B0 patches to rtl/ and tb/ |
| tests/ | own check benches and bad-input cases |
| model/ | reference model, throughput estimate, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | flow library, per-block scripts and the sign-off make file |
| scripts/ | scan, spare-cell, check, picture and own sign-off scripts |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | runs table, run records and pictures |
