# ---------------------------------------------------------------------------
# clock_gates.tcl : clock gates cloned next to their registers
# ---------------------------------------------------------------------------

source flow/session.tcl
open_stage detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Register groups
# A gate that clocks a whole bank sits far from most of its registers, so the
# tree builds a subtree below it and the gate's own clock arrives up to 0.8 ns
# before the registers'. That lead is lost from every enable path. Each bank is
# split by location into groups no larger than a tree leaf, and each group gets
# its own copy of the gate at its centre, so that the gate takes a leaf's place
# in the tree. A group holds at most four registers, which a drive-1 gate
# clocks within the clock slew limit of 150 ps at typical.
proc split_group {sinks} {
  if {[llength $sinks] <= $::gate_group_size} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]]
}

proc centre {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]
  return [list $x $y]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
  }
}

# Clones
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_group $sinks]

  lassign [centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_copy_$copy"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_copy_$copy"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
utl::info FLW 60 "[llength $gates] clock gates, $clone_count copies added"

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

save_stage clock_gates
