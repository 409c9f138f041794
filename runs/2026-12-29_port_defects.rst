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
Mutants, top (all, control)           29/30, 19/20      28/30, 19/20
Cycle model, mean and worst           3.999, 3.951      3.907, 3.610
====================================  ================  ================

The workload drops lookahead pairs that the cap refuses, so more demand
pairs miss, which costs 1.6 % of throughput in the bench and 2.3 % in the
cycle model's mean. Both stay above 3.0.

MUTANTS_PLACEHOLDER

3 Layout
========

LAYOUT_PLACEHOLDER
