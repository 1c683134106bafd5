# ------------------------------------------------------------------------------
# finish.tcl
# Fill, final views and extracted timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] checks.tcl]

set_thread_count $::env(THREADS)
read_db $::env(STAGE_DIR)/eco3.odb

set stage_dir  $::env(STAGE_DIR)
set report_dir $stage_dir/reports
file mkdir $report_dir

# ==============================================================================
# Fill
# ==============================================================================

# Decap first, plain fill in the gaps left. Both carry only li1 and the met1
# rails, so they sit under the routed wires without new spacing.
filler_placement {
  sky130_fd_sc_hd__decap_12
  sky130_fd_sc_hd__decap_8
  sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
check_placement -verbose

global_connect
check_supplies

# ==============================================================================
# Final views
# ==============================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $stage_dir/final.odb
write_def     $stage_dir/final.def
write_verilog $stage_dir/final.v

# ==============================================================================
# Extraction
# ==============================================================================

# Slow corner with the maximum RC rules, typical with nominal, fast with
# minimum, as sign-off pairs them.
set corners {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}

dict for {corner rules} $corners {
  extract_parasitics -ext_model_file [format $::env(RCX_RULES) $rules]
  write_spef $stage_dir/final.$corner.spef
}

# ==============================================================================
# Timing at each corner
# ==============================================================================

set libraries [dict create \
  ss_100C_1v60 $::env(LIB_SLOW) \
  tt_025C_1v80 $::env(LIB_TYPICAL) \
  ff_n40C_1v95 $::env(LIB_FAST)]
dict for {corner lib} $libraries {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
# A scene takes its parasitics by the name they were read under
dict for {corner lib} $libraries {
  read_spef -name $corner $stage_dir/final.$corner.spef
  define_scene $corner -mode func -liberty [concat $lib $::env(MACRO_LIBS)] -spef $corner
}

dict for {corner lib} $libraries {
  puts "finish: $corner"
  report_checks -scenes $corner -path_delay max -format end -group_path_count 1
  report_checks -scenes $corner -path_delay min -format end -group_path_count 1
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > $report_dir/final_hold_$corner.rpt
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
