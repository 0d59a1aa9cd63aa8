# ---------------------------------------------------------------------------
# eco.tcl : repair rounds on extracted wires of the routed database
# ---------------------------------------------------------------------------

source flow/session.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
open_stage detail_route

set report_dir $flow_dir/eco
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
routing_resources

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
set stopped 0
for {set round 0} {1} {incr round} {
  # Every routed net carries its extracted parasitics. A net that the repair
  # makes or changes is estimated on placement wires, with the corner scaling
  # and the signal factor measured against extraction (settings.tcl), until
  # the next round extracts it; each round is judged on extraction alone.
  # Estimates from global routes are not used, because incremental routing
  # leaves some nets without a complete global route (RSZ-0074).
  read_routed_parasitics $round_db $report_dir/round_$round.spef
  est::set_parasitics_src placement
  set setup [sta::worst_slack_cmd max]
  set tns   [sta::total_negative_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set electrical [violation_count]
  puts $rounds [format "%-6d %9.3f %9.3f %9.3f %11d" $round [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $electrical]
  flush $rounds
  utl::info FLW 52 [format "round %d: setup %.3f ns, TNS %.3f ns, hold %.3f ns, %d electrical" \
    $round [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $electrical]

  # A round is judged on its worst slack, setup or hold, and its electrical
  # misses.
  set slack [expr {min($setup, $hold)}]
  if {$round > 0 && $slack <= $best_slack + 0.005e-9 && $electrical >= $best_electrical} {
    utl::info FLW 53 "round $round gains nothing"
    break
  }
  if {$slack > $best_slack || $electrical < $best_electrical} {
    set best_round $round
    set best_slack $slack
    set best_electrical $electrical
  }
  if {($setup >= 0 && $hold >= 0 && $electrical == 0) || $round == $eco_rounds} break

  begin_changes

  # Fixes
  # Antennas are left to the rounds after detailed routing, because a diode
  # placed here has no global route for the repair's estimates. A round that
  # stops on a tool error (RSZ-0074 after incremental routing has been seen)
  # ends the rounds, and the best one written so far is kept.
  set stopped [catch {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    split_fanout
    repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -verbose
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
    repair_design -slew_margin 20 -cap_margin 20
    finish_changes $report_dir [expr {$round + 1}] "round [expr {$round + 1}]"
  } message]
  if {$stopped} {
    utl::warn FLW 83 "round [expr {$round + 1}] stopped: $message"
    puts $rounds [format "%-6d stopped: %s" [expr {$round + 1}] [lindex [split $message \n] 0]]
    break
  }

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
if {$best_round == $round && !$stopped} {
  report_stage $report_dir
}
