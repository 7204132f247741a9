# ------------------------------------------------------------------
# final.tcl  routed checks, DEF, netlist and extracted timing
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads
source flow/corners.tcl
source flow/extracted.tcl

read_db $flow_dir/5_2_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------

check_placement
drt::check_drc -output_file $flow_dir/6_final_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set open_supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply_pins
        }
    }
}

# Inside the core, off the notch, on the manufacturing grid and in an
# orientation that keeps the pins on a long edge
lassign [lmap value $core_box {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
lassign [lmap value $notch_box {expr {round($value * $dbu)}}] notch_x0 notch_y0
set grid [expr {round(0.005 * $dbu)}]
set illegal_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1}]
    set in_notch [expr {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || $in_notch || !$on_grid || !$fixed || [$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal_macros [$inst getName]
    }
}

# ------------------------------------------------------------------
# Stage outputs
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v

# ------------------------------------------------------------------
# Extracted timing at both corners
# ------------------------------------------------------------------

source flow/modes.tcl
source $rc_script

check_setup -verbose > $flow_dir/6_final_check_setup.rpt

extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/6_final.spef
read_extracted $flow_dir/6_final.spef

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_final_limits.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $flow_dir/6_final_setup.rpt
report_checks -path_delay min -digits 3 > $flow_dir/6_final_hold.rpt

set apriori_report  $flow_dir/6_final_apriori.rpt
set apriori_corners {slow max fast min}
source flow/report_apriori.tcl

# ------------------------------------------------------------------
# Summary for the route check
# ------------------------------------------------------------------

set summary [open $flow_dir/6_final_summary.txt w]
foreach {mode scene_prefix} {func "" shift shift_ capture capture_} {
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {report_checks -path_delay $delay -corner $scene_prefix$corner -format slack_only -digits 3}
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
            puts $summary [format "%-24s %s" "${check}_${mode}_$corner" $worst]
        }
    }
}
puts $summary [format "%-24s %d" unrouted_nets $unrouted]
puts $summary [format "%-24s %d" open_supply_pins $open_supply_pins]
puts $summary [format "%-24s %d" illegal_macros [llength $illegal_macros]]
close $summary
