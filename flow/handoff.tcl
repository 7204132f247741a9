# ------------------------------------------------------------------
# handoff.tcl  partition views from the routed database
# ------------------------------------------------------------------

source flow/settings.tcl

set step        $::env(HANDOFF_STEP)
set handoff_dir [file dirname $flow_dir]/handoff
set work_dir    [file dirname $flow_dir]/handoff_work

if {$step ni {abstract model extract}} {
    puts "handoff: unknown step '$step'"
    exit 1
}

# ------------------------------------------------------------------
# Abstract and constraints of every mode
# ------------------------------------------------------------------

# Both corners are loaded here, as in the flow, so that each port
# budget takes the register nearest the mean arrival at both.
if {$step eq "abstract"} {
    source flow/corners.tcl
    read_db $flow_dir/6_final.odb

    # Every layer in use is blocked over the die here; abstract_lef.py
    # then clips the obstructions to the L and opens the pins.
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

    set ::clock_tree_built 1
    foreach mode {func shift capture} {
        read_sdc -mode $mode $mode_sdc($mode)
        if {$mode ne "func"} {
            define_scene ${mode}_slow -mode $mode -liberty [concat $cell_lib_slow $sram_libs_slow]
            define_scene ${mode}_fast -mode $mode -liberty [concat $cell_lib_fast $sram_libs_fast]
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach mode {func shift capture} {
        write_sdc -mode $mode $handoff_dir/sdc/$mode.sdc
    }
}

# ------------------------------------------------------------------
# Timing model at one corner
# ------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the
# slow corner's clock-to-output. The SDC has no set_driving_cell,
# which would add the slow buffer's delay to every arc.
if {$step eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    set speed  [lindex [split $corner _] 0]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_liberty [set cell_lib_$speed]
    foreach lib [set sram_libs_$speed] {
        read_liberty $lib
    }
    read_db $flow_dir/6_final.odb

    read_sdc $work_dir/func_model.sdc
    read_spef $handoff_dir/spef/$corner.spef

    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/lib/${design}_$corner.lib
}

# ------------------------------------------------------------------
# Extraction where sign-off left no parasitics
# ------------------------------------------------------------------

if {$step eq "extract"} {
    set corner $::env(HANDOFF_CORNER)
    source flow/corners.tcl
    read_db $flow_dir/6_final.odb
    source $rc_script

    extract_parasitics -ext_model_file $rcx_rules
    write_spef $handoff_dir/spef/$corner.spef
}
