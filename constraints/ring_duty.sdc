# clk_ring duty cycle, both levels and both modes
# Times in ps.

# Take 2 ns more from every path between the two edges of clk_ring, for setup and hold alike.
# Either phase may be as short as 3 ns ("Shiprock-FEC integration notes", Register ring), and
# each create_clock keeps the 50% waveform. Sign-off, flat timing and the hand-off read this file
# after each mode's constraints. Synthesis and layout leave it out, because the synthesizer then
# maps the lane differently, which would void the base that the metal-only ECO is made on.
set_clock_uncertainty -rise_from clk_ring -fall_to clk_ring 2300
set_clock_uncertainty -fall_from clk_ring -rise_to clk_ring 2300
