Closure: one clean sign-off of both levels
==========================================

The design is signed off by one ``make -k signoff`` from a clean clone of commit
``e425260``, with an empty build folder. It built both levels from the RTL to GDS, ran the
sign-off command on the lane and then on the top, and ran the project's own checks on the
routed layouts. It took 97 minutes 46 seconds of wall time, the lane's sign-off on 8 cores and the top's on 10.

Result
------

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL fec_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail setup_slack_ns: 0.10099, recorded as 0.075445 (within 0.0178)

.. list-table:: Own checks of the clean run
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Figure
     - Verdict
   * - Repair census, both levels
     - every added cell classified (tables below)
     - PASS
   * - Scan flush, routed netlists
     - 35 chains of both levels, the routed lane linked into each copy
     - PASS
   * - Gated share
     - 99.8% of the block's clk_core flops (16,792 of 16,826); the lane's stage gates alone 87.0%
     - PASS
   * - Vt mix
     - SLVT 0% of 207,975 cells
     - PASS
   * - Flat timing, 2 modes at SS, TT and FF
     - setup +36.5 ps (func SS), hold +1.0 ps (shift FF)
     - PASS
   * - Clock targets, 2 modes at SS and FF
     - top flops 305.7 to 332.9 ps, lane flops 348.8 to 360.3 ps, lane pins within 0.6 ps,
       skew across the hierarchy 54.5 ps at SS
     - PASS
   * - Idle-power ratio
     - cells of the top and its lanes idle 4.970 mW, 8.20% of 60.577 mW sustained
     - PASS
   * - Reset from an unknown state, floorplan and scan check
     - run in the same clone and build folder by ``make reset-x check-floorplan`` after the
       run, since ``make signoff`` did not yet include them; it does now
     - PASS: no unknown control output; lanes 4.32 µm up, widest channel 11.976 µm, 35 chains

Burn-down by class
------------------

The run was preceded by the work of the port strip's record, and each class below names what
decided it.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Class
     - What decided it
     - Clean run
   * - Timing, each mode and corner
     - Setup and hold met at SS, TT and FF in ``func`` and ``shift`` at both levels before the
       run. The top's hold at its DSP inputs is now padded in the port strip, and the lane
       pads only to its own budget.
     - PASS at both levels: lane setup +37.0 ps, hold +9.0 ps; top setup +101.0 ps, hold +18.3 ps
   * - Electrical
     - ``fec_top:electrical:port_buffers`` stood open while the south ports joined their lane
       pins by abutment. Each now has a top buffer.
     - PASS at both levels, every port buffered
   * - Parasitics
     - ``fec_top:parasitics`` stood open on the 492 abutted nets, which had no wire. Each is
       now routed from port to buffer to lane pin.
     - PASS: 0 of 15,956 loaded nets of the top without parasitics at SS, TT and FF
   * - DRC
     - Nothing new: the router leaves no violation at either level, and the deck finds none.
     - PASS at both levels (the top's on the sampled windows)
   * - Antenna
     - The kit has no antenna rules, so the check does not apply.
     - not applicable at both levels
   * - IR drop
     - Fed from the channels alone, the strip's rails dropped 1.93% of VDD at the
       ``clk_rx2`` buffer, against the top's 2%. M5 straps between the strip's pin columns
       took the top to 0.78%. Fed at the specification's points, the top drops 5.02%
       (below).
     - PASS as configured then, fed over every M7 strap: lane 0.22%, top 0.78%. Open since, with the specification's feed points (below)
   * - Bench and coverage
     - No change: the RTL is frozen.
     - PASS: 53.139 Gb/s, 74 cycles; coverage 99.8% of lines and 97.9% of branches
   * - Mutants
     - No change since the last draw.
     - PASS: top 30 of 30 and 16 of 20, lane 28 of 30 and 18 of 20
   * - Goals
     - The locked outline goal (``die_area_um2`` at most 77,651) joined the top's limits.
     - PASS: die 77,651 µm² (at most 77,651), rate and latency

Feed points of the top's grid
-----------------------------

The clean run fed the top's grid over every M7 strap of each net, 49 a net, which is the
sign-off command's default when no feed points are given. The specification (Layers and
power) takes the chip grid to feed the M7 straps at points 40 µm apart, and the flow lists
those points, 48 a net, in the top's reports. Two probes on the clean run's layout (commit
``e425260``), each with ``--only power,ir`` on a copy of the top's configuration with the
points as ``power.sources``, gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Feeds of each net
     - VDD drop
     - Worst point
   * - Every M7 strap (the clean run)
     - 0.78%, 5.4 mV
     - inside lane 0's region
   * - One point every 40 µm each way (48 a net)
     - 5.02%, 35.1 mV
     - ``u_buffer2/u_sram_high.u_macro``
   * - The same points as 16 µm pads on the straps under them (432 a net)
     - 2.88%, 20.2 mV
     - ``u_buffer2/u_sram_high.u_macro``

.. code-block:: text

   fail drop/VDD: 5.021 % (at most 2), 35.1 mV at u_buffer2/u_sram_high.u_macro (311.748, 140.16)
   fail drop/VSS: 4.9604 % (at most 2), 34.7 mV at u_buffer2/u_sram_high.u_macro (311.748, 139.776)

All eight SRAMs sit within 1.3 mV of the worst point, and the north strip's cells drop 17.8 mV
on average against 7.7 mV over the lanes and channels. The strip carries the SRAMs' fixed
16 mW and most of the top's own cells, and its M6 and M7 straps and the SRAMs' macro grid
do not spread that current from points 40 µm apart. The top's configuration now feeds the
grid at the specification's points, so the two IR items stand open in ``signoff/pending``
until the grid over the north strip is strengthened and the whole sign-off is run again.

One trial, not committed, widened the top's M6 straps from 0.288 to 0.576 µm and its M7 straps
from 0.288 to 0.864 µm at the same pitches. The router stayed clean and the flow's own report
read setup +75.3 ps and hold +8.9 ps, and fed at the same points the drop fell to 2.91%
(20.4 mV at ``clkbuf_u_buffer3_u_sram_low_u_macro``), still over 2%. Wider straps alone do not
close it.

Flat timing
-----------

Flat timing passed in both modes at SS, TT and FF. The worst paths:

.. code-block:: text

   func   SS     setup 36.45 u_lane0/u_chien_forney/psi_word[11][2]$_SDFF_PP0_/QN u_lane0/u_chien_forney/root[7]$_SDFF_PP0_/D
   shift  FF     hold   1.00 scan_in[5] u_lane0/u_fifo/read_data[33]$_SDFFE_PP0P_/SI

The setup path is the lane's own Chien search, as in the lane's sign-off. The hold path runs
from a scan port through the top's port buffer into lane 0's first clk_core chain. The top's
budget for it counts from the top's own flops, and the lane's flops sit about 34 ps after them
at FF, so the shift mode's 0 ps minimum leaves the margin that the top's repair padded to the
lane pin and no more.

Before the port strip, flat hold at FF was +0.1 ps on ``u_buffer0/mac_data[65]`` to the
port ``mac0_data[65]``. Its cause was the register from which the flat run counted the top's
port budgets: the mean arrival over both levels, which the lanes' 15,000 clk_core flops pull
30 to 40 ps after the top's own at FF. With the strip, the same count put ten MAC outputs
1.5 ps short, so the flat run now counts the top's port budgets from the top's own registers,
as its sign-off does (the port strip's record gives the figures).

What repair added
-----------------

``scripts/repair_census.py`` counts the cells that the layout flow added to each level after
synthesis, from the DEF of each stage of the clean run (``make repair-census``). A hold cell is
counted by the clock of the flops, SRAM pins or lane pins that its chain reaches, and by the
mode that times them: a scan input is shift, a flop's data input is functional, and a block's
data pin is both, since its timing view holds no mode.

.. list-table:: Cells added after synthesis, by cause (one lane, and the top's own)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Cause
     - Lane
     - Top
     - Source
   * - Hold, ``clk_ring``, functional, shift or both
     - 2,742
     - 2,542
     - The specification's 300 ps hold uncertainty
   * - Hold, ``clk_rx``, functional, shift or both
     - 1,345
     - 968
     - 45 ps uncertainty in the lane; at the top the DSP inputs' minimum from the lane pin
   * - Hold, ``clk_core``, shift
     - 473
     - 105
     - Scan paths with the 8 ps uncertainty and the 20 ps repair margin
   * - Hold, ``clk_core``, functional or both
     - 4
     - 394
     - At the top, the SRAMs' 50 ps input hold
   * - Hold, two clocks
     - 1
     - 1
     - A chain that reaches flops of two clocks
   * - Setup repair
     - 2,035
     - 843
     - The 888 ps period
   * - Slew, capacitance and fanout
     - 11
     - 16
     - Liberty's limits
   * - Port buffers
     - 330
     - 931
     - One buffer at each port, the specification's and the sign-off's
   * - Clock trees
     - 203
     - 141
     - Trees below the taps, the trunk, the branch delays and the clk_rx buffers
   * - Tie cells
     - 10
     - 0
     - Constant inputs
   * - **Total added**
     - **7,153**
     - **5,941**
     -
   * - At the floorplan, routed
     - 41,972, 48,447
     - 8,404, 14,187
     - Cells of the floorplan's netlist after the scan swap, and of the routed one, taps,
       end caps and fillers apart

Repair's rebuilt logic replaced 678 of the lane's floorplan cells and 158 of the top's, which
is why the added and floorplan counts do not sum to the routed ones.

Almost all hold cells pay for the specification's uncertainties: 300 ps of hold uncertainty on
``clk_ring`` takes about 2,700 cells in a lane and 2,500 at the top for 294 and 246 ring flops,
and 45 ps on ``clk_rx`` about 1,350 in a lane. The shift mode's 0 ps minimum on the DSP inputs,
counted from the lane's clk_rx pin, takes 242 cells a lane in the top's port strip, and the
SRAMs' 50 ps input hold about 390 cells at the top. Setup repair meets the 888 ps period, and
the port buffers and clock trees are the specification's.

Two causes were the design's rather than the specification's, and both were removed. The
router's own cures of nets that neighbours may disturb added 1,837 buffers and resized 915
drivers on the nets into and over the lanes, which no limit asks for: they are turned off in
the tools' settings. The lane padded its DSP inputs from its own clk_rx pin, 444 cells a lane
beyond its own budget, because the top could place no cell on the abutted nets: the padding now
sits in the top's strip, 242 cells a lane. No uncertainty, budget or target was eased.

CI
--

.. list-table:: CI from a clean clone with an empty HOME (``.ci/run``)
   :header-rows: 1
   :widths: 40 20 40

   * - Arrangement
     - Time
     - Machine
   * - One functional run (bench, coverage, mutants on 6 cores) beside the layout's steps
     - 18 min 32 s
     - idle but for the last 3 minutes, when the clean run started
   * - Three functional runs on 2, 1 and 4 cores
     - 20 min 27 s
     - beside the clean run's lane sign-off on 8 cores
   * - The same
     - 20 min 20 s
     - idle
   * - Three functional runs on 1, 2 and 6 cores
     - 18 min 31 s
     - idle
   * - Two functional runs: testbench and mutants on 6 cores, coverage on 2 (commit ``ebce916``)
     - 18 min 40 s
     - idle
   * - The same, on the replaced machine (commit ``3e6c923``)
     - 20 min 2 s
     - idle
   * - Two functional runs: testbench and mutants on 10 cores, coverage on 2 (commit ``5e52ad5``)
     - 16 min 14 s
     - idle

Before this work CI took 27 to 32 minutes, run one step after another. The layout's steps take
about 8 minutes of it now. The mutants took 7 minutes when they followed coverage in the same
run and 15 to 18 minutes otherwise, and coverage alone 10 to 16 minutes whatever its cores, so
no arrangement tried went much below 18 minutes. On the replaced machine the same arrangement
took 20 minutes 2 seconds: the layout's steps ended after 8 minutes, and the mutants on 6 cores
then ran alone for 12 more (their bench compiled for 6 minutes and their 120 runs took 7).
On 10 cores they ended with coverage, and CI took 16 minutes 14 seconds with the same
survivors and verdicts. Every arrangement passed.

Not run or not judged
---------------------

The top's DRC is the kit deck's on the 167 of the die's 833 windows that the sign-off command
samples at a top. ASAP7 has no LVS deck, so LVS traces the GDS's metal and vias to the cells'
pins. The SRAM has a typical view only, so its paths carry a 10% derate and its figures are
estimates, and its power and IR share are the specification's fixed 2 mW.
