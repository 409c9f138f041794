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

The top as placed on 27 Dec 11:10, on its 609.66 x 304.83 um outline:
eight slices (hatched) in two rows, the top's own logic in the spine around
the keep-out, spare cells in orange.

## Targets and results

The design is not signed off. Each row gives one figure, the run that made
it (records in runs/, times UTC on 27 Dec 2026 unless marked) and its
commit. Figures that involve the SRAMs rest on their typical-only views and
are estimates.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput | at least 3.0 pairs a cycle | 4.0 pairs a cycle | bench, 27 Dec (runs/2026-12-27_bench_reset_stages.rst) | 09a83d5 |
| Hit-pair latency | at most 8 cycles | 5 cycles | bench, 27 Dec | 09a83d5 |
| Mutants | 85 % of 30, 70 % of 20 in control | top 28 of 30 and 19 of 20, slice 27 of 30 and 19 of 20 | CI, 27 Dec 11:33 | 888df60 |
| Coverage | 90 % of lines and branches | top 100 % and 99.8 %, slice 99.4 % and 99.0 % | CI, 27 Dec 11:33 | 888df60 |
| Slice setup at SS, routed | met | -30.5 ps (36 endpoints) | slice sign-off, 27 Dec 10:25 (runs/2026-12-27_slice_outline.rst) | b60dd46 |
| Slice hold, routed | met | -24.5 ps at SS (scan_in[0]) | slice sign-off, 27 Dec 10:25 | b60dd46 |
| Slice slew | at most 0.32 ns | 0.3285 ns on 7 pins | slice sign-off, 27 Dec 10:25 | b60dd46 |
| Slice static IR drop | at most 1.0 % | 0.60 % (VDD) | slice sign-off, 27 Dec 10:25 | b60dd46 |
| Slice DRC, LVS | clean | pass | slice sign-off, 27 Dec 10:25 | b60dd46 |
| Slice outline | at most 14,000 um2, 54 % | 13,858 um2 | slice sign-off (goals), 27 Dec 10:25 | b60dd46 |
| Top outline | 2:1, at most 186,000 um2, channels at most 12 um | 609.66 x 304.83 um (185,844 um2), channels 10.81 um | own floorplan check on the placement of 27 Dec 11:10 | 1faeeaa |
| Keep-out | 25 x 25 um at 40 % of the width, empty | empty | own floorplan check, 27 Dec 11:10 | 1faeeaa |
| Top size | at most 1.5 times 95,000 cells | 100,150 cells at synthesis | `signoff run --only size`, 27 Dec | 1faeeaa |
| Top setup at SS, placed | within about 5 % of the period | -79.8 ps (39 endpoints) | top placement, 27 Dec 11:10 (runs/2026-12-27_outline_and_reset.rst) | 1faeeaa |
| Slices' clock against the top's | balanced | slices' flops within 4 ps of the registers' median | top tree, 27 Dec 11:40 | 1faeeaa |
| Top setup after the tree | met | -501.1 ps before repair (reset port to client1_rsp_valid) | top tree alone, 27 Dec 11:57 | 1faeeaa |
| Top hold after the tree | met | 1,699 hold buffers, +9.9 ps at FF, on the old outline | tree stage with the chains by clock leaf (runs/2026-12-27_scan_leaf_order.rst) | 86848c9 |
| Top routed timing, DRC, LVS, IR | met, clean, at most 2.0 % | not run on the current outline | - | - |
| SLVT | at most 32 % of cells | slice 12.7 % (old outline) | own target check, 26 Dec | c1634af |
| Spare cells | at least 2 % of cell area, spread evenly | slice 2.17 % (old outline) | own target check, 26 Dec | c1634af |

## Closed and open

Closed: the specification, interface specification and design review
(three reviews of the plan, the protocol models' cases, and the reviews of
the first full pass, the new outline and the reset stages), the reference
model and its throughput estimate, the Murphi models, the full-size RTL of
both levels with the reset stages, the self-checking testbench at the new
reset figures, the B0 RTL and bench as patches in eco/ with their
specification and sign-off configurations, the locked limits of 27 Dec,
the slice routed to GDS on its new outline with IR, clocks, DRC
and LVS passing, the top's new outline, its pins on M7, the slices' clock
branch and the scan chains ordered by clock leaf.

Open, each in signoff/pending with its figure where a check measures it:

- The top is not routed on the new outline. Its tree stage's repair cannot
  meet the path from the reset port to the client pins' ready and valid
  gates (-501.1 ps, the reset review's finding D2): the gate must take the
  port's two stage registers instead of the synchroniser's output, which
  changes the interface specification and the bench. The next families
  are a slice's replay output to a port's accepting-cycle logic
  (-168.7 ps) and a slice's walk request to the walk link's request gates
  (-158.2 ps); at placement, the walk grant to the fill reservation
  counter (-79.8 ps).
- The slice's routed repair stopped on DRT-1231 (its fix 81d9aaa has not
  run), so setup (-30.5 ps), hold (-24.5 ps) and slew stay open on the
  signed-off database; the slice's record row waits for a run with
  --record.
- The top's routed sign-off misses of the first full pass (setup, hold,
  slew, IR, clocks, the macro view, flat timing), until the next full pass.
- Mutant survivors: slice 5, 17 and 108 with stated reasons, slice 30
  without a test yet; the top's survivors 9 (a slice's reset stage held
  at 0 in its invalidation register), 10 and 107 are not yet read.
- CI took 108 minutes on 888df60, against its aim of 20: the bench's
  build takes about 30 minutes since its reset checks grew.
- The B0 ECO's routing: on a trial of the scripts the slice kept 21
  corner-spacing misses on M2 and M3 beside its new wires and the top two
  shorts at its spares; the XOR of A0 against B0, the hand-off views and
  the integration notes.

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
(exit 0) in 6,470 s on 27 Dec; the commits after it change only records,
the pending list's text and the README. `make signoff` rebuilds both levels to GDS and runs the command and
the project's own checks; it takes hours. `make b0-rtl` builds the B0 RTL
and bench from rtl/, tb/ and the patches in eco/, and `make b0` builds the
B0 layout of both levels from A0's routed databases by the ECO scripts. Other targets:
`make slice-final`, `make top-place`, `make top-cts`, `make top-final`,
`make own-cases`, `make model`, `make estimate`.

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review |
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
