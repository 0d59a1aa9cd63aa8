# ---------------------------------------------------------------------------
# eco.tcl : repair rounds on extracted wires of the routed database
# ---------------------------------------------------------------------------

source flow/session.tcl
set ::clock_tree_built 1
open_stage detail_route

set report_dir $flow_dir/eco
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
routing_resources

# Pins and places of every signal net, to find the nets that the fixes touch
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc violation_count {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)$} $report]
}

# Nets over the Liberty fanout limit of 8, clock nets among them, which the
# repair leaves alone, get a buffer for each group of up to 8 loads.
proc split_fanout {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} { lappend loads $iterm }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]]
    set buffer [expr {[$net getSigType] eq "CLOCK" ? $::cts_root_buffer : "sg13g2_buf_4"}]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set members [lrange $loads $first [expr {$first + 7}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / [llength $members] / double($::dbu)}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / [llength $members] / double($::dbu)}]
      set pins [lmap entry $members { set iterm [lindex $entry 0]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
        -buffer_name "fanout_[incr group]_[string map {. _ / _} [$net getName]]"
    }
    utl::info FLW 51 "[$net getName]: [llength $loads] loads split over $group buffers"
  }
}

# ---------------------------------------------------------------------------
# Global routes for the repaired nets
# ---------------------------------------------------------------------------
# The repair re-estimates every net that it touches. Those estimates come from
# the nets' global routes, so the whole design is routed globally first, and
# every untouched net keeps its extracted parasitics.
global_route -allow_congestion -congestion_report_file $report_dir/congestion_start.rpt
est::set_parasitics_src global_routing

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------
# A round reads the extracted wires of the last one, repairs on them, and
# routes the touched nets again. Rounds stop when one gains nothing, and the
# best round is kept.
set rounds [open $report_dir/rounds.rpt w]
puts $rounds [format "%-6s %9s %9s %9s %11s" round setup_ns tns_ns hold_ns electrical]
set round_db $flow_dir/detail_route/detail_route.odb
set best_round 0
set best_slack -1e9
set best_electrical 1000000000
for {set round 0} {1} {incr round} {
  read_routed_parasitics $round_db $report_dir/round_$round.spef
  set setup [sta::worst_slack_cmd max]
  set tns   [sta::total_negative_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set electrical [violation_count]
  puts $rounds [format "%-6d %9.3f %9.3f %9.3f %11d" $round [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $electrical]
  flush $rounds
  utl::info FLW 52 [format "round %d: setup %.3f ns, TNS %.3f ns, hold %.3f ns, %d electrical" \
    $round [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $electrical]

  if {$round > 0 && $setup <= $best_slack + 0.005e-9 && $electrical >= $best_electrical} {
    utl::info FLW 53 "round $round gains nothing"
    break
  }
  if {$setup > $best_slack || $electrical < $best_electrical} {
    set best_round $round
    set best_slack $setup
    set best_electrical $electrical
  }
  if {($setup >= 0 && $hold >= 0 && $electrical == 0) || $round == $eco_rounds} break

  remove_fillers
  set before [net_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Fixes
  global_route -start_incremental
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  repair_design -slew_margin 20 -cap_margin 20
  split_fanout
  repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  repair_design -slew_margin 20 -cap_margin 20

  # Only new and resized cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Nets whose pins changed or moved lose their wires and are routed again.
  set after [net_signatures]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 50 "round [expr {$round + 1}]: $rerouted nets rerouted"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_[expr {$round + 1}].rpt
  detailed_route -output_drc $report_dir/drc_[expr {$round + 1}].rpt -drc_report_iter_step 5 -verbose 1

  # Antennas on the routed wires
  # Rerouted nets can break the antenna rule again, and the router repairs
  # only what global routing saw, so diodes are added on the detailed wires
  # and the touched nets routed again.
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 3} {
    incr antenna_round
    repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
    detailed_route -output_drc $report_dir/drc_antenna_$antenna_round.rpt -drc_report_iter_step 5 -verbose 1
  }

  # Fill
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  check_antennas -report_file $report_dir/antennas_[expr {$round + 1}].rpt
  set round_db $report_dir/round_[expr {$round + 1}].odb
  write_db $round_db
}
close $rounds

# Best round
utl::info FLW 54 "round $best_round kept"
if {$best_round == 0} {
  file copy -force $flow_dir/detail_route/detail_route.odb $report_dir/eco.odb
} else {
  file copy -force $report_dir/round_$best_round.odb $report_dir/eco.odb
}
if {$best_round == $round} {
  report_stage $report_dir
}
