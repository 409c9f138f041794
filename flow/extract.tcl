# ============================================================================
# extract.tcl : parasitics of the routed block before its repair
# ============================================================================

# A session of its own, since extraction drops the router's patches from the
# database in memory
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
