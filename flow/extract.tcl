# ---------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database as SPEF
# ---------------------------------------------------------------------------

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(EXTRACT_DB)

# Cut resistance as the kit gives it, in place of the technology LEF's
foreach {via ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
