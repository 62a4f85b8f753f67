Spare cells and the clear-on-read ECO
=====================================

Release 1.1 carried no spare cells, so any later change of function would have needed new base
layers. This record covers the spare cells that the base of release 1.2 now carries at both
levels, the two layout faults that they brought out, and the first change made on them in the
metal layers alone: CONTROL bit ``clear_on_read`` at both ring nodes, with a counter read
returning 0 while its source is in reset ("Shiprock-FEC specification", sections "Spare cells"
and "Counters and crossings"). It also answers the review of release 1.1: the top's
``clk_core`` insertion, the flat hold of the top's ring outputs and the lanes' drivers without
loads.

Unless a line says otherwise, the figures come from the sign-off runs of the base at
``3a940a7``'s inputs (base flow of ``8961c40``) and of the ECO at ``3a940a7``, made in this
working tree's build on a loaded machine, not from a clean clone.

Spare plan and its cost
-----------------------

``flow/spares.tcl`` adds the groups after the scan stitch: 54 full groups on a 7 × 7 grid over the
lane and two groups of gates alone at its ring node, and 16 full groups over the top's buffer
columns, taps and ring node with two of gates alone. Every input is tied low by its group's
tie cells, every output is open, the gates are ``dont_touch`` and the flops are left free for
the tree builder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, release 1.1
     - Lane, release 1.2 base
     - Top, release 1.1
     - Top, release 1.2 base
   * - Spare cells (of them tie cells)
     - 0
     - 902 (168)
     - 0
     - 294 (54)
   * - Placed cells
     - 46,292
     - 47,169
     - 10,545
     - 10,816
   * - Cell area, µm²
     - 6,492.3
     - 6,591.6 (spares 102.3, 1.58%)
     - 1,505.1
     - 1,535.9 (spares 32.5, 2.15%)
   * - Utilization, floorplan (netlist before spares) and routed
     - 54.6%, 58.1%
     - 54.6%, 59.0% (58.1% without spares)
     - n/a
     - n/a
   * - Power at TT, workload, mW (leakage)
     - 13.522 (0.0087)
     - 13.629 (0.0089)
     - 125.95 (1.0334)
     - 126.42 (1.0334)
   * - Setup, hold at sign-off, ps
     - +37.7, +10.8
     - +55.1, +3.1
     - +50.0, +17.4
     - +39.4, +17.6

The picture ``runs/pictures/fec_lane_release_1_2_eco.png`` (``scripts/layout_picture.py`` on the
lane ECO's routed DEF) shows the spare groups in cyan: one at each point of the 7 × 7 grid, at
the unit that owns most cells there, and the ring node's six groups in its olive patch on the
west edge.

The lane's utilization at the floorplan is still read from its netlist before the spares, and
both dies keep the locked outline. Synthesis is unchanged, and the spare groups move the
placement around them, so timing moved both ways: the lane gained 17.4 ps of setup, the top lost
10.6. The lane's hold fell from +10.8 to +3.1 ps on ``scan_in[0]`` to ``u_fifo/entries[4][35]/SI``
in ``shift`` at FF: the FIFO's groups changed that flop's ``clk_rx`` leaf, and repair after global
routing saw 20 ps there and added one delay cell where release 1.1 had two.

Two faults that the spares brought out
--------------------------------------

The top's ``clk_core`` insertion at SS came to 356.6 ps against the 350 ps cap. The latest sinks
were lane buffer 3's SRAM clock pins, 13 to 27 ps after their region's mean, because each SRAM
pair hangs on a leaf buffer of its own (51 fF with the pins' vias, against about 20 fF on a flop
leaf) and the branch delays match each region's mean only. In release 1.1 the same pins stood at
349.1 ps, eight levels and about 326 µm of tree from the port, 80 ps of it in region 3's HB4
matching cell. The spares moved region 3's tree 4.9 ps later before its delay, and the discrete
delay cells did the rest. The regions' aim fell from 335 to 320 ps (``REGION_CLOCK_LATENCY``):
the clock check now gives 299.9 to 342.5 ps at SS, 7.5 ps under the cap, with the earliest
flops at the plan's 300 ps. The trees are built before the delay loop, so the aim moves only
the matching cells.

With the spares the top's ``clk_ring`` outputs missed hold at FF by up to 11.4 ps in sign-off
(``scan_out[32]``, ``ring_out_frame``, ``ring_out_data[7]``, ``[1]`` and ``[6]``). Their outside
reference is the register nearest the clock's mean arrival. The flow took the launching
register itself, ``u_ring/ring_out_data[7]``, so its repair counted the whole clock path as
common; sign-off took ``u_buffer2/u_overflow_counter.dst_base[10]`` in another branch. Release
1.1 had passed at +1.3 ps in flat timing for the same reason. Repair now holds these ports
against the latest rising ``clk_ring`` register (``flow/fec_top/shift_hold.tcl``), which arrives
no earlier than any register near the mean, and the top's hold is +17.6 ps at sign-off.

.. code-block:: text

   before  FAIL slack: hold_slack_ns=-0.011358   ring_out_frame, ring_out_data[7], [1], [6], scan_out[32]
   after   Repair: clk_ring outputs held against u_reset/u_ring_sync.rst_meta_n$_DFF_PN0_/CLK
           PASS slack 36 of 36; hold_slack_ns=0.017625

The change on the spares
------------------------

The change is written as a gate-level cone on the frozen base netlist, in
``eco/fec_lane_changes.tcl`` and ``eco/fec_top_changes.tcl``. Each names its nets by the pins of
synthesized cells and registers, which every rebuild of the base keeps. ``eco/run_eco.tcl``
opens the routed base, and for each gate takes the nearest free spare of its kind, clears its
``dont_touch`` and moves its pins from the tie cells to the cone's nets. It then redraws every
touched net in an incremental routing session, routes it in detail with antenna repair by metal
alone, stops if the cell list differs from the base's in any cell, master, place or
orientation, and writes the database, the GDS and the chain report of its own flow variant.

At each node the cone is the CONTROL bit with its falling-edge copy behind an inverter (the
base's copies are built so, and the ``clk_ring`` chain's polarity then still follows its length),
its load mux and reset, its read-back bit, a read clear that joins each counter's existing load
select, and the reset rule. The lane's rule costs no gate for four of its counters: their read
selects take the base's "ring or source in reset" term in place of the ring reset alone. The
rising spare flop joins the ring's scan chain by wire, between ``control_bypass_fall`` and
``control_limit[0]`` in the lane and between ``control_low_power_fall`` and ``serve_read`` at the
top, so the lane's chain 3 and the top's chain 32 each hold one flop more.

.. list-table:: Spares used and left at the ring nodes' regions
   :header-rows: 1

   * - Kind
     - Lane ring node: used, left
     - Top ring node: used, left
   * - ``INVx1``
     - 3 (and 1 of ``u_erasure``'s), 13
     - 6, 10
   * - ``NAND2x1``
     - 8 (and 2 of ``u_erasure``'s), 8
     - 1, 15
   * - ``NOR2x1``
     - 4, 12
     - 2, 14
   * - ``AOI21x1``
     - 0, 4
     - 3 (and 1 of ``u_trunk``'s), 1
   * - ``OAI21x1``
     - 1, 3
     - 1, 3
   * - ``AO22x1``
     - 1, 11
     - 4, 8
   * - ``XOR2x1``, ``BUFx2``
     - 0, 4 each
     - 0, 4 each
   * - ``SDFHx1``, ``DFFLQNx1``
     - 1, 3 each
     - 1, 3 each

The lane used 22 spares and the top 20, each within 17.4 µm of the pins that it joins; the
other regions' spares are untouched. The lane's run moved 51 nets and the top's 54, and sign-off
counts 52 and 56 rerouted nets: the router moved one and two neighbours to make way. Both runs
added, removed, moved and resized no cell. Each took under a minute.

.. code-block:: text

   fec_lane_eco frozen   15 of 15: base_layers, ports, pins, pin_order, outline 0 changes;
                         clock_tree 0 changes (frozen.except allows 2); M6 to M9, V5 to V8 0 changes
   fec_lane_eco equiv    5 of 5 passed (against the patched RTL resynthesized)
   fec_top_eco  frozen   11 of 11; equiv 6 of 6

``[frozen]`` keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
against the base's DEF, and the two spare flops of each node are listed under ``except`` for
the clock tree. The command checks the layers that ``layers`` names as unchanged, so the
configurations name the layers above each level's routing layers (M6 to M9 in the lane, M8 and
M9 at the top), where the ECO must draw nothing.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* The first run stopped at the first gate with ODB-0370: the combinational spares are
  ``dont_touch``, so the script now clears it on each spare that it takes.
* The chain report's tracer stopped at the ECO's inverter, and then on the hold cells of the
  chains' hops. It now follows up to 16 inverters, buffers, hold cells and falling-edge copies
  from each scan flop to the next.
* The floorplan check could not trace a chain on a routed DEF, whose scan ports and hops carry
  hold cells, and counted the used spare as a spare on a chain. It now follows the same cells
  and reads the ECO's record of the spares that it used.
* The top's first ECO tapped the ring reset at its synchronizer's output, 200 µm west of the
  node, and the top's sign-off failed slew there (0.629 ns at SS against 0.32). Its gates now read
  the copy beside the node and the buffered ``core_rst_in_ring_n`` of the north strip.

Timing and clocks before and after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the ECO
   * - Lane setup, hold at sign-off, ps
     - +55.1, +3.1
     - +55.1, +3.1
   * - Top setup, hold at sign-off, ps
     - +39.4, +17.6
     - +39.4, +17.6 (partial run before the final one; see below)
   * - Flat timing, worst setup (func SS) and hold (shift FF), ps
     - +38.9, +16.0
     - +38.9, +15.8
   * - ``clk_ring`` at the top's flops, SS: sinks, insertion, skew
     - 354, 361.6 to 381.8 ps, 20.2 ps
     - 356, 361.6 to 381.8 ps, 20.2 ps
   * - ``clk_ring`` at lane 0's flops, SS
     - 419, 366.8 to 385.5 ps, 18.7 ps
     - 421, 367.2 to 385.5 ps, 18.3 ps
   * - ``clk_ring`` over both levels, SS
     - 2,030 sinks, skew 33.4 ps
     - 2,040 sinks, skew 33.0 ps
   * - ``clk_core`` at the top's flops and SRAM pins, SS
     - 299.9 to 342.5 ps
     - 299.8 to 342.4 ps
   * - Lane power, workload at TT, mW
     - 13.629
     - 13.629

The spare flops hang on the ``clk_ring`` leaves of the ring flops beside them, two more sinks
a node, and move no insertion at the top and at most 0.4 ps in a lane. Every new path keeps the
two-phase rule: ``make eco-paths`` reports the worst setup and hold path through each used spare
from the ECO's sign-off runs and fails on a rising-to-rising ``clk_ring`` path. Each new rising
register reads the ring's input ports behind their hold cells, or falling-edge registers, and
each new falling register reads the new rising one. The lane's tightest new path is the
read-back bit's, from ``ring_in_data[0]`` to ``read_value[5]``, +34.1 ps of hold at FF; at the top
the new paths hold by 4.7 ns or more. Setup through the spares keeps at least 2.8 ns at SS.

Review of release 1.1
---------------------

The top's ``clk_core`` insertion of 349.1 ps at SS: see above. Its cause was the SRAM leaf, not
placement or depth, and a larger leaf cell made it worse (350.9 ps with ``BUFx24``, measured on
release 1.1's parasitics), so the fix is the aim.

The flat hold of +1.3 ps in ``shift`` at FF, ``u_ring/ring_out_data[0]`` to ``scan_out[32]``: the
path launched at 184.5 ps and arrived at 505.9 ps through the repair's six hold cells, against a
reference register at 212.3 ps plus the 300 ps uncertainty, less 7.6 ps of common path. Flat
timing and sign-off each pick the reference anew from the routed latencies, and 15 of the top's
174 rising ``clk_ring`` registers lie within 0.25 ps of the mean, so this path's slack ranged from
-1.1 to +21.1 ps with the choice. The ECO does not touch the path's cells or nets. The repair
reference above takes the choice out.

The lanes' drivers without loads in flat timing, 3,778 in each lane: every one is the inverted
carry output (``CON``) of a full adder whose sum output alone is used, 3,778 of the lane's 3,891
``FAx1`` cells serving as three-input XNOR gates in the XOR trees. None is logic that serves
nothing, and in release 1.1's routed lane every cell reached an output port, scan paths
included. Flat timing counts the spares' open outputs apart from them.

The unit testbenches, which ran by hand only, now run in ``make unit-tests`` (21 runs, 22 s),
which ``make signoff`` runs, and ``make unit-tests-broken`` shows each failing on its broken
copies (33 runs).

Sign-off runs and own checks
----------------------------

These runs were made in this working tree's build, two or three side by side, not from a clean
clone.

.. code-block:: text

   fec_lane      SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   fec_top       29 passed; failed: record (cell_area_um2 1535.9, recorded as 1505.1 within 30.1)
   fec_lane_eco  29 passed; failed: record (runs/signoff.csv had no row for fec_lane_eco)
   fec_top_eco   SIGNOFF FAIL fec_top_eco: 31 passed; failed: levels (the lane ECO's report says FAIL, for its record)

The spares moved the top's cell area 2.05% and the ECO configurations had no recorded figures,
so ``signoff run --record`` renewed them with ``--only bench,size,placement,routing,power,slack,
constrained,exceptions`` for each configuration. The top's power figure was renewed again,
alone, after a whole run of the lane: a top run whose lane folder holds no whole lane run
counts no lane power, and the first renewal had written 71.9 mW against the 126.4 mW of the
whole runs. That whole lane run, made after the renewal, passed with its record check
(SIGNOFF PASS fec_lane, 27 checks, at the same inputs). The top ECO's whole run reached its
record check after its figures were written, and passed it. The top's and the lane ECO's record checks
and the top ECO's levels check stand failed in these runs; a whole run of each configuration
after the renewal is still to be made.

.. code-block:: text

   base   REPAIR CENSUS PASS, REPAIR PATHS PASS, SCAN FLUSH PASS (both levels), GATING PASS, VT MIX PASS
          FLAT TIMING PASS: 6 mode and corner runs, every slack at least 0 ps
          CLOCK CHECK PASS: 4 mode and corner runs within every limit
          POWER RATIO PASS: cells of the top and its lanes, idle is 8.42% of sustained (at most 15%)
          RESET-X PASS, FLOORPLAN CHECK PASS, UNIT TESTS PASS (21 runs)
   ECO    SCAN FLUSH PASS (35 chains, lane chain 3 of 125 flops, top chain 32 of 99)
          GATING PASS, VT MIX PASS, RESET-X PASS, FLOORPLAN CHECK PASS (both levels), REPAIR CENSUS PASS
          FLAT TIMING PASS, CLOCK CHECK PASS, ECO PATHS PASS (both levels, SS and FF)
          POWER RATIO PASS: cells of the top and its lanes, idle is 8.43% of sustained (at most 15%)

CI from a clean clone of ``3a940a7`` with an empty HOME passed in 19 minutes 30 seconds, beside
two sign-off runs.

Clean sign-off of ``9423b74``
-----------------------------

On a replaced machine, with an empty build folder and a checkout of ``9423b74`` whose tree
equalled the commit, beside the locked copies so that ``lock`` ran at every configuration, one
``make -k signoff`` built the base of both levels from the RTL to GDS, signed both off, ran
every own check of the base and the unit tests, applied the ECO to both routed bases, rebuilt
the lane ECO's views, signed off both ECO configurations and ran every own check on the ECO's
layouts. It exited 0 after 112 minutes 7 seconds:

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fec_lane_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS fec_top_eco: 32 passed; not applicable: antenna, rebuilt
   base   REPAIR CENSUS PASS, REPAIR PATHS PASS (both levels), SCAN FLUSH PASS (8 and 35 chains)
          GATING PASS (block 16,792 of 16,826, 99.8%), VT MIX PASS (SLVT 0%)
          FLAT TIMING PASS: 6 mode and corner runs, every slack at least 0 ps
          CLOCK CHECK PASS: 4 mode and corner runs within every limit
          POWER RATIO PASS: cells of the top and its lanes, idle is 8.42% of sustained (at most 15%)
          RESET-X PASS, FLOORPLAN CHECK PASS (both levels), UNIT TESTS PASS (21 runs)
   ECO    SCAN FLUSH PASS (8 and 35 chains), GATING PASS, VT MIX PASS
          FLAT TIMING PASS: 6 mode and corner runs, every slack at least 0 ps
          CLOCK CHECK PASS: 4 mode and corner runs within every limit
          POWER RATIO PASS: cells of the top and its lanes, idle is 8.43% of sustained (at most 15%)
          RESET-X PASS, FLOORPLAN CHECK PASS (both levels), REPAIR CENSUS PASS (both levels)

``make eco-paths`` was not part of ``make eco-layout-checks`` at ``9423b74``; it ran by hand on
this build afterwards and passed at both levels, SS and FF (no rising-to-rising ``clk_ring``
path through a used spare, no negative slack; the least is +34.1 ps of hold at FF in the lane),
and ``6028f15`` adds it to that target. Every figure of the four sign-off reports equals its row
in ``runs/signoff.csv`` (compared figure by figure), and each run's record check passed, so
``make record`` was not needed. Flat timing gives setup +38.9 ps (``func`` at SS, ``u_buffer0``'s
``word_first_q`` to ``read_damaged``) and hold +16.0 ps (``shift`` at FF, ``scan_in[2]`` to a
lane FIFO queue entry's scan input), as in the working tree's runs above; the clock check's
table is the same to the tenth of a picosecond (top ``clk_core`` 299.9 to 342.5 ps at SS, lane
pins 3.1 ps, ``clk_core`` across the hierarchy 53.8 ps).

``make release-base`` then ran the release bars of the base at both levels side by side, beside
the ECO part of the sign-off, in 26 minutes 13 seconds:

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make release-eco`` then ran the release bars of both ECO configurations side by side on the
same build, in 32 minutes 22 seconds, after ``make handoff`` and ``make handoff-eco`` below:

.. code-block:: text

   SIGNOFF PASS fec_lane_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS fec_top_eco: 32 passed; not applicable: antenna, rebuilt

Their figures equal the sign-off runs'. Release 1.2 is declared at the commit that records
these runs, tagged ``v1.2``.

``make handoff`` built the base's hand-off set in 20 seconds and ``make handoff-eco`` the ECO's
in 25; the pin orders of both levels' ECO DEFs equal the committed ``doc/pin_order_fec_lane.rst``
and ``doc/pin_order_fec_top.rst`` (``cmp`` in that target), as the base's do. ``make trunk-plan``
left ``runs/trunk_plan.rst`` unchanged.

Repeat of the clean sign-off at ``v1.2``
----------------------------------------

On another replaced machine (15 cores of a 2.0 GHz Xeon), with an empty build folder and a
checkout of ``1caed5a`` (tag ``v1.2``) whose tree equalled the commit, beside the locked copies,
one ``make -k signoff`` exited 0 after 3 hours 35 minutes (17:59:48 to 21:34:49). The layout
flows took minutes; the four sign-off runs, one after another, took 29.8, 38.6, 38.0 and 51.4
minutes, against 112 minutes for the whole target on the machine of the run above. The verdicts:

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fec_lane_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS fec_top_eco: 32 passed; not applicable: antenna, rebuilt

Every own check of the base and of the ECO passed, ``make eco-paths`` included (least +34.1 ps
of hold at FF, the lane's ``ring_in_data[0]`` to ``u_ring_node/read_value[5]`` through
``spare_ring_node_01_oai21_0``). The 72 figures of ``runs/signoff.csv`` equal the four reports'
(compared figure by figure). Flat timing gives +38.9 ps of setup on the base and the ECO, and
+16.0 ps (base) and +15.8 ps (ECO) of hold, as above; the power ratio is 8.42% on the base and
8.43% on the ECO; the clock check gives the top's ``clk_core`` at SS 299.9 to 342.5 ps on the base
and 299.8 to 342.4 ps on the ECO, with the lane pins within 3.1 and 2.5 ps. ``make handoff`` and ``make handoff-eco`` took 40 seconds
together, with both levels' pin orders equal to the committed tables, and ``make trunk-plan``
left ``runs/trunk_plan.rst`` unchanged. The release bars were not run again on this build.
