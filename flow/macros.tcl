# ------------------------------------------------------------------
# macros.tcl  SRAM placement by unit
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $core_box core_x0 core_y0 core_x1 core_y1

set bank_master  RM_IHPSG13_2P_512x16_c2_bm_bist
set wide_master  RM_IHPSG13_1P_512x64_c2_bm_bist

# Names are matched as written in the RTL, without the escapes that
# the database keeps before brackets.
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            lappend found [list $name $inst]
        }
    }
    if {[llength $found] != $count} {
        error "macros.tcl: [llength $found] instances of $master match $pattern, not $count"
    }
    lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

lassign [master_size $bank_master] bank_w bank_h
lassign [master_size $wide_master] wide_w wide_h
lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1

# ------------------------------------------------------------------
# Engines against the north and south edges
# ------------------------------------------------------------------

# Banks 0 and 1 form the outer pair against the edge, banks 2 and 3
# the inner pair, each pair facing the channel between them that holds
# the read capture flops. An engine on the south edge is the mirror
# image of one on the north edge. The parity SRAM stands beside the
# outer pair where the width allows, else inside the inner pair, its
# pins facing the SISO.
set site_width [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth] / double($dbu)}]
set column_1   [expr {$core_x0 + ceil(($bank_w + $bank_gap) / $site_width) * $site_width}]
set bank_pairs {}

foreach {engine edge parity_spot} $engine_layout {
    set path "^[string map {. \\.} $core_path]g_engine\\\[$engine\\\]\\.u_engine\\."
    lassign [find_macros $bank_master "${path}u_bank_\[0-3\]\\." 4] bank_0 bank_1 bank_2 bank_3
    set parity [find_macros $wide_master "${path}u_parity\\." 1]
    lappend bank_pairs $bank_0 $bank_1 $bank_2 $bank_3

    if {$edge eq "north"} {
        set outer_y  [expr {$core_y1 - $bank_h}]
        set inner_y  [expr {$outer_y - $bank_channel - $bank_h}]
        set outer_orient R0
        set inner_orient MX
    } else {
        set outer_y  [expr {$core_y0}]
        set inner_y  [expr {$outer_y + $bank_h + $bank_channel}]
        set outer_orient MX
        set inner_orient R0
    }

    if {$parity_spot eq "beside"} {
        set parity_x [expr {$column_1 + ceil(($bank_w + $macro_halo) / $site_width) * $site_width}]
        set parity_y [expr {$edge eq "north" ? $core_y1 - $wide_h : $core_y0}]
        set parity_orient $outer_orient
    } else {
        set parity_x $core_x0
        set parity_y [expr {$edge eq "north" ? $inner_y - $macro_halo - $wide_h : $inner_y + $bank_h + $macro_halo}]
        set parity_orient $outer_orient
    }

    place_sram $bank_0  $core_x0   $outer_y   $outer_orient
    place_sram $bank_1  $column_1  $outer_y   $outer_orient
    place_sram $bank_2  $core_x0   $inner_y   $inner_orient
    place_sram $bank_3  $column_1  $inner_y   $inner_orient
    place_sram $parity  $parity_x  $parity_y  $parity_orient
}

# ------------------------------------------------------------------
# Ping-pong buffers against the east edge
# ------------------------------------------------------------------

# The pair faces a shared channel, and the lower buffer is lifted off
# the south edge, which carries pins.
set prefix "^[string map {. \\.} $core_path]"
lassign [find_macros $wide_master "${prefix}u_loader\\.u_buffer_\[01\]\\." 2] buffer_0 buffer_1

set buffer_x [expr {$core_x1 - $wide_w}]
set lower_y  [expr {$core_y0 + $buffer_lift}]
set upper_y  [expr {$lower_y + $wide_h + $buffer_channel}]

place_sram $buffer_0  $buffer_x $lower_y  MX
place_sram $buffer_1  $buffer_x $upper_y  R0
