# ------------------------------------------------------------------
# extracted.tcl  routed parasitics at sign-off's capacitance
# ------------------------------------------------------------------

# Sign-off reads the extraction rules' capacitance times 1.12 at the slow
# corner and 0.88 at the fast one. Where extracted_cap_scale names those
# factors, the routed layout's timing is read with the same capacitance,
# in every mode's scene of that corner.
proc read_extracted {spef} {
    if {![info exists ::extracted_cap_scale]} {
        read_spef $spef
        return
    }
    foreach {corner factor} $::extracted_cap_scale {
        set scaled [file rootname $spef]_$corner.spef
        puts [exec python3 flow/scale_spef.py $spef $scaled $factor]
        foreach scene [list $corner shift_$corner capture_$corner] {
            read_spef -corner $scene $scaled
        }
    }
}
