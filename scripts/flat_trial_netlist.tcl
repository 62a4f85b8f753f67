# Top netlist for a flat trial, from a layout database

read_db $::env(LAYOUT_DB)

# Leave out the cells that have no signal pin, such as taps, which no Liberty describes
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(LAYOUT_NETLIST)
