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

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

# Timing model
write_timing_model -library_name rohc_gse_$corner -cell_name rohc_gse $handoff_dir/rohc_gse_$corner.lib

# Abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rohc_gse.lef
  write_sdc -no_timestamp $handoff_dir/rohc_gse.sdc
}
