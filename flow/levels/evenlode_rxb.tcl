# ------------------------------------------------------------------
# evenlode_rxb.tcl  layout settings of the released level
# ------------------------------------------------------------------

set design          evenlode_rxb
set flow_dir        build/flow
set threads         8

# Instance path of the receive block's units in the flat netlist
set core_path       ""

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Die on the site (0.48 um) and row (3.78 um) grid, 5,576 sites by 472
# rows, core inset by 21 sites and 3 rows. The notch is the northeast
# corner, 2,230 sites by 165 rows.
set die_box         {0.0     0.0     2676.48 1784.16}
set core_box        {10.08   11.34   2666.40 1772.82}
set notch_box       {1606.08 1160.46 2676.48 1784.16}
set notch_clearance 7.68

# Frozen outline: the placed cell area of the trial run at 62% over
# the L's core, so the check now holds the utilization to it.
set outline_frozen          1
set utilization_target      0.62
set utilization_tolerance   0.03

# Unit regions as fractions of the die, origin southwest
set regions {
    engine     {0.00 0.00 0.55 1.00}  {g_engine[0]}
    front_end  {0.55 0.35 1.00 0.65}  {u_carrier u_chipmf u_corr u_regen}
    loader     {0.60 0.00 1.00 0.35}  {u_loader u_ring}
    output     {0.00 0.40 0.12 0.52}  {u_out}
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The banks of a pair stand apart by the widest spacing rule among
# the layers that their layouts carry up to the side edges: NWell of
# another net (NW.b1, 1.80 um), against Metal3 at 0.21 um. The east
# bank then goes up to the next site, which keeps its Metal2 pins on
# the same track phase as the west bank's.
set macro_halo      40.0
set bank_channel    120.0
set bank_gap        1.80
set buffer_lift     80.0
set buffer_channel  120.0

# Engine, edge, and where its parity SRAM stands
set engine_layout   {0 north below}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set sample_pin_span       {0.62 0.98}
set west_pin_span         {0.41 0.52}
set south_pin_span        {0.61 0.98}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set strap_width         2.2
set strap_pitch         75.6
set strap_offset        13.6

# The rails east of the last VSS strap run 72 um to the core edge, and in
# the layout of release 2.4's RTL the symbol loop's cells there read 54.9 mV
# with the grid fed at the TopMetal2 crossings, so the row ends get straps
# as on the derivative.
set row_end_straps      1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density   0.70


# ------------------------------------------------------------------
# Post-route repair
# ------------------------------------------------------------------

# The routed timing is read with sign-off's capacitance factors, as on the
# derivative, so that the repair sees the delays and slews that sign-off
# reads.
set extracted_cap_scale {slow 1.12 fast 0.88}
