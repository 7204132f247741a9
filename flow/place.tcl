# ------------------------------------------------------------------
# place.tcl  placement, scan stitching and repair
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

read_liberty $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}

read_db $flow_dir/2_floorplan.odb
read_sdc $mode_sdc(func)
source $rc_script
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers

# scan_en is left free in this session so that repair builds its
# buffer tree to every scan flop. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# Timing-driven placement repairs the netlist twice, at overflows of 0.3
# and 0.18. At the first, cells still lie far from their final places; on
# release 2.4's netlist that pass added 85,348 um2 of buffers, which stayed.
# Only the second pass is kept now, the first being timed and undone: the
# final layouts of release 2.4 then took 5,396 um2 (released level) and
# 5,636 um2 (derivative) less, which keeps them inside the utilization
# tolerance (run record of release 2.4, section 5).
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0.2

# ------------------------------------------------------------------
# SRAM output registers
# ------------------------------------------------------------------

source flow/sram_registers.tcl

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $flow_dir/3_place_setup.rpt
report_checks -path_delay min -digits 3 > $flow_dir/3_place_hold.rpt

source flow/report_regions.tcl

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
