# ============================================================================
# flow.sdc : tlb_slice constraints for placement and repair
# ============================================================================

# Scan enable and test mode stay free, so that shift paths get hold repair.
set core_period 888.8
set scan_case   ""

source constraints/tlb_slice/common.sdc

# scan_en changes only between shift and capture, with tester cycles of 10 ns
# around it, and the shift mode times it at that period. Two core cycles
# keep the flow from treating its 7,000-pin tree as a one-cycle path.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold  1 -from [get_ports scan_en]
