.. ============================================================================
.. 2026-12-29_port_defects.rst : three port defects mended and laid out again
.. ============================================================================

==============================================================
Run record: three defects at the client ports (29 Dec)
==============================================================

Three defects of the A0 RTL, and so of B0, were reported at the block's
ports with legal input. This record gives each defect, its mend, the bench
runs before and after, and the layout runs that followed. Times are UTC on
29 Dec. The mends and tests are in 97e7358.

1 Defects and mends
===================

The defects are given in the following table.

===  ====================================  ====================================  ====================================
No.  Seen at the ports                     Cause                                 Mend
===  ====================================  ====================================  ====================================
1    A lookup accepted before a            The replay table kept the             The replay table keeps the surface
     descriptor write, on its own port     descriptor number and offset, and a   id and both VPNs that the pair's
     or another, returned the pages of     replay re-read the descriptor and     own decode cycle formed (76 bits a
     the new value when it was replayed    formed its pages again. A write       tag in place of 40), and a replay
     (hold data lost, miss table or pair   cleared the hold data, so every       enters decode with an empty
     tracking full).                       follower in flight was replayed.      descriptor select.
2    A descriptor write or invalidation    ``hold_clear`` cleared the data of    A clear clears the tags only; data
     on any port delayed other ports'      every generation of both hold         and generation stay, and only a
     hit pairs to 10 to 22 cycles.         registers, so followers in flight     leader advances the generation. An
                                           were replayed.                        invalidation marks the held data
                                                                                 old: it answers its followers, is
                                                                                 reported to the home slice as not
                                                                                 recorded, and the port discards the
                                                                                 slice's replay of a pair that the
                                                                                 join already answered.
3    A demand miss in a slice whose miss   Nothing limited the entries that      Lookahead misses take at most
     table lookahead misses had filled     lookahead misses take, and the walk   MISS_ENTRIES/2 entries, counted
     waited for as long as other slices    arbiter grants demand first, so       from the registered table and this
     kept demand walks waiting.            lookahead entries were never walked   cycle's writes; a refused lookahead
                                           under demand load.                    half is not recorded.
===  ====================================  ====================================  ====================================

The second mend needed the old-data mark because a follower granted two or
more cycles after an invalidation's cycle I makes a fresh pair-tracking
entry. Without the mark, a scratch bench returned 10 old translations to
pairs accepted after the acknowledgement, and with it none of 1,444.

2 Bench
=======

Three cases were added to the testbench and run after ``one_slice``,
``fill_stall`` and ``fast_walks`` by a ``+then`` plusarg, after a reset of
both domains, because the command allows twelve runs. Each fails on the RTL
of 87f88eb (the bench of 97e7358 in a worktree at 87f88eb, ``signoff run
signoff/bannerfish_tlb.toml --only design,bench``, 08:20):

.. code-block:: text

   run/test=one_slice,then=replay_pages: port 0 tag 0 op 0 select 0 accepted in cycle 18340
     pixel 002d87b1e header 082594d6e: returned pixel 006fdd7d4 header 082594d6e, the pages of
     descriptor 0 as written in cycle ...
   run/test=fill_stall,then=hold_clear_latency: port 0 tag 9 ... accepted in cycle 7608 ...:
     both pages loaded, but the hit pair returned after 10 cycles, limit 8
   run/test=fast_walks,then=lookahead_starvation: demand pair on pixel 003c0e81c header 0868bc9dc
     of slice 7 unanswered 5000 cycles after acceptance, while the MMU answered 115 walks

On 97e7358 every run passes at both levels. The figures are given in the
following table.

====================================  ================  ================
Figure                                87f88eb           97e7358
====================================  ================  ================
Workload, pairs a cycle               4.0               3.935
Worst hit pair in the workload        5 cycles          6 cycles
Bench, top                            12 of 12 runs     12 of 12 runs
Mutants, slice (all, control)         28/30, 19/20      28/30, 19/20
Mutants, top (all, control)           29/30, 19/20      29/30, 19/20 (63aee8a)
Cycle model, mean and worst           3.999, 3.951      3.907, 3.610
====================================  ================  ================

The workload drops lookahead pairs that the cap refuses, so more demand
pairs miss, which costs 1.6 % of throughput in the bench and 2.3 % in the
cycle model's mean. Both stay above 3.0.

The mutants check (``make check-tlb_slice check-bannerfish_tlb`` on
97e7358, 08:28 to 08:54, four jobs each) kept the slice's survivors 5, 17
and 108, whose reasons stand in the record of the mutant survivors of
27 Dec. The top's draw moved with the changed RTL. Its survivors were 5
(the class of a pair-tracking entry inverted at allocation in
``u_slice3``), 9 (a bit of the next walk offer's oldest pick, equivalent
for the reason of the earlier top mutant 10) and 107 (unchanged). Mutant 5
changes which entries count against the pair-tracking cap for lookahead,
and no run told it apart. The case ``lookahead_after_demand`` (63aee8a)
offers every held lookahead page again from the other ports at both cycle
parities, so that only the pair-tracking cap can refuse them. The top's
mutants check on the bench of 63aee8a (``signoff run
signoff/bannerfish_tlb.toml -j 3 --only mutants``, 10:04 to 10:29) then
kept only 9 (all) and 107 (control): 29 of 30 and 19 of 20. The B0 top's
check (09:38 to 10:29, started on the bench before 63aee8a) kept 5, 9 and
107; run again on the bench of 63aee8a (``signoff run
signoff/bannerfish_tlb_b0.toml -j 4 --only mutants``, 17:41 to 17:59) it
kept 9 and 107 as at A0: 29 of 30 and 19 of 20. Coverage is 99.46 % of lines
and 99.04 % of branches at the slice, 100 % and 99.79 % at the top.

3 Layout
========

3.1 Slice, A0
-------------

The slice was laid out again from synthesis by the committed flow (``make
slice-final`` at eight threads, stage keys by content, so the stages that
ran before a later commit count for it where their inputs did not change).

=====  =========  =======  ======  ===================================================================
End    Stage      Setup    Hold    Result
=====  =========  =======  ======  ===================================================================
07:30  synth      -        -       30,474 cells, 55 s
07:45  place      -6.8     -       first try stopped in repair with RSZ-3006 on a dont-touch scan
                                   port buffer; the nets are now kept in place of the buffers
07:52  cts        -30.9    +4.6    405 s
07:58  grt        -48.1    -       369 s
08:48  route      -        -       0 violations, 2,966 s
09:55  repair     -22.8    +5.0    first run: a DRT-1231 retry with a full global route stood at 916
                                   violations through 64 passes; stopped
11:22  repair     -        -       second run, retry inside an incremental global route: 67 cells,
                                   3,334 nets routed again; the retry stood at 916 violations through
                                   64 passes as well, and the stage wrote its database; 4,571 s
11:52  eco        -33.9    +5.0    14 hold buffers, 92 nets; the router went from 359 violations (the
                                   repair's, with the new nets) to 0; 1,776 s
11:53  swap       -35.0    +4.1    108 cells to SLVT, no change in the worst path; 77 s
11:57  final      -39.8    +4.1    flow's final report
=====  =========  =======  ======  ===================================================================

Times are the stages' ends. Setup and hold are the flow's figures at SS
and FF in ps, and the sign-off command's in its rows. The first repair was
stopped during the hold ECO that followed it, and the second began at
10:06. Six of the seven
failing endpoints ran from ``pr_state[0]`` through the allocation logic,
which the lookahead cap made deeper, to the enables of pair-tracking entries'
clock gates (entries 1, 2, 4, 5 and 7), the worst -35.0 ps at entry 7's
pixel gate; the seventh was ``walk_granted`` to ``wr_vpn[2]`` at -0.6 ps.
The clock gate is an RVT ICGx1 with 77 ps of setup at its enable, and its
clock pin lies about 160 ps ahead of the flops', since it stands at a leaf
of the register tree. The swap stage took only cells with an output on a
failing path, which leaves out the gate itself, and ICG cells are in the
flow's don't-use list, so repair never resized them. In a scratch session
on the final database, all 26 pair-tracking gates taken to SLVT left only
``wr_vpn[2]`` failing and fast hold at +1.7 ps. The flow of 93e09d4 then:

=====  =========  =======  ======  ===================================================================
End    Stage      Setup    Hold    Result
=====  =========  =======  ======  ===================================================================
15:31  swap       -0.6     +0.4    117 cells to SLVT, 9 of them clock gates at failing endpoints;
                                   53 s
15:34  final      -4.1     +0.4    flow's final report; 164 s
16:16  sign-off   -1.9     -       ``signoff run signoff/tlb_slice.toml -j 4 --record``: FAIL on slack
                                   only, ``walk_granted`` to ``wr_vpn[2]`` (1 of 246 output
                                   endpoints); 27 checks pass
16:50  resize     +1.8     +0.4    6 cells sized (the output buffers of ``wr_vpn[2]`` and one
                                   neighbour, three OA21 and a buffer to SLVT), 27 nets routed again,
                                   0 violations; 1,229 s
16:55  final      -4.8     +1.2    flow's final report; 204 s
17:31  sign-off   +1.4     +1.2    SIGNOFF PASS, 28 checks pass, ``--record``, from 16:56; IR 0.59 %
                                   (VDD) and 0.55 % (VSS)
=====  =========  =======  ======  ===================================================================

The flow's final report reads setup about 6 ps under the sign-off command
on this slice (-4.8 against +1.4 ps on the same path); the stages' own
extraction reads within 2 ps of it. The sign-off's worst setup path is
entry 7's pixel gate again, at +1.4 ps, and its worst hold +1.2 ps at FF,
between pair-tracking registers. Both margins are thin. Own checks on the
signed-off slice: ``make targets-slice`` (SLVT 12.7 % of 35,669 cells,
spares 2.35 % in 121 clusters, every logic cell within 7.2 um of one) and
``make scan-shift-slice`` (4 chains, 5,961 flops) pass.

3.2 Slice, B0
-------------

The B0 patches apply to the mended RTL with no fuzz (``make b0-rtl``), and
the ECO script (``make b0-slice-abstract B0_SLICE_A0=``, two threads) finds
its nets by register name and simulated function on the new layout.

=====  =========================================  ======  =========================================
End    Patch                                      Router  Flow's final setup at SS
=====  =========================================  ======  =========================================
16:13  as at 0fdf12c: cp_ready the first of five  0       -69.1 ps, ``cp_ready`` through five
       spare gates to the flag                            spares to the flag flop
16:34  cp_ready in the last gate before the       0       -24.0 ps, ``pr_state[0]`` through a hit
       reset's                                            net and five spares to the flag flop
17:10  cp_ready and the hit nets each three       0       -5.5 ps, on A0's path to entry 7's pixel
       gates from the flop; 14 spare gates                gate (the hit net's new load)
=====  =========================================  ======  =========================================

The last patch forms reset_n & (completion & cp_ready | flag_kept) and
reset_n & header_only apart and joins them with the resolved pair in the
flag's last gate; the script's check of the patch against the B0 equations
on 1,024 random patterns passed at each run. The script of 0fdf12c is kept
as flow/archive/tlb_slice_eco_b0_0fdf12c.tcl, outside the build.

``signoff run signoff/tlb_slice_b0.toml -j 4 --record`` on the B0 slice of
17:10 stopped at 18:10 once slack had failed (run again in full below). The
complete run, ``-j 6 --record``, 18:41 to 19:15, gave SIGNOFF FAIL on slack
only: -1.0 ps at SS from ``pr_state[0]`` to entry 7's pixel gate, the path
on which A0 signs off at +1.4 ps; 28 checks pass, among them frozen, equiv,
lvs, routing, drc, bench, mutants and gatesim. In B0's sign-off the input
delay of ``pr_state[0]`` counts from a clock arrival of 340.4 ps against
A0's 338.5 ps, and the data path reads 0.8 ps longer; the cause of either
difference was not found. ``make xor-tlb_slice`` (17:40) found the 36
layers below M1 identical and 3,089 shapes different from M1 up.

Two changes of A0 were tried on its resized database in a scratch session
and not built: a BUFx2 in front of entry 7's pixel gate's clock pin gave
the gate +25.3 ps but left setup at -6.0 ps and hold at -8.2 ps elsewhere,
and a BUFx4f at the gate's enable left it at -16.1 ps. A second run of the
resize stage that allowed buffers (18:11) added none, moved the worst path
by nothing and was stopped; the stage stays as at 93e09d4.

3.3 Top
-------

The top was placed at 09:46 on the slice's tree-stage views (``make
TOP_EARLY=1 top-place``): -48.1 ps and -5.216 ns of total negative slack
at SS, 581 failing endpoints, the worst on port 1's release count; 94,019
cells; 2,953 s. Its tree stage then ran on the routed slice's views, first
on those of 15:35 (15:37 to 16:00: -132.5 ps setup, -114.6 ps hold) and
again on those of 16:55 after the resize (16:56 to 17:22):

* slices' clock pins at 341.6 to 346.3 ps against a target of 352.8 ps,
  their flops at about 583 to 588 ps, register latency 594.2 ps with four
  delay buffers at the registers' root; 232 clock gates with 353 delay
  buffers, gated medians from -12.5 to +61.6 ps of the ungated median;
* repair: 5,314 endpoints failing setup and 1,793 failing hold before it;
  hold repair took the total negative hold slack from -8,792 to -600 ps
  with 174 buffers (RSZ-0032) and one resize, but not its worst endpoint,
  the scan enable of spare flop ``spare_229_flop`` at -188.3 and then
  -114.6 ps (RSZ-0064); after it -134.4 ps setup and -114.6 ps hold (flow's
  estimates).

The worst hold endpoints are the scan enables of spare flops, as on the
tree of 28 Dec 06:38, and the worst register-to-register hold path is a
shift path between the ports' replay entries (port 2's entry 8 into entry
13's scan-in, -114.3 ps, whose clock arrived 185 ps later through the tree
builder's delay buffers at another leaf). Read on the tree stage's
database with placement parasitics, 640 endpoints fail hold, 509 of them
in the ports. Why repair does not move the spare flops' scan enables was
not found. The committed flow's
tree stage of 28 Dec 09:42 (db53a9b, RTL before the mends) ended at
-127.0 ps and +9.8 ps with 1,491 hold buffers.
Global routing on the tree of 17:22 (``make TOP_EARLY=1 top-grt``, from
17:43) counted 2,865 congested cells at extra iteration 5, 1,116 at 10,
1,047 at 15 and 804 at 20; at 15, 679 of them lay between x 200 and 250 um
and y 100 and 150 um, at the south-west corner of the keep-out (x 231.4
to 256.4 um, y 139.9 to 164.9 um), and port 1's logic named the most
nets of any module (115). It was
stopped in iteration 22 at 19:16.

Not run on the mended RTL: the top's detailed routing, final stage and
sign-off, its B0 ECO, XOR and hand-off views, and flat timing of both
levels. The slice's hand-off views of A0 and B0 were written (``make
handoff-tlb_slice handoff-tlb_slice_b0``).
