# ------------------------------------------------------------------
# check_floorplan.tcl  layout held to the floorplan and scan targets
# ------------------------------------------------------------------

source flow/settings.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/3_place.def"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc to_dbu {values} {
    lmap value $values {expr {round($value * $::dbu)}}
}

# Boxes and shapes answer xMin themselves, other objects through getBBox
proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

lassign [to_dbu $die_box]   die_x0 die_y0 die_x1 die_y1
lassign [to_dbu $core_box]  core_x0 core_y0 core_x1 core_y1
lassign [to_dbu $notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set notch [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]
set halo  [expr {round($macro_halo * $dbu)}]

# Banks side by side stand the bank gap apart, rounded up to a site
set pair_gap_min [expr {round($bank_gap * $dbu)}]
set pair_gap_max [expr {round(($bank_gap + 0.48) * $dbu)}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------

set outline_area [expr {[overlap [to_dbu $core_box] [to_dbu $core_box]] - [overlap [to_dbu $core_box] $notch]}]
set used_area 0.0
foreach inst [concat $cells $macros] {
    if {![[$inst getMaster] isFiller]} {
        set master [$inst getMaster]
        set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $used_area / $outline_area}]
puts [format "INFO  utilization over the L: %.1f%% (%.0f of %.0f um2, target %.0f%%)" \
    $utilization [expr {$used_area / $dbu / $dbu}] [expr {$outline_area / $dbu / $dbu}] [expr {100 * $utilization_target}]]
if {$outline_frozen && abs($utilization - 100 * $utilization_target) > 100 * $utilization_tolerance} {
    fail [format "utilization %.1f%% is outside %.0f%% +/- %.0f%%" \
        $utilization [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

# ------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------

foreach inst [concat $cells $macros] {
    if {[overlap [box_of $inst] $notch] > 0} {
        fail "instance [plain_name $inst] lies in the notch"
    }
}

foreach row [$block getRows] {
    if {[overlap [box_of $row] $notch] > 0} {
        fail "row [$row getName] runs into the notch"
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlap [box_of $box] $notch] > 0} {
                fail "pin [$bterm getName] lies in the notch"
            }
        }
    }
}

set wire_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            incr wire_shapes
            if {[overlap [box_of $sbox] $notch] > 0} {
                fail "supply wire of [$net getName] on [[$sbox getTechLayer] getName] enters the notch"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            incr wire_shapes
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[overlap [box_of $shape] $notch] > 0} {
                fail "wire of [plain_name $net] enters the notch"
            }
        }
    }
}

# Every routing layer must carry an obstruction over the whole notch.
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlap [box_of $obstruction] $notch] >= [overlap $notch $notch]} {
        dict set covered [[$box getTechLayer] getName] 1
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
        fail "no obstruction covers the notch on [$layer getName]"
    }
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {[overlap [box_of $blockage] $notch] >= [overlap $notch $notch]} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no placement blockage covers the notch"
}

puts "INFO  notch checked against [llength $cells] cells, [llength [$block getBTerms]] pins and $wire_shapes wire shapes"

# ------------------------------------------------------------------
# Pins on their sides
# ------------------------------------------------------------------

set south_x0 [expr {round($die_x1 * [lindex $south_pin_span 0])}]
set south_x1 [expr {round($die_x1 * [lindex $south_pin_span 1])}]
set west_y0 [expr {round($die_y1 * [lindex $west_pin_span 0])}]
set west_y1 [expr {round($die_y1 * [lindex $west_pin_span 1])}]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "pin $name is not placed"
        continue
    }
    lassign [box_of [lindex $bpins 0]] x0 y0 x1 y1
    set x_center [expr {($x0 + $x1) / 2}]
    set y_center [expr {($y0 + $y1) / 2}]
    if {[regexp {^smp_} $name]} {
        set side_ok [expr {$y1 == $notch_y0 - round($pin_setback * $dbu) && $x0 >= $notch_x0 && $x1 <= $notch_x1}]
        set side "on the notch's south-facing edge"
    } elseif {[regexp {^(chip_|dec_)} $name]} {
        set side_ok [expr {$x0 == $die_x0 && $y_center >= $west_y0 && $y_center <= $west_y1}]
        set side "on the west edge at mid-height"
    } elseif {[regexp {^(ring_|scan_|test_mode$|clk$|rst_n$)} $name]} {
        set side_ok [expr {$y0 == $die_y0 && $x_center >= $south_x0 && $x_center <= $south_x1}]
        set side "on the south edge below the loader"
    } else {
        set side_ok 0
        set side "in a pin group"
    }
    if {!$side_ok} {
        fail "pin $name is not $side"
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The edge that carries a master's signal pins, in its own frame
proc pin_edge {master} {
    set low  0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] < [$master getHeight] / 2} {
                    incr low
                } else {
                    incr high
                }
            }
        }
    }
    expr {$high == 0 ? "bottom" : ($low == 0 ? "top" : "mixed")}
}

foreach inst $macros {
    set name   [plain_name $inst]
    set orient [$inst getOrient]
    lassign [box_of $inst] x0 y0 x1 y1

    if {$orient ni {R0 MX MY R180}} {
        fail "macro $name is turned to $orient"
        continue
    }

    set edge [pin_edge [$inst getMaster]]
    if {$edge eq "mixed"} {
        fail "macro $name has signal pins on more than one edge"
        continue
    }
    set flipped [expr {$orient in {MX R180}}]
    if {($edge eq "bottom") != $flipped} {
        set front [list $x0 [expr {$y0 - $halo}] $x1 $y0]
        set facing south
    } else {
        set front [list $x0 $y1 $x1 [expr {$y1 + $halo}]]
        set facing north
    }
    lassign $front front_x0 front_y0 front_x1 front_y1
    if {$front_y0 < $core_y0 || $front_y1 > $core_y1 || [overlap $front $notch] > 0} {
        fail "macro $name faces $facing onto the core edge or the notch"
    }

    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [box_of $other]
        if {[overlap $front $other_box] > 0} {
            fail "macro $name faces $facing onto [plain_name $other]"
        }
        lassign $other_box ox0 oy0 ox1 oy1
        set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
        set side_by_side [expr {$oy0 == $y0 && $oy1 == $y1 && $gap >= $pair_gap_min && $gap < $pair_gap_max}]
        if {$gap < $halo && !$side_by_side && [string compare $name [plain_name $other]] < 0} {
            fail "macros $name and [plain_name $other] stand [expr {$gap / double($dbu)}] um apart"
        }
    }

    # The notch counts as an edge where the macro lies beside it.
    set east_edge  [expr {$y1 > $notch_y0 ? $notch_x0 : $core_x1}]
    set north_edge [expr {$x1 > $notch_x0 ? $notch_y0 : $core_y1}]
    foreach {edge_gap edge_name} [list [expr {$x0 - $core_x0}] west [expr {$east_edge - $x1}] east \
                                       [expr {$y0 - $core_y0}] south [expr {$north_edge - $y1}] north] {
        if {$edge_gap != 0 && $edge_gap < $halo} {
            fail "macro $name stands [expr {$edge_gap / double($dbu)}] um from the $edge_name core edge"
        }
    }
}

puts "INFO  [llength $macros] macros checked"

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

set scan_flops {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master_name]} {
        fail "flop [plain_name $inst] is a plain $master_name"
    } elseif {[regexp {^sg13g2_sdf} $master_name]} {
        lappend scan_flops $inst
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL"} {
            fail "scan flop [plain_name $inst] has no scan enable"
        }
    }
}
puts "INFO  [llength $scan_flops] scan flops"
if {[llength $scan_flops] == 0} {
    fail "no scan flop found"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

set scan_chains     16
set length_spread   4

# Clock port behind a net, through the tree's buffers and the gates
proc clock_source {net} {
    global clock_of_net
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
        return $clock_of_net($name)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    set driver [$net getFirstOutput]
    if {$source eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set source [clock_source [$iterm getNet]]
                break
            }
        }
    }
    set clock_of_net($name) $source
    return $source
}

# Scan elements that a net reaches through buffers, delay cells and
# inverters, each with the number of inversions on the way
proc scan_loads {net} {
    set found   {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[} [$bterm getName]]} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_sdf} $master] && $pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                lappend found [list latch $inst $inversions]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $inversions]
                }
            } elseif {[regexp {^sg13g2_inv} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$inversions + 1}]]
                }
            }
        }
    }
    return $found
}

proc first_stage {inst} {
    regexp {\.stage_1(\$|\[|$)} [plain_name $inst]
}

set on_chain   {}
set lengths    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        fail "port scan_in\[$chain\] is missing"
        continue
    }
    set net         [$scan_in getNet]
    set length      0
    set last_clock  ""
    set last_flop   ""
    set last_name   "its input"
    set after_latch 0
    set ended       0
    while {!$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain has [llength $loads] scan loads after $last_name"
            break
        }
        lassign [lindex $loads 0] kind object inversions
        if {$inversions % 2} {
            fail "chain $chain inverts after $last_name"
        }
        switch $kind {
            port {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on [$object getName]"
                }
                if {$last_flop ne "" && [first_stage $last_flop]} {
                    fail "chain $chain ends on the first stage [plain_name $last_flop]"
                }
                set ended 1
            }
            latch {
                if {$last_flop ne "" && [first_stage $last_flop]} {
                    fail "lockup latch [plain_name $object] follows the first stage [plain_name $last_flop]"
                }
                set after_latch 1
                set last_name   [plain_name $object]
                set net [[$object findITerm Q] getNet]
            }
            flop {
                if {[dict exists $on_chain $object]} {
                    fail "flop [plain_name $object] is on chain $chain and on chain [dict get $on_chain $object]"
                    break
                }
                dict set on_chain $object $chain
                set clock [clock_source [[$object findITerm CLK] getNet]]
                if {$last_clock ne "" && $clock ne $last_clock && !$after_latch} {
                    fail "chain $chain passes from $last_clock to $clock at [plain_name $object] without a lockup latch"
                }
                set last_clock  $clock
                set last_flop   $object
                set last_name   [plain_name $object]
                set after_latch 0
                incr length
                set net [[$object findITerm Q] getNet]
            }
        }
        if {$net eq "NULL"} {
            fail "chain $chain stops at an unconnected output"
            break
        }
    }
    lappend lengths $length
}

set scan_lengths [lsort -integer $lengths]
puts "INFO  [llength $lengths] scan chains, lengths [lindex $scan_lengths 0] to [lindex $scan_lengths end]"
if {[llength $lengths] != $scan_chains} {
    fail "[llength $lengths] scan chains traced, not $scan_chains"
}
if {[llength $lengths] > 0 && [lindex $scan_lengths end] - [lindex $scan_lengths 0] > $length_spread} {
    fail "scan chain lengths spread from [lindex $scan_lengths 0] to [lindex $scan_lengths end]"
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missing > 0} {
    fail "$missing scan flops are on no chain"
}

# ------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------

set lowest  [[$tech findLayer Metal1] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
foreach layer_name [concat [split $signal_layers -] $pin_layer_vertical $pin_layer_horizontal] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        fail "signal layer $layer_name is outside Metal1 to Metal5"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: $def_file passes"
exit 0
