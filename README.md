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

The top as placed on 28 Dec 01:56 (8d23176), on its 609.66 x 304.83 um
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
| Slice setup at SS, routed | met | +6.1 ps | slice sign-off, 28 Dec 04:17 (runs/2026-12-28_slice_hold_budget.rst) | 66c13d6 |
| Slice hold, routed | met | +0.7 ps at FF | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice slew, capacitance, port buffers | at most 0.32 ns | pass | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice static IR drop | at most 1.0 % | 0.59 % | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice DRC, LVS | clean | pass | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice outline | at most 14,000 um2, 54 % | 13,858 um2 | slice sign-off (goals), 28 Dec 04:17 | 66c13d6 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass) | `signoff run signoff/tlb_slice.toml --record`, 28 Dec 04:17 to 04:31 | 66c13d6 |
| Top outline | 2:1, at most 186,000 um2, channels at most 12 um | 609.66 x 304.83 um (185,844 um2), channels 10.81 um | own floorplan check on the placement of 27 Dec 11:10 | 1faeeaa |
| Keep-out | 25 x 25 um at 40 % of the width, empty | empty | own floorplan check, 27 Dec 11:10 | 1faeeaa |
| Top size | at most 1.5 times 95,000 cells | 100,150 cells at synthesis | `signoff run --only size`, 27 Dec | 1faeeaa |
| Top setup at SS, placed | within about 5 % of the period | -27.2 ps | top placement, 28 Dec 01:56 (runs/2026-12-28_top_edge_bands.rst) | 8d23176 |
| Slices' clock against the top's | balanced | slices' flops within 4 ps of the registers' latency (587.4 ps) | top tree stage, 28 Dec 02:33 | 8d23176 |
| Top setup after the tree | met | -125.4 ps after repair, flow estimate | top tree stage, 28 Dec 02:33 | 8d23176 |
| Top hold after the tree | met | +9.8 ps with 1,565 hold buffers | top tree stage, 28 Dec 02:33 | 8d23176 |
| Top global routing | no overflow | 363 congested cells at iteration 5, not converging | top global routing, 28 Dec 02:44 | 8d23176 |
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
27 Dec, the slice signed off on its new outline (SIGNOFF PASS, 28 Dec), the top's new outline, its pins on M7 clear of
the strap columns, the slices' clock branch, the scan chains ordered by
clock leaf, the XOR check and the hand-off target, and the integration
notes.

Open, each in signoff/pending with its figure where a check measures it:

- The slice signs off (SIGNOFF PASS, 28 Dec 04:31, layout of the flow of
  58ac6f0 with its lookup hold budget, hold ECO and threshold swaps,
  runs/2026-12-28_slice_hold_budget.rst). The project's own checks (scan
  shift, targets, floorplan) were not run on this slice, and its hold ECO
  left 254 router violations (the sign-off's routing and DRC checks pass);
  the stage now leaves clock nets' wires alone, which has not run yet.
- The top is not routed on the current outline. Two placements on 28 Dec
  (runs/2026-12-28_top_pins_east.rst, runs/2026-12-28_top_edge_bands.rst)
  reached the tree stage at -87.1 and -125.4 ps. Density-limited bands
  along the spine's edges cut global routing's congested cells at
  iteration 5 from 1,155 to 363, but the router did not converge. The main
  families after the tree are the slices' result outputs into the ports'
  response buffers (about -85 ps on 2,000 endpoints, with the capturing
  registers clocked about 30 ps early and the 5 % derates on clock paths
  that the slices' branch and the register tree do not share) and the
  crossbar's paths to the east slices.
- The top's routed sign-off misses of the first full pass (setup, hold,
  slew, IR, clocks, the macro view, flat timing) stand until the next full
  pass.
- B0: the slice's ECO routes clean and passes frozen, equiv, routing, DRC
  and LVS on the slice of 27 Dec 18:08, and the XOR of A0 against B0 shows
  no difference below M1 there (runs/2026-12-27_b0_eco_routing.rst). It
  has not run on the current A0 slice, and the top's B0 waits for the
  routed top.
- Mutant survivors with written reasons (runs/2026-12-27_mutant_survivors.rst):
  slice 5, 17 and 108 and the top's 10 are equivalent, and the top's 107
  moves a fill across a walk reset by one cycle, which the specifications
  leave free. The top's 9 fails the new case_stale_entry on a copy of the
  RTL, run outside the command; the mutants check has not been run again.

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
netlist. CI passed in 1,362 s on the commits landed on 27 Dec (f5f2d2a).
`make signoff` rebuilds both levels to GDS and runs the command and
the project's own checks; it takes hours. `make b0-rtl` builds the B0 RTL
and bench from rtl/, tb/ and the patches in eco/, and `make b0` builds the
B0 layout of both levels from A0's routed databases by the ECO scripts, and
`make signoff` includes it.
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
