# Metal-only ECO of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] spare_eco.tcl]

set block [ord::get_db_block]
set cells_before [eco::cell_list]

# Apply the level's changes inside an incremental routing session
global_route -start_incremental
source $::env(ECO_CHANGES)

# Write the chain report of the ECO, with the spare scan flops that joined a chain
eco::write_chains $::env(ECO_BASE_CHAINS) $::env(REPORTS_DIR)/scan_chains.rpt $eco::chained

# Drop the wires of every net whose pins changed, so that the router draws them again
foreach name $eco::touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route the touched nets in detail. Antenna faults are mended with metal only, since no cell may
# be added.
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# Stop unless every cell kept its master, place and orientation
set cells_after [eco::cell_list]
if {$cells_after ne $cells_before} {
  set added [llength $cells_after]
  utl::error ECO 20 "the ECO changed the cell list ([llength $cells_before] cells before, $added after)"
}
set faults [check_wiring]
if {$faults > 0} {
  utl::error ECO 21 "$faults wiring faults after the ECO"
}

# Record the spares used and the nets rerouted
set record [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $record "cells [llength $cells_after] unchanged"
puts $record "spares used [llength $eco::used]"
foreach entry $eco::log {
  puts $record "spare [join $entry { }]"
}
puts $record "nets new [llength $eco::new_nets]"
puts $record "nets rerouted [llength $eco::touched]"
foreach name [lsort $eco::touched] {
  puts $record "net $name"
}
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
