Two-phase register ring, mode-aware views and release 1.1
=========================================================

Release 1.0 met every target, but its repair census showed where the block paid for its own
design choices. The layout flow added 7,153 cells to each lane and 5,942 to the top, and the
ring's hold buffers and the port strip's padding, 2,742 a lane and 3,471 at the top, held paths
that the design, not the specification, made short. This record gives the
census by path class, the two changes that took those cells out, what two new tests and a review
found in them, and the figures of both releases side by side.

Census by path class
--------------------

``make repair-census`` now traces the timing paths through every hold and setup repair cell of
each routed level (``scripts/repair_paths.py``, estimated parasitics) and counts each cell once,
under the class of the paths that need it. On release 1.0's layouts, rebuilt from a clean clone
of ``4cdbb5c`` (the build inputs of release 1.0), the census equals the clean run's to the cell:

* ``clk_ring``, 2,742 cells a lane and 2,503 at the top, for 294 and 246 ring flops. Every
  path on the ring launched and captured on the same rising edge against the specification's
  300 ps of hold uncertainty, about nine buffers a flop: the synchronizers' second stages (723
  in the lane), the counters' base registers with their hold loops (223, and 410 shared with
  the loops), scan hops (633), register reads (115), the ring ports (76) and the rest.
* The port strip, 242 cells a lane at the top. They padded the DSP inputs for the ``shift``
  mode's 0 ps minimum against checks that the lane's view carried from ``func``, although
  scan_en at 1 deselects every register that these inputs reach. The same cells made design
  review R15.
* ``clk_rx`` in the lane, 1,344 cells: 805 on the FIFO entries, each serving both the entry's
  hold loop and the next flop's scan input against 45 ps of uncertainty, 245 further scan hops,
  244 on the DSP inputs in ``shift`` (the kit's scan flops keep an unconditioned hold check on
  D) and 48 on the front end.
* ``clk_core``: 473 cells on the lane's scan hops, 471 of which only the flow's 20 ps hold
  margin keeps, and at the top 412 on the SRAM inputs (the kit's model needs 50 ps of hold at
  every corner) and 132 on scan hops.

Two-phase ring
--------------

Every rising-edge register of ``clk_ring`` now reads only ports and falling-edge registers, so
each register-to-register path on the ring has half a period, and its hold check is met by
construction ("Shiprock-FEC specification", section "Register ring timing"). A register that
rising-edge logic reads has a falling-edge copy, which holds at the next rising edge the value
that the register held, so each node behaves cycle for cycle as before. The synchronizers into
``clk_ring`` take their second stage on the falling edge, the ring's reset synchronizers add a
falling-edge stage, the event counters' base registers read their own copies, and the top node
takes lane 3's byte on the falling edge. The stitcher runs each shift hop of the ``clk_ring``
chains through the scan flop's copy, or through a lockup flop where it has none (8 in a lane).
Synthesis was allowed the falling-edge flops ``DFFLQNx1`` to ``x3``.

A differential testbench of each node, beside release 1.0's node, found that a ring reset
shorter than half a period, ending just before the lane offered CONTROL to ``clk_rx``, left the
``clk_rx`` copy at the written value (53 of 825 pulses in a sweep). The node now offers the reset
value again after every ring reset, and the sweep and 36 seeds pass. The locked top-level
testbench passes unchanged.

Mode-aware views
----------------

Each corner's view session of the lane confirms, with scan_en at 1, that every check that the
DSP inputs reach is on a scan flop's D or a clock gate's enable, and
``scripts/condition_view.py`` then puts ``when : "!scan_en"`` on those pins' setup and hold
checks. The sign-off's timer and the router honour the condition: on a rebuilt top the sign-off's
timing passed in both modes with 484 checks at the lanes' rx pins in ``func`` and none in
``shift``, while the old view on the same layout failed ``shift`` hold at FF by 43.8 ps. The top
no longer pads the strip for the ``shift`` minimum, and the top's own view carries the same
condition on its 484 DSP inputs.

Outline
-------

The lane's outline was derived from the synthesized cell area at 54%. The falling-edge copies
(117 flops in a lane, about 34 µm²) and synthesis's own variation raised that area from 5,676
to 5,736 µm², which moved the lane one site step wider and the die to 484.272 × 161.460 µm,
past the locked outline goal of 77,651 µm². The change does not need a larger lane: routed, the
lane's cell area falls from 6,619.5 to 6,492.3 µm². The die has been frozen since RTL freeze,
so the lane now takes its width from the frozen die width, and the floorplan stops if the
netlist does not fill the core to 54% within one point. It reads 54.6% in the floorplan check
(54.0% in release 1.0), and 58.1% routed (59.2%).

Own checks
----------

The clock check read a falling-edge register's arrival of the falling edge, 5 ns after the
rising edge, and failed every ``clk_ring`` skew limit by about 5 ns on the first run. It now
counts such a register from the falling edge at the clock's pin. The floorplan check follows
scan hops through the falling-edge copies and lockup flops, and the scan flush shifts every
chain, each after exactly its length. The first CI run of the new stitcher failed its flow
check on the lockup flops' 16 unconnected supply pins, since they were added after the grid's
connections; the stitcher now connects them.

The picture ``runs/pictures/fec_top_release_1_1.png`` (``scripts/layout_picture.py`` on the
top's routed DEF of ``df89437``) shows the lanes on the port strip and each lane buffer's
logic around its SRAM pair.

Review
------

A review of both changes (design review R19 to R22) found that the top's own hand-off view was
still unconditioned (fixed), that the hop from lane 3 to the top node has half a period and
holds by the lane's view rather than its budget, that a ring node enters reset up to 1.5 periods
after the pin falls, and that the copies and the top node's byte stage are unscanned flops. The
last three are stated in the specification. R23 records the fault that the lane's
differential testbench found (above).

Census before and after
-----------------------

Hold cells by path class, from ``make repair-census`` on release 1.0's layouts (rebuilt from a
clean clone of ``4cdbb5c``) and on release 1.1's (commit ``5406314``). A cell that paths of
several classes need is counted under the first of them here; the generated tables in the
census folder give every shared row.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 10 10

   * - Level
     - Clock
     - Path class
     - 1.0
     - 1.1
   * - Lane
     - ``clk_ring``
     - Ring registers: hold and count loops, base registers, register reads and writes,
       byte path, synchronous reset, with the scan hops that share their cells (1.1: one
       cell, which the census labels ``clk_ring`` and ``clk_rx`` but whose traced paths are
       all on ``clk_rx``: the precode's ``rx_stopped`` loop and its scan hop into the FIFO's
       ``write_gray``; no functional ring path runs through it)
     - 1,251
     - 1
   * - Lane
     - ``clk_ring``
     - Synchronizer second stages
     - 723
     - 0
   * - Lane
     - ``clk_ring``
     - Scan hops (1.1: the chain's scan ports)
     - 633
     - 13
   * - Lane
     - ``clk_ring``
     - Ring ports, ``ring_in_*`` and ``ring_out_*``
     - 135
     - 210
   * - Lane
     - ``clk_ring``
     - Reset synchronizers, second rising stage
     - 0
     - 18
   * - Lane
     - ``clk_rx``
     - FIFO entries, with the scan hops that share their cells
     - 805
     - 813
   * - Lane
     - ``clk_rx``
     - DSP input pins (``shift``)
     - 244
     - 267
   * - Lane
     - ``clk_rx``
     - Scan hops, front end, synchronizers, other
     - 295
     - 278
   * - Lane
     - ``clk_core``
     - Scan hops (all but a few kept only by the flow's 20 ps margin), synchronizers
     - 478
     - 581
   * - Lane
     -
     - **Hold cells**
     - **4,564**
     - **2,181**
   * - Top
     - ``clk_ring``
     - Ring registers, as in the lane
     - 919
     - 0
   * - Top
     - ``clk_ring``
     - Synchronizer second stages
     - 735
     - 0
   * - Top
     - ``clk_ring``
     - Scan hops (1.1: the chain's scan ports)
     - 768
     - 16
   * - Top
     - ``clk_ring``
     - ``ring_out_*``, and the reset synchronizers' second rising stage
     - 81
     - 90
   * - Top
     - ``clk_rxN``
     - Port strip, DSP inputs
     - 968
     - 0
   * - Top
     - ``clk_core``
     - SRAM input pins
     - 412
     - 427
   * - Top
     - ``clk_core``
     - Scan hops, synchronizers, MAC outputs and other
     - 138
     - 109
   * - Top
     -
     - **Hold cells**
     - **4,021**
     - **642**

All cells that the flow added, hold cells included, fell from 7,153 to 4,345 in each lane
(667.7 to 391.9 µm²) and from 5,942 to 2,412 at the top (536.1 to 220.6 µm²). Setup repair
took 2,035 and 1,625 cells in a lane, and 820 and 612 at the top, where a placement region now
keeps each buffer's overflow counter in its buffer column (below).

What stays, and why
-------------------

* Ring ports. A ring input may change at 0 ps and must be taken by 5 ns, and an output may
  not change before 0 ps and must be valid by 5 ns, each against 300 ps of uncertainty, so no
  edge of ``clk_ring`` can take or launch them without about 300 ps of delay: 210 cells in a
  lane, 70 at the top's ``ring_out_*``, and 29 on the ring chains' scan ports.
* The reset synchronizers' second rising stage, 18 cells in a lane and 20 at the top. The
  library has no falling-edge flop with an asynchronous reset, so both asynchronous stages
  rise, and the hop between them meets the 300 ps.
* FIFO entries and ``clk_rx`` scan hops, about 1,000 cells a lane. Each cell sits on an entry's
  output, which feeds both its own hold loop and the next flop's scan input, against the
  specification's 45 ps of ``clk_rx`` uncertainty. Clock-gating the entries would remove the
  loop but not the scan hop, which needs the same cell.
* DSP input pins in the lane, 267 cells. The lane's own sign-off times the lane flat, where
  the kit's scan flops keep an unconditioned hold check on D, and the ``shift`` mode's 0 ps
  minimum meets it although scan_en deselects D. The sign-off keeps a clocked port's hold
  check, so no exception can take it out.
* The lane's ``clk_core`` scan hops and the top's, 573 and 98 cells, most of them
  kept only by the flow's 20 ps hold margin (``HOLD_SLACK_MARGIN``), which flat timing needs:
  the flat hold margin in ``shift`` at FF was 3.4 ps in release 1.0.
* SRAM input pins, 427 cells at the top. The kit's SRAM model needs 50 ps of hold at every
  input at every corner, and each SRAM is clocked on its region's tree with the flops that
  feed it. Clocking the SRAMs earlier would take the time from their read paths and from the
  level's skew budget; it was not tried.
* Setup repair, 1,625 cells a lane: the erasure locator's one-cycle loop (340), the Chien and
  Forney trees at eight symbols a cycle (294), the solver's loop (173), the errata stage's
  multiply-accumulate from the solver (186) and the synchronous reset's fan-out (126) are
  the timing of the specified pipeline at 888 ps; another stage in the errata path or the
  reset would change the block's cycle behaviour at its ports. 226 cells buffer ``scan_en``,
  a net of about 4,800 loads, on no timed path.
* Setup repair at the top. Before this release 255 cells lay on paths inside buffers 0 and 1,
  most into their overflow counters, and 71 more on those counters' ``clk_ring`` side: the
  placer drew each counter toward the ring node at the east end of the north strip, up to
  300 µm from the event that it counts. A placement region now keeps each counter's flops in
  its buffer column, and the ring node reads the count across the strip on ``clk_ring``, which
  has half a period to spare; setup repair at the top fell from 809 to 612 cells on the
  layout with the two-phase ring. Of the 612, 296 buffer the scan enable and the scan data
  across the die on no timed path, and 106 the synchronous resets.
* The top's ``clk_ring`` insertion. Release 1.0's tree at the top had 41 buffers, with its
  flops ten buffers deep and the lane pins eight; release 1.1's has 56, nine and seven deep
  (counted on the routed databases), and its mean insertion at SS is back near the 306 to
  315 ps of the layouts before the strengthened grid. The tree step's placed databases show
  why (``scripts/clock_tree_paths.py`` on both releases' ``4_cts.def``, the rebuild of
  ``4cdbb5c`` and the record run of ``df89437``). In release 1.0, 229 of the top's 250
  ``clk_ring`` sinks stood within about 50 × 20 µm at x = 360 to 410 µm on the north strip,
  the ring node's registers with the overflow counters' ring side, which the placer had drawn
  to it, 440 µm from the port at the west end. The tree builder put them under eight leaf buffers of 24 to 33
  sinks at depth ten, about 555 µm of tree from the root buffer, and balanced the lane pins to
  them at depth eight with 516 to 589 µm of tree (mean over all leaves 576 µm). In release 1.1
  the placement region keeps each counter in its buffer column, so the 358 sinks spread along
  the strip under 41 leaf buffers of about nine, at depth nine; the lane pins take 335 to
  398 µm of tree (mean 435 µm), and the insertion is about 80 ps lower. The cause was the
  counters' placement, which the region removes. Whether the strengthened grid drew the
  counters east was not checked: the layouts from before it were not kept.

Figures before and after
------------------------

Release 1.0's figures come from its clean sign-off runs (``5c8b2c7`` and ``8633804``), its
census and power from the rebuild of ``4cdbb5c`` named above, whose census equals the clean
run's. Release 1.1's come from its clean ``make -k signoff`` of ``a646830`` (below), whose
figures equal both levels' record runs to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lane cells, synthesized and routed
     - 41,948 and 48,447
     - 42,102 and 46,292
   * - Top's own cells, synthesized and routed
     - 7,686 and 14,220
     - 7,454 and 10,545
   * - Block cells, routed (four lanes and the top)
     - 208,008
     - 195,713
   * - Cell area, lane and top's own (µm²)
     - 6,619.5 and 1,791.8
     - 6,492.3 and 1,505.1
   * - Lane utilization, floorplan and routed
     - 54.0% and 59.2%
     - 54.6% and 58.1%
   * - Cells added by the flow, lane and top
     - 7,153 and 5,942
     - 4,345 and 2,412
   * - Hold cells, lane and top
     - 4,564 and 4,021
     - 2,181 and 642
   * - Setup repair cells, lane and top
     - 2,035 and 820
     - 1,625 and 612
   * - Cell power of the block, sustained and idle (mW)
     - 60.717 and 5.066
     - 60.245 and 5.085
   * - Idle against sustained
     - 8.34%
     - 8.44%
   * - Leakage at TT, lane and top with its SRAMs, sustained window (mW)
     - 0.009 and 1.034
     - 0.009 and 1.033
   * - Setup and hold, lane sign-off (ps)
     - +37.0 and +9.0
     - +37.7 and +10.8
   * - Setup and hold, top sign-off (ps)
     - +111.6 and +12.1
     - +50.0 and +17.4
   * - Flat setup, worst path
     - +36.5 ps, func SS, ``u_lane1`` Chien search
     - +36.8 ps, func SS, ``u_lane1`` erasure queue
   * - Flat hold, worst path
     - +3.4 ps, shift FF, ``scan_in[5]`` into ``u_lane0/u_fifo/read_data[33]``
     - +1.3 ps, shift FF, ``u_ring/ring_out_data[0]`` to ``scan_out[32]``
   * - clk_core insertion at SS, top flops and SRAM pins
     - 319.9 to 345.9 ps
     - 318.4 to 349.1 ps
   * - clk_core insertion at SS, lane flops
     - 352.2 to 365.5 ps
     - 338.4 to 350.3 ps
   * - clk_core insertion at FF, top and lanes
     - 185.1 to 224.0 ps
     - 184.7 to 213.9 ps
   * - clk_ring insertion at SS, top and lanes
     - 399.7 to 414.9 ps
     - 320.1 to 343.7 ps
   * - clk_ring insertion at FF, top and lanes
     - 251.9 to 261.6 ps
     - 197.9 to 214.6 ps
   * - clk_rx insertion at SS and FF
     - 130.8 to 137.2 ps and 76.8 to 83.8 ps
     - 132.9 to 141.9 ps and 79.2 to 86.5 ps
   * - Skew at SS: top clk_core, lane clk_core, top clk_ring
     - 26.0, 10.8 and 15.1 ps
     - 30.6, 11.4 and 19.5 ps
   * - Skew across the hierarchy at SS: clk_core, clk_ring
     - 45.6 and 15.3 ps
     - 31.8 and 23.6 ps
   * - Skew at FF: top clk_core, lane clk_core, top clk_ring
     - 18.9, 9.3 and 9.4 ps
     - 24.1, 10.5 and 11.8 ps
   * - Skew across the hierarchy at FF: clk_core, clk_ring
     - 38.8 and 9.7 ps
     - 29.2 and 16.7 ps
   * - Lane clock pins (taps) matched, SS and FF
     - 2.5 and 2.1 ps
     - 0.5 and 0.5 ps
   * - Gated clk_core flops, block and the lane's stage gates alone
     - 99.8% and 87.0%
     - 99.8% and 87.0%
   * - Port-strip path at SS, with derate
     - 137.5 to 223.2 ps
     - 26.2 to 30.4 ps
   * - CI, clean clone and empty HOME
     - 16 min 14 s at ``5e52ad5``, idle machine
     - 17 min 19 s at ``f7abc27``, idle machine (17 min 44 s at ``5406314`` beside the
       lane's record run on 8 cores); the CI run that landed ``a646830`` reported
       16 min 29 s
   * - Clean ``make -k signoff`` and ``make release``
     - 113 min 15 s and 68 min 15 s at ``8633804``, the sign-off beside a record run
     - 114 min 12 s and 53 min 46 s at ``a646830``, idle machine

The clock insertions and skews are the same in both modes. Release 1.0's strip path is the
rebuild's, measured with the sign-off command's parasitics of that layout.

Clean sign-off and release
--------------------------

One ``make -k signoff`` from a clean clone of ``a646830``, with an empty build folder, built
both levels from the RTL to GDS, ran the sign-off command on each and then every own check.
It exited 0 after 114 minutes 12 seconds on an otherwise idle machine:

.. code-block:: text

   SIGNOFF PASS fec_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   REPAIR CENSUS PASS (both levels), REPAIR PATHS PASS (both levels)
   SCAN FLUSH PASS (both levels)
   GATING PASS
   VT MIX PASS
   FLAT TIMING PASS: 6 mode and corner runs, every slack at least 0 ps
   CLOCK CHECK PASS: 4 mode and corner runs within every limit
   POWER RATIO PASS: cells of the top and its lanes, idle is 8.44% of sustained (at most 15%)
   RESET-X PASS
   FLOORPLAN CHECK PASS

The clone's folder gave the sign-off command no locked copies, so both runs read ``lock`` as
not applicable. ``signoff run ... --only lock`` on the same clone then passed at both levels
(3 of 3 items each), with a link beside the clone that showed the command the locked copies;
the release runs below ran with the same link and passed ``lock`` too.

Every figure of both sign-off reports equals the record runs' in ``runs/signoff.csv`` (the
file rounds to six digits), and the record check passed at both levels. The repair census and
its path classes, flat timing's table, the clock check, the pin orders that
``scripts/pin_order.py`` writes and the trunk plan that ``scripts/trunk_plan.py`` writes from
this run equal those of the record runs and the committed files, so ``make record`` was not
needed. Flat timing's worst paths are those of the record runs: setup +36.8 ps in ``func``
at SS, ``u_lane1/u_erasure/flags_first`` to ``work_queue[0][9]``; hold +1.3 ps in ``shift``
at FF, ``u_ring/ring_out_data[0]`` to ``scan_out[32]``, and +1.7 ps in ``func`` at FF,
``u_ring/ring_out_data[7]`` to its port.

Then ``make release`` ran the release bars of both levels side by side on the clone's
databases, in 53 minutes 46 seconds:

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the sign-off runs'. ``make trunk-plan`` left ``runs/trunk_plan.rst``
unchanged, and ``make handoff`` built the hand-off set of both levels (27 files) in 22
seconds.
