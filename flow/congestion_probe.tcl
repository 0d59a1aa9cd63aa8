# ---------------------------------------------------------------------------
# congestion_probe.tcl : short global route of the clock-tree database
# ---------------------------------------------------------------------------
# A diagnostic outside the flow: the global route of the clock_tree stage
# with the flow's routing resources, cut to a few overflow iterations, so
# that a congested database shows its overflow by layer and its hot spots
# in minutes. Writes congestion_probe.rpt (the router's congestion report)
# into FLOW_DIR/global_route_probe.

source flow/session.tcl
set ::clock_tree_built 1
open_stage clock_tree
set report_dir $flow_dir/global_route_probe
file mkdir $report_dir
routing_resources
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $report_dir/congestion_probe.rpt
