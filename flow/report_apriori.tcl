# ------------------------------------------------------------------
# report_apriori.tcl  a-priori read from the banks to the fetch
# ------------------------------------------------------------------

# Sourced with the design, modes and parasitics loaded. Writes the
# worst path of each segment of each engine at the slow corner (setup)
# and the fast corner (hold) to apriori_report.
set engine_cells {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"
            && [regexp {g_engine\[(\d+)\]} [get_full_name $cell] -> engine]} {
        dict lappend engine_cells "$engine banks" $cell
    }
}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {g_engine\[(\d+)\]} $name -> engine]} {
        continue
    }
    if {[regexp {\.u_bank_[0-3]\.a_rdata\[} $name]} {
        dict lappend engine_cells "$engine capture" $cell
    } elseif {[regexp {\.u_fetch\.entry_(systematic|extrinsic)\[} $name]} {
        dict lappend engine_cells "$engine fetch" $cell
    }
}

set engines [lsort -integer -unique [lmap key [dict keys $engine_cells] {lindex $key 0}]]
if {![llength $engines]} {
    error "report_apriori: no engine banks found"
}

# Bit 15 of each bank is never read on port A, so 60 capture registers
set segments {}
foreach engine $engines {
    foreach {kind count} {banks 4 capture 60 fetch 14} {
        set found [expr {[dict exists $engine_cells "$engine $kind"] ? [llength [dict get $engine_cells "$engine $kind"]] : 0}]
        if {$found != $count} {
            error "report_apriori: engine $engine has $found $kind cells, not $count"
        }
    }
    set prefix [expr {[llength $engines] > 1 ? "g_engine\[$engine\] " : ""}]
    lappend segments \
        "${prefix}bank DOUT to capture registers" [dict get $engine_cells "$engine banks"] \
            [dict get $engine_cells "$engine capture"] \
        "${prefix}capture registers through the mux" [dict get $engine_cells "$engine capture"] \
            [dict get $engine_cells "$engine fetch"]
}

set apriori_summary {}
set stream [open $apriori_report w]
foreach {label from to} $segments {
    foreach {corner delay} $apriori_corners {
        set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner]
        set slack [get_property [lindex $paths 0] slack]
        lappend apriori_summary [format "%-36s %-5s %-5s %8.3f" $label $corner $delay $slack]
        puts $stream [lindex $apriori_summary end]
        with_output_to_variable text {
            report_checks -from $from -to $to -path_delay $delay -corner $corner -format full -digits 3
        }
        puts $stream $text
    }
}
close $stream
puts [join $apriori_summary \n]
