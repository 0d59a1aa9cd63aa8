# ---------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and placed reports
# ---------------------------------------------------------------------------

source flow/session.tcl
open_stage scan_stitch

set report_dir $flow_dir/detail_place
set_routing_layers -signal [join $signal_layers -]
check_constraints

# Electrical repair
estimate_parasitics -placement
repair_design

# Setup repair
# Synthesis sized the gates without wires, so setup is repaired once on the
# placement. What remains is left to the RTL.
report_worst_slack -max -digits 3
report_tns -max -digits 3
repair_timing -setup -skip_last_gasp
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
