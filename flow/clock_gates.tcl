# ---------------------------------------------------------------------------
# clock_gates.tcl : clock regions, first stages and leaf buffers
# ---------------------------------------------------------------------------

source flow/session.tcl
source flow/clock_skew.tcl
open_stage detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bisection by location
# A set of sinks is halved along its longer side until each part holds at
# most size sinks within diameter um. A light set of a few sinks may span
# twice that, because a short leaf would otherwise arrive early.
proc split_sinks {sinks size diameter} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
  set count [llength $sinks]
  if {$count == 1 || ($count <= $size && $span <= $diameter) || ($count <= $::clock_light_leaf && $span <= 2 * $diameter)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}] $sinks]
  set half [expr {($count + 1) / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
                 [split_sinks [lrange $sorted $half end] $size $diameter]]
}

proc centre {sinks} {
  set count [llength $sinks]
  list [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}] \
       [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]
}

# Registers by clock, region and bank
# A bank is the set of registers behind one gate, or the free registers of a
# clock. Registers are reached from the clock ports, directly or through one
# gate.
set root_nets {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  dict set root_nets [get_name $clock] [[$block findBTerm $port] getNet]
}
set regions [clock_regions]
set banks [dict create]
set gate_count 0
dict for {clock root} $root_nets {
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq $clock_gate_cell} {
      incr gate_count
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        dict lappend banks [list $clock [register_region $regions $clock $x $y] $inst] [list $load $x $y]
      }
    } elseif {[$master isSequential]} {
      lassign [$inst getLocation] x y
      dict lappend banks [list $clock [register_region $regions $clock $x $y] free] [list $iterm $x $y]
    } else {
      utl::error FLW 61 "[$inst getName] is neither a register nor a clock gate on [$root getName]"
    }
  }
}

# Region roots
# Each region's first stages hang on one root buffer at the region's mouth,
# from which the tree builder grows the region's tree.
set region_nets [dict create]
foreach region $regions {
  lassign $region name clock - - - - root_x root_y
  if {![dict exists $root_nets $clock]} continue
  set net [add_clock_net "clock_region_net_$name"]
  set root [add_cell $clock_region_buffer "clock_region_$name" [expr {$root_x * $dbu}] [expr {$root_y * $dbu}]]
  [$root findITerm X] connect $net
  [$root findITerm A] connect [dict get $root_nets $clock]
  dict set region_nets $name $net
}

# Gate groups and leaves
# Every register sits below a first stage and a leaf buffer, so that the
# region tree sees sinks of equal delay. The first stage of free registers is
# a gate held open, because no buffer matches the gate's delay at both
# corners. A group's one or two leaf buffers stand beside its first stage,
# which then always drives about the same load, and each takes half of the
# group's registers.
set copies 0
set stages 0
set leaves 0
set region_counts [dict create]
proc count_region {name registers groups leaves} {
  set counts {0 0 0}
  if {[dict exists $::region_counts $name]} {
    set counts [dict get $::region_counts $name]
  }
  dict set ::region_counts $name [lmap count $counts added [list $registers $groups $leaves] { expr {$count + $added} }]
}
dict for {key sinks} $banks {
  lassign $key clock region gate
  set groups [split_sinks $sinks $clock_group_size $clock_group_diameter]
  count_region $region [llength $sinks] [llength $groups] 0
  foreach group $groups {
    lassign [centre $group] x y
    if {$gate eq "free"} {
      set first [add_cell $clock_gate_cell "clock_stage_[incr stages]" $x $y]
      set tie [add_cell $clock_tie_cell "clock_stage_tie_$stages" $x [expr {$y + 3780}]]
      set tie_net [odb::dbNet_create $block "clock_stage_enable_$stages"]
      [$tie findITerm L_HI] connect $tie_net
      [$first findITerm GATE] connect $tie_net
      [$first findITerm SCE] connect $tie_net
      set first_net [add_clock_net "clock_stage_net_$stages"]
      [$first findITerm GCLK] connect $first_net
    } elseif {![info exists placed($gate)]} {
      set placed($gate) 1
      set first $gate
      $first setLocation $x $y
      set first_net [[$first findITerm GCLK] getNet]
      [$first findITerm CLK] disconnect
    } else {
      set first [add_cell $clock_gate_cell "[$gate getName]_copy_[incr copy_index($gate)]" $x $y]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
          [$first findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set first_net [add_clock_net "[[[$gate findITerm GCLK] getNet] getName]_copy_$copy_index($gate)"]
      [$first findITerm GCLK] connect $first_net
      incr copies
    }
    [$first findITerm CLK] connect [dict get $region_nets $region]

    foreach cluster [split_sinks $group $clock_leaf_size 1e9] {
      set leaf [add_cell $clock_leaf_buffer "clock_leaf_[incr leaves]" $x [expr {$y - 3780}]]
      count_region $region 0 0 1
      set leaf_net [add_clock_net "clock_leaf_net_$leaves"]
      [$leaf findITerm A] connect $first_net
      [$leaf findITerm X] connect $leaf_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
}
utl::info FLW 60 "$gate_count clock gates, $copies copies, $stages stage gates, $leaves leaf buffers"

# Region summary
file mkdir $flow_dir/clock_gates
set summary [open $flow_dir/clock_gates/clock_regions.rpt w]
puts $summary [format "%-14s %-9s %9s %13s %8s" region clock registers "first stages" leaves]
foreach region $regions {
  lassign $region name clock
  if {![dict exists $region_counts $name]} continue
  lassign [dict get $region_counts $name] registers groups leaf_count
  puts $summary [format "%-14s %-9s %9d %13d %8d" $name $clock $registers $groups $leaf_count]
}
close $summary

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

save_stage clock_gates
