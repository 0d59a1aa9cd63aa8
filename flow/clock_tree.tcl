# ---------------------------------------------------------------------------
# clock_tree.tcl : clock trees, early SRAM clock and timing repair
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
# Register trees
# ---------------------------------------------------------------------------
# Leaves keep the Liberty fanout limit of 8. The builder puts the clock gates
# in a tree of their own, as it does macros, and they are clustered alike.
set tree_options [list -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -dont_use_dummy_load -apply_ndr $cts_ndr]
# Only the root nets get a tree. Each gate copy drives its few registers
# directly, because a subtree below it would put the gate's own clock ahead of
# theirs again.
set root_nets [lmap clock [all_clocks] { [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet] getName }]
clock_tree_synthesis {*}$tree_options -clk_nets $root_nets

# ---------------------------------------------------------------------------
# SRAM clock taps
# ---------------------------------------------------------------------------
# The tree builder stops on the SRAM pins alone (CTS-0065). Each macro gets a
# buffer beside its clock pins instead, fed from the register tree at a point
# whose arrival puts that macro's pins the planned lead ahead of the registers.
# Taps are chosen per macro, because the macros lie up to 1.3 mm apart.
proc add_buffer {name master x y output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $output
  return $inst
}
proc add_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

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
  set leaf [add_buffer "sram_clock_leaf_$name" $cts_leaf_buffer $pin_x $leaf_y $leaf_net]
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

# ---------------------------------------------------------------------------
# Register skew
# ---------------------------------------------------------------------------
# The builder leaves the registers near the root early. One round of padding
# brings them to the late edge, and a second round follows on global-route
# parasitics.
pad_leaves skew_pad $skew_buffer $skew_step $skew_quantile
detailed_placement
estimate_parasitics -placement

# Candidate taps: ungated register-tree nets with room under the fanout limit
set registers [mean_clock_arrival core_clk slow]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_.*_core_clk(_regs)?$} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {[$net getITermCount] > 8} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $net $x $y [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]]
}
utl::info FLW 32 [format "registers at %.3f ns, %d candidate taps" $registers [llength $candidates]]

# Each macro moves from tap to tap until its lead lies in the window. The next
# tap is the nearest in arrival to the last one corrected by the lead still
# missing, so the leaf's own delay is measured rather than estimated. Taps are
# sought near the macro first. The corner macros lie where the register tree
# arrives late, so the reach then widens.
proc try_taps {macro leaf pins reach} {
  set input [$leaf findITerm A]
  lassign [$leaf getLocation] leaf_x leaf_y
  set reachable {}
  foreach candidate $::candidates {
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

# Legal placement of the taps
# Legalising moves the leaves and the taps' loads shift the registers' mean,
# so a macro that has left the window is tapped again.
detailed_placement
estimate_parasitics -placement
foreach entry $leaves {
  lassign $entry macro leaf pins
  set early [sram_clock_early $pins]
  if {$early < $sram_clock_early_min || $early > $sram_clock_early_max} {
    set registers [mean_clock_arrival core_clk slow]
    tap_macro {*}$entry
  }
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

# Register arrivals by corner
set latency_report [open $report_dir/clock_latency.rpt w]
foreach clock {core_clk apb_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set values [lsort -real [lmap {pin corners} $pins { dict get $corners $corner }]]
    puts $latency_report [format "%-8s %-4s registers %5d  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
      $clock $corner [llength $values] [expr {[lindex $values 0] * 1e9}] [expr {[dict get $means $corner] * 1e9}] \
      [expr {[lindex $values end] * 1e9}] [expr {([lindex $values end] - [lindex $values 0]) * 1e9}]]
  }
}
puts $latency_report [format "SRAM clock pins %d  mean %.3f ns  early %.3f ns (slow)" \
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
