# ---------------------------------------------------------------------------
# clock_balance_trial.tcl : region balance on the extracted routed wires
# ---------------------------------------------------------------------------
# Trial for the record "base revision with the clock structure of release
# 1.1", section 4: the regions of the routed base are balanced on the flow's
# own extraction before the ECO rounds, the new cells are routed as an ECO
# round routes them, and the result is extracted again. The database it
# writes is not used by the flow.
#
#   FLOW_DIR=build/base openroad -threads 4 -no_init -no_splash -exit runs/clock_balance_trial.tcl
# ---------------------------------------------------------------------------
source flow/session.tcl
source flow/eco_round.tcl
source flow/clock_skew.tcl
set ::clock_tree_built 1
open_stage detail_route
set report_dir $flow_dir/clock_balance_trial
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
routing_resources

# Extracted wires of the ECO stage's first round, scaled by corner
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/eco/round_0.spef.$corner
}
est::set_parasitics_src placement
report_clock_arrivals $report_dir/before.rpt

# Balance, then the ECO round's legalization and routing
begin_changes
global_route -start_incremental
balance_regions eco_clock_balance $clock_balance_buffers {} $clock_balance_tolerance {}
report_clock_arrivals $report_dir/balanced.rpt
finish_changes $report_dir 1 "clock balance"
write_db $report_dir/clock_balance_trial.odb

# Judged on a new extraction
read_routed_parasitics $report_dir/clock_balance_trial.odb $report_dir/clock_balance_trial.spef
report_clock_arrivals $report_dir/after.rpt
