# ---------------------------------------------------------------------------
# clock_skew.tcl : register clock arrivals and leaf padding
# ---------------------------------------------------------------------------

# Arrival of one clock pin in ns at the slow corner
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival core_clk slow] * 1e9}]
}

# Register clock pins of core_clk by leaf net, with their arrivals
proc leaf_arrivals {} {
  mean_clock_arrival core_clk slow
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential] || [string match *lgcp* [$master getName]]} continue
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival core_clk]} {
        dict lappend leaves [$net getName] [list $iterm [expr {[dict get $arrival core_clk slow] * 1e9}]]
      }
    }
  }
  return $leaves
}

# Leaf padding
# Each leaf net whose registers arrive early gets buffers between its driver
# and its registers, one a step of buffer delay, so that every leaf ends near
# the late edge of the tree. The edge is a quantile, so that a few late leaves
# do not pull the whole tree later.
proc pad_leaves {prefix cell step_ns quantile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [leaf_arrivals]
  set means [dict create]
  dict for {name entries} $leaves {
    dict set means $name [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
  }
  set sorted [lsort -real [dict values $means]]
  set late   [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  utl::info FLW 38 [format "%d leaf nets from %.3f to %.3f ns, late edge %.3f ns" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $late]

  set count 0
  dict for {name mean} $means {
    set iterms [lmap entry [dict get $leaves $name] { lindex $entry 0 }]
    set loads  [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/CLK" }]
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]] / [llength $iterms] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]] / [llength $iterms] / double($dbu)}]
    for {set step 0} {$step < round(($late - $mean) / $step_ns)} {incr step} {
      incr count
      insert_buffer -buffer_cell $cell -net [get_nets [[[lindex $iterms 0] getNet] getName]] -load_pins $loads \
        -location [list $x $y] -buffer_name "${prefix}_$count" -net_name "${prefix}_net_$count"
      [[lindex $iterms 0] getNet] setSigType CLOCK
    }
  }
  utl::info FLW 39 "$count skew buffers inserted"
  return $count
}
