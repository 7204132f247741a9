# ------------------------------------------------------------------
# sram_registers.tcl  SRAM output registers beside their pins
# ------------------------------------------------------------------

# An SRAM read takes 6.84 ns of the 7.84 ns period at the slow corner,
# so the register behind each data output must sit at its pin. Global
# placement can leave such a register across the macro, in the strip
# along the die edge, which leaves the path short by the wire round the
# macro. Each one farther than sram_register_reach from its pin is put
# just outside the macro edge that holds the pin; detailed placement
# then legalizes it.
set sram_register_reach 120.0
set sram_register_gap   2.0

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set reach     [expr {round($sram_register_reach * $dbu)}]
set gap       [expr {round($sram_register_gap * $dbu)}]
set registers 0
set moved     0

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "D"
                || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
                continue
            }
            incr registers
            set master [$register getMaster]
            lassign [$register getLocation] x y
            set center_x [expr {$x + [$master getWidth] / 2}]
            set center_y [expr {$y + [$master getHeight] / 2}]
            if {abs($center_x - $pin_x) + abs($center_y - $pin_y) <= $reach} {
                continue
            }

            # The edge nearest the pin
            set edges [list \
                [expr {abs($pin_y - [$box yMax])}] north \
                [expr {abs($pin_y - [$box yMin])}] south \
                [expr {abs($pin_x - [$box xMax])}] east \
                [expr {abs($pin_x - [$box xMin])}] west]
            set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            switch $edge {
                north {set x [expr {$pin_x - [$master getWidth] / 2}]; set y [expr {[$box yMax] + $gap}]}
                south {set x [expr {$pin_x - [$master getWidth] / 2}]; set y [expr {[$box yMin] - $gap - [$master getHeight]}]}
                east  {set x [expr {[$box xMax] + $gap}]; set y [expr {$pin_y - [$master getHeight] / 2}]}
                west  {set x [expr {[$box xMin] - $gap - [$master getWidth]}]; set y [expr {$pin_y - [$master getHeight] / 2}]}
            }
            $register setLocation $x $y
            incr moved
        }
    }
}

puts "sram_registers: $moved of $registers SRAM output registers moved beside their pins"
