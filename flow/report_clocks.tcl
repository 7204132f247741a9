# ------------------------------------------------------------------
# report_clocks.tcl  clock skew and insertion delay at one corner
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set db_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$flow_dir/4_cts.odb"}]
set corner  [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set stage   [file rootname [file tail $db_file]]
set report_file $flow_dir/clocks_${stage}_$corner.rpt

if {$corner ni {slow fast}} {
    puts "report_clocks: unknown corner '$corner'"
    exit 1
}
if {![file readable $db_file]} {
    puts "report_clocks: cannot read $db_file"
    exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

read_liberty [set cell_lib_$corner]
foreach lib [set sram_libs_$corner] {
    read_liberty $lib
}

if {[catch {read_db $db_file} message]} {
    puts "report_clocks: cannot read $db_file: $message"
    exit 1
}

set ::clock_tree_built 1
read_sdc $mode_sdc(func)
set_propagated_clock [all_clocks]
source $rc_script

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $flow_dir/clocks_$stage.spef
    read_spef $flow_dir/clocks_$stage.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Arrival at every register and macro clock pin
# ------------------------------------------------------------------

# The insertion delay of a pin is the middle of its early and late
# rising arrival, as the port budgets count it.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_cells}]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            dict lappend arrivals $clock [list [get_full_name $pin] $is_macro [expr {($early + $late) / 2.0}]]
        }
    }
}

if {[dict size $arrivals] == 0} {
    puts "report_clocks: no clock reaches a register in $db_file"
    exit 1
}

proc spread {entries} {
    set values [lmap entry $entries {lindex $entry 2}]
    list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set lines {}
lappend lines "Clock insertion delay and skew, $stage, [expr {$routed ? {extracted} : {estimated}}] wires, $corner corner (ns)"
lappend lines ""
lappend lines [format "%-10s %-10s %7s %8s %8s %8s %8s" Clock Sinks Count Min Mean Max Skew]
dict for {clock entries} $arrivals {
    set registers [lsearch -all -inline -index 1 $entries 0]
    set macros    [lsearch -all -inline -index 1 $entries 1]
    foreach {group members} [list registers $registers macros $macros all $entries] {
        if {[llength $members] == 0} {
            continue
        }
        lassign [spread $members] count low mean high
        lappend lines [format "%-10s %-10s %7d %8.3f %8.3f %8.3f %8.3f" $clock $group $count $low $mean $high [expr {$high - $low}]]
    }
    dict set register_mean $clock [lindex [spread $registers] 2]
}

lappend lines ""
lappend lines [format "%-50s %-10s %8s %8s" "Macro clock pin" Clock Delay "To mean"]
dict for {clock entries} $arrivals {
    foreach entry [lsearch -all -inline -index 1 $entries 1] {
        lassign $entry name is_macro delay
        lappend lines [format "%-50s %-10s %8.3f %+8.3f" $name $clock $delay [expr {$delay - [dict get $register_mean $clock]}]]
    }
}

# The clock pins of the clock gates, against which the enable paths
# into the gates are timed.
lappend lines ""
lappend lines [format "%-50s %-10s %8s %8s" "Clock gate clock pin" Clock Delay "To mean"]
set gate_pins 0
foreach cell [get_cells -hierarchical *] {
    if {![regexp {gcp} [get_property $cell ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 4 $pin}
        foreach line [split $text \n] {
            if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                set delay [expr {($early + $late) / 2.0}]
                incr gate_pins
                lappend lines [format "%-50s %-10s %8.3f %+8.3f" [get_full_name $pin] $clock $delay \
                    [expr {$delay - [dict get $register_mean $clock]}]]
            }
        }
    }
}
if {$gate_pins == 0} {
    puts "report_clocks: no clock reaches a clock gate in $db_file"
    exit 1
}

# ------------------------------------------------------------------
# Tree depth
# ------------------------------------------------------------------

# Levels of buffers, inverters and clock gates from the clock port to
# each register and macro clock pin, with the levels above and below
# the last clock gate on the way, and the tree cells that drive a
# single pin.
proc mean_of {values} {
    expr {[llength $values] ? double([tcl::mathop::+ 0 {*}$values]) / [llength $values] : 0.0}
}

proc is_sink {master} {
    expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|dlh|sdfb)} [$master getName]]}
}

lappend lines ""
lappend lines [format "%-10s %7s %6s %6s %6s %7s %12s %12s %10s" Clock Sinks Min Mean Max Gated "Above gate" "Below gate" "One-pin"]
foreach clock [lsort [dict keys $arrivals]] {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set depths {}
    set above {}
    set below {}
    set tree_cells 0
    set one_pin 0
    set visited {}
    set queue [list [list $port_net 0 -1]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth gate_depth
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $loads {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[is_sink $master]} {
                lappend depths $depth
                if {$gate_depth >= 0} {
                    lappend above $gate_depth
                    lappend below [expr {$depth - $gate_depth}]
                }
                continue
            }
            if {[dict exists $visited [$inst getName]]} {
                continue
            }
            dict set visited [$inst getName] 1
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                continue
            }
            incr tree_cells
            set out_net [$output getNet]
            if {[llength [lmap term [$out_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 1} {
                incr one_pin
            }
            set next_gate [expr {[regexp {gcp} [$master getName]] ? $depth + 1 : $gate_depth}]
            lappend queue [list $out_net [expr {$depth + 1}] $next_gate]
        }
    }
    lappend lines [format "%-10s %7d %6d %6.1f %6d %7d %12s %12s %10s" $clock [llength $depths] \
        [tcl::mathfunc::min {*}$depths] [mean_of $depths] [tcl::mathfunc::max {*}$depths] [llength $above] \
        [expr {[llength $above] ? [format "%.1f" [mean_of $above]] : "-"}] \
        [expr {[llength $below] ? [format "%.1f" [mean_of $below]] : "-"}] "$one_pin of $tree_cells"]
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
