# ---------------------------------------------------------------------------
# clock_tree.tcl : region trees, trunk, balance, SRAM taps and repair
# ---------------------------------------------------------------------------

source flow/session.tcl
source flow/clock_skew.tcl
open_stage clock_gates

set report_dir $flow_dir/clock_tree
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The SRAMs get a tree of their own, so their clock pins leave the register
# tree before it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "core_clk"} {
      utl::error FLW 30 "[$inst getName]/$name is on [[$iterm getNet] getName], not core_clk"
    }
    $iterm disconnect
    lappend sram_clock_pins $iterm
  }
}
utl::info FLW 31 "[llength $sram_clock_pins] SRAM clock pins taken off the register tree"

# ---------------------------------------------------------------------------
# Region trees and trunk
# ---------------------------------------------------------------------------
# The sinks of each region tree are first stages, and the trunk on the root
# net has only the region roots along the column's edges for sinks. All are
# built in one call, because a second call in the same session stops in the
# builder's characterization (CTS-0065).
set tree_options [list -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_stage_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr $cts_ndr]
set region_nets {}
foreach net [$block getNets] {
  if {[string match clock_region_net_* [$net getName]]} {
    lappend region_nets [$net getName]
  }
}
clock_tree_synthesis {*}$tree_options -clk_nets [concat core_clk $region_nets]

# ---------------------------------------------------------------------------
# SRAM clock taps
# ---------------------------------------------------------------------------
# The tree builder stops on the SRAM pins alone (CTS-0065). Each macro gets a
# buffer beside its clock pins instead, fed from the register tree at a point
# whose arrival puts that macro's pins the planned lead ahead of the registers.
# Taps are chosen per macro, because the macros lie up to 1.3 mm apart.

# Leaf buffers, one keep-out beyond the pin edge
# Their inputs stay open until a tap is chosen, because any load on the root
# net would delay the whole register tree and spoil the reference.
set pins_by_macro {}
foreach iterm $sram_clock_pins {
  dict lappend pins_by_macro [$iterm getInst] $iterm
}
set leaves {}
dict for {macro pins} $pins_by_macro {
  set box   [$macro getBBox]
  set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins { [$pin getBBox] xCenter }]] / [llength $pins]}]
  set pin_y [[[lindex $pins 0] getBBox] yCenter]
  set offset [expr {round(($macro_halo_y + 2.0) * $dbu)}]
  set leaf_y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $offset : [$box yMax] + $offset}]
  set name [string map {. _} [$macro getName]]
  set leaf_net [add_clock_net "sram_clock_$name"]
  set leaf [add_cell $cts_leaf_buffer "sram_clock_leaf_$name" $pin_x $leaf_y]
  [$leaf findITerm X] connect $leaf_net
  foreach pin $pins {
    $pin connect $leaf_net
  }
  lappend leaves [list $macro $leaf $pins]
}
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc sram_clock_arrival {{pins {}}} {
  if {![llength $pins]} { set pins $::sram_clock_pins }
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $pins]}]
}
proc sram_clock_early {{pins {}}} {
  expr {[mean_clock_arrival core_clk slow] - [sram_clock_arrival $pins]}
}

# Candidate taps
# Each macro is tapped from the trunk or from the tree of the band that its
# clock pins face, never across a strip. Nets need room under the fanout
# limit.
proc tree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(clkbuf_|clock_balance)} [$inst getName]]} continue
      set output [[$inst findITerm X] getNet]
      lappend found [list $inst $output]
      lappend pending $output
    }
  }
  return $found
}
proc candidate_taps {entries} {
  set candidates {}
  foreach entry $entries {
    lassign $entry inst net
    if {[$net getITermCount] > 8} continue
    lassign [$inst getLocation] x y
    lappend candidates [list $net $x $y [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]]
  }
  return $candidates
}
# The candidates are collected again before every pass, because the balance
# adds cells and moves every arrival.
proc collect_taps {} {
  set block [ord::get_db_block]
  set ::registers [mean_clock_arrival core_clk slow]
  set trunk [candidate_taps [tree_nets [[$block findBTerm core_clk] getNet]]]
  set regions [clock_regions]
  foreach entry $::leaves {
    lassign $entry macro leaf pins
    lassign [$leaf getLocation] x y
    set band [register_region $regions core_clk $x $y]
    set root [$block findInst "clock_region_$band"]
    set ::taps($macro) [concat $trunk [candidate_taps [tree_nets [[$root findITerm X] getNet]]] \
      [candidate_taps [list [list $root [[$root findITerm X] getNet]]]]]
    utl::info FLW 32 [format "%s faces %s: registers at %.3f ns, %d candidate taps" \
      [$macro getName] $band $::registers [llength $::taps($macro)]]
  }
}
collect_taps

# Each macro moves from tap to tap until its lead lies in the window. The next
# tap is the nearest in arrival to the last one corrected by the lead still
# missing, so the leaf's own delay is measured rather than estimated. Taps are
# sought near the macro first. The corner macros lie where the register tree
# arrives late, so the reach then widens.
proc try_taps {macro leaf pins reach} {
  set input [$leaf findITerm A]
  lassign [$leaf getLocation] leaf_x leaf_y
  set reachable {}
  foreach candidate $::taps($macro) {
    lassign $candidate net x y arrival
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach * $::dbu} {
      lappend reachable [list $net $arrival]
    }
  }
  set target [expr {$::registers - $::sram_clock_early_ns}]
  for {set attempt 0} {$attempt < 6 && [llength $reachable]} {incr attempt} {
    set ranked [lsort -real -index 0 [lmap choice $reachable { list [expr {abs([lindex $choice 1] - $target)}] {*}$choice }]]
    lassign [lindex $ranked 0] off net arrival
    set reachable [lmap choice [lrange $ranked 1 end] { lrange $choice 1 2 }]
    if {[$net getITermCount] > 8} continue
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set early [sram_clock_early $pins]
    utl::info FLW 33 [format "%s: tap %s (%.3f ns), %.3f ns early" [$macro getName] [$net getName] $arrival $early]
    if {$early >= $::sram_clock_early_min && $early <= $::sram_clock_early_max} {
      return 1
    }
    set target [expr {$arrival + $early - $::sram_clock_early_ns}]
  }
  return 0
}

proc tap_macro {macro leaf pins} {
  foreach reach {400 800 1600} {
    if {[try_taps $macro $leaf $pins $reach]} {
      return
    }
  }
  utl::error FLW 34 "no tap puts [$macro getName] between $::sram_clock_early_min and $::sram_clock_early_max ns early"
}
foreach entry $leaves {
  tap_macro {*}$entry
}

# ---------------------------------------------------------------------------
# Leaf sizing and region balance
# ---------------------------------------------------------------------------
# Both follow the taps, so that the taps' loads are in the measurement.
report_clock_arrivals $report_dir/clock_latency_tree.rpt
size_leaves $clock_leaf_buffers $clock_light_buffers $clock_light_leaf {estimate_parasitics -placement}
balance_regions clock_balance $clock_balance_buffers $clock_region_buffers $clock_balance_tolerance {estimate_parasitics -placement}

# Legal placement of the taps
# The balance moves the registers' mean, so a macro that has left the window
# is tapped again, and the balance is measured again.
detailed_placement
estimate_parasitics -placement
set retapped 0
foreach entry $leaves {
  lassign $entry macro leaf pins
  set early [sram_clock_early $pins]
  if {$early < $sram_clock_early_min || $early > $sram_clock_early_max} {
    if {!$retapped} {
      collect_taps
    }
    tap_macro {*}$entry
    incr retapped
  }
}
if {$retapped} {
  balance_regions clock_balance $clock_balance_buffers $clock_region_buffers $clock_balance_tolerance {estimate_parasitics -placement}
}
detailed_placement
estimate_parasitics -placement
foreach entry $leaves {
  lassign $entry macro leaf pins
  utl::info FLW 35 [format "%s: %.3f ns early after legalisation" [$macro getName] [sram_clock_early $pins]]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The SDC is read again now that the tree exists, so that the port budgets
# count from the registers' mean arrival.
read_constraints
check_constraints
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Hold delay cells have slow edges, and those in front of an SRAM pin break
# the macro's own slew limit, so slew is repaired once more after hold.
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

save_stage clock_tree

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $report_dir
utl::info FLW 37 [format "SRAM clock %.3f ns early at the slow corner" [sram_clock_early]]

# Register arrivals, stage delays and gate leads
report_clock_arrivals $report_dir/clock_latency.rpt
set latency_report [open $report_dir/clock_latency.rpt a]
puts $latency_report [format "\nSRAM clock pins %d  mean %.3f ns  early %.3f ns (slow)" \
  [llength $sram_clock_pins] [sram_clock_arrival] [sram_clock_early]]
close $latency_report

# Setup and hold at every SRAM input pin, each corner
file delete $report_dir/sram_pins.rpt
set sram_inputs [get_pins -filter "direction == input" {*u_macro/*}]
foreach corner {slow fast} {
  foreach check {max min} {
    report_checks -path_delay $check -scenes $corner -to $sram_inputs -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 3 >> $report_dir/sram_pins.rpt
  }
}
report_checks -path_delay min -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $report_dir/hold_slow.rpt
