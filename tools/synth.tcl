# ------------------------------------------------------------------
# synth.tcl  gatesyn script for evenlode_rxb
# ------------------------------------------------------------------

source flow/settings.tcl

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

set_thread_count $threads

# Standard cells first: the first library sets the units
read_liberty -dont_use $dont_use_cells $cell_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}

read_lef -tech $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# Registers stay as written, never joined, dropped or inverted, so
# that the layout and the equivalence check see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy {*}$kept_modules

read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff $mode_sdc(func)

# An instantiated clock gate whose enable folds to a constant would
# otherwise go.
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# At the default effort the final layouts of release 2.4 exceeded the
# utilization tolerance; max maps the same RTL in about 1% less area.
synthesize -effort max -stages $out_dir/stages

report_results
report_results             > $out_dir/synth_results.rpt
report_cell_usage          > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt

write_netlist -flat -paths $out_dir/1_synth.v
