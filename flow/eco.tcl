# ---------------------------------------------------------------------------
# eco.tcl : hold, fanout and antenna fixes on the routed database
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

# Routed parasitics
# Extraction rewrites the router's wires, so it runs in a session of its own
# and this one reads its SPEF at both corners.
set spef $report_dir/detail_route.spef
set ::env(EXTRACT_DB)   $flow_dir/detail_route/detail_route.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -threads [ord::thread_count] -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Fixes
# Diodes first, on the routed wires, then fanout and hold. The hold margin is
# wider than in placement because the flow's extraction and sign-off's differ.
global_route -start_incremental
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
repair_design

# Nets over the Liberty fanout limit of 8, clock nets among them, which the
# repair leaves alone, get a buffer for each group of up to 8 loads.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 1 [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]]
  set buffer [expr {[$net getSigType] eq "CLOCK" ? $cts_root_buffer : "sg13g2_buf_4"}]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set members [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / [llength $members] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / [llength $members] / double($dbu)}]
    set pins [lmap entry $members { set iterm [lindex $entry 0]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
      -buffer_name "fanout_[incr group]_[string map {. _ / _} [$net getName]]"
  }
  utl::info FLW 51 "[$net getName]: [llength $loads] loads split over $group buffers"
}

# Routed wires around the SRAM strips load some gates far more than global
# route estimated, so setup is repaired again on the extracted wires. The hold
# margin is wider than in placement because the flow's extraction and
# sign-off's differ.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
set eco_hold_margin 0.08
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
utl::info FLW 50 "$rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

detailed_route -output_drc $report_dir/drc.rpt -drc_report_iter_step 5 -verbose 1

# Antennas on the routed wires
# Rerouted nets can break the antenna rule again, and the router repairs only
# what global routing saw, so diodes are added on the detailed wires and the
# touched nets routed again, for up to three rounds.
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
check_antennas -report_file $report_dir/antennas.rpt
save_stage eco

# Reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage $report_dir
