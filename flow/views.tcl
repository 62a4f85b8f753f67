# Hand-off views of a routed partition: LEF and one corner's timing view

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires for this corner
set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
write_spef $spef
read_spef $spef

# Drop the port drivers from the constraints. They name the slow library, which the other
# corners lack, and the view would count the clock port's driver into every arc.
set source [open $::env(VIEWS_SDC)]
set copy $::env(VIEWS_DIR)/constraints_$corner.sdc
set target [open $copy w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target

# Read them against the built tree, so that port delays count from its mean arrival
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# Write the model under its own name where a later step conditions its checks on the mode
set model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(VIEWS_FUNCTIONAL_INPUTS)]} {
  set model $::env(VIEWS_DIR)/model_$corner.lib
}
write_timing_model -scene $corner $model
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

# Confirm that shift mode reads none of the functional inputs. With scan_en at 1, each check that
# such an input reaches must be on a D or enable pin of a scan flop or clock gate whose SE is at 1.
# The timer still reports these, because the kit's scan flops keep an unconditioned check on D.
# At the top, where the lanes' views already hold their checks to scan_en at 0, it reaches none.
if {[info exists ::env(VIEWS_FUNCTIONAL_INPUTS)]} {
  set_case_analysis 1 [get_ports scan_en]
  set inputs {}
  set unchecked 0
  foreach port [get_ports $::env(VIEWS_FUNCTIONAL_INPUTS)] {
    set name [get_full_name $port]
    set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      incr unchecked
    }
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set select [get_pins -quiet -of_objects [$endpoint instance] -filter "lib_pin_name == SE"]
      if {$select eq "" || [sta::pin_sim_logic_value $select] ne "1" \
          || [get_property $endpoint lib_pin_name] in {SE SI}} {
        utl::error FLW 192 "$name reaches [get_full_name $endpoint], which scan_en does not deselect"
      }
    }
    lappend inputs $name
  }
  set list [open $::env(VIEWS_DIR)/functional_inputs_$corner.txt w]
  puts $list [join $inputs "\n"]
  close $list
  puts "Functional inputs of $corner: [llength $inputs], none read with scan_en at 1, $unchecked reach no check"
}
puts "Views of $corner written to $::env(VIEWS_DIR)"
