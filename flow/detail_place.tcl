# ---------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and placed reports
# ---------------------------------------------------------------------------

source flow/session.tcl
open_stage scan_stitch

set report_dir $flow_dir/detail_place
set_routing_layers -signal [join $signal_layers -]
check_constraints

# Port buffers
# Every data, reset and scan port meets one buffer at its pin, so that the
# final revision inherits the same pin loads. The clock ports keep their tree
# roots. Inputs under case analysis are left out by buffer_ports and get their
# buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getMaster] eq $buffer_master} continue
  set loads [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set box [$bterm getBBox]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"
}

# Electrical repair
# Long nets are split, because routed wires detour around the SRAM strips
# and come out up to 40% longer than their placement estimate.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Setup repair
# Synthesis sized the gates without wires, so setup is repaired once on the
# placement, with the margin that routed wires took from placed slack.
report_worst_slack -max -digits 3
report_tns -max -digits 3
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage detail_place

# Reports
estimate_parasitics -placement
report_stage $report_dir
