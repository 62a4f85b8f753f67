==========================
Shiprock-FEC design review
==========================

The plan was reviewed twice against the requirements. Each finding below was
shown with a failing case, and "Shiprock-FEC specification" carries the fix.
R1 to R10 come from the first review, R11 to R14 from the second, R15 to R18 from a
review of the port strip under the lanes, R19 to R23 from a review of the two-phase
register ring and the mode-aware timing views (see "Shiprock-FEC specification", sections
"Register ring timing" and "Port budgets"), and R24 to R31 from the review of release 1.2's
spare cells and its clear-on-read change (sections "Spare cells" and "Counters and
crossings"), and R32 from the timing of the ring clock's duty cycle (section "Register
ring timing"). The ``+clear_on_read`` runs named there are the release 1.2 testbench's, which
the ECO's patches add to six of the twelve runs.

The last column names what covers each case. Bench runs are the runs of the
top-level testbench, selected by name: ``workload``, ``idle``,
``reset_core``, ``reset_rx``, ``reset_ring``, ``low_power``,
``erase_limit``, ``burst_offset``, ``handoff``, ``uncorrectable``, ``ring``
and ``early_marker``. All of them pass on the RTL at P = 8, the default, in
the sign-off command's bench check, and each checks the 94-cycle latency on
each codeword. The unit testbenches in tests/unit/ are ``lane_solver_tb``
(the erasure, solver and errata stages as one chain, E = 0 to 15, with the
E = 13 case of R14), ``lane_chien_forney_tb``, ``lane_syndrome_tb``,
``fec_lane_tb``, ``lane_cdc_fifo_tb``, ``top_lane_buffer_tb``,
``top_clock_trunk_tb``, ``top_ring_node_tb``, ``sram_2clk_128x64_tb``,
``gray_event_counter_tb``, and the differential ring node testbenches
``lane_ring_node_diff_tb`` and ``top_ring_node_diff_tb``, which run each node beside
release 1.0's. The reference model's self-test is model/check_model.py. The insertion,
skew, gated-share and power checks named below are the project's own scripts on the
routed layouts (``make clock-check``, ``gating-final`` and ``power-ratio``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - E = 15, e = 0. A solver run for 15 iterations from T(x) and Λ(x)
       treats T_0 to T_14 as discrepancies, so the locator reaches degree 23
       to 30 and the codeword is flagged. At E = 4, e = 5 it reaches degree
       12 instead of 9. Only E = 0 decodes.
     - high
     - An errors-only solver on T_E to T_14, run for 15 − E iterations.
     - Reference model self-test (all (E, e) with 2e + E ≤ 15).
       ``lane_solver_tb`` (E = 0 to 15). Bench runs ``workload`` (E = 1 to
       15) and ``handoff`` (E = 0 and 15).
   * - R2
     - E = 15, e = 0. The errata locator and evaluator need 16 + 15 = 31
       coefficients against 24 slots. A 31-slot array at P = 8 to 10 takes
       4 cycles an iteration, 62 cycles a codeword against 57.6, and 99.4
       cycles of latency against 94.
     - high
     - The solver returns σ only, and ``lane_errata`` forms Ψ = σΛ and
       Ω = σT mod x^15 in 8 cycles. With the design's own stage counts the
       worst latency is 75.4 cycles at P = 8 and 60.4 at P = 12.
     - Reference model self-test (Forney scaling). ``lane_solver_tb``,
       ``lane_chien_forney_tb`` and ``fec_lane_tb``. Bench runs ``workload``
       (worst latency measured at 74 cycles) and ``handoff``.
   * - R3
     - A burst on PAM4 symbols 3 and 4 corrupts RS symbols 0 and 1, but
       marking the run's own ends erases only symbol 0. Six single-symbol
       bursts on the fifth PAM4 symbol of six RS symbols give E = 6 and
       e = 6, so 2e + E = 18 and the codeword fails.
     - high
     - Mark the RS symbols that hold a and b + 1. Find b + 1 as a flag
       followed by no flag, and carry it into the next word and codeword.
     - Bench run ``burst_offset`` (runs ending on the fifth PAM4 symbol of
       an RS symbol, on symbol 39, and on a codeword's last word).
       ``fec_lane_tb``. Reference model self-test (the six-burst case).
   * - R4
     - Limit 15, 15 flagged symbols and one unflagged error. All parity goes
       to the erasures, so the decoder returns a codeword 16 symbols away
       and the flag stays low.
     - high
     - The limit resets to 14, which keeps one syndrome for detection. The
       specification states the behaviour at 15, and the model's measured
       detection rates beyond the correction bound below it.
     - Bench run ``erase_limit``: at limit 14 it expects the flag on the
       extra error, at 15 it compares the output with the reference model's
       miscorrection. ``fec_lane_tb`` (marks past the limit, limit 15).
       Reference model self-test.
   * - R5
     - P = 8 in the first schedule, codeword k at E = 15 and k + 1 at
       E = 0. Solver starts fell 42.6 cycles apart against a 47-cycle solve,
       so k + 1's T(x) overwrote k in mid-solve.
     - medium
     - With 15 − E iterations the solver is free again at most 57 cycles
       after k's syndromes (P = 8, E = 0), which includes the errata stage's
       8 steps on the solver's held result. That is before k + 1's T(x) at
       59.6.
     - Bench run ``handoff``, E = 15 followed by E = 0. ``lane_solver_tb``
       (E = 0 and E = 15 codewords back to back at the line rate).
   * - R6
     - Words leave the FIFO every 1.69 core cycles, so a syndrome clock gate
       that opens per codeword never closes under traffic.
     - medium
     - The syndrome stage's clock is enabled per word, 34 of every 57.6
       cycles.
     - ``lane_syndrome_tb`` (results and overruns). Gated-flop share check on the
       routed netlists, and the idle-to-full power ratio on the activity of the
       ``workload`` and ``idle`` runs.
   * - R7
     - ``rst_rxN_n`` ends, or the low-power state ends, and the first word
       carries the marker. P(−1) is 0 or stale, so G(0) is wrong in three
       cases of four, and at 15 erasures that makes 2 + 15 = 17.
     - medium
     - P(−1) is updated on each word, discarded ones too, and a marker is
       accepted only after one word has been seen.
     - Bench runs ``reset_rx``, ``reset_core`` and ``low_power``, with the
       marker on the first word after the event.
   * - R8
     - ``low_power`` reaches the front end at word 20 of a codeword. Either
       the lane never goes idle and its gate stays open, or the gate closes
       with 20 words stranded and, after exit, the lane and its buffer are 20
       words off.
     - medium
     - ``low_power`` is applied in ``clk_rx`` only at a marker. A lane is
       idle only with no open codeword, an empty FIFO and no busy stage.
     - Bench run ``low_power`` (entry and exit in mid-traffic, each codeword
       before entry delivered whole, the first after exit decoded).
   * - R9
     - Taps at 150 ps put the top's root-side flops at 50 to 100 ps and the
       SRAM-region flops at 300 to 350 ps, a spread over 150 ps against
       80 ps, with 150 ps of hold padding on the pointers' reset. Lane flops
       at 300 to 400 ps used the whole 100 ps cross-level budget.
     - medium
     - The top's ungated flops are balanced to 300 to 350 ps and the lane
       window is 320 to 380 ps.
     - The clock check: insertion and skew at each level and across them, in both
       modes at SS and FF.
   * - R10
     - At about 200 cells a general GF(2^10) multiplier and 900 an inverter,
       the lane comes to about 40,000 cells, and the 92 × 78 µm outline would
       be 78 to 87% full.
     - medium
     - The outline, taps and trunk follow the first synthesis's area. A lane
       still over 27,000 cells at P = 8 corrects the planned size, not the
       function.
     - Cell report by unit from the first synthesis, kept with the runs:
       41,482 cells at P = 8, so P = 8 became the default and the planned
       size of the lane was corrected to 54,000 cells.
   * - R11
     - P = 8, codeword A with E = 0 and the next, B, with E = 15. Counted
       from A's syndromes, A enters the Chien stage at 57 and holds it until
       91. B's errata result is ready at 84.6, and with no wait B overwrites
       A's last words.
     - high
     - ``lane_errata`` holds its result until the Chien stage is free, at
       most 7 cycles. The waiting codeword's latency is its predecessor's
       less 23.6 cycles, so the worst case stays 75.4.
     - Bench run ``handoff``, E = 0 followed by E = 15. ``lane_solver_tb``
       (errata hold) and ``lane_chien_forney_tb`` (codewords offered
       early).
   * - R12
     - An idle lane, after reset or wake, accepts a marker. While the word
       crosses, ``lane_busy`` stays 0 for 7 or more core cycles,
       ``low_power`` rises and the trunk gate closes. The ``lane_busy`` flop
       is behind that gate, so 34 words go into an 8-entry FIFO that nobody
       reads.
     - high
     - The gate closes only after the receive side, with no codeword open,
       has reported ``rx_stopped`` through a synchronizer on the ungated
       ``clk_core``, and ``lane_busy`` then shows the FIFO and the stages
       empty.
     - Bench run ``low_power`` (entry as an idle lane accepts a marker, after
       reset and after wake). Bench run ``idle``. ``top_clock_trunk_tb``.
   * - R13
     - ``rst_rx0_n`` arrives with 20 words of codeword B written. Codeword C
       is written behind them and its patterns are applied to B's rows, and
       all later codewords stay shifted until ``rst_core_n``. An early
       marker does the same.
     - high
     - A first word returns the SRAM write pointer to the start of an
       incomplete codeword, and the lane drops that codeword.
     - Bench runs ``early_marker`` and ``reset_rx`` (reset with part of a
       codeword written). ``top_lane_buffer_tb`` (rewinds).
       ``lane_cdc_fifo_tb`` (resets in traffic).
   * - R14
     - E = 13 with two unflagged errors for which T_13 = a ≠ 0 and
       T_14 = 0. σ comes out as the constant a, of degree 0, while the
       recurrence length is 1. Ψ = aΛ has 13 roots, both old tests pass, and
       wrong data leaves without the flag.
     - high
     - The solver returns L. The codeword is flagged when
       L > (15 − E)/2, deg σ ≠ L, or the root count ≠ L + E.
     - Bench run ``uncorrectable``. Reference model self-test.
       ``lane_solver_tb`` (the E = 13 case) and ``lane_chien_forney_tb``.
   * - R15
     - The top's path from a DSP port to its lane pin must hold the lane's clk_rx
       insertion for the shift mode's 0 ps minimum, and stay within 50 ps plus that
       insertion for the lane's 650 ps maximum in ``func``. At SS with 5% OCV and 120 ps
       of insertion that leaves about 30 ps between the two, and about 12 ps at the
       plan's 300 ps cap. With the hold cells of the 0.544 µm grid's layout the path
       measured 115.5 to 221.4 ps at SS, up to about 35 ps past the limit.
     - high
     - Closed. The ``shift`` mode reads none of the DSP inputs, so the lane's view
       holds their checks to ``!scan_en`` and the top no longer pads the strip for the
       0 ps minimum. The strip path is the port buffer and its wire, 26.2 to 30.4 ps at SS
       with derate (13.0 to 14.0 ps at FF), inside the 50 ps alone, with +85.7 ps of hold
       (SS) and +672.4 ps of setup at the lane pins in ``func``. The functional 100 ps
       minimum needs no cell. Measured on release 1.1's top with the parasitics of its
       record run.
     - Top sign-off (timing at the lane pins, both modes), flat timing, the views'
       confirmation with scan_en at 1. Ring and views record.
   * - R16
     - The DSP budgets count from the lane's clk_rx pin, which the strip's clock buffer
       delays by 15 ps at FF from the die's pin. A DSP that launches against the die's
       pin sees its hold margin at the lane pins 15 ps smaller.
     - medium
     - Not a fault as built. The top has no clk_rxN register, so the constraints give
       the DSP budgets no reference pin and they count from the clock edge at the
       block's pin (the sign-off's effective constraints show none), which is where the
       DSP launches. The integration notes and the specification say so now.
     - Top sign-off (effective constraints).
   * - R17
     - The strip's M5 straps stop at the clear band under the lanes, so if no M6 strap
       crosses the strip they feed nothing, and the rails' 1.93% returns.
     - medium
     - Not a fault: the top's M6 straps run across the whole die at a 2.43 µm pitch from
       0.323 µm, so two pairs cross the strip's rows, and the strip's worst drop is 4.9 mV
       (VSS) with the grid fed at 40 µm points.
     - Top sign-off (IR). Grid and release record.
   * - R18
     - The specification's die-height row counted a 12 µm channel and a 37.68 µm north
       strip, while its channel and north-strip rows gave 11.976 and 37.704 µm. A script
       that uses 12 µm puts the SRAMs half an M4 track off.
     - low
     - The rows now give the channel and strip as placed, with the SRAMs snapped down to
       the 0.048 µm grid; the floorplan script snaps them so.
     - Floorplan check (channels 11.976 µm).
   * - R19
     - The top's hand-off Liberty still carried unconditioned checks at its 484 DSP
       inputs. With the strip no longer padded for ``shift``, a chip team timing that
       view in ``shift`` against the 0 ps minimum would see hold misses of 17 to 35 ps
       at FF on paths that carry no data.
     - medium
     - ``make views-top`` runs the same confirmation and generator as the lane's views,
       so all 968 checks of each corner's top view carry ``!scan_en``.
     - The views' confirmation and generator, which fail on an unconditioned or unknown
       pin. Ring and views record.
   * - R20
     - The top node takes lane 3's byte on the falling edge, so that hop has 5 ns in
       all, while the lane's ``ring_out_*`` budget allows 5 ns on its side. A lane that
       used its budget would fail the top by about 190 ps.
     - low
     - None to the design. The top times the hop against the lane's view, with more
       than 3.5 ns of slack at SS. The specification (Port budgets) states the limit of
       about 4.6 ns for a rebuilt lane.
     - Top sign-off (setup into ``u_ring/byte_*``).
   * - R21
     - A ring reset that falls within the low half of ``clk_ring`` reaches the ring's
       registers only after the next falling edge, so a write completed at the rising
       edge in between still takes effect (a top CONTROL write set ``low_power`` for 11
       core cycles in a simulation).
     - low
     - The specification and the interface state that a node enters reset up to 1.5
       periods after the pin falls, and that what it takes before then is served. The
       library has no falling-edge flop with an asynchronous reset.
     - The review's own simulation. The differential ring node testbenches drive resets
       at every phase and allow exactly this edge, but do not check the restated text.
   * - R22
     - The top node's byte stage is neither scanned nor a synchronizer, against the rule
       that scan flops replace every functional flop outside the synchronizers.
     - low
     - The specification (Scan) names the ring's falling-edge copies and the byte stage
       as unscanned flops: each copies a scan flop at every falling edge, so a test
       controls it through that flop.
     - Floorplan and scan check, scan flush of every chain.
   * - R23
     - A ring reset shorter than half a ``clk_ring`` period, ending just before the lane
       offers CONTROL to ``clk_rx``, left the ``clk_rx`` copy of CONTROL at the written
       value while the ring's CONTROL read the reset value (53 of 825 pulses in a sweep
       of the reset's start and width, on the first two-phase draw).
     - medium
     - The node offers CONTROL to ``clk_rx`` again after every ring reset (commit
       ``f75097a``).
     - ``lane_ring_node_diff_tb``, which found it; on the fixed node the same sweep and
       36 seeds pass. ``make unit-tests``, which ``make signoff`` runs, not CI.
   * - R24
     - A read frame cut short with ``clear_on_read`` at 1. A read of CORRECTED at 200
       is taken at the command byte. If the clear moves the base on that edge and a new
       frame bit follows, the frame is abandoned and the 200 events are lost. The same
       holds for a lone command byte and for a frame that the host sends again.
     - medium
     - The clear stays at the command byte, where the value and the new base come from
       one synchronized count. Taking it at byte 2 from the count that the value came
       from needs a 16-bit capture register in both phases, a five-way select of the
       synchronized counts and a third input on each of the 80 base bits, about 180
       cells at one node. The interface states that a cut read loses its count.
     - ``ring +clear_on_read=frames``: each cut read is followed by a read that must
       return exactly 0, and a cut read with the bit at 0 must lose nothing.
   * - R25
     - A read just after a source reset. After a clear leaves the base at 40,000,
       ``rst_core_n`` falls. The synchronized count reads 0 from a falling edge, the base's
       falling copy clears half a period later, and a read served in between returns
       25,536 (65,492 in the planted fault's run).
     - medium
     - A counter read returns 0 while its source's synchronized reset is asserted, at
       both nodes and with the bit at 0 too. This is the one change of release 1.1's
       behaviour with the bit at 0, and the documents say so.
     - ``reset_core +clear_on_read=reset_reads``, a read in every half cycle from three
       cycles before the fall to three after, at both nodes; the planted fault
       ``lane_reset_rule_missing`` fails it.
   * - R26
     - Spare flops and scan. A plain spare flop used for the CONTROL bit would be an
       unscanned functional flop, and a scan flop spare fails the floorplan check's count
       of scan flops on no chain.
     - medium
     - The rising-edge spares are scan flops with SE, SI, D and CLK tied, left out of the
       count by name while unused. The ECO stitches the one it uses into its ``clk_ring``
       chain by wire, with the falling-edge copy behind an inverter as the base's copies
       are, so the chain's polarity still follows its length, and writes the chain report
       again.
     - Floorplan check; scan flush of the ECO's netlists; equivalence of the ECO's
       netlists with ``scan_en`` at 0.
   * - R27
     - The base testbench's ring run writes ``0xFFE0`` to each lane's CONTROL. With the
       change that sets ``clear_on_read``, so the twelve runs no longer keep the bit at 0,
       and CONTROL reads ``0x0020`` where the run expects 0.
     - low
     - The ECO's testbench writes ``0xFFC0`` there and models the new bits.
     - ``ring`` on the ECO's RTL and netlists.
   * - R28
     - The top's OVERFLOW counters count no event in traffic within the specification, so
       the testbench reads them only as 0 and cannot show the top's clear on read, its
       late clear or its reset rule.
     - medium
     - The testbench drives the lanes' ``clk_rx`` at 1.111 GHz for a bounded spell, outside
       the specification, so that the buffers overflow, and predicts every overflow event
       from the ports. The queue-full and missing-codeword causes stay undriven.
     - ``burst_offset +clear_on_read=overflow``; the planted faults ``top_clear_ignored``,
       ``top_clear_late`` and ``top_reset_rule_missing`` fail it.
   * - R29
     - A read and an event in the same ``clk_ring`` cycle. If the value and the new base
       came from different synchronized counts, an event would be returned twice or not
       at all.
     - medium
     - Both come from the count at the edge that takes the value.
     - ``uncorrectable +clear_on_read=same_cycle``; the planted fault ``lane_clear_late``
       (the clear one edge after the value) fails it.
   * - R30
     - The spares moved the top's trees. The latest ``clk_core`` sinks, lane buffer 3's
       SRAM clock pins, came to 356.6 ps at SS against the 350 ps cap, because the
       branches are matched by their means and each SRAM pair hangs 13 to 27 ps after its
       region's mean.
     - high
     - The regions' latency aim falls from 335 to 320 ps.
     - Clock check: 299.9 to 342.5 ps on the base with spares.
   * - R31
     - With the spares the top's ``clk_ring`` outputs (``ring_out_*``, ``scan_out[32]``)
       missed hold by up to 11 ps at FF in sign-off. Repair held them against the launching
       register itself, whose whole clock path then counts as common, while sign-off's
       reference register sits in another branch.
     - high
     - Repair holds these ports against the latest rising ``clk_ring`` register, which
       arrives no earlier than any register near the mean.
     - Top sign-off slack; flat timing.
   * - R32
     - The integration notes allowed either phase of ``clk_ring`` to be as short as 2.5 ns,
       while every ``create_clock`` of it had a 50% waveform, so each path from one edge
       to the other was timed with 4.7 ns where that rule leaves 2.2 ns. Timed at 2.5 ns,
       the top node's read of an OVERFLOW count (2.5 ns at SS) misses by 0.39 ns, and a
       ring node would take a wrong byte.
     - high
     - The rule becomes a phase of at least 3 ns, and ``constraints/ring_duty.sdc`` times
       every such path at that length for setup and hold in both modes of both levels,
       in sign-off, flat timing and the hand-off. The read keeps 109 ps at SS.
     - Sign-off slack of all four configurations; flat timing; ``make ring-phase`` and
       ``ring-phase-eco`` (paths and pulse widths at a 3 ns phase).
