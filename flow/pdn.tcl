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
# Straps at the row ends
# ------------------------------------------------------------------

# A rail that ends more than half a pitch short of its net's first strap
# is fed from one side over that length, and drops at its end as much as
# the middle of a span twice as long. Such a row end, beside a macro's
# halo, the notch or the core edge, gets a strap of that net just inside
# it. The grid's straps start with VSS at the offset, VDD half a pitch on.
if {$row_end_straps} {
    set core_west [lindex $core_box 0]
    set core_east [lindex $core_box 2]
    set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
    set half      [expr {$strap_pitch / 2.0}]
    set gap       [expr {$strap_width + $strap_end_clearance}]

    # Ends of the row segments, west ends facing east and east ends west
    set row_ends {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict set row_ends [list 1 [expr {[$box xMin] / double($dbu)}]] 1
        dict set row_ends [list -1 [expr {[$box xMax] / double($dbu)}]] 1
    }

    set end_straps {}
    foreach end [dict keys $row_ends] {
        lassign $end inward x_end
        foreach net {VSS VDD} first [list $strap_offset [expr {$strap_offset + $half}]] {
            set nearest [expr {$core_west + $first + $strap_pitch * round(($x_end - $core_west - $first) / $strap_pitch)}]
            set inside [expr {$inward * ($nearest - $x_end)}]
            if {$inside < 0} {
                set inside [expr {$inside + $strap_pitch}]
            }
            if {$inside <= $half} {
                continue
            }

            # Just inside the end, or past a grid strap that is too close.
            # pdngen left out an end strap 3.3 um from a grid strap without
            # a message, and kept one 8 um away.
            set centre [expr {$x_end + $inward * ($strap_width / 2.0 + $strap_inset)}]
            foreach other {0 1} {
                set grid_strap [expr {$core_west + $strap_offset + $other * $half
                                      + $strap_pitch * round(($centre - $core_west - $strap_offset - $other * $half) / $strap_pitch)}]
                if {abs($grid_strap - $centre) < $gap} {
                    set centre [expr {$grid_strap + $inward * $gap}]
                }
            }
            # pdngen wants the offset and a strap's width within the core
            set centre [expr {min(max($centre, $core_west + $strap_width), $core_east - $strap_width)}]
            lappend end_straps $net $centre
            add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
                -offset [expr {$centre - $core_west}] -number_of_straps 1 -nets $net
        }
    }
    puts "pdn: [expr {[llength $end_straps] / 2}] straps at row ends: [lmap value $end_straps {expr {[string is double $value] ? [format %.2f $value] : $value}}]"
}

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
