# ---------------------------------------------------------------------------
# build.tcl : small layout and edited copies for the identity check
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir      $::env(REVISION_IDENTITY_DIR)

# The clock-check netlist holds two SRAMs and a few ports, which is enough.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_verilog tests/cases/clock_checks/rohc_gse.v
link_design rohc_gse

# Floorplan
initialize_floorplan -die_area {0 0 2000 600} -core_area {19.2 11.34 1980.96 589.68} -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
place_macro -macro_name u_dynamic_1.u_macro -location {59.2 200.0} -orientation R0 -exact
place_macro -macro_name u_fragment_0.u_macro -location {1000.0 200.0} -orientation R0 -exact
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2
write_db $out_dir/no_grid.odb

# Grid of rails and TopMetal1 stripes, whose stripes are the supply pins
add_global_connection -net VDD -pin_pattern {^VDD} -power
add_global_connection -net VSS -pin_pattern {^VSS} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen
write_db $out_dir/reference.odb

# ---------------------------------------------------------------------------
# Edited copies
# ---------------------------------------------------------------------------
# Each copy is read afresh from the reference and carries exactly one change.
proc reference_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::out_dir/reference.odb
  return [[$db getChip] getBlock]
}

# A copy written again without change
set block [reference_copy]
odb::write_db [$block getDb] $out_dir/unchanged.odb

# core_clk one track east
set block [reference_copy]
set bpin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x0 + 480}] $y0 [expr {$x1 + 480}] $y1
odb::write_db [$block getDb] $out_dir/pin_moved.odb

# One SRAM mirrored about its x axis in place
set block [reference_copy]
set inst [$block findInst u_dynamic_1.u_macro]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation {*}$location
odb::write_db [$block getDb] $out_dir/sram_flipped.odb

# One shape of the VDD grid removed
set block [reference_copy]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_destroy [lindex [$swire getWires] 0]
odb::write_db [$block getDb] $out_dir/grid_cut.odb

# For crossing_nets.py: the first net that joins two standard cells, with one
# cell placed south of u_fragment_0 and the other north of it
set block [reference_copy]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [lsearch $cells $inst] < 0} { lappend cells $inst }
  }
  if {[llength $cells] >= 2} break
}
lassign $cells south north
$south setLocation [expr {1200 * $dbu}] [expr {100 * $dbu}]
$south setPlacementStatus PLACED
$north setLocation [expr {1200 * $dbu}] [expr {500 * $dbu}]
$north setPlacementStatus PLACED
puts "crossing net [$net getName]: [$south getName] south, [$north getName] north"
odb::write_db [$block getDb] $out_dir/crossing.odb
