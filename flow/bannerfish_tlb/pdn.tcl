# ============================================================================
# pdn.tcl : bannerfish_tlb power grid, M8 and M9 over the slices
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# M5 and M6 serve the spine's cells and stop at the slices' obstructions.
# M7 crosses the slices' M6 pins, M8 and M9 carry the supply from the bumps
# (a 40 um grid) with two straps of each net per bump pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays break the spacing rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------

# The top's M7 straps land on each slice's M6 supply pins, at any of the
# four orientations.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells tlb_slice \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
