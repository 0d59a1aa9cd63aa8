# ---------------------------------------------------------------------------
# handoff.tcl : abstract, timing model and constraints of the block
# ---------------------------------------------------------------------------

source flow/session.tcl

set handoff_dir  $::env(HANDOFF_DIR)
set corner       $::env(CORNER)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

read_db $::env(FINAL_DB)

# One corner a session
# With several corners loaded, the fast model would take the slow corner's
# clock-to-output and hide hold misses at the top.
lassign [dict get $corners $corner] cell_library sram_suffix
read_liberty $platform_dir/lib/$cell_library.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

# Constraints of one mode: the shift mode's are only written out.
set ::clock_tree_built 1
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  read_sdc constraints/shift.sdc
  write_sdc -no_timestamp $handoff_dir/rohc_gse_shift.sdc
  exit
}
read_sdc constraints/func.sdc

# Parasitics of this corner: the nominal extraction with its capacitance
# scaled as sign-off scales it (settings.tcl, corner_cap_scale), written out
# as the corner's SPEF view.
set scale [dict get $corner_cap_scale $corner]
set corner_spef $handoff_dir/rohc_gse_$corner.spef
exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::env(SPEF) > $corner_spef
if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $corner_spef}]} {
  utl::error FLW 80 "no capacitance unit in $::env(SPEF)"
}
read_spef $corner_spef

# Timing model
write_timing_model -library_name rohc_gse_$corner -cell_name rohc_gse $handoff_dir/rohc_gse_$corner.lib

# Abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rohc_gse.lef
  write_sdc -no_timestamp $handoff_dir/rohc_gse.sdc
}
