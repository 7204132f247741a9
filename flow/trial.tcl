# ------------------------------------------------------------------
# trial.tcl  placed timing of the trial outline
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl

read_db $flow_dir/3_place.odb
read_sdc $mode_sdc(func)
source $rc_script
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 3 > $flow_dir/trial_setup.rpt

# ------------------------------------------------------------------
# A-priori read and frame load of each engine
# ------------------------------------------------------------------

set apriori_report  $flow_dir/trial_apriori.rpt
set apriori_corners {slow max}
source flow/report_apriori.tcl

set load_report $flow_dir/trial_load.rpt
set load_corner slow
source flow/report_load.tcl
