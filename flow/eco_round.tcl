# ---------------------------------------------------------------------------
# eco_round.tcl : one change on the routed database, from the edits to fill
# ---------------------------------------------------------------------------
# begin_changes takes the fill out and notes every net's pins and every
# cell's master. The caller then starts incremental global routing and makes
# its edits. finish_changes legalizes the new and resized cells, routes every
# net whose pins changed or moved again, repairs antennas on the detailed
# wires, and fills.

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

proc begin_changes {} {
  remove_fillers
  set ::eco_before [net_signatures]
  set ::eco_masters [dict create]
  foreach inst [$::block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# suffix names the reports, label the log line.
proc finish_changes {report_dir suffix label} {
  # Only new and resized cells may move.
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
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
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $pins} continue
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 50 "$label: $rerouted nets rerouted"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$suffix.rpt
  detailed_route -output_drc $report_dir/drc_$suffix.rpt -drc_report_iter_step 5 -verbose 1

  # Antennas on the routed wires
  # Rerouted nets can break the antenna rule again, and the router repairs
  # only what global routing saw, so diodes are added on the detailed wires
  # and the touched nets routed again.
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 3} {
    incr antenna_round
    repair_antennas $::antenna_diode -iterations 5 -ratio_margin 30
    detailed_route -output_drc $report_dir/drc_antenna_$antenna_round.rpt -drc_report_iter_step 5 -verbose 1
  }

  # Fill
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  check_antennas -report_file $report_dir/antennas_$suffix.rpt
}
