# ============================================================================
# common.mk : ORFS settings common to both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export PLATFORM            = asap7
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_REPEATABLE_BUILD = 1

# LVT first, so flops, clock buffers and ties come from LVT
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this size
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

FAKERAM                    = fakeram7_64x256 fakeram7_128x64 fakeram7_256x34

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TAPCELL_TCL         = $(PLATFORM_DIR)/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT     = 100

# ----------------------------------------------------------------------------
# CTS
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the SDC is read again after it
export SKIP_CTS_REPAIR_TIMING = 1
