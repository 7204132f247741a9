# ------------------------------------------------------------------
# report_path.tcl  one path on the final layout at both corners
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $flow_dir/6_final.odb
source flow/modes.tcl
source $rc_script
read_spef $flow_dir/6_final.spef

set from [get_pins $::env(PATH_FROM)]
set to   [get_pins $::env(PATH_TO)]
if {![llength $from] || ![llength $to]} {
    puts "report_path: no pin matches PATH_FROM or PATH_TO"
    exit 1
}

foreach {corner delay} {slow max fast min} {
    report_checks -from $from -to $to -path_delay $delay -corner $corner -format full_clock_expanded \
        -fields {cap slew fanout} -digits 3
}
