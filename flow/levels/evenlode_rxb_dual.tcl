# ------------------------------------------------------------------
# evenlode_rxb_dual.tcl  layout settings of the two-engine derivative
# ------------------------------------------------------------------

set design          evenlode_rxb_dual
set flow_dir        build/dual/flow
set threads         8

# Instance path of the receive block's units in the flat netlist
set core_path       "u_core."

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Frozen outline: the placed cell area of the trial placement at 62%
# over the L's core. 7,126 sites by 604 rows, core inset by 21 sites
# and 3 rows, notch of 2,850 sites by 211 rows at the northeast corner.
set die_box         {0.0     0.0     3420.48 2283.12}
set core_box        {10.08   11.34   3410.40 2271.78}
set notch_box       {2052.48 1485.54 3420.48 2283.12}
set notch_clearance 7.68

set outline_frozen          1
set utilization_target      0.62
set utilization_tolerance   0.03

# Unit regions as fractions of the die, origin southwest, sized from
# the units' areas
set regions {
    engine_0   {0.00 0.45 0.60 1.00}  {g_engine[0]}
    engine_1   {0.00 0.00 0.74 0.45}  {g_engine[1]}
    front_end  {0.60 0.45 1.00 0.65}  {u_carrier u_chipmf u_corr u_regen}
    loader     {0.74 0.00 1.00 0.45}  {u_loader u_ring}
    output     {0.00 0.40 0.12 0.52}  {u_out}
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macro_halo      40.0
set bank_channel    120.0
set bank_gap        1.80
set buffer_lift     80.0
set buffer_channel  120.0

# Engine, edge, and where its parity SRAM stands
set engine_layout   {0 north beside 1 south beside}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set sample_pin_span       {0.62 0.98}
set west_pin_span         {0.40 0.52}
set south_pin_span        {0.74 0.98}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set strap_width         2.2
set strap_pitch         75.6
set strap_offset        13.6
set row_end_straps      1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density   0.70

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Capacity held back from global routing, by layer, from the share of
# each layer's tracks that the detailed routes filled in the busiest
# gcells of the first routed layout (specification, section 14.8)
set layer_adjustments {
    Metal1          0.80
    Metal2          0.45
    Metal3          0.25
    Metal4-Metal5   0.10
}

# The routed layout's own extraction read the a-priori paths of the
# state-metric loops up to 0.31 ns above sign-off's, which takes the
# extraction's capacitance times 1.12 at the slow corner. The routed
# timing is read with sign-off's factors, and setup is repaired to
# 0.10 ns on it.
set extracted_cap_scale {slow 1.12 fast 0.88}
set eco_setup_margin    0.10

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The clock enters at the south edge, about 5 mm from the farthest
# engine registers. With the tree builder's own cells at 200 um the
# trunk alone took some 25 levels, so the trunk is built of the
# strongest buffer at 700 um steps.
set cts_root_buffer     sg13g2_buf_16
set cts_tree_buffer     sg13g2_buf_16
set cts_buffer_distance 700
