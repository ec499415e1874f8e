set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, lvt first: the first library gives the units. Logic is LVT
# with SLVT where a path needs it; RVT is kept for hold buffers in layout.
foreach vt {LVT SLVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACRO_LIBS) {
  read_liberty $macro
}

# DFFHQx4 has no scan twin, scan flops come after the floorplan, and the xp
# cells stay out as in the platform, to ease congestion
set_dont_use {
  DFFHQx4_* DFFLQ* SDF* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options {}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$::env(VERILOG_FILES)

# registers as written, so that the RTL check and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# every instantiated clock gate stays, also one whose enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort high -stages $results/synth_stages
report_results
report_results > $results/synth_results.rpt
report_cell_usage -flat > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
write_netlist $results/synth.v
