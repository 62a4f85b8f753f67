# Top power grid: rails, M5 to M7 straps, macro grids for the lanes and the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. M7 straps are the supply pins, fed from the chip grid above at points
# 40 um apart. M6 and M7 straps are 0.544 um wide, the widest in the layers' width table, and
# cover about half of each layer, because one feed point carries about 9 mA of the north strip
# and the straps and their vias set the drop there. The top routes little above M5. The M6
# pitch is 1/44 of the lanes' height, so that both lane edges, where the lane pins are, fall
# in the middle of a gap between strap pairs.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.512
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 2.43 -offset 0.323
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 2.048 -offset 1.008
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Vias between M6 and M7 at 78 nm pitch, since the default array breaks the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# Lanes: join their M5 supply pins from the M6 straps above them
define_pdn_grid -name lanes -macro -cells fec_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs: M5 straps across their M4 rails, joined to the M6 straps. Each SRAM's 2 mW enters through
# the vias of these straps, so they stand at a quarter of the core grid's pitch.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
