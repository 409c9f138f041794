# tlb_slice: the replicated partition of Bannerfish-TLB (eight copies)
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells a slice

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3 % rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_256x34 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
