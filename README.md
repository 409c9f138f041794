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

The top as placed on 28 Dec 08:44 by the committed flow (db53a9b), on its 609.66 x 304.83 um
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
| Mutants | 85 % of 30, 70 % of 20 in control | top 29 of 30 and 19 of 20 (A0 and B0), slice 28 of 30 and 19 of 20 (B0, 28 Dec 07:50) | `signoff run --only lock,design,bench,mutants` on the top's A0 and B0, 28 Dec 05:00 and 05:20 (runs/2026-12-28_b0_slice.rst) | bc52fad |
| Coverage | 90 % of lines and branches | slice 99.4 % and 99.0 % | slice sign-off, 27 Dec 18:16 | df4fb42 |
| Slice setup at SS, routed | met | +6.1 ps | slice sign-off, 28 Dec 04:17 (runs/2026-12-28_slice_hold_budget.rst) | 66c13d6 |
| Slice hold, routed | met | +0.7 ps at FF | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice slew, capacitance, port buffers | at most 0.32 ns | pass | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice static IR drop | at most 1.0 % | 0.59 % | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice DRC, LVS | clean | pass | slice sign-off, 28 Dec 04:17 | 66c13d6 |
| Slice outline | at most 14,000 um2, 54 % | 13,858 um2 | slice sign-off (goals), 28 Dec 04:17 | 66c13d6 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks pass) | `signoff run signoff/tlb_slice.toml --record`, 28 Dec 04:17 to 04:31 | 66c13d6 |
| B0 slice sign-off | SIGNOFF PASS, no cell added or moved | SIGNOFF PASS (29 checks pass), setup +5.0 ps at SS, 13 spare gates and a flop | `signoff run signoff/tlb_slice_b0.toml --record`, 28 Dec 07:20 to 07:50 (runs/2026-12-28_b0_slice.rst) | 0fdf12c |
| B0 slice XOR below M1 | no difference | none (36 layers identical; 3,191 shapes differ from M1 up) | `make xor-tlb_slice`, 28 Dec 08:00 | 0fdf12c |
| Top outline | 2:1, at most 186,000 um2, channels at most 12 um | 609.66 x 304.83 um (185,844 um2), channels 10.81 um | own floorplan check on the placement of 28 Dec 08:44 | db53a9b |
| Keep-out | 25 x 25 um at 40 % of the width, empty | empty | own floorplan check, 28 Dec 08:44 | db53a9b |
| Top size | at most 1.5 times the locked setting of 190,000 cells | 100,150 cells at synthesis | `signoff run --only size`, 27 Dec | 1faeeaa |
| Top setup at SS, placed | within about 5 % of the period | -45.0 ps | top placement of the committed flow, 28 Dec 08:44 (runs/2026-12-28_top_density.rst) | db53a9b |
| Slices' clock against the top's | balanced | register latency 596.4 ps (7 root delay buffers); the slices' clock pins were not read in this run | top tree stage of the committed flow, 28 Dec 09:42 (runs/2026-12-28_top_density.rst) | db53a9b |
| Top setup after the tree | met | -127.0 ps after repair, flow estimate | top tree stage of the committed flow, 28 Dec 09:42 | db53a9b |
| Top hold after the tree | met | +9.8 ps after repair (1,491 hold buffers), flow estimate | top tree stage of the committed flow, 28 Dec 09:42 | db53a9b |
| Top global routing | no overflow | 252 congested cells at iteration 20, not converged | top global routing of the committed flow, 28 Dec 10:40 (runs/2026-12-28_top_density.rst) | db53a9b |
| Top routed timing, DRC, LVS, IR | met, clean, at most 2.0 % | not run on the current outline | - | - |
| SLVT | at most 32 % of cells | slice 11.7 % of 35,843 cells | own target check on the signed-off slice, 28 Dec 05:00 | bc52fad |
| Spare cells | at least 2 % of cell area, spread evenly | slice 2.35 % in 121 clusters, every logic cell within 7.2 um of one | own target check, 28 Dec 05:00 | bc52fad |
| Scan shift | every chain shifts | slice: 4 chains, 5,957 flops | own scan shift on the signed-off slice's netlist, 28 Dec 05:00 | bc52fad |

## Closed and open

Closed: the specification, interface specification and design review
(three reviews of the plan, the protocol models' cases, and the reviews of
the first full pass, the new outline and the reset stages), the reference
model and its throughput estimate, the Murphi models, the full-size RTL of
both levels with the reset stages, the self-checking testbench at the new
reset figures and the client pins' reset rule (finding D2, pins that change
only after a clock edge), the B0 RTL and bench as patches in eco/ with
their specification and sign-off configurations, the locked limits of
27 Dec, the slice signed off on its new outline at A0 (SIGNOFF PASS,
28 Dec 04:31) and at B0 (SIGNOFF PASS, 28 Dec 07:50, built by the ECO
script from A0's routed slice and identical to it below M1), the slice's
own checks (targets, floorplan, scan shift) and its hand-off views of both
revisions, the top's new outline, its pins on M7 clear of the strap
columns, the slices' clock branch, the scan chains ordered by clock leaf,
the XOR check, the timing and IR excerpts (runs/excerpts, `make
excerpts`), and the integration notes.

Open, each in signoff/pending with its figure where a check measures it:

- The top is not routed on the current outline, so the block is not
  signed off. Three placements on 28 Dec (client pins east of the keep-out,
  pins in one segment a client, density 0.70) and the edge bands did not
  bring it near: the best tree stage reaches -81.0 ps (density 0.70 with
  the registers' root chain at the clock port), but that placement's
  global routing congests twice as much beside the keep-out as the
  placement at 0.55 (-125.4 ps), and no placement has converged in global
  routing (runs/2026-12-28_top_density.rst). The slice-boundary paths
  carry about 55 ps of the 5 % derate on clock paths of about 590 ps that
  the slices' branch and the register tree do not share, and their wires
  across the spine take 140 ps; the request logic of all four ports packs
  at the client group's west end beside the keep-out, where routing
  overflows.
- The top's routed sign-off misses of the first full pass (setup, hold,
  slew, IR, clocks, the macro view, flat timing) stand until the next full
  pass; the top's B0, its XOR and its hand-off views wait for the routed
  top.
- The slice's layout was built by the flow of 58ac6f0; the hold ECO's and
  the routed repair's later fixes (3f8ee57, 14dbb5a) have not run on it,
  and F5 (`make signoff` within 6 hours) is not met: the slice alone took
  about 5 hours from synthesis to its final stage.
- Mutant survivors with written reasons (runs/2026-12-27_mutant_survivors.rst):
  slice 5, 17 and 108 and the top's 10 are equivalent, and the top's 107
  moves a fill across a walk reset by one cycle, which the specifications
  leave free. The top's 9 is now caught by the invalidate run at A0 and B0.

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
netlist. CI passed in 1,245 s on the commits landed on 28 Dec at 04:33 (bc52fad).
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
