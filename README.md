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

Figures from the runs named; the SRAM views are typical-only, so every figure
that involves them is an estimate.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput | at least 3.0 pairs per cycle | 4.000 (bench workload); model mean 3.999, worst placement 3.951 | `signoff run --only bench`; `make estimate` | ab30dc0; a26bc9f |
| Hit-pair latency | at most 8 cycles | 6 | `signoff run --only bench` | ab30dc0 |
| Slice setup at SS, placement | within about -44 ps | +0.4 ps, TNS 0 | runs table, 08:17 | eb01aad |
| Top setup at SS, placement | within about -44 ps | -427 ps | runs table, 08:17 (top) | 1c167f7 |
| Slice utilisation | 54 % | 54.3 % | runs table, 08:17 | eb01aad |
| Top outline | 2:1, channels at most 12 um | 586.44 x 293.22 um, channels 10.8 um | runs table, 07:46 (top) | 1c167f7 |
| Keep-out | 25 x 25 um, no cells, no M1 to M5 | placement and M1 to M5 blockage, check passes | `make top-check` | db68767 |
| SLVT | at most 32 % of cells | slice 13.9 % | runs table, 08:17 | eb01aad |
| Spare cells | at least 2 % of cell area | slice 2.20 %, top 2.14 % | runs table, 08:17 and 07:46 | eb01aad |
| Slice size | about 26,000 cells | 30,565 at PAIR_ENTRIES 8 | runs table, 08:17 | eb01aad |
| Top own logic | about 19,000 cells | 98,754 | runs table, 08:17 (top) | 1c167f7 |
| Mutants | 85 % of 30, 70 % of 20 in control | 67 %, 40 % | `signoff run --only mutants` | ab30dc0 |
| Static IR drop | 0.5 % slice, 2.5 % top | not yet measured | | |
| Routing, DRC, LVS, hold | clean | not yet run | | |

## Closed and open

Closed: the specification and interface specification, the reference model
and its throughput estimate, the two Murphi protocol models, the full-size RTL
of both levels, the self-checking testbench (12 runs, all passing), the
setting of PAIR_ENTRIES from the first synthesis, and the slice placed on its
floorplan at SS within its setup target.

Open: the top's setup at placement (-427 ps, paths in
runs/2026-12-25_top_placement.rst), the top's and the slice's cell counts
against the plan, the mutation score, the top-level scan connection of the
slices' chains, and everything from the clock tree on (routing, GDS, the full
`signoff run`, IR drop, RTL freeze). The open sign-off items stand in
signoff/pending with their figures. The design is not signed off.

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

The figures above come from commit ab30dc0 and earlier, as the table names.
