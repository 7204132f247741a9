# ------------------------------------------------------------------
# report_regions.tcl  region densities and macro boxes
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set row_boxes [lmap row [$block getRows] {box_of $row}]

set cells  {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# The unit of an instance: the first level of its name below the
# receive block, as written
proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $::core_path $name] == 0} {
        set name [string range $name [string length $::core_path] end]
    }
    lindex [split $name .] 0
}

lassign $die_box die_x0 die_y0 die_x1 die_y1
set region_boxes {}
set home_region  {}
foreach {name fractions units} $regions {
    lassign $fractions x0 y0 x1 y1
    dict set region_boxes $name [list \
        [expr {round($x0 * $die_x1 * $dbu)}] [expr {round($y0 * $die_y1 * $dbu)}] \
        [expr {round($x1 * $die_x1 * $dbu)}] [expr {round($y1 * $die_y1 * $dbu)}]]
    foreach unit $units {
        dict set home_region $unit $name
    }
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [overlap [box_of $inst] [box_of $inst]]}]
}
foreach inst $macros {
    set macro_area [expr {$macro_area + [overlap [box_of $inst] [box_of $inst]]}]
}
set core  [lmap value $core_box {expr {round($value * $dbu)}}]
set notch [lmap value $notch_box {expr {round($value * $dbu)}}]
set outline_area [expr {[overlap $core $core] - [overlap $core $notch]}]

puts ""
puts [format "Cells %d, cell area %.0f um2, macro area %.0f um2, utilization over the L %.1f%%" \
    [llength $cells] [expr {$cell_area / $area_unit}] [expr {$macro_area / $area_unit}] \
    [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]

# ------------------------------------------------------------------
# Cell density by region
# ------------------------------------------------------------------

set own_total  {}
set own_inside {}
foreach inst $cells {
    set unit [unit_of $inst]
    if {![dict exists $home_region $unit]} {
        continue
    }
    set region   [dict get $home_region $unit]
    set inst_box [box_of $inst]
    dict incr own_total  $region [expr {round([overlap $inst_box $inst_box])}]
    dict incr own_inside $region [expr {round([overlap $inst_box [dict get $region_boxes $region]])}]
}

puts ""
puts [format "%-10s %-24s %10s %10s %10s %8s %8s" \
    Region "Box (um)" "Rows um2" "Cells um2" "Own um2" Density "Own in"]

dict for {name box} $region_boxes {
    set rows   [tcl::mathop::+ 0.0 {*}[lmap row $row_boxes {overlap $row $box}]]
    set placed 0.0
    foreach inst $cells {
        set placed [expr {$placed + [overlap [box_of $inst] $box]}]
    }
    set total  [expr {[dict exists $own_total $name] ? [dict get $own_total $name] : 0}]
    set inside [expr {[dict exists $own_inside $name] ? [dict get $own_inside $name] : 0}]
    puts [format "%-10s %-24s %10.0f %10.0f %10.0f %7.1f%% %7.1f%%" \
        $name [lmap value $box {format %.0f [expr {$value / double($dbu)}]}] \
        [expr {$rows / $area_unit}] [expr {$placed / $area_unit}] [expr {$total / $area_unit}] \
        [expr {$rows > 0 ? 100.0 * $placed / $rows : 0.0}] \
        [expr {$total > 0 ? 100.0 * $inside / $total : 0.0}]]
}

# ------------------------------------------------------------------
# Macro boxes against their regions
# ------------------------------------------------------------------

puts ""
puts [format "%-40s %-6s %-30s %-10s %s" Macro Orient "Box (um)" Region Inside]
foreach inst $macros {
    set name   [string map {\\ {}} [$inst getName]]
    set box    [box_of $inst]
    set region [dict get $home_region [unit_of $inst]]
    set inside [expr {100.0 * [overlap $box [dict get $region_boxes $region]] / [overlap $box $box]}]
    puts [format "%-40s %-6s %-30s %-10s %.0f%%" $name [$inst getOrient] \
        [lmap value $box {format %.1f [expr {$value / double($dbu)}]}] $region $inside]
}
puts ""
