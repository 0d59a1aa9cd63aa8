# ---------------------------------------------------------------------------
# build.tcl : clock-check layout with the flow's clock cell names
# ---------------------------------------------------------------------------

read_db $::env(CLOCK_CHECKS_DB)
set block [ord::get_db_block]

# Late buffers renamed as the flow names its clock cells
foreach {old new} {u_late_buffer_1 clock_region_band_a  u_late_buffer_2 clkbuf_0_clock_region_net_band_a
                   u_late_buffer_3 clock_balance_1      u_late_buffer_4 clock_leaf_1
                   u_late_buffer_5 route_skew_pad_1     u_late_buffer_6 sram_clock_leaf_u_dynamic_1} {
  [$block findInst $old] rename $new
}

# Gate held open in front of u_flop_3
proc add_cell {master name x} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round(11.34 * 1000)}]
  $inst setPlacementStatus PLACED
  return $inst
}
set stage [add_cell sg13g2_slgcp_1 clock_stage_1 1000.0]
set tie   [add_cell sg13g2_tiehi clock_stage_tie_1 1020.0]
set enable [odb::dbNet_create $block clock_stage_enable_1]
set gated  [odb::dbNet_create $block clock_stage_net_1]
$gated setSigType CLOCK
[$tie findITerm L_HI] connect $enable
[$stage findITerm GATE] connect $enable
[$stage findITerm SCE] connect $enable
[$stage findITerm CLK] connect [$block findNet core_clk]
[$stage findITerm GCLK] connect $gated
set flop_clock [[$block findInst u_flop_3] findITerm CLK]
$flop_clock disconnect
$flop_clock connect $gated
write_db $::env(CLOCK_STRUCTURE_DIR)/named.odb

# The same gate held by a register output instead of a tie cell
[$stage findITerm GATE] disconnect
[$stage findITerm GATE] connect [$block findNet flop_q_0]
write_db $::env(CLOCK_STRUCTURE_DIR)/untied.odb
