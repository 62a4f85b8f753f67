# Top ring node: overflow counters that clear on read

# Written against the frozen base netlist, by the pins of synthesized cells and registers. The
# byte registers are falling-edge flops whose QN holds each bit inverted.

set node u_ring

# Signals of the base
set ring_reset [eco::net_of $node/_298_ Y]
set source_released [eco::net_of u_buffer2/_2114_ B]
set control_write [eco::net_of $node/_435_ Y]
set control_hold [eco::net_of $node/_436_ Y]
set data2_n [eco::net_of "$node/byte_data\[2\]\$_DFF_N_" QN]
set data1 [eco::net_of $node/_311_ A]
set data7_n [eco::net_of "$node/byte_data\[7\]\$_DFF_N_" QN]
set hop_zero [eco::net_of $node/_414_ Y]
set frame_in_run [eco::net_of $node/_309_ Y]
set control_select_n [eco::net_of $node/_305_ Y]
set read_bit2 [eco::net_of "$node/read_value\[2\]\$_SDFF_PP0_" D]
set chain_in [eco::net_of "$node/control_low_power_fall\$_DFF_N_" QN]
set scan_enable [eco::net_of "$node/serve_read\$_SDFF_PP0_" SE]
set clock [eco::net_of "$node/control_low_power\$_SDFF_PP0_" CLK]
set clock_fall [eco::net_of "$node/control_low_power_fall\$_DFF_N_" CLK]
set near_control [list "$node/control_low_power\$_SDFF_PP0_" "$node/control_low_power_fall\$_DFF_N_"]

# CONTROL bit 2 and its falling-edge copy, which takes the register's QN through an inverter as
# the base's copies do
set bit_next [eco::new_net clear_on_read_next]
set bit_rise_n [eco::new_net clear_on_read_rise_n]
set bit_rise [eco::new_net clear_on_read_rise]
set bit_n [eco::new_net clear_on_read_fall_n]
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

# Stitch the pair into its clk_ring chain ahead of serve_read
eco::connect [eco::iterm "$node/serve_read\$_SDFF_PP0_" SI] $bit_n

# Load the bit on a CONTROL write and clear it in ring reset, from the inverted byte and bit
set bit_kept_n [eco::new_net clear_on_read_kept_n]
eco::gate control_mux AO22x1 [list A1 $control_write A2 $data2_n B1 $control_hold B2 $bit_n Y $bit_kept_n] $near_control
eco::gate control_reset NOR2x1 [list A $bit_kept_n B $ring_reset Y $bit_next] $near_control

# Read the bit back at bit 2 of CONTROL
set near_read [list "$node/read_value\[2\]\$_SDFF_PP0_"]
set read_bit2_old [eco::new_net read_bit2_base]
set read_bit2_old_n [eco::new_net read_bit2_base_n]
eco::connect [[eco::inst $node/_326_] findITerm Y] $read_bit2_old
eco::gate read_bit2_n INVx1 [list A $read_bit2_old Y $read_bit2_old_n] $near_read
eco::gate read_bit2 OAI21x1 [list A1 $control_select_n A2 $bit_n B $read_bit2_old_n Y $read_bit2] $near_read

# A served read of this node with the bit set: hop 0, not done, bit 7 low
set read_command_n [eco::new_net read_command_n]
set read_clear [eco::new_net read_clear]
set near_serve [list $node/_414_]
eco::gate read_command NAND2x1 [list A $hop_zero B $data7_n Y $read_command_n] $near_serve
eco::gate read_clear NOR2x1 [list A $read_command_n B $bit_n Y $read_clear] $near_serve

# Each buffer's clear: the write decode of the base, or a read of its register. The read select
# already holds the frame and the ring reset.
set overflow_clears {
  0 _312_ _278_
  1 _314_ _279_
  2 _311_ _277_
  3 _313_ _281_
}
foreach {lane select write} $overflow_clears {
  set select_net [eco::net_of $node/$select Y]
  set write_clear [eco::new_net overflow${lane}_write_clear]
  set clear_n [eco::new_net overflow${lane}_clear_n]
  set clear [eco::net_of $node/$write Y]
  eco::connect [[eco::inst $node/$write] findITerm Y] $write_clear
  eco::gate overflow${lane}_clear_n AOI21x1 \
    [list A1 $select_net A2 $read_clear B $write_clear Y $clear_n] [list $node/$write]
  eco::gate overflow${lane}_clear INVx1 [list A $clear_n Y $clear] [list $node/$write]
}

# Read an overflow count as 0 while the core reset is asserted in the ring domain. The reset
# synchronizers stand 75 to 200 um west of the node, so the gates take the buffered copy of
# core_rst_in_ring_n that runs along the north strip, not the synchronizers' own outputs. Each AO22
# serves as an AND gate, with its second input pair left on its tie cell.
set frame_released [eco::new_net frame_released]
set data2_low [eco::new_net overflow0_select_data2]
set data1_high [eco::new_net overflow2_select_data1]
eco::gate frame_released AO22x1 [list A1 $frame_in_run A2 $source_released Y $frame_released] [list $node/_313_ $node/_314_]
eco::connect [eco::iterm $node/_313_ A] $frame_released
eco::connect [eco::iterm $node/_314_ A] $frame_released
eco::gate overflow0_select AO22x1 [list A1 $data2_n A2 $source_released Y $data2_low] [list $node/_312_]
eco::connect [eco::iterm $node/_312_ A] $data2_low
eco::gate overflow2_select AO22x1 [list A1 $data1 A2 $source_released Y $data1_high] [list $node/_311_]
eco::connect [eco::iterm $node/_311_ A] $data1_high
