# ---------------------------------------------------------------------------
# final_place.tcl : global placement anchored to the base revision
# ---------------------------------------------------------------------------

source flow/session.tcl
open_stage power_grid

set report_dir $flow_dir/global_place
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base_block [[$base_db getChip] getBlock]

# ---------------------------------------------------------------------------
# Anchors
# ---------------------------------------------------------------------------
# The method follows "Analytical Placement and Flow-Based Spreading with
# Heterogeneous Cells", part 2, after Darav et al., "Multi-Commodity
# Flow-Based Spreading in a Commercial Analytic Placer" (FPGA 2019). Cells
# whose earlier place is known are tied to it, the rest is solved
# quadratically around them and then spread. The ties here are at the strong
# end of that method: matched cells are held fixed through global placement
# and released for legalization. The placer's density-driven spreading stands
# in for flow-based spreading.
#
# Registers, clock gates and cells named in the RTL keep their names through
# flat synthesis, so they are matched to the base by name. Synthesis numbers
# the combinational cells anew (_12345_) and tie cells carry a numbered
# suffix, so those are placed afresh even where a name recurs.
set anchored {}
set fresh 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set name [$inst getName]
  set base_inst [$base_block findInst $name]
  set numbered [expr {[regexp {^_\d+_$} $name] || [string match sg13g2_tie* [$master getName]]}]
  if {$base_inst ne "NULL" && ([$master isSequential] || !$numbered)} {
    $inst setLocation {*}[$base_inst getLocation]
    $inst setPlacementStatus FIRM
    lappend anchored $name
  } else {
    $inst setPlacementStatus NONE
    incr fresh
  }
}
utl::info FLW 70 "[llength $anchored] cells anchored at their base places, $fresh placed afresh"
if {![llength $anchored]} {
  utl::error FLW 72 "no cell of the new netlist matches the base revision by name"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -]
global_placement -density $place_density -timing_driven

foreach name $anchored {
  [$block findInst $name] setPlacementStatus PLACED
}
save_stage global_place

# ---------------------------------------------------------------------------
# Displacement against the base
# ---------------------------------------------------------------------------
# Distances are taken between cell centres. Cells numbered by synthesis are
# listed apart, because they are the same cells as in the base only while the
# netlist is unchanged. Buffers added by repair are left out.
set anchor_names [dict create]
foreach name $anchored {
  dict set anchor_names $name 1
}
set moves [dict create anchored {} numbered {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $anchor_names $name]} {
    set class anchored
  } elseif {[regexp {^_\d+_$} $name]} {
    set class numbered
  } else {
    continue
  }
  set base_inst [$base_block findInst $name]
  if {$base_inst eq "NULL"} continue
  set box [$inst getBBox]
  set base_box [$base_inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax] - [$base_box xMin] - [$base_box xMax]) / 2.0}]
  set dy [expr {([$box yMin] + [$box yMax] - [$base_box yMin] - [$base_box yMax]) / 2.0}]
  dict lappend moves $class [expr {hypot($dx, $dy) / $dbu}]
}

set report [open $report_dir/displacement.rpt w]
puts $report "Displacement from the base revision's final database, after global placement (um)"
puts $report [format "%-10s %7s %9s %9s %9s" cells count mean p95 max]
foreach class {anchored numbered} {
  set values [lsort -real [dict get $moves $class]]
  if {![llength $values]} continue
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set p95  [lindex $values [expr {int(0.95 * ([llength $values] - 1))}]]
  set line [format "%-10s %7d %9.2f %9.2f %9.2f" $class [llength $values] $mean $p95 [lindex $values end]]
  puts $report $line
  utl::info FLW 71 "displacement $line"
}
close $report
