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

![tlb_slice routed](runs/tlb_slice_routed.png)

The slice as routed at PAIR_ENTRIES = 8 (SRAMs hatched at the south edge,
pins at the east end of the north edge, spare cells in orange).

## Targets and results

The figures come from the runs named in runs/runs.rst, at the commits given.
The SRAM views are typical-only, so every figure that involves them is an
estimate. The design is not signed off.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained throughput | at least 3.0 pairs per cycle | 4.000 (bench workload); model mean 3.999, worst placement 3.951 | `signoff run --only bench`, 15:04; `make estimate` | 99d34c7; a26bc9f |
| Hit-pair latency | at most 8 cycles | 5 | `signoff run --only bench`, 15:04 | 99d34c7 |
| Mutants | 26 of 30, and 14 of 20 in control | slice 26 of 30, control 15 of 20; top 26 of 30, control 16 of 20 | `signoff run --only mutants`, 15:04 to 15:24 | 99d34c7 |
| Coverage | 90 % of lines and branches | 99.4 % of lines, 99.0 % of branches (slice level) | slice sign-off, 14:10 | 5758717 |
| Slice setup at SS, routed | met | -15.2 ps (comp SRAM read to rs_comp) | slice sign-off, 14:10 | 5758717 |
| Slice hold at FF, routed | met | -4.5 ps (lk_pixel to the pixel SRAM) | slice sign-off, 14:10 | 5758717 |
| Slice DRC, LVS | clean | 0 router violations; drc and lvs checks pass | slice sign-off, 14:10 | 5758717 |
| Slice static IR drop | 0.5 % | VSS 1.53 %, VDD 1.32 % | slice sign-off, 14:10 | 5758717 |
| Slice utilisation | 54 % | 54.5 % placed, 58.5 % routed | 12:27, 14:10 | 5758717 |
| Top setup at SS, placement | within about -44 ps | -222.7 ps, TNS -462.5 ns (-194.0 ps at 2 threads on the slices' post-CTS views) | 15:35; 14:00 | 99d34c7 |
| Top after its clock tree, SS | setup and hold met | setup -358.4 ps (port 0's request into req_ready), hold -0.5 ps; slices' flops 517 to 589 ps against 548 ps | 15:55 | 99d34c7 |
| Top outline | 2:1, channels at most 12 um | 555.12 x 277.56 um, channels 10.8 um | 10:11 | 739d648 |
| Keep-out | 25 x 25 um at 40 % of the width, no cells, no M1 to M5 | placement and M1 to M5 blockage; the checks find no cell and no shape in it | 15:55 | 99d34c7 |
| SLVT | at most 32 % of cells | slice 13.8 %, top 8.4 % | own target check, 15:55 | 99d34c7 |
| Spare cells | at least 2 % of cell area, spread evenly | slice 1.90 % routed before the spare changes, 2.17 % and spread met at global route after them (R3); top 2.30 % after its tree, with 22 cells farther than one pitch from a cluster | own target check, 14:10, 16:15, 15:55 | 5758717; 7d4ef8a |
| Slice size | about 26,000 cells | 30,562 at synthesis | slice sign-off, 14:10 | 5758717 |
| Top own logic | about 19,000 cells; size check at most 57,000 | 110,977 placed, 17,579 flops | 15:35 | 99d34c7 |
| Top global route | no overflow | 598,464 tracks of overflow in one pass (horizontal, in the spine) | 15:58 | 99d34c7 |
| Top routing, GDS, IR, DRC, LVS | clean | not yet run | | |

## Closed and open

Closed: the specification and interface specification, the review table,
the reference model and its throughput estimate, the two Murphi protocol
models, the full-size RTL of both levels, the self-checking testbench (12
runs, all passing) with mutation scores above both bars at both levels, the
setting of PAIR_ENTRIES from the first synthesis, the slice routed to GDS
with its hand-off views for three corners, its first full sign-off run, the
top's clock tree with the slices balanced to their insertion delay, the
project's own sign-off checks and `make signoff`, and `signoff run --early`
at both levels.

Open:

- The top's setup at placement (-222.7 ps against about -44 ps) and after
  its clock tree (-358.4 ps). The paths and their causes are in
  runs/2026-12-25_top_placement.rst and runs/2026-12-25_top_clock_tree.rst.
- The top cannot be routed on its current floorplan: one pass of global
  routing after its tree left 598,464 tracks of overflow, nearly all
  horizontal in the spine (M2 79 %, M4 71 % used against M7 4 %), because
  every east-west wire must pass the spine (runs/2026-12-25_top_global_route.rst).
  The spine must be sized from that demand, or the top's logic reduced. A
  660.96 x 330.48 um die with a 101 um spine cut the horizontal usage at
  global placement from about 70 % to about 20 % (59,998 of overflow left)
  and the TNS at placement by a third, with port 1's pin paths at -392.4
  ps. The top's routing, GDS, hand-off views and full sign-off run wait on
  the new floorplan.
- The slice's sign-off misses (setup, hold, slew, port buffers, IR drop, the
  signoff.csv record), each in signoff/pending with its cause and next fix.
  The slice was routed before the spare-cell changes; a rerun with them
  (R3) meets the spare targets at global route but reads -22.3 ps of setup
  and -13.0 ps of hold there, and was not routed further.
- The top's own logic is far above the size check's ceiling. The storage
  that the specification asks for comes to about 17,000 flops, so the
  ceiling cannot be met without a change to the specification.
- Flat timing across the hierarchy, the scan shift simulation of the
  routed netlists and the own target checks of the final databases wait
  for the routed top. On the placed databases the four-state run and both
  scan shifts pass, flat timing fails (setup -77.5 ps at SS, hold -6.9 ps
  at FF), and the slice's spare spread failed before the spare changes.
- The top's spare cells are 2.30 % after its tree, but 22 walk-link flops
  placed outside the spine lie up to 80 um from a spare cluster.
- The fill-place reservation limits the walks in flight to 16, which the
  model shows costs throughput at walk latencies above about 48 core cycles.
- Coverage is not yet in CI, and RTL freeze is not declared.

The open sign-off items stand in signoff/pending with their figures.

## Use

The sign-off command `signoff` (installed on the build machine) is a tool that
the project needs, with OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform. `make model` also needs Rumur
(Debian package `rumur`).

The test command, which `.ci/run` calls, is:

    make ci

It lints the RTL, runs `signoff run --only lock,design,bench,mutants` at both
levels, takes the slice through global placement with the constraint,
placement and supply checks and the floorplan and scan check, and runs
`signoff run --early` on the placed slice and on the top's synthesised
netlist (with the placed slice's views). From a clean clone of commit
bd468eb with an empty HOME it passed in 19 minutes on this machine.
`make signoff` rebuilds both levels
to GDS and runs the command and the project's own checks; it takes hours.
Other targets: `make slice-final`, `make top-place`, `make top-cts`,
`make own-cases`, `make model`, `make estimate`.

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review |
| rtl/ | RTL (lib: wrappers; models: SRAM models; slice; top) |
| tb/ | top-level testbench |
| tests/ | own check benches and bad-input cases |
| model/ | reference model, throughput estimate, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | flow library, per-block scripts and the sign-off make file |
| scripts/ | scan, spare-cell, check, picture and own sign-off scripts |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | runs table, run records and pictures |

The figures above come from the commits that the table names, up to 99d34c7
for the RTL and bench and 7d4ef8a for the flow.
