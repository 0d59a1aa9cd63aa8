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

# Constraints of one mode, written out as a view in a session of their own
set ::clock_tree_built 1
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $handoff_dir/[expr {$mode eq "func" ? "rohc_gse.sdc" : "rohc_gse_$mode.sdc"}]
  exit
}

# The timing model is written without the SDC's driving cells. With them,
# write_timing_model counts a port's driving cell into every arc from it
# (22 ps more clock-to-output at the fast corner on the base revision's final
# database), which the top counts again behind its own drivers.
set model_sdc $handoff_dir/model_$corner.sdc
set sdc_text [read [set channel [open constraints/func.sdc]]]
close $channel
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  utl::error FLW 81 "constraints/func.sdc has no set_driving_cell to leave out of the model"
}
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
utl::info FLW 82 "timing model read $model_sdc: func.sdc without its $dropped set_driving_cell lines"
read_sdc $model_sdc

# Parasitics of this corner: the nominal extraction with its capacitance
# scaled as sign-off scales it (settings.tcl, corner_cap_scale), written out
# as the corner's SPEF view.
set corner_spef $handoff_dir/rohc_gse_$corner.spef
scaled_spef $::env(SPEF) [dict get $corner_cap_scale $corner] $corner_spef
read_spef $corner_spef

# Timing model
write_timing_model -library_name rohc_gse_$corner -cell_name rohc_gse $handoff_dir/rohc_gse_$corner.lib

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rohc_gse.lef
}
