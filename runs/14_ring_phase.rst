Ring clock phase
================

The register ring is built in two phases, so every path between its registers runs from one
edge of ``clk_ring`` to the other ("Shiprock-FEC specification", section "Register ring
timing"). The integration notes told the chip team to drive ``clk_ring`` with each phase at
least 2.5 ns long, while every ``create_clock`` of ``clk_ring`` had the default 50% waveform
and no mode, view or own check timed a shorter phase. Sign-off therefore gave each of these
paths 5 ns less the 300 ps of uncertainty, where that rule leaves 2.2 ns. This record
covers the timing of the rule, the rule's change to a phase of at least 3 ns, and the sign-off
of release 1.2's layouts, base and ECO, with it. The layouts are the ones that release 1.2
signed off: nothing in the synthesis or layout flow changed.

Timing the phase
----------------

``constraints/ring_duty.sdc`` puts edge-to-edge uncertainty on every ``clk_ring`` path from
rise to fall and from fall to rise, for setup and hold. OpenSTA applies it in place of the
clock's own 300 ps, so each such path is timed at the worse end of the allowed duty (a short
high phase for rise to fall, a short low phase for fall to rise, and for hold the opposite
ends), and paths on one edge keep the 300 ps. A small case in the timer confirmed both: a rise
to fall path with 2.8 ns of uncertainty had 2.2 ns for setup, and a rise to rise path kept
the 300 ps.

The lines went first into each mode's constraints. The synthesizer then mapped the lane
differently from the same RTL: 41,720 cells and area 5,679.4 µm² against 42,102 cells and
5,736.1 µm², with its estimate's worst slack at −145.5 against −115.6 ps. The same lines with
300 ps gave the old netlist again. Release 1.2's clear-on-read ECO finds its nets by the names
of the base's synthesized cells, so a new map would void it. The lines therefore stand in a
file of their own that sign-off, flat timing and the hand-off read after each mode's
constraints, and that synthesis and layout leave out.

A trial sign-off timing run (``signoff run ... --only timing``) of the rebuilt base with
2.5 ns phases, 2.8 ns of uncertainty, passed the lane and failed the top at SS in both modes:

.. list-table::
   :header-rows: 1

   * - Level, SS
     - Tightest path between the edges
     - Slack at a 2.5 ns phase
   * - ``fec_lane``
     - ``u_ring_node/g_counter[4].u_counter.u_sync.sync_out[15]`` (falling) to
       ``u_ring_node/read_value[3]``
     - +153.9 ps
   * - ``fec_top``
     - ``u_buffer1/u_overflow_counter.u_sync.sync_out[15]`` (falling) to
       ``u_ring/read_value[14]``
     - −391.0 ps, 10 endpoints, −2.051 ns in all

The top's path is the read of an OVERFLOW count: the falling stage of the count's
synchronizer, the Gray decode (a chain of XOR gates), the 16-bit subtraction of the base (a ripple of
full adders) and the read multiplexer, 2.53 ns at SS, against 2.14 ns left by the phase, the
uncertainty and the setup time. TT and FF met. A 2.5 ns phase would need this read shortened
in the top node, whose RTL is locked, or a timing repair of the top's base layers under the
metal-only ECO. The rule therefore becomes a phase of at least 3 ns, a duty cycle from 30%
to 70% at 100 MHz, timed with 2.3 ns of uncertainty.

Pulse widths
------------

The sign-off command judges pulse widths with the 50% waveform. ``scripts/ring_phase.tcl``
(``make ring-phase``, ``ring-phase-eco``) loads each sign-off run at SS and FF in both modes,
reports the tightest setup and hold paths of each edge pair, and in a session read without
the exceptions takes the worst ``clk_ring`` pulse width with the high and then the low phase
at 3 ns. Run on the lane's trial folder with a 40 ps phase it failed on both phases
(−9.26 ps at ``u_reset_core_ring.rise_rst_n/CLK`` high, −19.54 ps at a falling synchronizer
flop low).

Sign-off with the rule
----------------------

One ``make -k signoff`` of ``6806ede`` exited 0 after 217 minutes 45 seconds, on this
machine's build folder, emptied at the start of the session. The layouts of all four
configurations had been built from the same inputs by ``make eco-top`` just before, and the
run redid none of them. The documents were being edited beside it; they are no input of the
build.

.. code-block:: text

    SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fec_lane_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS fec_top_eco: 32 passed; not applicable: antenna, rebuilt
    FLAT TIMING PASS: 6 mode and corner runs, every slack at least 0 ps   (base and ECO)
    RING PHASE PASS   (16 sessions base, 16 ECO)
    ECO PATHS PASS    (4 sessions)

Every other own check of the base and of the ECO passed as before. Each run's record check
passed, so every figure of ``runs/signoff.csv`` stands: the worst slack of each level is
still ``clk_core``'s (lane +55.1 ps setup, +3.1 ps hold; top +39.4 and +17.6).

.. list-table:: Tightest ``clk_ring`` paths between the edges at a 3 ns phase, ``make ring-phase``
   :header-rows: 1

   * - Level
     - Fall to rise, setup, SS
     - Rise to fall, setup, SS
     - Least hold, FF
     - Least pulse width, SS
   * - ``fec_lane``
     - +653.9 ps (``read_value[3]``); ECO +651.8
     - +2,552.0 ps
     - +2,720.6 ps
     - +2,940.5 ps
   * - ``fec_top``
     - +109.0 ps (``read_value[14]``); ECO +108.9
     - +1,539.9 ps (lane 3 into ``byte_data[3]``)
     - +2,711.0 ps
     - +2,902.8 ps

Both modes give the same figures. In flat timing the top node's read is the worst setup
path of the shift mode at SS, +102.6 ps (ECO +102.5), and the flat figures of the README
(+38.9 ps setup, +16.0 and +15.8 ps hold) are unchanged. Lane 3's ``ring_out_data[3]``
leaves the lane 1.04 ns after its ``clk_ring`` pin at SS, so a lane path up to about 2.5 ns
would still meet the top node's falling stage.

What was not run
----------------

The ring phase report covers SS and FF. TT is timed by the sign-off command's slack check
with the same constraints, but its pulse widths at 3 ns were not reported. The views that the
top reads carry no uncertainty, so the top times lane 3's ``ring_out_*`` into its falling
stage with its own file, and the lane's ``ring_out_*`` budget stays 5 ns.
