# ------------------------------------------------------------------
# ir_crossings.tcl  static drop fed at the chip's TopMetal2 crossings
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $flow_dir/6_final.odb

source flow/modes.tcl
source $rc_script
read_spef $flow_dir/6_final.spef

# Cell power is the timer's, at its default activity, which gives about
# twice the power of the workload run

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set top      [[ord::get_db_tech] findLayer TopMetal1]
set pitch    $::env(IR_PITCH)
set volts    1.08
set work_dir $flow_dir/ir_crossings
file mkdir $work_dir

# ------------------------------------------------------------------
# Sources where TopMetal2 straps cross the TopMetal1 pins
# ------------------------------------------------------------------

# The chip's horizontal TopMetal2 straps alternate VDD and VSS, each
# net at the pitch given, and feed a strap where they cross it.
proc crossing_sources {net_name offset file_name} {
    global block dbu top pitch volts
    set net [$block findNet $net_name]
    set volts_here [expr {$net_name eq "VDD" ? $volts : 0.0}]
    set lines {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {[$box getDX] / double($dbu)}]
            set y0 [expr {[$box yMin] / double($dbu)}]
            set y1 [expr {[$box yMax] / double($dbu)}]
            for {set y $offset} {$y <= $y1} {set y [expr {$y + $pitch}]} {
                if {$y >= $y0 + $width / 2 && $y <= $y1 - $width / 2} {
                    lappend lines [format "%.3f, %.3f, %.2f, %.3f" $x $y $width $volts_here]
                }
            }
        }
    }
    set stream [open $file_name w]
    puts $stream [join $lines \n]
    close $stream
    return [llength $lines]
}

set results {}
foreach {net_name offset} [list VDD [expr {$pitch / 4.0}] VSS [expr {3 * $pitch / 4.0}]] {
    set sources [crossing_sources $net_name $offset $work_dir/${net_name}_sources.csv]

    # Fed at every pin, then at the crossings alone
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}] -corner slow
    with_output_to_variable pins_text {analyze_power_grid -net $net_name -corner slow -fed_at_ports}
    with_output_to_variable cross_text {
        analyze_power_grid -net $net_name -corner slow -vsrc $work_dir/${net_name}_sources.csv \
            -voltage_file $work_dir/${net_name}_voltage.csv
    }
    puts $pins_text
    puts $cross_text
    lappend results $net_name $sources $pins_text $cross_text
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

proc worst_drop {text} {
    if {![regexp -line {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
        return ""
    }
    return $drop
}

set failures 0
set lines [list "Static drop at the slow corner, $volts V, TopMetal2 pitch $pitch um per net" \
               [format "%-5s %8s %16s %16s" Net Sources "Fed at pins" "Fed at crossings"]]
foreach {net_name sources pins_text cross_text} $results {
    set at_pins  [worst_drop $pins_text]
    set at_cross [worst_drop $cross_text]
    if {$at_pins eq "" || $at_cross eq "" || $sources == 0} {
        puts "FAIL: ir_crossings: no drop read for $net_name"
        incr failures
        continue
    }
    lappend lines [format "%-5s %8d %13.3f mV %13.3f mV  (%.3f%% and %.3f%%)" $net_name $sources \
                       [expr {$at_pins * 1e3}] [expr {$at_cross * 1e3}] \
                       [expr {100 * $at_pins / $volts}] [expr {100 * $at_cross / $volts}]]
}
set stream [open $work_dir/summary.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {$failures} {
    exit 1
}
