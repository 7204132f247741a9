# ------------------------------------------------------------------
# report_load.tcl  frame load from the buffers to each engine
# ------------------------------------------------------------------

# Sourced with the design and parasitics loaded. The read request runs
# from each engine's load unit through the loader to the buffers, and
# the word comes back
# through the buffers' read registers, the engine's word register and
# its lane registers into the banks and the parity memory. Writes the
# worst setup path of each stage to load_report.
proc cells_matching {pattern} {
    set found {}
    foreach cell [get_cells *] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

set buffers [cells_matching {u_loader\.u_buffer_[01]\.u_macro$}]
set rdata   [cells_matching {u_loader\.u_buffer_[01]\.rdata\[}]
if {[llength $buffers] != 2 || ![llength $rdata]} {
    error "report_load: [llength $buffers] buffers and [llength $rdata] read registers"
}

set loader {}
foreach cell [all_registers -cells] {
    if {[regexp {u_loader\.} [get_full_name $cell]] && [lsearch -exact $buffers $cell] < 0} {
        lappend loader $cell
    }
}

set stages [list "address and enable into the buffers" {} $buffers "buffers to read registers" $buffers $rdata]
set engines [lsort -integer -unique [lmap cell [cells_matching {g_engine\[\d+\]\.u_engine\.u_load\.word\[}] {
    regexp -inline {\d+} [lindex [regexp -inline {g_engine\[\d+\]} [get_full_name $cell]] 0]
}]]
foreach engine $engines {
    set load     [string map {[ \\[ ] \\]} "g_engine\[$engine\]\.u_engine\.u_load\."]
    set request  [cells_matching "${load}rd_(en|addr)"]
    set word     [cells_matching "${load}word\\\["]
    set lanes    [cells_matching "${load}(a_systematic|b_systematic|a_row|b_row|parity_payload|parity_row|parity_high)\\\["]
    set memories [cells_matching "g_engine\\\[$engine\\\]\\.u_engine\\.u_(bank_\[0-3\]|parity)\\.u_macro$"]
    if {![llength $request] || ![llength $word] || ![llength $lanes] || [llength $memories] != 5} {
        error "report_load: engine $engine has [llength $request] request, [llength $word] word,\
            [llength $lanes] lane registers and [llength $memories] memories"
    }
    lappend stages \
        "g_engine\[$engine\] read request to the loader" $request $loader \
        "g_engine\[$engine\] read registers to word" $rdata $word \
        "g_engine\[$engine\] word to lane registers" $word $lanes \
        "g_engine\[$engine\] lane registers to memories" $lanes $memories
}

set load_summary {}
set stream [open $load_report w]
foreach {label from to} $stages {
    set ends {}
    if {[llength $from]} {
        lappend ends -from $from
    }
    if {[llength $to]} {
        lappend ends -to $to
    }
    set paths [find_timing_paths {*}$ends -path_delay max -corner $load_corner]
    if {![llength $paths]} {
        error "report_load: no timed path for $label"
    }
    set path  [lindex $paths 0]
    set start [get_property [get_property $path startpoint] full_name]
    set end   [get_property [get_property $path endpoint] full_name]
    lappend load_summary [format "%-44s %8.3f  %s -> %s" $label [get_property $path slack] $start $end]
    puts $stream [lindex $load_summary end]
    with_output_to_variable text {
        report_checks {*}$ends -path_delay max -corner $load_corner -format full -fields {cap slew fanout} -digits 3
    }
    puts $stream $text
}
close $stream
puts [join $load_summary \n]
