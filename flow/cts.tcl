# ------------------------------------------------------------------
# cts.tcl  clock trees and timing repair in every mode
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $flow_dir/3_place.odb
read_sdc $mode_sdc(func)
source $rc_script
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

set cts_options {}
foreach {option value} [list -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer] {
    if {$value ne ""} {
        lappend cts_options $option $value
    }
}
if {$cts_no_inverters} {
    lappend cts_options -no_inverters
}

set_cts_config -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew {*}$cts_options

# ------------------------------------------------------------------
# ring_clk delayed to the clk tree
# ------------------------------------------------------------------

# The tester runs both clocks in phase during shift, where the paths
# between the domains are timed as ordinary paths. The shallower
# ring_clk tree gets buffers at its root until its mean register
# arrival at the slow corner is that of clk.
set ::clock_tree_built 1
read_sdc $mode_sdc(func)
estimate_parasitics -placement

lassign [[[ord::get_db_block] findBTerm ring_clk] getFirstPinLocation] found x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set root_buffers 0
while {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow] > $ring_clk_step / 2} {
    insert_buffer -buffer_cell $ring_clk_buffer -net ring_clk -location $location \
        -buffer_name ring_clk_delay -net_name ring_clk_delay
    estimate_parasitics -placement
    incr root_buffers
}
puts [format "cts: %d buffers at the ring_clk root, mean arrival clk %.3f ns, ring_clk %.3f ns" \
    $root_buffers [mean_clock_arrival clk slow] [mean_clock_arrival ring_clk slow]]

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------

# The port budgets follow the mean register arrival, which exists
# only now, so the constraints are read again.
source flow/modes.tcl

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach scene {slow fast shift_slow shift_fast capture_slow capture_fast} {
    report_checks -path_delay min_max -corner $scene -format slack_only -digits 3
}
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $flow_dir/4_cts_setup.rpt
report_checks -path_delay min -digits 3 > $flow_dir/4_cts_hold.rpt

write_db $flow_dir/4_cts.odb
write_sdc $flow_dir/4_cts.sdc
