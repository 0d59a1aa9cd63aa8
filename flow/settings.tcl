# ---------------------------------------------------------------------------
# settings.tcl : physical flow settings by stage
# ---------------------------------------------------------------------------

# Floorplan
set die_area            {0 0 2120.16 1413.44}
set core_area           {19.20 11.34 2100.96 1398.61}
set context_west_offset 40.0
set context_tiers       {static_0 south dynamic_0 north dynamic_1 south dynamic_2 north static_1 south static_2 north}
set fragment_tiers      {fragment_0 south fragment_1 north fragment_2 south fragment_3 north}
set macro_halo_x        8.0
set macro_halo_y        4.0
set macro_seam          3.78

# Tracks and layers
set track_pitch_x     0.48
set track_pitch_y     0.42
set signal_layers     {Metal2 Metal5}
set pin_layer_east    Metal3
set pin_layer_north   Metal4
set supply_pin_layer  TopMetal1

# Pins
set ingress_band      B
set dfl_band          D
set egress_band       E
set clock_pin_span    40.0

# Power grid
set rail_width        0.44
set sram_stripe_width 1.2
set sram_stripe_pitch 20.0
set core_stripe_width 2.2
set core_stripe_pitch 75.6
set core_stripe_offset 13.6

# Placement
set place_density     0.50
set port_buffer       sg13g2_buf_4
set max_wire_length   500

# Scan
set core_chains       8
set sync_first_stage  {*.stage_first*}

# Clock structure
# A first stage (the gate, a copy of it, or a gate held open for free
# registers) serves a group of at most 16 registers within 120 um, through
# one or two leaf buffers of at most 8 registers each.
set clock_gate_cell         sg13g2_slgcp_1
set clock_tie_cell          sg13g2_tiehi
set clock_leaf_buffer       sg13g2_buf_4
set clock_leaf_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_light_buffers     {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set clock_light_leaf        3
set clock_group_size        16
set clock_group_diameter    120
set clock_leaf_size         8
set clock_region_buffer     sg13g2_buf_16
set clock_region_buffers    {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set clock_column_slices     4
set clock_balance_buffers   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_balance_tolerance 0.015
set clock_balance_step      0.12

# Clock tree
set clock_layers          {Metal4 Metal5}
set cts_cluster_size      8
set cts_stage_diameter    100
set cts_buffer_distance   200
set cts_buffers           {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer       sg13g2_buf_16
set cts_leaf_buffer       sg13g2_buf_8
set cts_ndr               half
set sram_clock_early_ns   0.65
set sram_clock_early_min  0.5
set sram_clock_early_max  0.8

# Wire RC
set corner_cap_scale      {slow 1.12 fast 0.88}
set via_resistance        {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2}
set signal_cap_factor     1.14

# Timing repair
set repair_dont_use       sg13g2_buf_1
set setup_margin          0.3
set route_setup_margin    0.2
set hold_margin           0.05
set hold_buffer_percent   20

# Routing
# Share of each layer's tracks that global route holds back for the detailed
# router: pin access on Metal2, vias on Metal3, little above.
set route_adjustment    {Metal2 0.65 Metal3 0.3 Metal4-Metal5 0.08}
set eco_rounds          3
set eco_hold_margin       0.08
set antenna_diode         sg13g2_antennanp
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------------------
# Final revision
# ---------------------------------------------------------------------------
# The final revision's added logic lies in the west bank and the central
# column of the frozen outline. With the base's reserve, its global route left
# overflow where wires leave the channel between the dynamic context tiers
# (x 750 um) and where nets cross the back-to-back fragment tiers, which only
# the central column lets through (record "final revision", section 7). The
# router gets more of Metal2 (the only free vertical layer beside Metal4) and
# Metal3 (horizontal) there.
if {[info exists ::env(FLOW_DIR)] && [file tail $::env(FLOW_DIR)] eq "final"} {
  set route_adjustment  {Metal2 0.45 Metal3 0.15 Metal4-Metal5 0.05}
  # Each ECO round's incremental detailed route takes one to one and a half
  # hours on the final revision (15 to 25 minutes on the base; record "final
  # revision", section 8), where round 2 already meets setup and hold. The
  # rounds stop there, and eco_fix sizes the electrical misses left.
  set eco_rounds        2
}
