# ---------------------------------------------------------------------------
# global_route.tcl : global route, antenna repair and fill
# ---------------------------------------------------------------------------

source flow/session.tcl
source flow/clock_skew.tcl
set ::clock_tree_built 1
open_stage clock_tree

set report_dir $flow_dir/global_route
file mkdir $report_dir
set block [ord::get_db_block]

routing_resources

# ---------------------------------------------------------------------------
# Diodes at the SRAM edges
# ---------------------------------------------------------------------------
# The SRAM abstracts carry no antenna values, so the router's antenna check
# cannot see a long wire into a macro pin or out of one. Every signal pin of a
# macro gets a diode beside it, and so does every gate that a macro drives.
# Pins held by tie cells need none.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master "sram_diode_[incr ::diode_count]"]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 42 "$diode_count diodes at the SRAM edges"
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The router's summary is read back for the overflow, which stops the stage.
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
set summary [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $summary -> over_h over_v overflow]} {
  utl::error FLW 40 "global route summary not found"
}
if {$overflow > 0} {
  save_stage global_route
  utl::error FLW 41 "global route leaves $overflow overflow ($over_h horizontal, $over_v vertical)"
}

# Region balance on the global routes
# The trunk and the region trees are routed on Metal4 and Metal5, but the
# routes still differ from their estimate, so the regions are balanced again.
# The nets that the balance changes are estimated on placement until they are
# routed, and the roots keep their size, because estimates from global
# routes, or a resized routed root, inside incremental routing stopped the
# resizer (EST-0104).
estimate_parasitics -global_routing
report_clock_arrivals $report_dir/clock_latency_before.rpt
global_route -start_incremental
est::set_parasitics_src placement
balance_regions route_clock_balance $clock_balance_buffers {} $clock_balance_tolerance {}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_balance.rpt

# Repair on routed wires
# Nets that detour around the SRAM strips carry far more load than placement
# estimated, so slew and load are repaired first, then setup and hold. Each
# round is legalised and its moved nets routed again.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Antennas
# Each diode is placed beside its gate and the touched nets are routed again.
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/antennas.rpt

# Fill
# Plain fill cells only, placed before detailed routing, because decap cells
# break the Metal1 spacing rule (M1.b) of the kit's deck.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

save_stage global_route

# Reports
estimate_parasitics -global_routing
report_stage $report_dir
report_clock_arrivals $report_dir/clock_latency.rpt
