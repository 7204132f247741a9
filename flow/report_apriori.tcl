# ------------------------------------------------------------------
# report_apriori.tcl  a-priori read from the banks to the fetch
# ------------------------------------------------------------------

# Sourced with the design, modes and parasitics loaded. Writes the
# worst path of each segment at the slow corner (setup) and the fast
# corner (hold) to apriori_report.
set banks   {}
set capture {}
set fetch   {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
        lappend banks $cell
    }
}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {\.u_bank_[0-3]\.a_rdata\[} $name]} {
        lappend capture $cell
    } elseif {[regexp {\.u_fetch\.entry_(systematic|extrinsic)\[} $name]} {
        lappend fetch $cell
    }
}
# Bit 15 of each bank is never read on port A, so 60 capture registers
if {[llength $banks] != 4 || [llength $capture] != 60 || [llength $fetch] != 14} {
    error "report_apriori: [llength $banks] banks, [llength $capture] capture and [llength $fetch] fetch registers"
}

set segments [list \
    "bank DOUT to capture registers" $banks $capture \
    "capture registers through the mux" $capture $fetch]

set apriori_summary {}
set stream [open $apriori_report w]
foreach {label from to} $segments {
    foreach {corner delay} {slow max fast min} {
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
