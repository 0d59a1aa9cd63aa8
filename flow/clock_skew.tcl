# ---------------------------------------------------------------------------
# clock_skew.tcl : clock regions, arrivals and region balance
# ---------------------------------------------------------------------------

# Clock cells and nets, placed in dbu
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Arrival of one clock pin in ns at the slow corner
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival core_clk slow] * 1e9}]
}

# Clock regions
# {name clock x0 y0 x1 y1 root_x root_y} in um. The bands between the SRAM
# strips of each bank and the two halves of the central column belong to
# core_clk, and apb_clk is one region with its root at its port. A band's root
# sits at its mouth on the column's edge, because no clock wire can cross a
# strip from north to south.
proc clock_regions {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  lassign [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] core_x0 core_y0 core_x1 core_y1
  set context {}
  set fragment {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[regexp {u_fragment_\d+} [$inst getName]]} {
      lappend fragment $entry
    } else {
      lappend context $entry
    }
  }
  set west [tcl::mathfunc::max {*}[lmap box $context { lindex $box 2 }]]
  set east [tcl::mathfunc::min {*}[lmap box $fragment { lindex $box 0 }]]
  set offset [expr {$::macro_halo_x + 6.0}]

  set regions {}
  set letter 0
  foreach {macros x0 x1 root_x} [list $context $core_x0 $west [expr {$west + $offset}] \
                                      $fragment $east $core_x1 [expr {$east - $offset}]] {
    set sorted [lsort -real -decreasing -index 1 $macros]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set top    [lindex $sorted [expr {$index - 1}] 1]
      set bottom [lindex $sorted $index 3]
      if {$top - $bottom < 4 * $::macro_seam} continue
      set name "band_[string index abcdefgh $letter]"
      incr letter
      lappend regions [list $name core_clk $x0 $bottom $x1 $top $root_x [expr {($top + $bottom) / 2}]]
    }
  }
  set slices $::clock_column_slices
  for {set slice 0} {$slice < $slices} {incr slice} {
    set y0 [expr {$core_y0 + ($core_y1 - $core_y0) * $slice / $slices}]
    set y1 [expr {$core_y0 + ($core_y1 - $core_y0) * ($slice + 1) / $slices}]
    lappend regions [list column_$slice core_clk $west $y0 $east $y1 [expr {($west + $east) / 2}] [expr {($y0 + $y1) / 2}]]
  }

  set port [[$block findBTerm [get_full_name [get_property [get_clocks apb_clk] sources]]] getBBox]
  set port_x [expr {[$port xCenter] / double($dbu)}]
  set port_y [expr {min(max([$port yCenter] / double($dbu), $core_y0 + 20.0), $core_y1 - 20.0)}]
  lappend regions [list apb apb_clk $core_x0 $core_y0 $core_x1 $core_y1 $port_x $port_y]
  return $regions
}

# The region of a register at x, y in dbu: the one that holds it, else the
# nearest, which puts registers beside a strip into the nearest band.
proc register_region {regions clock x y} {
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu)}]
  set best ""
  foreach region $regions {
    lassign $region name region_clock x0 y0 x1 y1
    if {$region_clock ne $clock} continue
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Region of a clock sink, by its path up to the region root's net
proc region_of_sink {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    if {[string match clock_region_net_* [$net getName]]} {
      return [string range [$net getName] 17 end]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm [expr {[string match *lgcp* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Register arrivals of core_clk in ns, as {region/corner {values}}
proc region_arrivals {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set grouped [dict create]
  dict for {pin corners} $pins {
    set region [region_of_sink [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]]
    dict for {corner seconds} $corners {
      dict lappend grouped $region/$corner [expr {$seconds * 1e9}]
    }
  }
  return $grouped
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins of core_clk by region, and their mean arrival at slow
proc region_pins {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set found [dict create]
  foreach pin [dict keys $pins] {
    dict lappend found [region_of_sink [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]] $pin
  }
  return $found
}

proc pins_mean {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]}]
  }
  expr {$total / [llength $pins] * 1e9}
}

proc vertex_arrival {pin clock} {
  set at [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $at $clock slow]} { return "" }
  return [expr {[dict get $at $clock slow] * 1e9}]
}

# Mean register arrival below each leaf buffer of core_clk at slow, in ns
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set at [vertex_arrival "[[$iterm getInst] getName]/CLK" core_clk]
      if {$at ne ""} { lappend loads $at }
    }
    if {[llength $loads]} {
      dict set arrivals $inst [mean $loads]
    }
  }
  return $arrivals
}

# Leaf sizing
# A light leaf arrives early, because both its first stage and its own
# buffer see little load, and the drive strengths do not order the delays at
# light loads. Every leaf is therefore timed with each candidate cell in
# turn, and keeps the one that lands nearest the median leaf of its region.
# The slower cells are offered to light leaves only, for the clock slew.
proc size_leaves {masters light_masters light_limit estimate} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  eval $estimate
  set reference [leaf_arrivals]
  set regions [dict create]
  set by_region [dict create]
  dict for {inst arrival} $reference {
    set region [region_of_sink [$inst findITerm A]]
    dict set regions $inst $region
    dict lappend by_region $region $arrival
  }
  set targets [dict map {region values} $by_region {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
  }]
  set start [lmap inst $leaves { [$inst getMaster] getName }]

  set best [dict create]
  foreach master [concat $masters $light_masters] {
    set light [expr {$master in $light_masters}]
    foreach inst $leaves {
      if {!$light || [[[$inst findITerm X] getNet] getITermCount] - 1 <= $light_limit} {
        resize $inst $master
      }
    }
    eval $estimate
    dict for {inst arrival} [leaf_arrivals] {
      if {![dict exists $regions $inst] || [[$inst getMaster] getName] ne $master} continue
      set offset [expr {abs($arrival - [dict get $targets [dict get $regions $inst]])}]
      if {![dict exists $best $inst] || $offset < [lindex [dict get $best $inst] 0]} {
        dict set best $inst [list $offset $master]
      }
    }
  }

  set counts [dict create]
  foreach inst $leaves master $start {
    if {[dict exists $best $inst]} {
      set master [lindex [dict get $best $inst] 1]
    }
    resize $inst $master
    dict incr counts $master
  }
  eval $estimate
  set offsets [lmap {inst arrival} [leaf_arrivals] {
    expr {[dict exists $regions $inst] ? $arrival - [dict get $targets [dict get $regions $inst]] : [continue]}
  }]
  utl::info FLW 41 [format "leaves from %.3f to %.3f ns of their region's median, %s" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [join [lmap {master count} $counts { list $count $master }] ", "]]
}

# Cells change size through the resizer, so that its parasitics follow.
proc resize {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [$inst getName] $master
  }
}

# A delay buffer behind a region root, in front of all its loads. The root's
# output net is short, so its estimate holds once it is routed, while the
# trunk net into the root is left as routed.
proc insert_balance {prefix region master} {
  set root [[ord::get_db_block] findInst "clock_region_$region"]
  set net  [[$root findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$root getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {($y + 3780) / double($dbu)}]] -buffer_name $prefix \
    -net_name "${prefix}_net"]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  return $buffer
}

# Region balance
# The latest region sets the target. Each other region gets delay buffers
# behind its root, one at a time and each measured, while it lies more than
# half a buffer's delay before the target. The last buffer and the root then
# take the sizes that land nearest, the root among root_sizes. Cells only
# ever change through the resizer, because a cell removed by hand leaves its
# parasitics behind (EST-0104). The caller estimates parasitics with the
# given command.
proc balance_regions {prefix masters root_sizes tolerance estimate} {
  eval $estimate
  set pins  [region_pins]
  set means [dict create]
  dict for {region region_pins} $pins {
    if {$region ne ""} {
      dict set means $region [pins_mean $region_pins]
    }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set coarse [lindex $masters [expr {[llength $masters] / 2}]]
  set step   $::clock_balance_step
  set added  0
  foreach region [dict keys $means] {
    set gap [expr {$target - [dict get $means $region]}]
    set before $gap
    set buffer ""
    while {$gap > $tolerance && $gap > $step / 2} {
      set buffer [insert_balance $prefix $region $coarse]
      incr added
      eval $estimate
      set after [expr {$target - [pins_mean [dict get $pins $region]]}]
      set step [expr {$gap - $after}]
      set gap $after
    }

    # Sizes of the last buffer, then of the root
    if {abs($gap) > $tolerance && $buffer ne ""} {
      set best [list $gap [[$buffer getMaster] getName]]
      foreach master $masters {
        resize $buffer $master
        eval $estimate
        set trial [expr {$target - [pins_mean [dict get $pins $region]]}]
        if {abs($trial) < abs([lindex $best 0])} {
          set best [list $trial $master]
        }
      }
      lassign $best gap master
      resize $buffer $master
    }
    set root [[ord::get_db_block] findInst "clock_region_$region"]
    if {abs($gap) > $tolerance} {
      set size [[$root getMaster] getName]
      foreach trial_size $root_sizes {
        if {$trial_size eq $size} continue
        resize $root $trial_size
        eval $estimate
        set trial [expr {$target - [pins_mean [dict get $pins $region]]}]
        if {abs($trial) < abs($gap)} {
          set gap $trial
          set size $trial_size
        }
      }
      resize $root $size
    }
    eval $estimate
    utl::info FLW 38 [format "%s: %.3f ns before the target, %.3f ns after balance" $region $before $gap]
  }
  utl::info FLW 40 [format "%d balance buffers inserted, target %.3f ns" $added $target]
  return $added
}

# Clock report
# Register arrivals by clock, corner and region, the delay of each kind of
# clock stage, and the lead and enable slack of each gate.
proc spread_line {label values} {
  set values [lsort -real $values]
  format "%-20s %5d  min %.3f  mean %.3f  max %.3f  spread %.3f" $label [llength $values] \
    [lindex $values 0] [mean $values] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

proc report_clock_arrivals {path} {
  set report [open $path w]
  puts $report "Registers by clock and corner (ns)"
  foreach clock {core_clk apb_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      puts $report [spread_line "$clock/$corner" [lmap {pin corners} $pins { expr {[dict get $corners $corner] * 1e9} }]]
    }
  }

  puts $report "\ncore_clk registers by region (ns)"
  set arrivals [region_arrivals]
  foreach corner {slow fast} {
    foreach key [lsort [dict keys $arrivals */$corner]] {
      puts $report [spread_line $key [dict get $arrivals $key]]
    }
  }

  puts $report "\nRegion roots at slow: trunk arrival at the root's input, and the root's size (ns)"
  foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match clock_region_* [$inst getName]] ? [$inst getName] : [continue]} }]] {
    set at [vertex_arrival "$inst/A" [expr {$inst eq "clock_region_apb" ? "apb_clk" : "core_clk"}]]
    if {$at ne ""} {
      set at [format %.3f $at]
    }
    puts $report [format "%-24s %7s  %s" $inst $at [[[[ord::get_db_block] findInst $inst] getMaster] getName]]
  }

  puts $report "\nFirst stage clock inputs by region at slow, the region trees' sinks (ns)"
  set sinks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set region [region_of_sink [$inst findITerm CLK]]
    set at [vertex_arrival "[$inst getName]/CLK" core_clk]
    if {$region ne "" && $at ne ""} { dict lappend sinks $region $at }
  }
  foreach region [lsort [dict keys $sinks]] {
    puts $report [spread_line $region [dict get $sinks $region]]
  }

  puts $report "\nClock stage delays at slow, input to output (ns)"
  set stages [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match *lgcp* $master]} {
      set kind [expr {[string match clock_stage_* $name] ? "first stage, held open" : "first stage, gate"}]
      set pins {CLK GCLK}
    } elseif {[string match clock_leaf_* $name]} {
      set kind "leaf, $master"
      set pins {A X}
    } else {
      continue
    }
    lassign $pins in out
    set in_pin [get_pins "$name/$in"]
    set out_pin [get_pins "$name/$out"]
    set from [::clock_arrival::at_vertex [lindex [$in_pin vertices] 0] rise]
    set to   [::clock_arrival::at_vertex [lindex [$out_pin vertices] 0] rise]
    foreach {clock corners} $from {
      if {![dict exists $to $clock slow]} continue
      dict lappend stages $kind [expr {([dict get $to $clock slow] - [dict get $corners slow]) * 1e9}]
    }
  }
  dict for {kind values} $stages {
    set values [lsort -real $values]
    puts $report [format "%-24s %5d  min %.3f  mean %.3f  max %.3f" $kind [llength $values] \
      [lindex $values 0] [mean $values] [lindex $values end]]
  }

  # Gate lead and enable slack
  puts $report "\nClock gates: clock lead over their registers' mean and enable slack at slow (ns)"
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]] || [string match clock_stage_* [$inst getName]]} continue
    set gate_arrival [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/CLK"] vertices] 0] rise]
    if {![dict exists $gate_arrival core_clk slow] && ![dict exists $gate_arrival apb_clk slow]} continue
    set clock [expr {[dict exists $gate_arrival core_clk] ? "core_clk" : "apb_clk"}]
    set registers {}
    foreach leaf [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$leaf isInputSignal]} continue
      foreach load [[[[$leaf getInst] getFirstOutput] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set at [::clock_arrival::at_vertex [lindex [[get_pins "[[$load getInst] getName]/CLK"] vertices] 0] rise]
        if {[dict exists $at $clock slow]} { lappend registers [dict get $at $clock slow] }
      }
    }
    if {![llength $registers]} continue
    set lead [expr {([mean $registers] - [dict get $gate_arrival $clock slow]) * 1e9}]
    set slack [get_property [get_pins "[$inst getName]/GATE"] slack_max]
    lappend rows [list [$inst getName] $lead $slack]
  }
  set leads [lmap row $rows { lindex $row 1 }]
  puts $report [format "gates %d  lead min %.3f  mean %.3f  max %.3f" [llength $rows] \
    [tcl::mathfunc::min {*}$leads] [mean $leads] [tcl::mathfunc::max {*}$leads]]
  foreach row [lrange [lsort -real -index 2 $rows] 0 19] {
    puts $report [format "%-70s lead %.3f  enable slack %.3f" {*}$row]
  }
  close $report
}
