# ============================================================================
# macros.tcl : tlb_slice SRAM placement
# ============================================================================

source flow/common.tcl

# The SRAMs stand side by side on the south edge, away from the spine-facing
# north edge. The pixel SRAM takes the south-east corner under the pin group
# with its pins (west edge) facing a column for tag compare and way select.
# The compression-state SRAM faces the same column from the west (MY), since
# its address comes from the hit way. The header SRAM stands back to back
# with it and faces the logic to the west.

set compare_column 12.96

lassign [core_box] core_xmin core_ymin core_xmax core_ymax

set pixel  [find_only_instance fakeram7_64x256]
set comp   [find_only_instance fakeram7_256x34]
set header [find_only_instance fakeram7_128x64]

lassign [master_size $pixel]  pixel_width  pixel_height
lassign [master_size $comp]   comp_width   comp_height
lassign [master_size $header] header_width header_height

set pixel_x  [expr {$core_xmax - $pixel_width}]
set comp_x   [expr {$pixel_x - $compare_column - $comp_width}]
set header_x [expr {$comp_x - $header_width}]

place_macro -macro_name [$pixel getName]  -location [list $pixel_x  $core_ymin] -orientation R0
place_macro -macro_name [$comp getName]   -location [list $comp_x   $core_ymin] -orientation MY
place_macro -macro_name [$header getName] -location [list $header_x $core_ymin] -orientation R0

foreach inst [list $pixel $comp $header] {
    $inst setPlacementStatus FIRM
    utl::info FLW 2 "[[$inst getMaster] getName] at [dbu_um [[$inst getBBox] xMin]] [dbu_um [[$inst getBBox] yMin]] [$inst getOrient]"
}
