# ------------------------------------------------------------------
# pdn.tcl   Power grid on TopMetal1 and TopMetal2 with macro grids
# ------------------------------------------------------------------

# ---------------- Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

lassign [box_um [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ---------------- Core grid
# The Metal1 rails and Metal5 both run east to west, so the rails reach
# the north to south TopMetal1 straps by via stacks. The stacks are kept
# to a few cuts across, which leaves Metal2 and Metal4 routable under
# the straps.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}]

# TopMetal2 carries the bus under the taps along the north edge and cross
# straps below it, which stop short of the bus.
set bus_offset [expr {$core_height - 2 * $bus_width - $bus_spacing - $macro_halo}]
set crossings  [expr {int(($bus_offset - $cross_pitch / 2 - 2 * $cross_width - $bus_spacing) / $cross_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $cross_width -pitch $cross_pitch \
    -offset [expr {$cross_pitch / 2}] -number_of_straps $crossings
add_pdn_stripe -grid core -layer TopMetal2 -width $bus_width -spacing $bus_spacing \
    -pitch [expr {2 * $core_height}] -offset $bus_offset -number_of_straps 1
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------- Macro grids
# The rotated macros' Metal4 supply bars run east to west, so TopMetal1
# straps over each column cross its VDD!, VDDARRAY! and VSS! bars.
define_pdn_grid -name macros -macro -cells [list $template_master $spectrum_master] \
    -orient {R90 R270 MXR90 MYR90} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macros -layer TopMetal1 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}
add_pdn_connect -grid macros -layers {TopMetal1 TopMetal2}

pdngen

# ---------------- Checks and taps
check_power_grid -net VDD
check_power_grid -net VSS

# Five VDD and five VSS taps on the bus, at odd tenths of the core
# width, each on the centre line of its net's northmost TopMetal2 strap.
set block [ord::get_db_block]
set taps [open $build/reports/power_sources.txt w]
foreach net {VDD VSS} {
    set bus_y 0.0
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
            lassign [box_um $sbox] x0 y0 x1 y1
            set bus_y [expr {max($bus_y, ($y0 + $y1) / 2)}]
        }
    }
    set points [lmap fraction $tap_fractions {
        format {["TopMetal2", %.2f, %.2f]} [expr {$core_x0 + $fraction * $core_width}] $bus_y
    }]
    puts $taps "sources.$net = \[[join $points {, }]\]"
}
close $taps
