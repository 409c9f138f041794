.. ============================================================================
.. 2026-12-25_slice_first_synthesis.rst : PAIR_ENTRIES from the first count
.. ============================================================================

==============================================
Run record: first synthesis of the slice
==============================================

The slice was synthesised at the slow corner with the flow's settings
(``make slice-synth``, LVT first, no ABC buffer removal, empty adder map) at
three settings of PAIR_ENTRIES, set by a parameter override in synthesis
only. The RTL was the first complete version (commit 1c167f7 holds it with
later edits of the top only). The counts are given in the following table.

============  =======  ======  ==============================
PAIR_ENTRIES  Cells    Flops   Area (with 2,292 um2 of SRAM)
============  =======  ======  ==============================
8             32,209   5,569   6,500 um2
16            39,485   7,099   7,590 um2
24            46,897   8,628   8,632 um2
============  =======  ======  ==============================

Each pair-tracking entry costs about 920 cells, so no setting reaches the
plan's 26,000 cells. The setting of 8 is the nearest and is the design's
value from this run on. The review's R3 asks for a run at PAIR_ENTRIES = 8,
so every bench run now covers it.

The slice is above the plan by about 6,000 cells at 8 entries. A Yosys count
by module at 16 entries put the pair tracker at 17,200 cells, the valid and
surface-id state at 10,500 and the miss table at 5,800. The last two are
storage that the plan did not count: 1,920 valid and surface-id flip-flops
with their one-cycle invalidation and 64:1 read multiplexers, and the fill
data that the miss table holds until the SRAM write.

The top's own logic came out at 86,588 cells and 13,569 flip-flops in its
first synthesis (05:46, RTL of that time), against the plan's 19,000 cells.
A Yosys count of the top at commit 1c167f7 gives 16,225 flip-flops: the four
response buffers (3,748), the rest of the four port units (8,388, mostly
replay tables and hold data), the walk link (2,238), the descriptor table
(1,296) and the join (532). The count is above the size
check's ceiling of 57,000 cells (1.5 times the limit of 38,000), so it is
listed in signoff/pending. About 9,000 of the cells are buffers, which the
size check leaves out.
