Runs
====

Each row is one run of the layout flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and the specification's uncertainties, on
placement parasitics before any repair; hold is before any hold repair. The records
beside this table give the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - First synthesis, P = 12
     - fec_lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,730.3
     - 01_first_synthesis
   * - First synthesis, P = 8
     - fec_lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,588.4
     - 01_first_synthesis
   * - First placement
     - fec_lane
     - global placement
     - −49.5
     - −234.6
     - −271.6
     - not routed
     - not run
     - 5,588.4
     - 02_lane_placement
   * - Forney division split
     - fec_lane
     - global placement
     - +32.8
     - 0.0
     - −273.7
     - not routed
     - not run
     - 5,676.0
     - 02_lane_placement
   * - First placement
     - fec_top
     - global placement
     - −35.0
     - −111.6
     - −271.5
     - not routed
     - not run
     - 3,272.9
     - 03_top_placement
   * - Counters beside the buffers
     - fec_top
     - global placement
     - −85.4
     - −484.4
     - −273.5
     - not routed
     - not run
     - 3,289.4
     - 03_top_placement
   * - Increment split
     - fec_top
     - global placement
     - −2.3
     - −4.6
     - −273.2
     - not routed
     - not run
     - 3,289.4
     - 03_top_placement
   * - Trunk and trees
     - fec_top
     - clock tree
     - +101.6
     - 0.0
     - −30.6
     - not routed
     - not run
     - 3,875.0
     - 05_top_clock_trunk
   * - Port buffers beside the lanes
     - fec_top
     - global route (no pin access)
     - n/a
     - n/a
     - n/a
     - not routed
     - not run
     - 3,875.0
     - 06_top_global_route
   * - Ports joined by abutment
     - fec_top
     - global route
     - +89.2
     - 0.0
     - −30.6
     - 0
     - not run
     - 4,107.2
     - 06_top_global_route
   * - Lane tree and global route
     - fec_lane
     - global route
     - +26.2
     - 0.0
     - +20.0
     - 0
     - not run
     - 6,631.3
     - 07_lane_route_signoff
   * - First sign-off
     - fec_lane
     - GDS, sign-off
     - +42.0 func, −4,624 shift
     - 0.0 func, −22,305 shift
     - −92.7
     - 0
     - 0
     - 6,616.4
     - 07_lane_route_signoff
   * - Shift minimums, port buffers kept
     - fec_lane
     - GDS, sign-off
     - +60.1 func, −4,641 shift
     - 0.0 func, −22,377 shift
     - +10.4
     - 0
     - 0
     - 6,631.3
     - 07_lane_route_signoff
   * - Scan ports on their chains' clocks
     - fec_lane
     - GDS, sign-off
     - +47.6
     - 0.0
     - +11.9
     - 0
     - 0
     - 6,635.5
     - 07_lane_route_signoff
   * - Clock root aim 370 ps
     - fec_lane
     - GDS, sign-off
     - +52.8
     - 0.0
     - +15.5
     - 0
     - 0
     - 6,629.0
     - 07_lane_route_signoff
   * - Delay cells barred at placement
     - fec_lane
     - global placement
     - +29.6
     - 0.0
     - −273.6
     - not routed
     - not run
     - 5,676.0
     - 07_lane_route_signoff
   * - Delay cells barred at placement
     - fec_top
     - global placement
     - +7.2
     - 0.0
     - −273.0
     - not routed
     - not run
     - 3,289.4
     - 07_lane_route_signoff
   * - Clock root aim 200 ps
     - fec_lane
     - GDS, sign-off
     - +54.4
     - 0.0
     - +16.1
     - 0
     - 0
     - 6,678.0
     - 08_top_route_signoff
   * - First detailed route
     - fec_top
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 1,159 (router)
     - n/a
     - 08_top_route_signoff
   * - East SRAMs on the west ones' track phase
     - fec_top
     - GDS, sign-off (timing, layout, logic)
     - +62.8
     - 0.0
     - −199.5 (shift)
     - 0
     - 0 (router)
     - 1,847.5
     - 08_top_route_signoff
   * - Shift minimums, port buffers, crossings listed
     - fec_top
     - GDS, sign-off
     - +94.2
     - 0.0
     - +14.6
     - 0
     - 0
     - 1,848.4
     - 08_top_route_signoff
   * - Lane padded to its own DSP-input budget
     - fec_lane
     - GDS, whole sign-off (PASS)
     - +37.0
     - 0.0
     - +9.0
     - 0
     - 0
     - 6,619.5
     - 09_port_strip
   * - Port strip of 3.78 µm
     - fec_top
     - global route, stopped (DRT-0073)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 09_port_strip
   * - Strip keep-out made before the pins
     - fec_top
     - floorplan check, failed (492 pins off their lanes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 09_port_strip
   * - Port strip of 4.32 µm, buffers left to placement
     - fec_top
     - GDS
     - +80.4 (flow)
     - 0.0
     - +5.6 (flow)
     - 0
     - 0 (router)
     - n/a
     - 09_port_strip
   * - Port buffers fixed under their pins
     - fec_top
     - GDS
     - +83.0 (flow)
     - 0.0
     - +15.0 (flow)
     - 0
     - 0 (router)
     - n/a
     - 09_port_strip
   * - Noise cures off
     - fec_top
     - GDS, sign-off of timing and layout
     - +75.4
     - 0.0
     - +17.4
     - 0
     - 0
     - 1,786.2
     - 09_port_strip
   * - Flat timing, budgets from both levels' mean
     - flat
     - flat timing, failed
     - +36.5
     - 0.0
     - -1.5
     - n/a
     - n/a
     - n/a
     - 09_port_strip
   * - Straps between the strip's pin columns
     - fec_top
     - GDS, sign-off of timing and IR
     - +101.0
     - 0.0
     - +18.3
     - 0
     - 0 (router)
     - n/a
     - 09_port_strip
   * - Clean sign-off, commit e425260
     - fec_lane
     - GDS, whole sign-off (PASS)
     - +37.0
     - 0.0
     - +9.0
     - 0
     - 0
     - 6,619.5
     - 10_closure
   * - Clean sign-off, commit e425260
     - fec_top
     - GDS, whole sign-off (FAIL on record alone)
     - +101.0
     - 0.0
     - +18.3
     - 0
     - 0
     - 1,790.3
     - 10_closure
   * - Clean sign-off, commit e425260
     - flat
     - flat timing (PASS)
     - +36.5
     - 0.0
     - +1.0
     - n/a
     - n/a
     - n/a
     - 10_closure
   * - Grid fed at 40 µm points
     - fec_top
     - IR probe, failed (5.02%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10_closure
   * - Grid fed at 16 µm pads 40 µm apart
     - fec_top
     - IR probe, failed (2.88%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10_closure
   * - Trial: M6 straps 0.576 µm, M7 0.864 µm, fed at 40 µm points
     - fec_top
     - GDS, IR probe, failed (2.91%)
     - +75.3 (flow)
     - 0.0
     - +8.9 (flow)
     - 0
     - 0 (router)
     - n/a
     - 10_closure
   * - Grid probes: 0.288 to 0.608 µm straps, fed at 40 µm points (16 layouts)
     - fec_top
     - IR probe on the clean run's routed database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11_grid_release
   * - Grid H1: 0.608 µm straps, M6 on 2.16 µm
     - fec_top
     - detailed route, failed (79 violations at the lanes' north pins)
     - n/a
     - n/a
     - n/a
     - 0
     - 79 (router)
     - n/a
     - 11_grid_release
   * - Grid H8: 0.544 µm straps, M6 on 2.1384 µm, M7 on 1.664 µm
     - fec_top
     - GDS
     - +66.3 (flow)
     - 0.0
     - +14.8 (flow)
     - 0
     - 0 (router)
     - n/a
     - 11_grid_release
   * - Grid H6: 0.544 µm straps, M6 on 2.43 µm, M7 on 2.048 µm
     - fec_top
     - GDS, whole sign-off (PASS)
     - +111.6
     - 0.0
     - +12.1
     - 0
     - 0
     - 1,791.8
     - 11_grid_release
   * - Clean sign-off, commit 44c0539
     - fec_top
     - GDS, whole sign-off (FAIL on record alone: wire length)
     - +111.6
     - 0.0
     - +12.1
     - 0
     - 0
     - 1,791.8
     - 11_grid_release
   * - Clean sign-off, commit 5c8b2c7
     - fec_lane
     - GDS, whole sign-off (PASS)
     - +37.0
     - 0.0
     - +9.0
     - 0
     - 0
     - 6,619.5
     - 11_grid_release
   * - Clean sign-off, commit 5c8b2c7
     - fec_top
     - GDS, whole sign-off (PASS)
     - +111.6
     - 0.0
     - +12.1
     - 0
     - 0
     - 1,791.8
     - 11_grid_release
   * - Clean sign-off, commit 5c8b2c7
     - flat
     - flat timing (PASS)
     - +36.5
     - 0.0
     - +3.4
     - n/a
     - n/a
     - n/a
     - 11_grid_release
   * - Release runs, commit 5c8b2c7, first try
     - fec_lane, fec_top
     - signoff run --release (not finished: the machine stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11_grid_release
   * - Clean sign-off, commit 8633804, replaced machine
     - fec_lane
     - GDS, whole sign-off (PASS)
     - +37.0
     - 0.0
     - +9.0
     - 0
     - 0
     - 6,619.5
     - 11_grid_release
   * - Clean sign-off, commit 8633804, replaced machine
     - fec_top
     - GDS, whole sign-off (PASS)
     - +111.6
     - 0.0
     - +12.1
     - 0
     - 0
     - 1,791.8
     - 11_grid_release
   * - Clean sign-off, commit 8633804, replaced machine
     - flat
     - flat timing (PASS)
     - +36.5
     - 0.0
     - +3.4
     - n/a
     - n/a
     - n/a
     - 11_grid_release
   * - Lane record run, commit 8633804
     - fec_lane
     - signoff run --record (PASS)
     - +37.0
     - 0.0
     - +9.0
     - 0
     - 0
     - 6,619.5
     - 11_grid_release
   * - Release runs, commit 8633804 with the renewed record
     - fec_lane, fec_top
     - signoff run --release (PASS, both levels)
     - +37.0, +111.6
     - 0.0
     - +9.0, +12.1
     - 0
     - 0
     - n/a
     - 11_grid_release
   * - Release 1.0 rebuilt from a clean clone of 4cdbb5c, census by path class
     - fec_top
     - GDS (flow)
     - +105.3 (flow)
     - 0.0
     - +18.1 (flow)
     - 0
     - n/a
     - n/a
     - 12_two_phase_ring
   * - Two-phase ring, first layout, commit 4eeb4f5
     - fec_top
     - GDS, sign-off timing checks only (PASS)
     - +75.2
     - 0.0
     - +15.1
     - 0
     - n/a
     - n/a
     - 12_two_phase_ring
   * - Lane record run, lane one site wider, commits f75097a to c165428
     - fec_lane
     - signoff run --record (PASS); die past the locked goal, superseded
     - +49.1
     - 0.0
     - +11.3
     - 0
     - 0
     - 6,451.9
     - 12_two_phase_ring
   * - Lane record run, frozen outline, commit 5406314
     - fec_lane
     - signoff run --record (PASS)
     - +37.7
     - 0.0
     - +10.8
     - 0
     - 0
     - 6,492.3
     - 12_two_phase_ring
   * - Top record run, counters in their columns, commit df89437
     - fec_top
     - signoff run --record (PASS)
     - +50.0
     - 0.0
     - +17.4
     - 0
     - 0
     - 1,505.1
     - 12_two_phase_ring
   * - Flat timing on both record runs
     - flat
     - flat timing (PASS)
     - +36.8
     - 0.0
     - +1.3
     - n/a
     - n/a
     - n/a
     - 12_two_phase_ring
   * - Clean sign-off, commit a646830 (release 1.1)
     - fec_lane
     - GDS, whole sign-off (PASS)
     - +37.7
     - 0.0
     - +10.8
     - 0
     - 0
     - 6,492.3
     - 12_two_phase_ring
   * - Clean sign-off, commit a646830 (release 1.1)
     - fec_top
     - GDS, whole sign-off (PASS)
     - +50.0
     - 0.0
     - +17.4
     - 0
     - 0
     - 1,505.1
     - 12_two_phase_ring
   * - Clean sign-off, commit a646830 (release 1.1)
     - flat
     - flat timing (PASS)
     - +36.8
     - 0.0
     - +1.3
     - n/a
     - n/a
     - n/a
     - 12_two_phase_ring
   * - Release runs, commit a646830 (release 1.1)
     - fec_lane, fec_top
     - signoff run --release (PASS, both levels)
     - +37.7, +50.0
     - 0.0
     - +10.8, +17.4
     - 0
     - 0
     - n/a
     - 12_two_phase_ring
   * - Spares in both levels, top aim 335 ps (slack and electrical only)
     - fec_lane, fec_top
     - sign-off slack; clock check FAIL (top clk_core 356.6 ps)
     - +55.1, +59.8
     - 0.0
     - +3.1, +14.9
     - 2
     - 0
     - 6,591.6, 1,508 without spares
     - 13_spares_and_eco
   * - Top aim 320 ps (slack and electrical only)
     - fec_top
     - sign-off slack FAIL (ring outputs' hold)
     - +35.3
     - 0.0
     - -11.4
     - 2
     - 0
     - n/a
     - 13_spares_and_eco
   * - Release 1.2 base, ring outputs held against the latest ring register
     - fec_lane, fec_top
     - signoff run (PASS lane; top all but record, since renewed)
     - +55.1, +39.4
     - 0.0
     - +3.1, +17.6
     - 0
     - 0
     - 6,591.6, 1,535.9
     - 13_spares_and_eco
   * - Release 1.2 base, flat
     - fec_top with lanes
     - flat timing PASS, clock check PASS
     - +38.9
     - 0.0
     - +16.0
     - n/a
     - n/a
     - n/a
     - 13_spares_and_eco
   * - Clear-on-read ECO on the base, lane
     - fec_lane_eco
     - signoff run (all but record, since written)
     - +55.1
     - 0.0
     - +3.1
     - 0
     - 0
     - 6,591.6
     - 13_spares_and_eco
   * - Clear-on-read ECO, top, reset tapped at its synchronizer
     - fec_top_eco
     - signoff run stopped after electrical FAIL (slew 0.629 ns at SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,535.9
     - 13_spares_and_eco
   * - Clear-on-read ECO, flat
     - fec_top_eco with lanes
     - flat timing PASS, clock check PASS
     - +38.9
     - 0.0
     - +15.8
     - n/a
     - n/a
     - n/a
     - 13_spares_and_eco
   * - Clean sign-off, commit 9423b74 (release 1.2)
     - fec_lane, fec_lane_eco
     - GDS, whole sign-off (PASS, both)
     - +55.1
     - 0.0
     - +3.1
     - 0
     - 0
     - 6,591.6
     - 13_spares_and_eco
   * - Clean sign-off, commit 9423b74 (release 1.2)
     - fec_top, fec_top_eco
     - GDS, whole sign-off (PASS, both)
     - +39.4
     - 0.0
     - +17.6
     - 0
     - 0
     - 1,535.9
     - 13_spares_and_eco
   * - Clean sign-off, commit 9423b74 (release 1.2)
     - flat, base and ECO
     - flat timing PASS, clock check PASS
     - +38.9
     - 0.0
     - +16.0, +15.8
     - n/a
     - n/a
     - n/a
     - 13_spares_and_eco
   * - Release runs, commit 9423b74 (release 1.2)
     - fec_lane, fec_top, fec_lane_eco, fec_top_eco
     - signoff run --release (PASS, all four)
     - +55.1, +39.4
     - 0.0
     - +3.1, +17.6
     - 0
     - 0
     - n/a
     - 13_spares_and_eco
   * - Clean sign-off repeated, commit 1caed5a (tag v1.2)
     - fec_lane, fec_top, fec_lane_eco, fec_top_eco
     - GDS, whole sign-off (PASS, all four)
     - +55.1, +39.4
     - 0.0
     - +3.1, +17.6
     - 0
     - 0
     - 6,591.6, 1,535.9
     - 13_spares_and_eco
   * - Clean sign-off repeated, commit 1caed5a (tag v1.2)
     - flat, base and ECO
     - flat timing PASS, clock check PASS
     - +38.9
     - 0.0
     - +16.0, +15.8
     - n/a
     - n/a
     - n/a
     - 13_spares_and_eco
   * - Ring phase trial at 2.5 ns, timing only, inputs of v1.2
     - fec_top
     - signoff run --only timing (FAIL, SS, both modes)
     - -391.0
     - -2,051
     - +17.6
     - 0
     - n/a
     - 1,535.9
     - 14_ring_phase
   * - Sign-off with 3 ns ring phases, commit 6806ede
     - fec_lane, fec_top, fec_lane_eco, fec_top_eco
     - whole sign-off on release 1.2's layouts (PASS, all four)
     - +55.1, +39.4
     - 0.0
     - +3.1, +17.6
     - 0
     - 0
     - 6,591.6, 1,535.9
     - 14_ring_phase
   * - Sign-off with 3 ns ring phases, commit 6806ede
     - flat, base and ECO
     - flat timing PASS, clock check PASS, ring phase PASS
     - +38.9
     - 0.0
     - +16.0, +15.8
     - n/a
     - n/a
     - n/a
     - 14_ring_phase

Area is the synthesized cell area of the level's own cells (the top's includes its eight
SRAMs). The hold misses come from clk_ring's 300 ps hold uncertainty on the ring's
flop-to-flop paths, which the clock tree stage pads.

Rows from the clock tree on are after that stage's own repair, by its own parasitics
(placement, then global routes), with both corners loaded. Their area is the layout's cell
area without taps, SRAMs included.

The lane's sign-off rows give the sign-off command's figures on extracted parasitics, worst
over the SS, TT and FF corners, with the functional and scan shift modes apart where they
differ. Their DRC count is the router's and the kit deck's markers beyond those that stock
blocks also show.

The top's sign-off rows give its own cells' area without the SRAMs, as the sign-off
command counts it. Its DRC figure is the kit deck's on 167 of the die's 833 windows, which
the command samples at the top, beyond the markers that stock blocks also show.

Figures marked (flow) are the layout flow's own final report, on its extraction with both
corners loaded, where no sign-off run was made of that layout. The flat row gives the flat
timing script's worst setup and hold over every mode and corner.
