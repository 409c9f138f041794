# ============================================================================
# pdn.tcl : bannerfish_tlb power grid, M8 and M9 over the slices
# ============================================================================

source flow/common.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------

# The SoC's bumps stand on a 40 um grid centred on the die, VDD and VSS
# alternating like a chessboard. Each bump row and column falls in the gap
# between a VSS and a VDD strap of M8 and of M9, so that every bump lands
# beside an M8-M9 via array of its own net.
set bump_pitch 40.0
lassign [die_box] die_xmin die_ymin die_xmax die_ymax
lassign [core_box] core_xmin core_ymin core_xmax core_ymax
set bump_columns [expr {int(floor(($die_xmax - $die_xmin) / $bump_pitch))}]
set bump_rows    [expr {int(floor(($die_ymax - $die_ymin) / $bump_pitch))}]
set bump_x0      [expr {$die_xmin + ($die_xmax - $die_xmin - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0      [expr {$die_ymin + ($die_ymax - $die_ymin - ($bump_rows - 1) * $bump_pitch) / 2}]

# pdngen puts the centre of the first strap of a pair at the core edge plus
# the offset. Both pitches divide the bump pitch.
set m8_offset [expr {fmod($bump_y0 - (1.5 + 1.0) / 2 - $core_ymin, 5.0)}]
set m9_offset [expr {fmod($bump_x0 - (4.0 + 1.0) / 2 - $core_xmin, 10.0)}]

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# M5 and M6 serve the spine's cells and stop at the slices' halo. M7 is
# doubled to 5.4 um so that each slice's M6 pins are fed twice as often,
# which leaves about two thirds of the M7 tracks to the top's north-south
# signals. M8 and M9 carry supply only, so they take most of their layer:
# 1.5 um at 5 um and 4 um at 10 um for each net. M8 is held below the
# layer's 2 um maximum width, and both keep the 1 um spacing of wide metal.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.5   -spacing 1.0   -pitch 5.0  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 4.0   -spacing 1.0   -pitch 10.0 -offset $m9_offset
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
# four orientations. The halo is 0.2 um above and below the slice: at
# 0.5 um the M5 straps stopped short of the VDD rail of the spine's
# outermost rows, which then drew their current along M1 and M2 alone.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells tlb_slice \
    -orient {R0 R180 MX MY} -halo {0.5 0.2 0.5 0.2}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
