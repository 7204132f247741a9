# ------------------------------------------------------------------
# report_loops.tcl  state-metric loop paths at the slow corner
# ------------------------------------------------------------------

source flow/settings.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set def_file $flow_dir/3_place.def
if {[file exists $flow_dir/final.def]} {
    set def_file $flow_dir/final.def
}
if {[info exists ::env(LOOPS_DEF)]} {
    set def_file $::env(LOOPS_DEF)
}
set sdc_file $mode_sdc(func)
if {[info exists ::env(LOOPS_SDC)]} {
    set sdc_file $::env(LOOPS_SDC)
}
set report_file $flow_dir/loops.rpt
if {[info exists ::env(LOOPS_REPORT)]} {
    set report_file $::env(LOOPS_REPORT)
}

foreach input [list $def_file $sdc_file] {
    if {![file readable $input]} {
        puts "FAIL: cannot read $input"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}

read_def $def_file

# Every path exception is recorded as the SDC is read, so that each
# can be held against the loop registers below.
set sdc_exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename $command {}
    proc $command {args} "lappend ::sdc_exceptions \[list $command \$args\]; ::sta::$command {*}\$args"
}

# A clock net with wires means the tree is built and routed, so the
# clocks are propagated and the port budgets count from the tree.
set clock_net [[ord::get_db_block] findNet clk]
set routed [expr {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"}]
set clock_tree_built $routed

read_sdc $sdc_file
source $rc_script

# ------------------------------------------------------------------
# Clocks and parasitics
# ------------------------------------------------------------------

set clock_mode "ideal"
if {$routed} {
    set_propagated_clock [all_clocks]
    set clock_mode "propagated"
}

set spef_files {}
if {[info exists ::env(LOOPS_SPEF)]} {
    set spef_files [list $::env(LOOPS_SPEF)]
} elseif {$routed} {
    set spef_files [glob -nocomplain [file dirname $flow_dir]/signoff/full/parasitics/*slow*.spef \
                                     [file dirname $flow_dir]/signoff/full/*/parasitics/*slow*.spef]
}
if {[llength $spef_files] > 1} {
    puts "FAIL: more than one slow-corner SPEF: $spef_files"
    exit 1
}

# Cell names hold dots, so a SPEF whose divider is not '/' would split
# them into hierarchy and leave the nets unannotated.
if {[llength $spef_files]} {
    set spef_file [lindex $spef_files 0]
    set stream [open $spef_file]
    set divider ""
    while {[gets $stream line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S+)} $line -> divider
    }
    close $stream
    if {$divider ne "/"} {
        puts "FAIL: $spef_file has divider '$divider', not '/'"
        exit 1
    }
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ------------------------------------------------------------------
# State-metric registers
# ------------------------------------------------------------------

set units {forward backward acquisition}
set metric_bits [expr {16 * 11}]

set prefix  [string map {. \\.} $core_path]
set engines {}
foreach cell [get_cells "${core_path}g_engine*"] {
    if {[regexp "^${prefix}g_engine\\\[(\\d+)\\\]" [get_full_name $cell] -> engine]} {
        dict set engines $engine 1
    }
}
set engines [lsort -integer [dict keys $engines]]
if {![llength $engines]} {
    puts "FAIL: no engine instance g_engine\[N\] in $def_file"
    exit 1
}

set registers {}
set bits {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp "^${prefix}g_engine\\\[(\\d+)\\\]\\.u_engine\\.u_siso\\.u_(\\w+)\\.metrics\\\[(\\d+)\\\]" $name -> engine unit bit]
            && $unit in $units} {
        dict lappend registers "$engine $unit" $cell
        dict set bits "$engine $unit" $bit 1
    }
}

# ------------------------------------------------------------------
# Exceptions that admit a loop path
# ------------------------------------------------------------------

# An exception reaches a loop path when its -from and its -to each
# admit one: left out, or naming a loop register, one of its pins or
# the clock of the loop registers. A -through is not traced, so such
# an exception counts as reaching whatever it passes through.
set loop_cells {}
set loop_clocks {}
dict for {key cells} $registers {
    foreach cell $cells {
        dict set loop_cells [get_full_name $cell] 1
        foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
            foreach clock [get_property $clock_pin clocks] {
                dict set loop_clocks [get_name $clock] 1
            }
        }
    }
}

proc admits_loop {objects} {
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock {
                set hit [dict exists $::loop_clocks [get_name $object]]
            }
            Instance {
                set hit [dict exists $::loop_cells [get_full_name $object]]
            }
            Pin {
                set hit [dict exists $::loop_cells [get_full_name [$object instance]]]
            }
            default {
                set hit 0
            }
        }
        if {$hit} {
            return 1
        }
    }
    return 0
}

proc object_names {objects} {
    lmap object $objects {
        expr {[sta::object_type $object] in {Clock Port} ? [get_name $object] : [get_full_name $object]}
    }
}

set exception_lines {}
set loop_exceptions 0
foreach exception $sdc_exceptions {
    lassign $exception command arguments
    set sides [dict create from {} to {} through {}]
    set text $command
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge side]} {
            set objects [lindex $arguments [incr index]]
            dict lappend sides $side {*}$objects
            append text " $word {[join [object_names $objects]]}"
        } else {
            append text " $word"
        }
    }
    set reaches [expr {([dict get $sides from] eq "" || [admits_loop [dict get $sides from]])
                       && ([dict get $sides to] eq "" || [admits_loop [dict get $sides to]])}]
    if {$reaches} {
        incr loop_exceptions
        fail "exception reaches the loop registers: $text"
    }
    lappend exception_lines [format "%-10s %s" [expr {$reaches ? "REACHES" : "clear"}] $text]
}

# ------------------------------------------------------------------
# Worst loop path per endpoint
# ------------------------------------------------------------------

set endpoint_lines [list [format "%-62s %-62s %9s %9s  %s" Endpoint Startpoint "Slack ns" "Req ns" Note]]

set summary {}
set worst_paths {}
foreach engine $engines {
    foreach unit $units {
        set key "$engine $unit"
        set label "g_engine\[$engine\] $unit"
        set cells {}
        if {[dict exists $registers $key]} {
            set cells [dict get $registers $key]
        }
        set bit_count 0
        if {[dict exists $bits $key]} {
            set bit_count [dict size [dict get $bits $key]]
        }
        if {[llength $cells] != $metric_bits || $bit_count != $metric_bits} {
            fail "$label has [llength $cells] metric registers on $bit_count bits, not $metric_bits"
        }
        if {![llength $cells]} {
            dict set summary $key [list 0 "-" 0 0]
            continue
        }

        set data_pins [get_pins -of_objects $cells -filter "name == D"]
        if {[llength $data_pins] != [llength $cells]} {
            fail "$label has [llength $data_pins] D pins on [llength $cells] registers"
        }

        set ends [find_timing_paths -from $cells -to $data_pins -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint]

        set found {}
        set negative 0
        set problems {}
        set worst_slack "-"
        set worst_path {}
        foreach end $ends {
            set end_pin [get_property $end endpoint]
            set start_pin [get_property $end startpoint]
            set endpoint [get_full_name [$end_pin instance]]
            set startpoint [get_full_name [$start_pin instance]]
            dict set found $endpoint 1

            # Whole periods from launch to capture: the required time with
            # the setup time and the capture clock latency taken back,
            # rounded, so that uncertainty and pessimism removal drop out.
            set slack [get_property $end slack]
            set required [expr {[$end data_required_time] * 1e9}]
            set period [expr {[[$end target_clk] period] * 1e9}]
            set capture [expr {$required + ([$end margin] - [$end target_clk_delay]) * 1e9}]
            set cycles [expr {round($capture / $period)}]

            set note ""
            if {[$end is_path_delay] || ![$end is_check]} {
                set note "under a path delay exception"
            } elseif {$cycles != 1} {
                set note "captured after $cycles periods"
            }
            if {$note ne ""} {
                dict lappend problems $note $endpoint
            }
            if {$slack < 0.0} {
                incr negative
            }
            if {$worst_slack eq "-" || $slack < $worst_slack} {
                set worst_slack $slack
                set worst_path [list $start_pin $end_pin]
            }
            lappend endpoint_lines [string trimright [format "%-62s %-62s %9.3f %9.3f  %s" \
                                        $endpoint $startpoint $slack $required $note]]
        }

        # A register that no loop path reaches is looked up once more
        # with unconstrained paths, which tells a false path from a
        # missing connection.
        foreach cell $cells {
            set name [get_full_name $cell]
            if {[dict exists $found $name]} {
                continue
            }
            set data_pin [get_pins -of_objects $cell -filter "name == D"]
            set open_ends [find_timing_paths -to $data_pin -path_delay max -unconstrained]
            if {[llength $open_ends] && [[lindex $open_ends 0] is_unconstrained]} {
                set note "unconstrained by a false path or disabled arc"
            } else {
                set note "with no loop path"
            }
            dict lappend problems $note $name
            lappend endpoint_lines [format "%-62s %-62s %9s %9s  %s" $name - - - $note]
        }

        set exceptions 0
        dict for {note names} $problems {
            fail "$label has [llength $names] loop endpoints $note, first [lindex $names 0]"
            if {$note ne "with no loop path"} {
                incr exceptions [llength $names]
            }
        }
        if {$negative} {
            fail "$label has $negative loop endpoints with negative slack"
        }

        dict set summary $key [list [dict size $found] $worst_slack $negative $exceptions]
        if {[llength $worst_path]} {
            lappend worst_paths $worst_path
        }
    }
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set summary_lines [list \
    "State-metric loops of [file tail $def_file] at the slow corner" \
    "Constraints  $sdc_file" \
    "Clocks       $clock_mode" \
    "Parasitics   $parasitics" \
    "Loop clocks  [join [dict keys $loop_clocks]]" \
    "Exceptions   [llength $sdc_exceptions] in the SDC, $loop_exceptions reaching a loop path" \
    "" \
    [format "%-26s %10s %14s %9s %11s" Unit Endpoints "Worst slack" Negative Exceptions]]
foreach engine $engines {
    foreach unit $units {
        lassign [dict get $summary "$engine $unit"] count worst negative exceptions
        if {$worst ne "-"} {
            set worst [format %.3f $worst]
        }
        lappend summary_lines [format "%-26s %10d %14s %9d %11d" "g_engine\[$engine\] $unit" \
                                   $count $worst $negative $exceptions]
    }
}

puts ""
puts [join $summary_lines \n]
puts "Endpoints and worst paths: $report_file"

# ------------------------------------------------------------------
# Report file
# ------------------------------------------------------------------

set report [open $report_file w]
puts $report [join $summary_lines \n]
puts $report ""
puts $report "Path exceptions of the SDC"
puts $report [join $exception_lines \n]
puts $report ""
puts $report [join $endpoint_lines \n]
puts $report ""
close $report

# Worst path of each unit, then the five worst loop paths of all
foreach path $worst_paths {
    lassign $path start_pin end_pin
    report_checks -from $start_pin -to $end_pin -path_delay max -format full -digits 3 >> $report_file
}

set all_cells {}
dict for {key cells} $registers {
    lappend all_cells {*}$cells
}
if {[llength $all_cells]} {
    set stream [open $report_file a]
    puts $stream "\nFive worst loop paths\n"
    close $stream
    report_checks -from $all_cells -to [get_pins -of_objects $all_cells -filter "name == D"] -path_delay max \
        -group_path_count 5 -endpoint_path_count 1 -format full -digits 3 >> $report_file
}

if {$failures} {
    puts "FAIL: report_loops, $failures failed checks"
    exit 1
}
puts "PASS: report_loops, [expr {[llength $engines] * [llength $units] * $metric_bits}] loop endpoints,\
      single-cycle, no negative slack, none of [llength $sdc_exceptions] exceptions reaching a loop path"
