.. ============================================================================
.. 2026-12-27_mutant_survivors.rst : mutant survivors of both levels
.. ============================================================================

==================================================
Mutant survivors of both levels (27 Dec 2026)
==================================================

This record covers the survivors of the mutants check on the RTL of
bc54f20 (the reset stages with the two-stage pin gate), the bench check of
eb3188d that answers one of them, the later case that answers mutant 9, and
the reason for each of the others.
Times are UTC on 2026-12-27.

1 Runs
======

Both levels were run with one job each, side by side:

.. code-block:: text

   signoff run signoff/tlb_slice.toml --only mutants -j 1 --out build/signoff/mut-tlb_slice
   signoff run signoff/bannerfish_tlb.toml --only mutants -j 1 -D build=build --out build/signoff/mut-bannerfish_tlb

At bc54f20 the bench still wants ``req_ready`` and ``rsp_valid`` low 10 ps
after ``rst_core_n`` falls, which the two-stage pin gate no longer does, so
the first attempt (15:07) stopped at both levels before any mutant ran:

.. code-block:: text

   error run: with no mutant on, run test=core_reset of bannerfish_tlb_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL test=core_reset seed=1 cycle=2199 walk_cycle=1563 time=1955.703ns:
   port 2: req_ready 1 rsp_valid 0 10 ps after rst_core_n fell

Every later run had the pin checks of ded3710 (finding D2) applied to the
working tree and not committed. The second attempt (16:03) stopped because
the first form of the new case searched for a pair of pages in two given
slices that its descriptor's two bases could not give, and the config run
had no verdict after 20 minutes. The case of eb3188d writes the header page
of each trial instead. The third attempt started at 16:59 on eb3188d and
ended at 17:37 (slice, 2,294 s) and 18:07 (top, 4,054 s):

.. code-block:: text

   tlb_slice       all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   tlb_slice       control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   bannerfish_tlb  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   bannerfish_tlb  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The figures are given in the following table against those of CI on
888df60, with the survivors of each draw.

==============  ========  ===============  =====================  ===============  ==================
Level           Draw      888df60          Survivors              eb3188d          Survivors
==============  ========  ===============  =====================  ===============  ==================
tlb_slice       all       27 of 30         5, 17, 30              28 of 30         5, 17
tlb_slice       control   19 of 20         108                    19 of 20         108
bannerfish_tlb  all       28 of 30         9, 10                  28 of 30         9, 10
bannerfish_tlb  control   19 of 20         107                    19 of 20         107
==============  ========  ===============  =====================  ===============  ==================

The 12 runs take 17.0 s at the slice level and 23.2 s at the top with no
mutant on. The config run grows to 16,450 cycles.

2 Walk rotation between slices
==============================

Slice mutant 30 holds the next walk offer's valid at 1
(``slice_miss_table.v:517``). In the cycle after a grant the slice then
offers a lookahead walk with no entry behind it. While no demand walk is
offered the arbiter chooses it, grants it a cycle later with nothing
written, and the slice offers again in the cycle after that, so the choice
falls on the slice every second cycle. A real walk that the slice offers in
a grant cycle is taken at once, ahead of the rotation of the specification's
section Walk arbiter.

The config run now sends, for every slice s and four delays of 0 to 3
cycles, one pixel miss of slice s alone and then a pair whose pixel page
misses in s and whose header page misses in another slice. Both slices
offer their demand walk in the same cycle, and the rotation must send the
header walk first, since slice s had the last demand walk. The delays put
the pair into both phases of the cycles that follow the first grant. All
32 pairs pass on the RTL. Mutant 30 fails the check in three of the four
delays of slice 0, and the command reports it caught by test=config. The
check was also run outside the command on the mutated netlists, where the
top's survivors 9, 10 and 107 pass all 12 runs.

3 Survivors
===========

Every survivor of the runs on eb3188d is given in the following table
with its change and the reason why no test written from the specifications
tells it from the design, or the test that now tells it apart.

======  ==============  =========================================  ============================================================
Number  Level           Change                                     Reason
======  ==============  =========================================  ============================================================
5       tlb_slice       ``slice_oldest.v:26``, entry 0's           Equivalent at the top's walk arbiter. It changes only which
                        candidate bit inverted in the next         entry the next offer names. The next offer is on the
                        offer's oldest pick                        slice's walk pins only in the cycle after a grant, and the
                                                                   arbiter leaves a chosen slice out of the next choice, so it
                                                                   never grants one slice in two following cycles. The grant
                                                                   and the request word always meet the other offer. The
                                                                   next offer's valid and class come from the candidates
                                                                   alone and do not change.
17      tlb_slice       ``slice_miss_table.v:499``, kind bit of    Equivalent, for the reason of mutant 5: the next offer's
                        entry 0 stuck at pixel in the next offer   kind reaches no request word.
108     tlb_slice       ``slice_miss_table.v:308``, entry 7's      Equivalent from reset. A free entry is always in the
                        valid bit stuck at 1 in its sent term      waiting state (reset and every free set it, and only a
                                                                   valid waiting entry is taken), so the valid term never
                                                                   changes the sent term. A grant could meet a free entry
                                                                   only if a fill freed it while it waited, and such a fill
                                                                   answers a walk that the MMU never received or had
                                                                   dropped, which the interface specification does not
                                                                   allow. The command's proof starts from zeros without
                                                                   reset.
10      bannerfish_tlb  ``slice_oldest.v:26`` in ``u_slice4``,     Equivalent, for the reason of mutant 5: the bit is the one
                        entry 1's "entry 5 is older" bit stuck at  that ``u_next_oldest`` reads, so only the next offer's pick
                        0 in the next offer's oldest pick          changes.
107     bannerfish_tlb  ``tlb_walk_link.v:169``, the link's next   Not told apart from the specifications. A fill may leave
                        state stuck at up in the fill FIFO's read  the fill FIFO in the last cycle before the core side's
                                                                   ``link_up`` falls for a walk reset. It is a fill that the
                                                                   MMU sent before the reset, and the RTL takes the same fill
                                                                   when its write pointer crosses one cycle sooner. The
                                                                   specifications drop only the fills still in the FIFO and
                                                                   fix no cycle for the core side's hold, so either outcome
                                                                   (the fill taken, or the walk sent again) is allowed.
9       bannerfish_tlb  ``tlb_slice.v:186`` in ``u_slice2``,       Caught by ``case_stale_entry`` of the invalidate run, in
                        ``inv_previous`` held at 0 by its reset    runs outside the command. The mutant leaves a lookup whose
                                                                   home is slice 2 fresh for an invalidation applied in its
                                                                   cycle 1, so a later pair of its port and pages merges into
                                                                   its entry. The specification's section Invalidation now
                                                                   gives the RTL's window (cycles 1 to 5). The case places the
                                                                   invalidation in cycle 0, 1 or 2 of a paired miss in each
                                                                   slice, sends a second pair of the same port and pages after
                                                                   the acknowledgement, and reads the home slice's
                                                                   pair-tracking count by a status read. It expects 2 entries
                                                                   for cycles 1 and 2 and 1 for cycle 0. On the mutated copy
                                                                   slice 2 counts 1 entry for cycle 1.
======  ==============  =========================================  ============================================================

4 What was not run or checked
=============================

* The runs rest on the pin checks of ded3710, which were not committed
  here.
* Only seed 1 was run, and the case of eb3188d was run outside the command
  on the mutants of section 3 and mutant 30 only.
* The mutants check was not run again after ``case_stale_entry`` was
  added, so the figures of section 1 still count mutant 9 as a survivor.
  The case was run outside the command only, on the RTL and on a copy of
  it that is not kept, in which ``u_slice2`` holds ``inv_previous`` at 0.
* The case covers cycles 0, 1 and 2 of the window. Cycles 3 to 6 are
  covered only by ``case_stale_window``, which sweeps the invalidation over
  cycles 0 to 8 and checks the responses, not the entries.

The copy and the RTL were each run, in builds of the bench outside the
command, in the whole invalidate run at seed 1 and in a copy of the bench
whose invalidate run holds only the new case, at seeds 1 to 9. The bench
check ran the 12 runs on the RTL with the case in, and its lock check had
nothing to compare:

.. code-block:: text

   signoff run signoff/bannerfish_tlb.toml --only lock,design,bench --out build/signoff_bench -j 2
   PASS  bench        16 of 16 items passed, 196 s

On the copy the case fails in slice 2 for an invalidation in cycle 1, and
nowhere else, at every seed:

.. code-block:: text

   BENCH FAIL test=invalidate seed=1 cycle=14094 walk_cycle=9995 time=12528.697ns: port 2 tag 1 op 3
   select 2 accepted in cycle 14089 pixel 000000000 header 000000000: slice status 0000000000000042
   counts 1 pair-tracking entries, expected 2 [stale entry in slice 2, invalidation in cycle 1]

The results are given in the following table.

==================================  ====================  ==========================
Run                                 RTL                   Copy with mutant 9
==================================  ====================  ==========================
invalidate, seed 1                  pass, 60,119 cycles   fail
new case alone, seeds 1 to 9        pass                  fail (slice 2, cycle 1)
bench check, 12 runs                pass, 17.3 s          not run
==================================  ====================  ==========================

Before the case was added, the invalidate run took 58,917 cycles at seed 1
in the same kind of build. The B0 bench patch still applies with no fuzz,
and the B0 bench passes the invalidate run with the case at seed 1, also
outside the command. The B0 bench check was not run.
