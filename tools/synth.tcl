# Synthesis of one level

# Read the settings from the environment
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc_file $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set report_dir $::env(SYNTH_REPORTS)
set lib_dir $::env(SYNTH_LIB_DIR)
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT RVT"}]
set keep_modules [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

set_thread_count $threads

# Read the slow-corner cells, the first flavour setting the units
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read hardened blocks, then the SRAM, last: the first library sets the units
foreach lib $macro_libs {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Bar the flops without a scan twin, the scan flops that the layout puts in, and every clock
# gate but the one that the RTL instantiates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICGx1_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC*}

# Keep every register of the text, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules
if {$keep_modules ne ""} {
  set_keep_hierarchy -in_place {*}$keep_modules
}

# Read the RTL, with the SRAM and any partition as black boxes
set rtl_options [list -top $top -blackbox fakeregfile_128x64]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $stages

# Write the netlist and reports
write_netlist $netlist
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_estimate > $report_dir/synth_estimate.txt
report_self_check > $report_dir/synth_self_check.txt
