# Bannerfish-TLB

Bannerfish-TLB is the compressed-surface translation co-prefetcher of a GPU
and display memory port. It translates pairs of virtual pages (the pixel page
of a compressed surface and the page of its compression header) for four
client ports, and returns both physical page numbers and the pixel page's
compression state in one response. A lookahead generator on each port runs
ahead of demand, and misses go to the system MMU over a credit link on its
own clock. The design is built in ASAP7 at 1.125 GHz as the top level
`bannerfish_tlb`, which holds eight copies of the hardened partition
`tlb_slice`, each with three SRAMs.

![tlb_slice placed](runs/tlb_slice_placed.png)

The slice as placed at PAIR_ENTRIES = 8 (SRAMs along the south edge, pins
at the east end of the north edge, spare cells in orange).

## Targets and results

The figures come from the runs named in runs/runs.rst and the commits given.
The SRAM views are typical-only, so every figure that involves them is an
estimate.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput | at least 3.0 pairs per cycle | 4.000 (bench workload); model mean 3.999, worst placement 3.951 | `signoff run --only bench`, 09:55; `make estimate` | 4862628; a26bc9f |
| Hit-pair latency | at most 8 cycles | 5 | `signoff run --only bench`, 09:55 | 4862628 |
| Slice setup at SS, placement | within about -44 ps | +0.4 ps, TNS 0 | 09:10 | 739d648 (slice RTL eb01aad) |
| Slice after its clock tree, SS | setup and hold met | setup +0.6 ps, hold -11.1 ps | 09:10 | 739d648 |
| Top setup at SS, placement | within about -44 ps | -225.1 ps, TNS -429 ns | 10:11 | 739d648 (RTL 4862628) |
| Slice utilisation | 54 % | 54.3 % | 09:10 | 739d648 |
| Top outline | 2:1, channels at most 12 um | 555.12 x 277.56 um, channels 10.8 um | 10:11 | 739d648 |
| Keep-out | 25 x 25 um at 40 % of the width, no cells, no M1 to M5 | placement and M1 to M5 blockage; the check finds it empty | 10:11 | 739d648 |
| SLVT | at most 32 % of cells | slice 13.9 % | 08:17 | eb01aad |
| Spare cells | at least 2 % of cell area | slice 2.20 %, top 2.14 % | 08:17; 07:46 | eb01aad; 1c167f7 |
| Slice size | about 26,000 cells | 30,565 at PAIR_ENTRIES 8 | 09:10 | eb01aad |
| Top own logic | about 19,000 cells | 99,630 | 08:59 | 4862628 |
| Mutants | 85 % of 30, 70 % of 20 in control | 70 % (21 of 30), control 80 % (16 of 20) | `signoff run --only mutants`, 10:31 | 4862628 |
| Static IR drop | 0.5 % slice, 2.5 % top | not yet measured | | |
| Routing, DRC, LVS, fast-corner hold | clean | not yet run | | |

## Closed and open

Closed: the specification and interface specification, the review table,
the reference model and its throughput estimate, the two Murphi protocol
models, the full-size RTL of both levels, the self-checking testbench (12
runs, all passing, with the models' counterexamples as swept cases), the
setting of PAIR_ENTRIES from the first synthesis, the slice placed on its
floorplan at SS within its setup target, and `signoff run --early` at both
levels.

Open:

- The top's setup at placement, far outside the target (paths and next
  changes in runs/2026-12-25_top_placement.rst).
- The cell counts of both levels against the plan; the top's own logic is
  above the size check's ceiling of 57,000 cells.
- The mutation score over all modules (70 % against 85 %); the control
  logic passes, and the slice level has not been scored on the current
  bench.
- The bench takes about 10 minutes to compile at -O1 (595 s for the
  bench check at 09:55) because Verilator inlines its tasks, and the
  mutation check adds its own build and about 25 minutes of runs, so CI
  takes far longer than its 20-minute aim.
- The slices' scan chains are not yet connected to the top's scan ports.
- The fill-place reservation limits the walks in flight to 16, which the
  model shows costs throughput at walk latencies above about 48 core cycles.
- Everything from the top's clock tree on: routing, GDS, hand-off views, the
  full `signoff run`, the project's own sign-off scripts, coverage and RTL
  freeze.

The open sign-off items stand in signoff/pending with their figures. The
design is not signed off.

## Use

The sign-off command `signoff` (installed on the build machine) is a tool that
the project needs, with OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator,
KLayout and the ASAP7 platform. `make model` also needs Rumur (Debian package
`rumur`).

The test command, which `.ci/run` calls, is:

    make ci

It lints the RTL, runs `signoff run --only lock,design,bench,mutants` at both
levels, takes the slice through global placement with the constraint,
placement and supply checks and the floorplan and scan check, and runs
`signoff run --early` on the placed slice and on the top's synthesised
netlist. Other targets: `make slice-place`, `make top-place`, `make model`,
`make estimate`.

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review |
| rtl/ | RTL (lib: wrappers; models: SRAM models; slice; top) |
| tb/ | top-level testbench |
| model/ | reference model, throughput estimate, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | flow library and per-block scripts |
| scripts/ | scan, spare-cell, check and picture scripts |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | runs table, run records and pictures |

The figures above come from commit 739d648 and earlier, as the table names.
