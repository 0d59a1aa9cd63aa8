# ---------------------------------------------------------------------------
# final_floorplan.tcl : final revision on the base revision's frozen floorplan
# ---------------------------------------------------------------------------

# The base floorplan script runs first, so that the new netlist gets the same
# buffer removal, tie cells and keep-outs. Its outline, rows, tracks, pins and
# SRAM places are then replaced by those of the base revision's final database.
source flow/floorplan.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base_block [[$base_db getChip] getBlock]

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------
$block setDieArea [$base_block getDieArea]
$block setCoreArea [$base_block getCoreArea]

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach row [$base_block getRows] {
  set base_site [$row getSite]
  set site [[[ord::get_db] findLib [[$base_site getLib] getName]] findSite [$base_site getName]]
  lassign [$row getOrigin] x y
  odb::dbRow_create $block [$row getName] $site $x $y [$row getOrient] [$row getDirection] \
    [$row getSiteCount] [$row getSpacing]
}
utl::info FLW 60 "[llength [$block getRows]] rows of the base revision"

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
foreach base_grid [$base_block getTrackGrids] {
  set grid [odb::dbTrackGrid_create $block [$tech findLayer [[$base_grid getTechLayer] getName]]]
  for {set i 0} {$i < [$base_grid getNumGridPatternsX]} {incr i} {
    $grid addGridPatternX {*}[$base_grid getGridPatternX $i]
  }
  for {set i 0} {$i < [$base_grid getNumGridPatternsY]} {incr i} {
    $grid addGridPatternY {*}[$base_grid getGridPatternY $i]
  }
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# A macro of the new netlist must be in the base under its own name and
# master, and every base macro must be in the new netlist.
set base_macros {}
foreach inst [$base_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend base_macros [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set base_inst [$base_block findInst $name]
  if {$base_inst eq "NULL" || [[$base_inst getMaster] getName] ne [[$inst getMaster] getName]} {
    utl::error FLW 61 "macro $name is not in the base revision as a [[$inst getMaster] getName]"
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
  set base_macros [lsearch -all -inline -not -exact $base_macros $name]
}
if {[llength $base_macros]} {
  utl::error FLW 62 "base macros missing from the new netlist: $base_macros"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Supply pins come with the power grid. Every signal port must be in the base
# and keeps its pin shapes there.
set pin_count 0
foreach bterm [$block getBTerms] {
  set base_bterm [$base_block findBTerm [$bterm getName]]
  if {$base_bterm eq "NULL"} {
    utl::error FLW 63 "port [$bterm getName] is not in the base revision"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_bpin getBoxes] {
      odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus [$base_bpin getPlacementStatus]
    incr pin_count
  }
}
foreach base_bterm [$base_block getBTerms] {
  set net [$base_bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  if {[$block findBTerm [$base_bterm getName]] eq "NULL"} {
    utl::error FLW 64 "base port [$base_bterm getName] is missing from the new netlist"
  }
}
utl::info FLW 65 "$pin_count pins of the base revision"

save_stage floorplan
