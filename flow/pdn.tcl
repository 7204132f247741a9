# ------------------------------------------------------------------
# pdn.tcl  power grid with SRAM straps
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so horizontal Metal5
# straps cross every one of them and carry them up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Straps across the bank gaps
# ------------------------------------------------------------------

# The SRAM grid ends each Metal5 strap at the outermost supply pins of
# its macro. Across the gap between the two banks of a pair, each strap
# is joined to its twin on the other bank, so that a pair is fed as one.
set block  [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set bridges 0

foreach {west east} $bank_pairs {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            set ends   {}
            set starts {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box yMin] < [$west_box yMin]
                        || [$box yMax] > [$west_box yMax]} {
                    continue
                }
                if {[$box xMin] >= [$west_box xMin] && [$box xMax] <= [$west_box xMax]} {
                    dict set ends "[$box yMin] [$box yMax]" [$box xMax]
                } elseif {[$box xMin] >= [$east_box xMin] && [$box xMax] <= [$east_box xMax]} {
                    dict set starts "[$box yMin] [$box yMax]" [$box xMin]
                }
            }
            dict for {span x0} $ends {
                if {[dict exists $starts $span]} {
                    lassign $span y0 y1
                    odb::dbSBox_create $swire $metal5 $x0 $y0 [dict get $starts $span] $y1 STRIPE
                    incr bridges
                }
            }
        }
    }
}
puts "pdn: $bridges Metal5 straps carried across the bank gaps"
