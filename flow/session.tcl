# ---------------------------------------------------------------------------
# session.tcl : loading and saving of flow stages
# ---------------------------------------------------------------------------

source flow/settings.tcl

set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::sram_masters {
    read_liberty -corner slow $::sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }

  # Drive-1 buffers strung along long repaired nets cost up to 0.9 ns each
  # at the slow corner, so repair starts at drive 2.
  set_dont_use [get_lib_cells */$::repair_dont_use]
}

# A constraint that matches nothing is only a warning in OpenSTA, so every
# warning while reading the SDC stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc constraints/func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]*} $messages warning]} {
    utl::error FLW 1 "constraints: $warning"
  }

  # Leave the scan enable free in the flow so that shift paths get hold repair too.
  unset_case_analysis [get_ports scan_en]

  wire_rc
}

# Wire RC by corner
# Sign-off extracts with the kit's via resistance and scales the extracted
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
# platform's values are scaled alike. Signal estimates carry a further factor
# measured against extracted wires, and clock estimates are taken from the
# layers that the clock routes use.
proc wire_rc {} {
  set layers [dict create]
  set file [open $::platform_dir/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      dict set layers $layer [list $ohms $farads]
    }
    regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> signal_ohms signal_farads
  }
  close $file
  if {![dict exists $layers Metal5] || ![info exists signal_farads]} {
    utl::error FLW 5 "wire RC not found in the platform's setRC.tcl"
  }

  foreach {via ohms} $::via_resistance {
    if {$via ne "Cont"} {
      set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
  set clock_ohms   [expr {[tcl::mathop::+ {*}[lmap name $::clock_layers { lindex [dict get $layers $name] 0 }]] / [llength $::clock_layers]}]
  set clock_farads [expr {[tcl::mathop::+ {*}[lmap name $::clock_layers { lindex [dict get $layers $name] 1 }]] / [llength $::clock_layers]}]
  foreach {corner scale} $::corner_cap_scale {
    dict for {layer values} $layers {
      lassign $values ohms farads
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance $signal_ohms \
      -capacitance [expr {$signal_farads * $scale * $::signal_cap_factor}]
    set_wire_rc -corner $corner -clock -resistance $clock_ohms -capacitance [expr {$clock_farads * $scale}]
  }
}

proc open_stage {stage} {
  read_db $::flow_dir/$stage/$stage.odb
  read_libraries
  read_constraints
}

proc save_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db $::flow_dir/$stage/$stage.odb
}

# Endpoints without a check are reported by check_setup and fail the stage.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    utl::error FLW 2 "check_setup is not clean"
  }
}

# Every cell and macro supply pin must be on a supply net.
proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# Closing reports of a stage: area, slack and the worst paths at each corner
proc report_stage {report_dir} {
  report_design_area
  utl::info FLW 4 "[llength [[ord::get_db_block] getInsts]] instances"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 3 > $report_dir/setup_slow.rpt
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 > $report_dir/setup_endpoints.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $report_dir/hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
}

# Routing layers and global-route capacity
# Lower layers are held back so that detailed routing finds room on Metal2
# beside the cell pins. Metal3 and Metal5 keep more, because every context-bank
# signal leaves band B eastwards past the bank's end, where one gcell column
# overflowed with Metal3 held back by half.
proc routing_resources {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  foreach {layers share} $::route_adjustment {
    set_global_routing_layer_adjustment $layers $share
  }
}

# Routed parasitics
# Extraction drops the router's patches, so it runs on a saved database in a
# session of its own. Its SPEF is read at each corner with the capacitance
# scaled as sign-off scales it.
proc scaled_spef {spef scale path} {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $path
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $path}]} {
    utl::error FLW 6 "no capacitance unit in $spef"
  }
}

proc read_routed_parasitics {db spef} {
  set ::env(EXTRACT_DB)   $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -threads [ord::thread_count] -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach {corner scale} $::corner_cap_scale {
    scaled_spef $spef $scale $spef.$corner
    read_spef -corner $corner $spef.$corner
  }
}
