# ------------------------------------------------------------------
# place.tcl   Global placement, scan stitch and legal placement
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage floorplan
set_dont_use $layout_dont_use

# ---------------- First placement
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad

# ---------------- Scan chains
source flow/scan.tcl
scan_stitch

# ---------------- Placement with the chains
global_placement -incremental -density $place_density -pad_left $place_pad -pad_right $place_pad

# ---------------- Electrical repair
# The scan enable and the resets get their buffer trees here.
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -buffer_gain $buffer_gain
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
check_placement

# ---------------- Region densities as placed
set block [ord::get_db_block]
set boxes [region_boxes]
set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict for {region box} $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            set area [expr {($x1 - $x0) * ($y1 - $y0)}]
            dict set placed $region [expr {([dict exists $placed $region] ? [dict get $placed $region] : 0.0) + $area}]
            break
        }
    }
}
set table [region_table $placed]
print_region_table $table placed
sta::redirect_file_begin $build/reports/place_regions.txt
print_region_table $table placed
sta::redirect_file_end

report_stage place
save_stage place
