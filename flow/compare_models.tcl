# ------------------------------------------------------------------
# compare_models.tcl  Liberty models against the block's flat timing
# ------------------------------------------------------------------

source flow/settings.tcl

set step        $::env(COMPARE_STEP)
set handoff_dir [file dirname $flow_dir]/handoff
set compare_dir [expr {[info exists ::env(COMPARE_DIR)] ? $::env(COMPARE_DIR) : "[file dirname $flow_dir]/handoff_work/compare"}]
set netlist     $flow_dir/final.v
set func_sdc    $handoff_dir/sdc/func.sdc

if {$step ni {flat model verdict}} {
    puts "FAIL: compare_models: unknown step '$step'"
    exit 1
}
file mkdir $compare_dir

# Model minus flat, in ns. 20 ps is under half of the 50 ps hold
# uncertainty and hold repair margin of the block, so a model error
# this large still leaves the top most of the margin at either check.
set tolerance 0.020

set port_groups {
    smp_*       {smp_*}
    chip_*      {chip_*}
    dec_*       {dec_*}
    ring_in_*   {ring_in_*}
    ring_out_*  {ring_out_*}
    scan_*      {scan_*}
    test_mode   {test_mode}
    resets      {rst_n ring_rst_n}
    clocks      {clk ring_clk}
}

proc port_group {port} {
    foreach {group patterns} $::port_groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return other
}

proc ps {value} {
    if {![string is double -strict $value]} {
        return -
    }
    return [format %+.1f [expr {1000 * $value}]]
}

proc read_text {path {size -1}} {
    set handle [open $path]
    set text [expr {$size < 0 ? [read $handle] : [read $handle $size]}]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# ------------------------------------------------------------------
# Session of one view at one corner
# ------------------------------------------------------------------

if {$step in {flat model}} {
    set corner $::env(COMPARE_CORNER)
    set speed  [lindex [split $corner _] 0]
    set table  $compare_dir/${step}_$corner.txt
    file delete $table

    # Port delays count from the clock edge at the clock port in both
    # views, since the reference registers of the hand-off SDC exist
    # only in the flat netlist. The driving cell is taken from the
    # library of the corner, not the slow one that the SDC names.
    set sdc_text  [read_text $func_sdc]
    set reference [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $sdc_text]]
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\] } $sdc_text {} sdc_text
    regsub -all {(set_driving_cell) -library \S+ } $sdc_text {\1 } sdc_text
    regsub -all -line {^current_design .*$} $sdc_text {} sdc_text
    set compare_sdc $compare_dir/func_${step}_$corner.sdc
    write_text $compare_sdc $sdc_text

    # Ports of the netlist, for the wrapper and the table
    set header [read_text $netlist 65536]
    set declarations [regexp -all -line -inline {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);} $header]

    if {$step eq "flat"} {
        read_liberty [set cell_lib_$speed]
        foreach lib [set sram_libs_$speed] {
            read_liberty $lib
        }
        read_verilog $netlist
        link_design $design
        read_sdc $compare_sdc
        read_spef $handoff_dir/spef/$corner.spef
    } else {
        set model_lib $handoff_dir/lib/${design}_$corner.lib
        if {[info exists ::env(COMPARE_LIB)]} {
            set model_lib $::env(COMPARE_LIB)
        }

        # The block once, every port on a top port of the same name
        set ports {}
        set lines {}
        set connections {}
        foreach {match direction range names} $declarations {
            foreach name [split $names ,] {
                set name [string trim $name]
                lappend ports $name
                lappend lines "    $direction $range $name;"
                lappend connections ".$name\($name\)"
            }
        }
        set wrapper $compare_dir/${design}_wrapper.v
        write_text $wrapper [join [list \
            "module ${design}_wrapper ([join $ports {, }]);" \
            {*}$lines \
            "    $design u_block ([join $connections {, }]);" \
            "endmodule" ""] \n]

        read_liberty [set cell_lib_$speed]
        read_liberty $model_lib
        read_verilog $wrapper
        link_design ${design}_wrapper
        read_sdc $compare_sdc
    }

    # Pins of the model against the ports of the netlist
    set port_names {}
    foreach {match direction range names} $declarations {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
                set increment [expr {$lsb >= $msb ? 1 : -1}]
                for {set bit $msb} {$bit != $lsb + $increment} {incr bit $increment} {
                    lappend port_names "$name\[$bit\]" $direction
                }
            } else {
                lappend port_names $name $direction
            }
        }
    }
    set pins $port_names
    if {$step eq "model"} {
        set pins {}
        foreach pin [get_lib_pins $design/*] {
            lappend pins [get_name $pin] [get_property $pin direction]
        }
    }
    set rows {}
    foreach {name direction} $port_names {
        set state [expr {[dict exists $pins $name] ? "present" : "absent"}]
        lappend rows [format "%-20s %-6s %-5s %12s %-9s %-9s %s" $name $direction pin $state - - -]
    }
    foreach {name direction} $pins {
        if {![dict exists $port_names $name]} {
            lappend rows [format "%-20s %-6s %-5s %12s %-9s %-9s %s" $name $direction pin extra - - -]
        }
    }

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    # One row a port and check: the worst path over every path group
    foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_ports} {
                continue
            }
            foreach {check side} {setup max hold min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                }
                set worst {}
                foreach end $ends {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set launch [get_property $end startpoint_clock]
                        set capture [get_property $end endpoint_clock]
                        set worst [list $slack \
                            [expr {$launch eq "" ? "-" : [get_name $launch]}] \
                            [expr {$capture eq "" ? "-" : [get_name $capture]}] \
                            [expr {[$end is_path_delay] ? "path_delay" : [string map {" " _} [$end check_role]]}]]
                    }
                }
                if {$worst eq ""} {
                    set worst {untimed - - -}
                }
                lappend rows [format "%-20s %-6s %-5s %12s %-9s %-9s %s" $name $direction $check {*}$worst]
            }
        }
    }

    # Clock arrival: the flat reference registers against the model's
    # clock tree paths, both as the middle of early and late
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrival -
        if {$step eq "flat"} {
            foreach option $reference {
                set pins [get_pins -quiet [lindex [regexp -inline {\{([^\}]*)\}} $option] 1]]
                if {![llength $pins]} {
                    continue
                }
                with_output_to_variable text [list report_arrival -digits 4 $pins]
                if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                    set arrival [format %.4f [expr {($early + $late) / 2}]]
                }
            }
        } else {
            with_output_to_variable text [list report_clock_latency -clock $name -include_internal_latency -digits 4]
            # The first total is the rising edge's
            if {[regexp -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text -> early late]} {
                set arrival [format %.4f [expr {($early + $late) / 2}]]
            }
        }
        lappend rows [format "%-20s %-6s %-5s %12s %-9s %-9s %s" $name clock arrival $arrival $name $name -]
    }

    write_text $table "[join $rows \n]\n"
    puts "compare_models: $step $corner, [llength $rows] rows in $table"
}

# ------------------------------------------------------------------
# Verdict over both views and corners
# ------------------------------------------------------------------

if {$step eq "verdict"} {
    set corners {slow_1p08V_125C fast_1p32V_m40C}
    if {[info exists ::env(COMPARE_CORNERS)]} {
        set corners $::env(COMPARE_CORNERS)
    }
    set faults 0

    # Exceptions of the SDC, read by stand-ins for its commands
    interp create -safe reader
    foreach command {get_ports get_clocks get_pins get_cells get_nets} {
        interp alias reader $command {} apply {{kind args} {lmap name [lindex $args end] {list $kind $name}}} \
            [string range $command 4 end-1]
    }
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis} {
        interp alias reader $command {} apply {{command args} {lappend ::exceptions [list $command {*}$args]}} $command
    }
    reader eval {
        proc unknown {args} {}
        proc list {args} {concat {*}$args}
    }
    set exceptions {}
    reader eval [read_text $func_sdc]
    interp delete reader

    # An object list of the SDC reads as pairs such as {port rst_n}
    proc exception_text {exception} {
        set words {}
        foreach word $exception {
            if {[llength [lindex $word 0]] == 2} {
                set word [join [lmap item $word {lindex $item 1}] " "]
            }
            lappend words $word
        }
        return [join $words " "]
    }

    proc ends_of {exception option} {
        set index [lsearch -exact $exception $option]
        if {$index < 0} {
            return {}
        }
        return [lindex $exception [expr {$index + 1}]]
    }

    # Rows of a table: port -> check -> {slack launch capture kind}
    proc read_table {path} {
        set table {}
        foreach line [split [read_text $path] \n] {
            if {[llength $line] == 7} {
                lassign $line port direction check slack launch capture kind
                dict set table $port direction $direction
                dict set table $port $check [list $slack $launch $capture $kind]
            }
        }
        return $table
    }

    foreach corner $corners {
        foreach view {flat model} {
            set path $compare_dir/${view}_$corner.txt
            if {![file exists $path]} {
                puts "FAIL: no $view table at $corner ($path)"
                incr faults
                set tables($view) {}
                continue
            }
            set tables($view) [read_table $path]
        }
        set flat  $tables(flat)
        set model $tables(model)

        # Rows that an exception of the SDC governs
        set excepted {}
        set exception_rows {}
        foreach exception $exceptions {
            set command [lindex $exception 0]
            if {$command eq "set_case_analysis"} {
                continue
            }
            set checks {setup hold}
            if {$command eq "set_max_delay" || ("-setup" in $exception && $command ne "set_min_delay")} {
                set checks setup
            }
            if {$command eq "set_min_delay" || "-hold" in $exception} {
                set checks hold
            }
            set from [ends_of $exception -from]
            set to   [ends_of $exception -to]
            set rows {}
            dict for {port values} $flat {
                set direction [dict get $values direction]
                foreach check $checks {
                    if {![dict exists $values $check]} {
                        continue
                    }
                    lassign [dict get $values $check] slack launch capture
                    # An untimed check takes the clocks of the port's other check
                    set other [expr {$check eq "setup" ? "hold" : "setup"}]
                    if {$launch eq "-" && $capture eq "-" && [dict exists $values $other]} {
                        lassign [dict get $values $other] -> launch capture
                    }
                    set from_ok [expr {![llength $from]}]
                    foreach item $from {
                        lassign $item kind name
                        if {($kind eq "port" && $name eq $port && $direction eq "input") ||
                            ($kind eq "clock" && $name eq $launch)} {
                            set from_ok 1
                        }
                    }
                    set to_ok [expr {![llength $to]}]
                    foreach item $to {
                        lassign $item kind name
                        if {($kind eq "port" && $name eq $port && $direction eq "output") ||
                            ($kind eq "clock" && $name eq $capture)} {
                            set to_ok 1
                        }
                    }
                    if {$from_ok && $to_ok && ([llength $from] || [llength $to])} {
                        lappend rows [list $port $check]
                        dict set excepted $port $check 1
                    }
                }
            }
            lappend exception_rows $exception $rows
        }

        # Differences by port group
        set mismatches {}
        foreach {group patterns} [concat $port_groups {other *}] {
            set summary($group) [list 0 0 {} {} {} {}]
            set excepted_checks($group) 0
        }
        set detail {}
        dict for {port values} [dict merge $flat $model] {
            set group [port_group $port]
            foreach check {pin setup hold arrival} {
                set flat_value  [expr {[dict exists $flat $port $check] ? [lindex [dict get $flat $port $check] 0] : "missing"}]
                set model_value [expr {[dict exists $model $port $check] ? [lindex [dict get $model $port $check] 0] : "missing"}]
                if {$flat_value eq "missing" && $model_value eq "missing"} {
                    continue
                }
                set difference -
                if {[string is double -strict $flat_value] && [string is double -strict $model_value]} {
                    set difference [expr {$model_value - $flat_value}]
                }
                set note ""
                if {$check eq "arrival"} {
                    set note "not judged"
                } elseif {[dict exists $excepted $port $check]} {
                    set note exception
                    incr excepted_checks($group)
                } elseif {$difference eq "-" && $flat_value ne $model_value} {
                    set note mismatch
                    lappend mismatches "$port $check: flat $flat_value, model $model_value"
                }
                lappend detail [format "%-20s %-10s %-7s %12s %12s %10s %s" $port $group $check $flat_value $model_value \
                    [ps $difference] $note]
                if {$difference eq "-" || $note ne ""} {
                    continue
                }
                lassign $summary($group) count over setup_worst setup_port hold_worst hold_port
                incr count
                if {abs($difference) > $tolerance} {
                    incr over
                }
                if {$check eq "setup" && ($setup_worst eq "" || abs($difference) > abs($setup_worst))} {
                    lassign [list $difference $port] setup_worst setup_port
                }
                if {$check eq "hold" && ($hold_worst eq "" || abs($difference) > abs($hold_worst))} {
                    lassign [list $difference $port] hold_worst hold_port
                }
                set summary($group) [list $count $over $setup_worst $setup_port $hold_worst $hold_port]
            }
        }
        write_text $compare_dir/ports_$corner.txt [format "%-20s %-10s %-7s %12s %12s %10s %s\n%s\n" \
            port group check flat model "model-flat" note [join [lsort $detail] \n]]

        puts ""
        puts "Corner $corner: model minus flat slack in ps, positive where the model is optimistic;\
            tolerance [expr {round(1000 * $tolerance)}] ps"
        puts [format "%-12s %6s %9s %10s %-16s %10s %-16s %s" group checks excepted setup "(port)" hold "(port)" result]
        foreach {group patterns} [concat $port_groups {other *}] {
            lassign $summary($group) count over setup_worst setup_port hold_worst hold_port
            if {$group eq "other" && $count == 0} {
                continue
            }
            set result [expr {$over ? "over tolerance" : "within"}]
            if {$count == 0} {
                set result [expr {$excepted_checks($group) ? "exceptions only" : "no timed port path"}]
            }
            puts [format "%-12s %6d %9d %10s %-16s %10s %-16s %s" $group $count $excepted_checks($group) \
                [ps $setup_worst] $setup_port [ps $hold_worst] $hold_port $result]
            if {$over} {
                puts "FAIL: $corner $group: $over of $count checks differ by more than [expr {round(1000 * $tolerance)}] ps\
                    (setup [ps $setup_worst] ps at $setup_port, hold [ps $hold_worst] ps at $hold_port)"
                incr faults
            }
        }
        foreach mismatch $mismatches {
            puts "FAIL: $corner $mismatch"
            incr faults
        }

        foreach clock {clk ring_clk} {
            if {[dict exists $flat $clock arrival] && [dict exists $model $clock arrival]} {
                set flat_arrival  [lindex [dict get $flat $clock arrival] 0]
                set model_arrival [lindex [dict get $model $clock arrival] 0]
                if {[string is double -strict $flat_arrival] && [string is double -strict $model_arrival]} {
                    puts [format "clock %-9s reference register %.3f ns, model tree paths %.3f ns (not judged)" \
                        $clock $flat_arrival $model_arrival]
                }
            }
        }

        # What the model carries of each exception
        foreach {exception rows} $exception_rows {
            set text [exception_text $exception]
            if {![llength $rows]} {
                if {[llength [ends_of $exception -through]] || [lsearch -regexp [concat [ends_of $exception -from] \
                        [ends_of $exception -to]] {^(pin|cell|net) }] >= 0} {
                    puts "EXCEPTION: $corner $text: ends inside the block, not in the model"
                } else {
                    puts "EXCEPTION: $corner $text: no port path under it, not in the model"
                }
                continue
            }
            set worst {}
            foreach row $rows {
                lassign $row port check
                set flat_value  [lindex [dict get $flat $port $check] 0]
                set model_value [expr {[dict exists $model $port $check] ? [lindex [dict get $model $port $check] 0] : "missing"}]
                if {[string is double -strict $flat_value] && [string is double -strict $model_value]} {
                    set difference [expr {$model_value - $flat_value}]
                    if {abs($difference) > $tolerance && ($worst eq "" || abs($difference) > abs([lindex $worst 0]))} {
                        set worst [list $difference "$port $check"]
                    }
                } elseif {$flat_value ne $model_value && $worst eq ""} {
                    set worst [list "$flat_value/$model_value" "$port $check"]
                }
            }
            set ports [lsort -unique [lmap row $rows {lindex $row 0}]]
            if {$worst eq ""} {
                puts "EXCEPTION: $corner $text: carried, the model agrees at [join $ports {, }]"
            } elseif {[string is double -strict [lindex $worst 0]]} {
                puts "EXCEPTION: $corner $text: left out, the model differs by [ps [lindex $worst 0]] ps at [lindex $worst 1]"
            } else {
                puts "EXCEPTION: $corner $text: left out, flat/model [lindex $worst 0] at [lindex $worst 1]"
            }
        }
        foreach exception $exceptions {
            if {[lindex $exception 0] eq "set_case_analysis"} {
                puts "EXCEPTION: $corner [exception_text $exception]: the model is written in this mode only"
            }
        }
    }

    puts ""
    if {$faults} {
        puts "FAIL: $faults faults between the Liberty models and the flat timing, see $compare_dir/ports_*.txt"
        exit 1
    }
    puts "PASS: Liberty models within [expr {round(1000 * $tolerance)}] ps of the flat timing at every port\
        outside the listed exceptions ([join $corners {, }])"
}
