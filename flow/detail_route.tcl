# ---------------------------------------------------------------------------
# detail_route.tcl : detailed route and routed reports
# ---------------------------------------------------------------------------

source flow/session.tcl
set ::clock_tree_built 1
open_stage global_route

set report_dir $flow_dir/detail_route
file mkdir $report_dir
set_routing_layers -signal [join $signal_layers -]

detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $report_dir/antennas.rpt
save_stage detail_route

# Reports
read_routed_parasitics $flow_dir/detail_route/detail_route.odb $report_dir/detail_route.spef
report_stage $report_dir
