# ------------------------------------------------------------------
# eco.tcl  post-route repair on extracted parasitics
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl
source flow/extracted.tcl

read_db $flow_dir/5_route.odb

source flow/modes.tcl
source $rc_script
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set scenes {slow fast shift_slow shift_fast capture_slow capture_fast}

# Worst setup and hold slack of every scene, and the limit violations
proc timing_summary {} {
    global scenes
    set lines {}
    foreach scene $scenes {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {report_checks -path_delay $delay -corner $scene -format slack_only -digits 3}
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> value] && ($worst eq "" || $value < $worst)} {
                    set worst $value
                }
            }
            lappend lines [format "%-8s %-14s %8s" $check $scene $worst]
        }
    }
    foreach {limit option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
        lappend lines [format "%-8s %-14s %8d" $limit violations [sta::max_${limit}_violation_count]]
    }
    return $lines
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

# ------------------------------------------------------------------
# Extracted timing of the routed layout
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/5_2_eco.spef
read_extracted $flow_dir/5_2_eco.spef
set before [timing_summary]
set masters_before [cell_masters]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup is repaired to the margin by which the routed layout's own
# extraction has read slack above sign-off's. Hold keeps the flow's
# margin and the SRAM window of modes.tcl.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on the SRAM enables and addresses can leave a long last
# wire to the macro pin, so the slew repair runs again after them.
repair_design -slew_margin $slew_margin

# A macro input that the repair still leaves over its slew limit, behind a
# driver with no stronger size, gets a buffer beside the pin.
with_output_to_variable limits_text {report_check_types -max_slew -violators}
set slew_fix_buffer sg13g2_buf_4
set slew_fixes 0
foreach line [split $limits_text \n] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set micron [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $slew_fix_buffer -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name slew_fix_$slew_fixes -net_name slew_fix_net_$slew_fixes
    incr slew_fixes
}
puts "eco: $slew_fixes macro pins buffered for slew"

# The timer propagates a tie cell's constant and gives its net no slew,
# while sign-off times the net from its driver, so long tied nets left BIST
# inputs of an SRAM over their slew limit (0.630 and 0.608 ns against
# 0.595 ns). A buffer or inverter that drives a macro input on a constant
# net with more wire than tie_wire_limit takes its strongest size. A buffer
# placed at such a pin was legalized 290 um away, outside the macro's halo,
# so the driver is sized in place instead.
set tie_wire_limit 0.06
set tie_fixes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {[sta::pin_sim_logic_value [get_pins $pin_name]] ni {0 1}} {
            continue
        }
        with_output_to_variable net_text {report_net -digits 4 [$net getName]}
        if {![regexp {Wire capacitance: ([0-9.]+)} $net_text -> wire] || $wire <= $tie_wire_limit} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set driver_inst [$driver getInst]
            set driver_master [[$driver_inst getMaster] getName]
            if {![regexp {^(sg13g2_(buf|inv))_[0-9]+$} $driver_master -> family]} {
                error "eco: $pin_name is tied over $wire pF by $driver_master, which has no stronger size"
            }
            if {$driver_master ne "${family}_16"} {
                replace_cell [get_cells [$driver_inst getName]] [get_lib_cells ${family}_16]
                lappend tie_fixes [$driver_inst getName]
            }
        }
    }
}
puts "eco: [llength $tie_fixes] drivers of tied macro pins sized up: $tie_fixes"

set masters_after [cell_masters]
set added {}
set removed {}
set resized {}
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        lappend added $name
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized $name
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        lappend removed $name
    }
}
set changed [expr {[llength $added] + [llength $resized]}]

# A removed buffer would join two routed nets, which the stage below
# does not route again.
if {[llength $removed]} {
    error "eco: repair removed [llength $removed] cells, first [lindex $removed 0]"
}

# ------------------------------------------------------------------
# Legalization and incremental routing
# ------------------------------------------------------------------

# Only new and resized cells move. The nets on their pins lose their
# wires and are routed again, with everything else kept.
if {$changed} {
    set moving {}
    foreach name [concat $added $resized] {
        dict set moving $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach name [dict keys $moving] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement

    detailed_route -output_drc $flow_dir/5_2_eco_drc.rpt -verbose 1
    check_antennas -report_file $flow_dir/5_2_eco_antenna.rpt

    extract_parasitics -ext_model_file $rcx_rules
    write_spef $flow_dir/5_2_eco.spef
    read_extracted $flow_dir/5_2_eco.spef
    set after [timing_summary]
} else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    set after $before
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $flow_dir/5_2_eco.rpt w]
puts $report "Post-route repair on extracted parasitics"
puts $report ""
puts $report [format "%-23s %8s %8s" Check Before After]
foreach line_before $before line_after $after {
    puts $report [format "%-23s %8s %8s" [string range $line_before 0 22] [lindex $line_before end] [lindex $line_after end]]
}
puts $report ""
puts $report [format "%-23s %8d" "cells added" [llength $added]]
puts $report [format "%-23s %8d" "cells removed" [llength $removed]]
puts $report [format "%-23s %8d" "cells resized" [llength $resized]]
if {$changed} {
    puts $report [format "%-23s %8d" "nets routed again" [dict size $touched]]
}
if {!$changed} {
    puts $report "No change: every check met its margin, so the routed database passes on unchanged."
}
foreach name [lsort [concat $added $resized]] {
    puts $report "  [dict get $masters_after $name]  $name"
}
close $report
puts [read [open $flow_dir/5_2_eco.rpt]]

write_db $flow_dir/5_2_eco.odb
