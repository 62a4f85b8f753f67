==============================
Shiprock-FEC integration notes
==============================

``fec_top`` is a hard block of 482.544 × 160.920 µm on ASAP7. It contains four
instances of the lane partition ``fec_lane`` (``u_lane0`` to ``u_lane3``),
eight SRAMs, the ``clk_core`` trunk and the top's own logic. It is routed on
M1 to M7, and its supply pins are the M7 straps. You place it with the south
edge towards the DSP and the north edge towards the MAC. The function is
described in the specification, and the ports and registers in the interface.
This page gives what you need to place, supply, clock and time the block in
the chip.


Outline and pins
================

The lanes stand side by side along the south edge, west to east, on a
4.32 µm port strip. The strip holds the port buffers of the DSP inputs, each
under its lane pin. The SRAM pairs and
the top's logic columns fill the strip along the north edge, one pair above
each lane. The sizes are derived in the specification (Floorplan).

===========  ====================================================
Item         Position (µm from the lower left corner of the die)
===========  ====================================================
Die          0, 0 to 482.544, 160.920
``u_lane0``  x 6.048 to 114.912, y 4.320 to 111.240
``u_lane1``  x 126.576 to 235.440, same rows
``u_lane2``  x 247.104 to 355.968, same rows
``u_lane3``  x 367.632 to 476.496, same rows
SRAMs        y 123.216 to 156.816, two above each lane, pin edges facing
             the lane's logic column
Port strip   y 0 to 4.320, under the lanes
===========  ====================================================

=====  =====  ==========================================  ==========================================
Edge   Layer  Pins                                        Placement
=====  =====  ==========================================  ==========================================
South  M5     ``rxN_data``, ``rxN_rel``, ``rxN_mark``,    Each pin straight under the lane pin that
              ``clk_rxN``, ``rst_rxN_n`` (492)            it feeds, lane N's pins under lane N
North  M5     ``clk_core``, ``rst_core_n``, ``macN_*``    ``clk_core`` at the centre (x 241.260),
              (370)                                       ``rst_core_n`` beside it, lane N's MAC
                                                          outputs above its SRAMs and logic column
West   M4     ``clk_ring``, ``rst_ring_n``, ring inputs,  Ring pins at lane 0's ring pins
              ``scan_en``, ``scan_in`` (47)               (y 23.0 to 55.1), scan pins beside the
                                                          north strip (y 124.7 to 159.4)
East   M4     Ring outputs, ``scan_out`` (44)             Beside the top's ring node at the east
                                                          end of the north strip (y 124.6 to 159.5)
=====  =====  ==========================================  ==========================================

The exact position, layer and timing clock of each pin are in the generated
tables ``doc/pin_order_fec_top.rst`` and ``doc/pin_order_fec_lane.rst``, with
CSV copies in the hand-off set. ``make pin-order`` writes them again from the
routed layouts. Take pin positions from those tables, since this page is not
regenerated after a route.


Layers
======

==========  ==========================  ==================================  ====================
Layers      Lanes                       Top                                 Chip
==========  ==========================  ==================================  ====================
M1 to M5    Routing, M1 and M2 rails,   Routing, M1 and M2 rails, M5        Blocked
            M5 supply straps and pins   straps
M6          Not used                    Routing, the trunk along the        Blocked
                                        channel above the lanes, straps
M7          Not used                    Routing, the trunk down the die's   Supply connection
                                        centre, straps (the supply pins)    to the straps only
M8, M9      Not used                    Not used                            Free
==========  ==========================  ==================================  ====================

The abstract has an obstruction over the whole die on M1 to M7, so you route
across the block on M8 and M9 only. Over the block the chip sees the M7
straps, which are its supply pins, and nothing else.

The delivered layout keeps no routing blockage. While the floorplan
is built, a corridor of M7 tracks down the die's centre from the ``clk_core``
pin and a corridor of M6 tracks along the channel above the lanes are kept
free of the power grid for the trunk. The grid's M5 straps are also kept off
the port strip under the lanes, off a 0.4 µm column at each south pin and off
the band just below each lane, where the port wires run. These keep-outs
shape the power grid only. They are removed before global routing, and the
trunk and the port wires then route on those tracks.

The block was extracted with no metal above M7. Wires that you route over it
on M8 add coupling that the hand-off parasitics and timing views do not
contain.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The lanes and the SRAMs
are joined to the top's grid from its M6 straps.

=========  ======  =================================================  ===================  ==========
Level      Layer   Shapes                                             Width, spacing (µm)  Pitch (µm)
=========  ======  =================================================  ===================  ==========
Lane       M1, M2  Rails along the rows                               0.018                0.54
Lane       M5      Strap pairs, the lane's supply pins                0.12, 0.072          4.32
Top        M1, M2  Rails along the rows                               0.018                0.54
Top        M5      Strap pairs, kept off the port wires in the strip  0.12, 0.072          4.32
Top        M6      Strap pairs, joined to the lanes and SRAM grids    0.544, 0.096         2.43
Top        M7      Strap pairs, the block's supply pins (235 a net)   0.544, 0.096         2.048
SRAM grid  M5      Straps across each SRAM's M4 rails, joined to M6   0.12, 0.072          1.08
=========  ======  =================================================  ===================  ==========

You connect the chip grid to the M7 straps from M8. The specification (Layers
and power) takes the chip grid to feed the straps at points on a 40 µm pitch,
unless integration gives another, and the top's IR check feeds the grid at
those points alone, one on the strap of each net nearest each point. The flow
lists the points (48 a net) in ``supply_feeds.txt`` among the top's reports.
A point over the north strip carries about 9 mA, so the M6 and M7 straps are
the widest that the layers' width table allows and cover about half of each
layer.

The IR-drop limit of 3% a rail is shared between the levels, because their
drops add. Each SRAM counts as a fixed 2 mW, and the cells at the power of the
testbench's sustained workload.

============  =====  ==============  ==============================================
Level         Share  Measured        Run and method
============  =====  ==============  ==============================================
``fec_lane``  1%     0.22%           The lane's sign-off. Static, with ideal
                                     supplies at the lane's M5 straps.
``fec_top``   2%     1.85% (VDD),    The top's sign-off. Static, with ideal
                     1.80% (VSS)     supplies at the 40 µm points, each lane at
                                     the power of its own sign-off run. The worst
                                     cells sit beside the low SRAM of lane 3's
                                     buffer, at the north edge.
============  =====  ==============  ==============================================

If your grid feeds the M7 straps more densely than one point every 40 µm, the
top's drop is lower. A probe on the same grid, fed on every M7 strap at the
same four rows, read 0.84% (see the grid and release run record). The drop in
your grid above M7 adds to these figures.


Clocks
======

===========================  ==================================  =========  ================  ========================
Clock                        ``func``                            ``shift``  Uncertainty (ps)  Pin
                                                                            setup, hold
===========================  ==================================  =========  ================  ========================
``clk_core``                 1.125 GHz ± 100 ppm (888 ps)        100 MHz    27, 8             North edge, centre
``clk_rx0`` to ``clk_rx3``   664.0625 MHz ± 100 ppm (1505 ps)    100 MHz    45, 45            South edge, under lane N
``clk_ring``                 100 MHz (10 ns)                     100 MHz    300, 300          West edge
===========================  ==================================  =========  ================  ========================

All clocks are asynchronous to each other. The ``shift`` mode is described
under `Scan`_.

``clk_core`` runs from its pin as a placed trunk to a tap above each lane.
Each tap holds the lane gate, which drives the lane's ``clk_core`` pin, and
the region gate of that lane's SRAMs. The ungated top flops branch off at the
trunk's centre. The trunk plan (``runs/trunk_plan.rst``, written by
``make trunk-plan`` from the flat clock check and part of the hand-off set)
gives the latency of all nine taps in both modes at SS and FF, the arrival
at each lane's ``clk_core`` pin, and the insertion and skew beside the
targets.

The flat clock check of release 1.1's clean sign-off run (commit ``a646830``, equal to its
record runs) gives the insertion of each group
from the clock's pin, as the late arrival of each sink's active edge with the
derates removed. A falling-edge register of the ring counts from the falling edge at the
pin. The ``func`` and ``shift`` modes give the same figures at
both corners. A lane pin has no timing node in the flat design, so its arrival
is that of the lane gate that drives it, without the wire into the lane.
Skew is given in parentheses.

=================================================  ======  ============================  ============================  ==================
Group                                              Sinks   SS (ps)                       FF (ps)                       Limit
=================================================  ======  ============================  ============================  ==================
``clk_core`` at the top's flops and SRAM pins      1,938   318.4 to 349.1 (30.6)         184.7 to 208.8 (24.1)         350 ps, skew 80 ps
``clk_core`` at each lane's flops                  3,726   338.4 to 350.3 (11.4 a lane)  202.9 to 213.9 (10.5 a lane)  590 ps, skew 80 ps
``clk_core`` at the four lane pins                 4       149.5 to 150.0 (0.5)          92.2 to 92.6 (0.5)            Within 20 ps
``clk_core`` at both levels                        16,842  318.4 to 350.3 (31.8)         184.7 to 213.9 (29.2)         Skew 100 ps
``clk_rxN`` at lane N's flops                      990     132.9 to 141.9 (9.0)          79.2 to 86.5 (7.3)            590 ps, skew 80 ps
``clk_ring`` at the top's flops                    354     320.1 to 339.6 (19.5)         200.1 to 211.8 (11.8)         Skew 80 ps
``clk_ring`` at each lane's flops                  419     321.2 to 343.7 (19.5 a lane)  197.9 to 214.6 (12.8 a lane)  Skew 80 ps
``clk_ring`` at both levels                        2,030   320.1 to 343.7 (23.6)         197.9 to 214.6 (16.7)         Skew 100 ps
=================================================  ======  ============================  ============================  ==================

Figures that rest on the SRAM's typical-only view are estimates.

Balancing the MAC
-----------------

The MAC outputs leave from the top's output registers in each logic column,
and their budget of 400 ps maximum and 0 minimum counts from the mean
``clk_core`` arrival at the top's own registers. Clock the MAC's capturing
registers so that ``clk_core`` reaches them at that time, counted from the
block's ``clk_core`` pin. The top's flops and SRAM clock pins see the clock
318.4 to 349.1 ps after the pin at SS and 184.7 to 208.8 ps at FF. A MAC
clock that arrives later than their mean adds its delay to the hold time that
the MAC's inputs need, which the 0 ps minimum does not cover. One that
arrives earlier takes its lead from the 400 ps.

Do not balance the MAC to the lanes' flops or to the mean over both levels.
The lanes' flops see ``clk_core`` up to 29 ps after the top's at FF. When the
flat check counted the MAC budget from the mean over both levels, ten MAC
outputs missed hold by up to 1.5 ps at FF (``mac0_erase_count[1]``), as the
port strip's run record shows.

Other ports built from this block have the same insertion, so you balance
them in the same way. The insertion caps of the specification (Clocks) are
set so that the chip's ``clk_core`` tree can match the block to the MAC and to
the neighbouring ports.


Port budgets, drivers and loads
===============================

The constraints assume the budgets below. Each budget counts from the mean
arrival of its clock at the port registers, so the block's insertion does not
enter it. The ``clk_rxN`` inputs have no register at the top, and their
budgets count from the ``clk_rxN`` edge at the block's pin. The reasons and the lanes' share of each budget are in the
specification (Port budgets).

=======================================  =============  ==============  ==============  =======================
Ports                                    Clock          ``func``        ``shift``       Counted from
                                                        max, min        max, min
=======================================  =============  ==============  ==============  =======================
``rxN_data``, ``rxN_rel``, ``rxN_mark``  ``clk_rxN``    600 ps, 100 ps  5 ns, 0         The block's pin
``macN_*``                               ``clk_core``   400 ps, 0       5 ns, 0         The top's registers
``ring_in_*``, ``ring_out_*``            ``clk_ring``   5 ns, 0         5 ns, 0         The top's registers
``scan_in``, ``scan_out``                Chain's clock  Not timed       5 ns, 0         As the chain's clock
``scan_en``                              Static         Held at 0       Held at 1
``rst_*``                                None           888 ps, none    888 ps, none    The pin
=======================================  =============  ==============  ==============  =======================

The ring's budgets apply in both directions. A reset is bounded only by the
888 ps from its pin to the first stage of its synchronizer, with no hold
check. An input delay gives the time at which data arrives at the pin after the
clock edge at the reference register. An output delay gives the time that the
outside path needs before the capture edge at that register. The constraints
set the reference register with ``at_mean_arrival``, which chooses the
register clock pin nearest the mean arrival of the clock at each corner.

Clock inputs are assumed to be driven by ``BUFx4_ASAP7_75t_R``, other inputs
by ``BUFx2_ASAP7_75t_R``, and each output to see 4 fF. The timing views leave
the port drivers out (see `Views`_), so your drivers and loads enter the chip's
timing.


Resets
======

Each clock domain has one active-low reset pin. Each is asserted asynchronously
and released through a two-flop synchronizer in its domain, so the logic
leaves reset on the second or third edge of its clock after the pin rises.
No port accepts a transfer while the logic behind it is in reset.

``rst_core_n`` and each ``rst_rxN_n`` must be held low for at least one
``clk_rxN`` cycle plus two ``clk_core`` cycles, 3.281 ns at the nominal
frequencies, with the clocks running. Both resets clear the two sides of a
lane's FIFO, and a shorter pulse can leave a stale pointer in a synchronizer.

The block needs no order of release. A lane decodes once both ``rst_core_n``
and its ``rst_rxN_n`` have ended, from the first marker after it has seen one
word. The registers come out of ``rst_ring_n`` with values under which the
lanes decode (erase limit 14, ``enable`` 1, ``low_power`` 0), so no ring
access is needed before traffic. A CONTROL value that you write applies from
the next marker that the lane accepts.

==============  ==============================================================
Reset alone     Effect
==============  ==============================================================
``rst_rxN_n``   Lane N discards its words and drops the codeword that was
                arriving, which counts in DROPPED if it had reached the core
                side. Codewords already received are still delivered. The
                other lanes are not affected.
``rst_core_n``  All ``clk_core`` logic of the top and the lanes is cleared.
                Codewords in flight and in the SRAMs are lost, and the MAC
                outputs are 0 with ``macN_valid`` low. The counters fed from
                ``clk_core`` read 0.
``rst_ring_n``  The ring passes nothing and the registers return to their
                reset values. Traffic continues, and a lane in the low-power
                state wakes.
==============  ==============================================================

The first cycles after each reset, and the requests that meet a reset, are
given in the interface (Resets at the ports) and the specification (Resets).


Low-power state
===============

You enter the low-power state by writing 1 to CONTROL.low_power in the top
node (hop 4, register 0, bit 0), with bit 1 (``enable``) left at 1. Each lane
finishes its open codeword and stops at its next marker, and a lane with no
open codeword stops at once. The top closes a lane's gate once the lane is
empty, and its SRAM region gate once the buffer has delivered its last
codeword. The request alone cuts no codeword.

You leave the state by writing 0 to the same bit. The top enables both gates
of each lane in the next ``clk_core`` cycle, and each lane accepts the first marker after
it has seen one word since the request fell. ``rst_ring_n`` also clears the
bit and wakes the lanes.

============  =================  =================================================
Register      Address            What it shows
============  =================  =================================================
Top STATUS    Hop 4, register 5  Bits 3:0 the lane gate enables, bits 7:4 the
                                 region gate enables, 0 while a gate is closed
Lane STATUS   Hop N, register 6  Bit 0 ``rx_stopped``, bit 1 ``low_power`` as the
                                 lane's ``clk_rx`` sees it
============  =================  =================================================

The block gates its clocks inside, so you keep ``clk_core``, the ``clk_rxN`` and
``clk_ring`` running at the pins. The DSP may go on sending words, which the
lanes discard. The idle power in the verification plan (Idle against
sustained power) was measured in that condition. The order of entry and exit
against markers is given in the specification (Low-power state) and the
interface (Requests that meet).


Register ring
=============

The ring enters on the west edge (``ring_in_data[7:0]``, ``ring_in_frame``)
and leaves on the east edge (``ring_out_data[7:0]``, ``ring_out_frame``), on
``clk_ring``. It passes lane 0, lane 1, lane 2, lane 3 and the top node in
that order. Each node registers the byte once, so a byte takes 5 ``clk_ring``
cycles from ``ring_in`` to ``ring_out``.

A frame is three consecutive bytes, with the frame bit on the first. The first
byte holds write (bit 7), done (bit 6), hop (bits 5:3) and the register
number (bits 2:0), and the next two bytes hold data[15:8] and data[7:0]. You
send a frame with done = 0, and it returns on ``ring_out`` 5 cycles later
with done = 1 and, for a read, the value. Frames may follow each other with
no gap. A host that gets no frame back within 5 cycles plus the frame's
length should send it again.

======  ======  ===============================================================
Hop     Node    Registers
======  ======  ===============================================================
0 to 3  Lane N  0 CONTROL (erase limit, precoding bypass), 1 CODEWORDS,
                2 CORRECTED, 3 UNCORRECTABLE, 4 ERASED, 5 DROPPED, 6 STATUS
4       Top     0 CONTROL (low_power, enable), 1 to 4 OVERFLOW0 to OVERFLOW3,
                5 STATUS
5 to 7  None    The frame returns with done = 0 and hop reduced by 5
======  ======  ===============================================================

The bit fields, reset values and counter behaviour are in the interface
(Register ring).

The ring's logic uses both edges of ``clk_ring``: each register-to-register path runs
from one edge to the other, so that the 300 ps of hold uncertainty needs no hold cells
(specification, Register ring timing). Drive ``clk_ring`` with each phase at least
3 ns long in both modes, a duty cycle from 30% to 70% at 100 MHz. The constraints time
every path from one edge to the other at a 3 ns phase (``constraints/ring_duty.sdc``,
which the hand-off set carries beside each mode's SDC). The tightest, the top node's read
of an OVERFLOW count, keeps 109 ps at SS in the sign-off of release 1.2's layouts at
commit ``6806ede`` (runs/14_ring_phase.rst), and would miss by about 0.4 ns with 2.5 ns
phases. Only the ring's ports and the ring chains' scan ports keep hold cells,
about 300 ps behind each input and ahead of each output, since their budgets leave no
edge to take or launch them on.


Scan
====

Scan flops replace all functional flops outside the synchronizers. The block
has 35 chains, each on one clock domain, with ``scan_en`` and
``scan_in[34:0]`` on the west edge and ``scan_out[34:0]`` on the east edge.
Lane N's chains use bits 8N+7 to 8N and the top's chains bits 34 to 32.
``scan_en`` is also the test enable of the clock gates.

=======================  ======  ============  ======  ==================
Ports                    Level   Clock         Chains  Flops a chain
=======================  ======  ============  ======  ==================
8N, 8N+1                 Lane N  ``clk_rxN``   2       485
8N+2, 8N+4 to 8N+7       Lane N  ``clk_core``  5       743 (742 on 8N+6)
8N+3                     Lane N  ``clk_ring``  1       124
32                       Top     ``clk_ring``  1       98
33, 34                   Top     ``clk_core``  2       950
=======================  ======  ============  ======  ==================

A lane holds 4,808 scan flops and the top 1,998 outside the lanes. A load takes 950
shift cycles, the length of the longest chain.

The ``shift`` constraints run every clock pin at 100 MHz with ``scan_en`` at
1, which holds the clock gates open. Each ``scan_in`` and ``scan_out`` is
timed against its chain's clock, 5 ns each way. In ``func``, ``scan_en`` and
``scan_in`` are held at 0 and ``scan_out`` is not timed.

The scan flush was simulated through all 35 chains on the routed netlists of
both levels linked together, with each clock at 100 MHz and ``scan_en`` high.
The README names the run.


Views
=====

``make handoff`` writes the hand-off set of both levels under
``build/handoff/fec_top`` and ``build/handoff/fec_lane``, with a MANIFEST of
the files and their sizes. It takes the views, the pin orders, the trunk plan
and the SPEF of both whole sign-off runs. The top's views are the ones that
you place. The lane's views are delivered too, because the top's timing rests
on them.

============  ===========================  ==================================================
View          Files of the top             How it was made
============  ===========================  ==================================================
GDS           ``fec_top.gds``              The final stage of the layout flow, with the
                                           lanes' GDS merged. The SRAMs are empty cells.
LEF abstract  ``fec_top.lef``              ``make views-top``, from the routed database, with
                                           the pins, the supply straps and an obstruction
                                           over M1 to M7
Liberty       ``fec_top_slow.lib``,        ``make views-top``, one session for each corner
              ``fec_top_typ.lib``,         with that corner's libraries only, the lanes by
              ``fec_top_fast.lib``         their Liberty of the same corner. The routed
                                           wires are extracted, the ``func`` constraints are
                                           read without ``set_driving_cell``, the clocks are
                                           propagated and the timing model is written.
Netlist       ``fec_top.v``                The final netlist of the routed layout, with the
                                           lanes as ``fec_lane`` instances
SPEF          ``fec_top_SS.spef``,         The extraction of the level's whole sign-off run;
              ``fec_top_TT.spef``,         the three files are alike, since one set of RC
              ``fec_top_FF.spef``          rules serves every corner
SDC           ``fec_top.func.sdc``,        The constraints of the layout flow and the
              ``fec_top.shift.sdc``        sign-off
Pin order     ``pin_order_fec_top.rst``,   ``make pin-order``, from the routed layout
              ``pin_order_fec_top.csv``
Trunk plan    ``trunk_plan.rst``           ``make trunk-plan``, from the flat clock check
                                           of both levels' sign-off runs
============  ===========================  ==================================================

The lane's set holds the same views of ``fec_lane``, written by
``make views-lane``, without a trunk plan. The Liberty sessions read the
constraints without port drivers, because the drivers name the slow library,
which the other corners lack, and the view would count the clock port's
driver into every arc.

In the lane's Liberty, every setup and hold check of ``rx_data``, ``rx_rel`` and
``rx_mark`` carries the condition ``when : "!scan_en"``. The ``shift`` mode reads
none of these inputs, because each reaches only the D pin of a scan flop or the
enable of a clock gate, where ``scan_en`` at 1 selects the scan input or opens the
gate. Each Liberty session confirms this with ``scan_en`` at 1, and
``scripts/condition_view.py`` then adds the condition. Your timer keeps these
checks in ``func`` and drops them in ``shift``, where ``scan_en`` is held at 1, so
the DSP inputs' 0 ps minimum of ``shift`` takes no hold cells in the port strip. A
timer that ignores the condition times these pins in ``shift`` too, against a
minimum that the block is not padded for, and reports hold misses on paths that
carry no data.

The views of both levels take under a minute. For release 1.1, a clean build of both levels
with the whole sign-off took 114 minutes at commit ``a646830`` on an otherwise idle machine,
the release runs of both levels then 54 minutes side by side, and ``make handoff`` 22 seconds.
For release 1.0 the same build took 98 minutes on an idle machine at ``e425260``, 120 minutes
beside other runs at ``5c8b2c7``, and 113 minutes at ``8633804`` beside a record run of the
lane; the release runs then took 68 minutes, and ``make handoff`` 39 seconds. The hand-off
target copies the trunk plan as committed, so run ``make trunk-plan`` after
the sign-off runs of a new layout.

The SDCs source the sign-off command's SDC helper from its installed path
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. To read them in another
tool, you supply a procedure of that name that returns ``-clock`` with the
clock and ``-reference_pin`` with the register clock pin nearest its mean
arrival.

Some figures rest on a view rather than on the full design:

* The top is timed with each lane as its Liberty view, in the layout flow, in
  the sign-off and in the top's Liberty. Only the flat check links the lanes'
  netlists and parasitics into the top.
* The SRAM has a typical-only Liberty view, which serves every corner. Paths
  through it carry a 10% derate instead of 5%, and their figures are
  estimates.
* The power and IR drop of each SRAM are the fixed 2 mW of the
  specification, so the power and IR figures of the top are estimates.


Limitations
===========

The sign-off state of each level and its open items are given in the README.
The following were not run or rest on a model:

* The top's DRC is the kit deck run on 167 of the die's 833 windows, which the
  sign-off command samples. The other windows were not run. Markers in the
  rules that stock blocks also break are not judged. Of those, the top grid's
  via arrays of 32 nm cuts in 0.544 µm straps give about 295,000 of
  ``V6.M7.AUX.2`` and 52,000 of ``V5.M6.AUX.2`` (a via as wide as the metal
  above it) in the sampled windows.
* ASAP7 has no LVS deck. The sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no devices. At the top the lanes are traced to
  their pins, and only the lane's sign-off checks them inside.
* The SRAM is the kit's ``fakeregfile_128x64``. The kit has no layout for it,
  so it is empty in the GDS and a black box in DRC and LVS. The kit ships no
  correct simulation model, so the wrapper contains the project's own model.
  Its Liberty view is typical only.
* The kit has no antenna rules, and no antenna check was made.
* One set of RC rules serves the slow and the fast corner in the extraction.
* The IR drop is static, with ideal supplies at the feed points.
* Power comes from simulation without cell delays, so glitch power is left
  out, and only the typical corner was run.
* The flat hold margin at FF in the ``shift`` mode is small (see the README).
* No silicon has been made, and no functional ECO has been exercised.
