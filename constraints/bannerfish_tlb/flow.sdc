# ============================================================================
# flow.sdc : bannerfish_tlb constraints for placement and repair
# ============================================================================

# Scan enable and test mode stay free, so that shift paths get hold repair.
set core_period            888.8
set walk_period            1250
set core_setup_uncertainty 27
set max_crossing           888.8
set scan_case              ""

source constraints/bannerfish_tlb/common.sdc

# scan_en changes only between shift and capture, with tester cycles of 10 ns
# around it, and the shift mode times it at that period. Two core cycles
# keep the flow from treating its tree of 14,000 pins as a one-cycle path.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold  1 -from [get_ports scan_en]

# scan_en is referred to clk_core, but its paths to clk_walk flops are no
# crossing: they get the same two cycles instead of the crossing bound.
set_max_delay -ignore_clock_latency 1777.6 -from [get_ports scan_en] -to [get_clocks clk_walk]
