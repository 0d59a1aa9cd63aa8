# ---------------------------------------------------------------------------
# area_recovery_trial.tcl : how much cell area downsizing off the critical
# paths gives back on the base revision's final database (record "area
# recovery trial"). Trial only: nothing is placed or routed again, and the
# database it writes is not used by the flow.
#
#   FLOW_DIR=build/base OUT=/tmp/recovered.odb \
#     openroad -threads 4 -no_init -no_splash -exit runs/area_recovery_trial.tcl
#   openroad -python -no_splash scripts/clock_report.py --utilization-only \
#     --settings flow/settings.tcl /tmp/recovered.odb
# ---------------------------------------------------------------------------
source flow/session.tcl
set ::clock_tree_built 1
read_db $flow_dir/final/6_final.odb
read_libraries
read_constraints
# The final database's extracted wires, scaled by corner as in the flow
read_spef -corner slow $flow_dir/eco_fix/eco_fix.spef.slow
read_spef -corner fast $flow_dir/eco_fix/eco_fix.spef.fast
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set_dont_use [get_lib_cells */$repair_dont_use]
# Without an incremental global route the resizer's callback crashes (signal 11
# in grt::GlobalRouter::addDirtyNet).
routing_resources
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin 0.15 -verbose
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(OUT)
