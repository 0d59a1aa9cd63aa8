# ---------------------------------------------------------------------------
# eco_fix.tcl : last electrical misses on the routed database, by cell sizing
# ---------------------------------------------------------------------------
# The repair rounds of the ECO stage leave a few slew and load misses that
# repair_design does not take up on extracted nets: drivers a few percent over
# their load limit, and SRAM inputs slightly over the macro's slew limit. Each
# such driver, on the extracted wires, is given the next drive strength of the
# same cell, up to three steps; an SRAM input whose driver is already the
# strongest gets a buffer just outside the macro, and any other driver without
# a stronger size a buffer at its output. The changed cells are
# legalized and their nets routed again, and the result is judged on a new
# extraction.

source flow/session.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
open_stage eco

set report_dir $flow_dir/eco_fix
file mkdir $report_dir
set block [ord::get_db_block]
routing_resources

# Sign-off holds every clock pin to 150 ps at the typical corner, which this
# session does not load. A leaf pin at 152.6 ps there was at 253 ps at slow,
# so register clock pins are held to 230 ps (in ns) at slow here.
set clock_pin_slew 0.230

# Slew and load violators, each as its driver instance and, where the
# violator is an input pin, that pin. Ports are left alone.
proc violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set load ""
    if {[get_property $pin direction] ne "output"} {
      set load $pin
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set pin [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$pin eq ""} continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pin 0]]]
    if {[[$inst getMaster] isBlock]} {
      if {$load eq ""} { lappend found [list [$inst getName] [lindex $pin 0]] }
      continue
    }
    lappend found [list [$inst getName] $load]
  }

  # Register clock pins over the clock slew limit, by their driver
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::clock_pin_slew} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} continue
    lappend found [list [get_full_name [get_cells -of_objects $driver]] ""]
  }
  return [lsort -unique $found]
}

# Buffer names and places
proc buffer_name {prefix text} {
  return "${prefix}_[string map {. _ / _ [ _ ] _ \\ _ $ _} $text]"
}

proc box_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Place just outside a macro's pin edge, beside the pin
proc macro_pin_place {macro pin} {
  set iterm [$macro findITerm [get_property $pin lib_pin_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro_box [$macro getBBox]
  lassign [box_centre [$iterm getBBox]] x y
  set clearance [expr {$::macro_halo_y + 2.0}]
  if {$y - [$macro_box yMin] / double($dbu) < [$macro_box yMax] / double($dbu) - $y} {
    set y [expr {[$macro_box yMin] / double($dbu) - $clearance}]
  } else {
    set y [expr {[$macro_box yMax] / double($dbu) + $clearance}]
  }
  return [list $x $y]
}

# A buffer just outside the macro, in front of a macro input pin, for a net
# whose driver has no stronger size: the slew at the pin then comes from a
# short wire. Returns why no buffer was added, or "".
proc buffer_macro_pin {pin} {
  set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$macro getMaster] isBlock]} {
    return "its load is no SRAM pin"
  }
  if {[get_full_name $pin] in $::buffered} {
    return "[get_full_name $pin] has its buffer already"
  }
  lappend ::buffered [get_full_name $pin]
  lassign [macro_pin_place $macro $pin] x y
  set name [buffer_name macro_pin [get_full_name $pin]]
  insert_buffer -buffer_cell $::port_buffer -net [get_nets -of_objects $pin] -load_pins $pin -location [list $x $y] -buffer_name $name
  utl::info FLW 64 "[get_full_name $pin]: $::port_buffer $name at ([format %.1f $x], [format %.1f $y])"
  return ""
}

# A buffer just outside the macro at an SRAM output over its load limit, in
# front of every load: the SRAM then drives only the short wire to it.
# Returns why no buffer was added, or "".
proc buffer_macro_output {pin} {
  if {[get_full_name $pin] in $::buffered} {
    return "[get_full_name $pin] has its buffer already"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "it drives no net" }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} { return "its net has no loads" }
  lappend ::buffered [get_full_name $pin]
  set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [macro_pin_place $macro $pin] x y
  set name [buffer_name macro_out [get_full_name $pin]]
  insert_buffer -buffer_cell $::port_buffer -net $net -load_pins $loads -location [list $x $y] -buffer_name $name
  utl::info FLW 84 "[get_full_name $pin]: $::port_buffer $name at ([format %.1f $x], [format %.1f $y]), in front of [llength $loads] loads"
  return ""
}

# A buffer at the output of a driver that has no stronger size, in front of
# every load of its net: the buffer then drives the long wire, and the weak
# cell only the buffer beside it. Returns why no buffer was added, or "".
proc buffer_driver {name} {
  if {$name in $::buffered_drivers} { return "its output has a buffer already" }
  set cell [sta::find_instance $name]
  if {$cell eq "" || $cell eq "NULL"} { return "no such instance" }
  set output [get_pins -of_objects $cell -filter "direction==output"]
  if {[llength $output] != 1} { return "it has [llength $output] outputs" }
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} { return "its output drives no net" }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} { return "its net has no loads" }
  lappend ::buffered_drivers $name
  set buffer [buffer_name driver_out $name]
  insert_buffer -buffer_cell $::port_buffer -net $net -load_pins $loads \
    -location [box_centre [[sta::sta_to_db_inst $cell] getBBox]] -buffer_name $buffer
  utl::info FLW 65 "$name: $::port_buffer $buffer at its output, in front of [llength $loads] loads"
  return ""
}

# The next stronger master of the same cell (sg13g2_NAME_N), or "".
proc next_drive {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> stem drive]} { return "" }
  set next ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $stem]_(\\d+)\$" [$candidate getName] -> size]
          && $size > $drive && ($next eq "" || $size < [lindex $next 1])} {
        set next [list [$candidate getName] $size]
      }
    }
  }
  return [lindex $next 0]
}

proc report_figures {label} {
  utl::info FLW 60 [format "%s: setup %.3f ns, hold %.3f ns, %d electrical" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [violation_count]]
}

read_routed_parasitics $flow_dir/eco/eco.odb $report_dir/start.spef
est::set_parasitics_src placement
report_figures "start"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_start.rpt

if {[llength [violators]] == 0} {
  utl::info FLW 61 "no electrical misses, the database is kept as it is"
  write_db $report_dir/eco_fix.odb
  report_stage $report_dir
  exit
}

set buffered {}
set buffered_drivers {}
# A pass sizes on the wires as they stand, routes the changed nets again and
# is judged on a new extraction. The new routes can push another net over
# its limit, so a second pass follows where the first leaves a miss.
for {set pass 1} {$pass <= 2 && [llength [violators]] > 0} {incr pass} {
  begin_changes
  global_route -start_incremental
  # The violators are read once a step, on the wires as they stand.
  for {set step 1} {$step <= 3 && [llength [set found [violators]]] > 0} {incr step} {
    foreach entry $found {
      lassign $entry name load
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        set reason [buffer_macro_output $load]
        if {$reason ne ""} { utl::warn FLW 62 "$name ($master) gets no buffer: $reason" }
        continue
      }
      set stronger [next_drive $master]
      if {$stronger ne ""} {
        replace_cell $name $stronger
        utl::info FLW 63 "pass $pass, step $step: $name $master -> $stronger"
      } else {
        set reasons {}
        if {$load ne ""} {
          set reason [buffer_macro_pin $load]
          if {$reason eq ""} continue
          lappend reasons $reason
        }
        set reason [buffer_driver $name]
        if {$reason eq ""} continue
        utl::warn FLW 62 "$name ($master) has no stronger size and gets no buffer: [join [concat $reasons [list $reason]] {, }]"
      }
    }
  }
  report_figures "pass $pass, sized on the old wires"
  finish_changes $report_dir $pass "sizing $pass"
  write_db $report_dir/eco_fix.odb

  read_routed_parasitics $report_dir/eco_fix.odb $report_dir/eco_fix_$pass.spef
  est::set_parasitics_src placement
  report_figures "pass $pass, routed again"
}
report_stage $report_dir
