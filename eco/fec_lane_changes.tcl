# Lane ring node: counters that clear on read

# The cone below was written against the frozen base netlist. Its nets are found by the pins of
# synthesized cells and registers, whose names every rebuild of the base keeps; repair buffers
# are never named. Each gate takes the nearest free spare of its kind.

set node u_ring_node

# Signals of the base
set ring_reset [eco::net_of {u_reset_ring.sync_rst_n$_DFF_N_} QN]
set source_reset [eco::net_of {u_reset_core_ring.sync_rst_n$_DFF_N_} QN]
set either_reset [eco::net_of $node/_2038_ Y]
set control_write [eco::net_of $node/_3117_ Y]
set hold_control [eco::net_of $node/_3119_ Y]
set data5 [eco::net_of $node/_3244_ A]
set data1 [eco::net_of $node/_2954_ D]
set not_serve_read [eco::net_of $node/_3307_ Y]
set control_select_n [eco::net_of $node/_2973_ Y]
set read_bit5 [eco::net_of "$node/read_value\[5\]\$_SDFF_PP0_" D]
set chain_in [eco::net_of "$node/control_bypass_fall\$_DFF_N_" QN]
set scan_enable [eco::net_of "$node/control_limit\[0\]\$_SDFF_PP0_" SE]
set clock [eco::net_of "$node/control_limit\[0\]\$_SDFF_PP0_" CLK]
set clock_fall [eco::net_of "$node/control_bypass_fall\$_DFF_N_" CLK]
set near_control [list "$node/control_bypass\$_SDFF_PP0_" "$node/control_bypass_fall\$_DFF_N_"]

# CONTROL bit 5 and its falling-edge copy. As in the base, the copy takes the register's QN
# through an inverter, so that every hop of the clk_ring chain inverts three times and the chain's
# polarity still follows its length.
set bit_next [eco::new_net clear_on_read_next]
set bit_rise_n [eco::new_net clear_on_read_rise_n]
set bit_rise [eco::new_net clear_on_read_rise]
set bit_n [eco::new_net clear_on_read_fall_n]
set bit [eco::new_net clear_on_read]
set rise [eco::take_spare clear_on_read SDFHx1 [eco::centre $near_control]]
eco::connect [$rise findITerm D] $bit_next
eco::connect [$rise findITerm CLK] $clock
eco::connect [$rise findITerm SE] $scan_enable
eco::connect [$rise findITerm SI] $chain_in
eco::connect [$rise findITerm QN] $bit_rise_n
eco::gate clear_on_read_copy INVx1 [list A $bit_rise_n Y $bit_rise] $near_control
lappend eco::chained [$rise getName]
set fall [eco::take_spare clear_on_read_fall DFFLQNx1 [eco::centre $near_control]]
eco::connect [$fall findITerm D] $bit_rise
eco::connect [$fall findITerm CLK] $clock_fall
eco::connect [$fall findITerm QN] $bit_n
eco::gate clear_on_read INVx1 [list A $bit_n Y $bit] $near_control

# Stitch the pair into its clk_ring chain ahead of control_limit[0]
eco::connect [eco::iterm "$node/control_limit\[0\]\$_SDFF_PP0_" SI] $bit_n

# Load the bit on a CONTROL write and clear it in ring reset
set bit_kept [eco::new_net clear_on_read_kept]
set bit_kept_n [eco::new_net clear_on_read_kept_n]
eco::gate control_mux AO22x1 [list A1 $control_write A2 $data5 B1 $hold_control B2 $bit Y $bit_kept] $near_control
eco::gate control_mux_n INVx1 [list A $bit_kept Y $bit_kept_n] $near_control
eco::gate control_reset NOR2x1 [list A $bit_kept_n B $ring_reset Y $bit_next] $near_control

# Read the bit back at bit 5 of CONTROL
set near_read [list "$node/read_value\[5\]\$_SDFF_PP0_"]
set read_bit5_old [eco::new_net read_bit5_base]
set read_bit5_old_n [eco::new_net read_bit5_base_n]
set driver [[eco::inst $node/_3026_] findITerm Y]
eco::connect $driver $read_bit5_old
eco::gate read_bit5_n INVx1 [list A $read_bit5_old Y $read_bit5_old_n] $near_read
eco::gate read_bit5 OAI21x1 [list A1 $control_select_n A2 $bit_n B $read_bit5_old_n Y $read_bit5] $near_read

# Clear a counter when a served read of it is taken with the bit set. The read term joins the
# reset term of each counter's load select, which the base computes once for all 16 bits.
set read_clear [eco::new_net read_clear]
set both_released [eco::new_net both_released]
set near_serve [list $node/_3307_]
eco::gate read_clear NOR2x1 [list A $not_serve_read B $bit_n Y $read_clear] $near_serve
eco::gate both_released NOR2x1 [list A $ring_reset B $source_reset Y $both_released] $near_serve

# Register, read select and load gate of each counter
set counters {
  1 _2955_ _2594_
  2 _2952_ _2039_
  3 _2970_ _2417_
  4 _2966_ _2782_
  5 _2960_ _2230_
}
foreach {register select load} $counters {
  set read_n [eco::new_net counter${register}_read_clear_n]
  set clear [eco::new_net counter${register}_clear]
  eco::gate counter${register}_read NAND2x1 [list A [eco::net_of $node/$select Y] B $read_clear Y $read_n] [list $node/$load]
  eco::gate counter${register}_clear NAND2x1 [list A $read_n B $both_released Y $clear] [list $node/$load]
  eco::connect [eco::iterm $node/$load B1] $clear
  eco::connect [eco::iterm $node/$load B2] $clear
}

# Read a counter as 0 while its source's synchronized reset is asserted: its read select takes
# the reset term of both resets in place of the ring reset alone
foreach gate {_2954_ _2951_ _2969_ _2965_} {
  eco::connect [eco::iterm $node/$gate A] $either_reset
}
set data1_low [eco::new_net counter5_select_data1]
eco::gate counter5_select NOR2x1 [list A $data1 B $source_reset Y $data1_low] [list $node/_2960_]
eco::connect [eco::iterm $node/_2960_ D] $data1_low
