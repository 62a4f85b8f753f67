=========================
Shiprock-FEC verification
=========================

The design is verified at three levels: a bit-exact reference model, unit testbenches for
each stage, and the self-checking top-level testbench ``fec_top_tb``, which the sign-off
command runs on the RTL, on netlists and under mutation. This page says what each covers,
what was run and what is still open. Figures name the run that gave them.

Reference model
===============

``model/check_model.py`` decodes every (E, e) with 2e + E ≤ 15 (12 trials each), shows
the marking cases of the review, the erasure limit at 14 and 15, the recurrence-length
rule, and the detection rate beyond the correction limit. ``model/gen_cases.py`` writes
the vector files in ``tests/cases/`` that the testbench uses for the limit and the
E = 13 case. CI runs the self-test.

Top-level testbench
===================

The testbench is written from the specification and does not look inside the design. It
has its own encoder, line model and reference decoder, checks every MAC output in every
core cycle, models the ring, and asserts the 94-cycle latency on every codeword.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - workload
     - Four lanes at line rate, 35 codewords each at 2e + E = 15, E stepping from 15 down
       to 1 and back, erased symbols corrupted. Prints the slowest lane's rate and the
       worst latency, and reads every lane's counters. The lane's own sign-off runs this
       run alone, so after the measured window it also checks:

       * codewords with 14-word gaps, so that the FIFO's write side stops at each of its
         16 pointer values,
       * a write to a counter or to STATUS and then to CONTROL while ``clk_rx`` is stopped,
         with the new erasure limit expected on the marker 9 edges after the restart,
       * ``rst_rx0_n`` in mid-codeword and the global enable held low,
       * ``rst_core_n`` held low for 4.5 ns in mid-traffic, after which the counters count
         from 0 and DROPPED reads 0,
       * a ring reset, after which CONTROL reads 14, the counters read 0 and the next
         codewords decode at limit 14.
   * - idle
     - The low-power state with words still arriving, entered without losing a codeword.
   * - reset_core, reset_rx, reset_ring
     - Each reset alone in mid-traffic, with a marker or a ring frame in the first cycle
       after it ends.
   * - low_power
     - Entry and exit in mid-traffic, including a stop that arrives just after an idle lane
       has accepted a marker.
   * - erase_limit
     - The model's vectors at limits 14 and 15, and limits 0 and small values.
   * - burst_offset
     - Runs ending on the fifth PAM4 symbol of an RS symbol, on symbol 39 of a word and on a
       codeword's last symbol.
   * - handoff
     - E = 15 then E = 0, and E = 0 then E = 15, with the latency checked.
   * - uncorrectable
     - Codewords beyond the limit, and the E = 13 case whose locator degree alone would
       pass it.
   * - ring
     - Every register of every node, counter clears, frames already served, back-to-back
       frames.
   * - early_marker
     - Early markers and cut codewords with the buffer's rewind, 300 markers in a row, and
       the recovered clock stopped for 15 and 16 quiet core cycles and for 100 rx cycles.

Results of the sign-off command's bench, coverage and mutant checks on the RTL at
SOLVER_PE_COUNT = 8:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Runs passing
     - 12 of 12, 4.2 s together (the workload run 0.9 s)
   * - Slowest lane's rate
     - 53.139 Gb/s (at least 53.0)
   * - Worst latency
     - 74 core cycles (at most 94)
   * - Line coverage
     - 99.8% (997 of 999)
   * - Branch coverage
     - 97.9% (321 of 328)
   * - Top's mutants over all modules
     - 29 of 30 caught, 96.7% (at least 85%); release 1.0's draw 30 of 30
   * - Top's mutants in control logic
     - 16 of 20 caught, 80% (at least 70%); release 1.0's draw 16 of 20
   * - Lane's mutants over all modules
     - 26 of 30 caught, 86.7% (at least 85%); release 1.0's draw 28 of 30
   * - Lane's mutants in control logic
     - 18 of 20 caught, 90% (at least 70%); release 1.0's draw 18 of 20

The workload and handoff runs were also run at SOLVER_PE_COUNT = 12 (latency 60 cycles)
and 24 (46 cycles), before the workload run gained the checks after its measured window.
Every run also passes from random and all-ones start states in the simulator used by the
sign-off command, on the RTL and, in each level's gate-level check, on the synthesized
and routed netlists.

Uncovered code
--------------

The seven places that coverage lists cannot be reached by correct traffic: the
saturation of the root and correction totals in the Chien stage (more than 31 roots or
15 corrections in one codeword), the cap on more than 15 erasures in the erasure stage
(the front end never passes more), the else arms of two idle-state tests in the solver
(its clock runs in those states only when the tested signal is high), and the buffer's
check for a write into the codeword being read (an overflow that the buffer's size rules
out).

Surviving mutants
-----------------

The mutant figures above are from the draws of release 1.1's RTL: the top's in CI at commit
``5406314`` and the lane's in the lane's record run of the same RTL. The clean sign-off run of
release 1.1 (``a646830``) gave the same figures at both levels (lane 26 of 30 and 18 of 20,
top 29 of 30 and 16 of 20), and names the top's survivor in ``reset_sync_fall`` below. The sign-off command
draws again when the design changes, so release 1.1's draws hold three survivors that
release 1.0's did not:

- ``reset_sync_fall`` in the lane's ``u_reset_core_ring``, the first stage without its
  asynchronous reset (lane's draw, over all modules), and the second rising stage without
  it in ``u_lane1`` (top's draw, over all modules). Both change only the cycle on which the
  ring's counters see a core reset begin or end, which the locked testbench does not time.
  Both differential ring node testbenches fail on each, planted by hand in a copy of the
  RTL (279 to 14,224 mismatches a seed).
- ``reset_sync`` in the lane's ``u_reset_core``, the second stage without its asynchronous
  reset (lane's draw, over all modules). The lane's ``clk_core`` logic then enters reset one
  core cycle after the pin falls instead of at once, and leaves it on the same cycle. This
  survivor was not planted by hand or traced further; no testbench in the project times a
  reset's assertion to the cycle.

For release 1.0's draws, no survivor changes an output at ``fec_top``'s ports. Each lane
survivor below was planted by hand in a copy of the RTL, and a digest of every ``fec_top``
output, taken at every clock edge, matched the unchanged design's in all 12 runs. The same
survivors are in release 1.1's draws where the draw took them again.

In the lane's draw, over all modules:

- ``lane_errata``, the write enable of Ω coefficient 8 stuck at 1 (reported at the
  stage's reset branch). The coefficient is then also written in reset and on the edge on
  which the Chien stage takes the result. The Chien stage takes the value from before that
  edge, and the first step of every computation sets the coefficient without reading it.
- ``fec_lane``, the reset term of the Chien stage's clock gate inverted. The stage's own
  enable already holds the gate open in reset, so the gate is then open in every cycle.
  Between codewords the stage's valid bits stay 0 and a new codeword reloads its
  registers, so only ``pattern_data`` changes while ``pattern_valid`` is low, and the
  buffer uses the pattern on valid words alone. The cost is clock power, which the
  testbench cannot see.

In the lane's draw, in control logic:

- ``lane_erasure``, the valid term of an erasure-queue entry's value stuck at 1. The
  entry is stored only when its write term, which keeps the valid term, is set.
- ``lane_chien_forney``, the condition of the erasure count's load inverted. The count
  then loads on every cycle except the one that registers the last pattern word. Its
  source changes only on a codeword's last search word, four cycles before
  ``pattern_last``, so the count is the same when ``pattern_last`` is high. Neither the
  buffer nor the counters read it at any other time.

In the top's draw, four control mutants survive:

- ``lane_sequencer``, bit 1 of the quiet-cycle count inverted. The count then runs 2, 1,
  0, 3, 6, 5, 4, 7, 10, 9, 8, 11, 14, 13, 12, 15 and reaches 15 after 15 steps, as the
  true count does, so the drop comes on the same cycle. A search of the sequencer's joint
  states against the mutant found no difference.
- ``lane_erasure``, the erasure queue without its reset. Each codeword numbers its
  erasures from slot 0 on its first word and only slots below E enter the recurrence, so
  every slot that is used was written by the same codeword.
- ``top_lane_buffer``, the open-codeword term of the write enable stuck at 1. The lane
  sends a word that is not a first word only inside its own open codeword, and the buffer
  opens and closes on the same words, so the term never blocks a write. The mutant proof
  cuts the lane out and cannot see this.
- ``lane_syndrome``, the accumulator without its reset. The accumulator is loaded on each
  codeword's first word and read only on a last word of the same codeword.

An earlier draw of the top also held the top node's CONTROL write decode with one bit of
the register number stuck at 0, which also writes CONTROL on a clear of OVERFLOW3. The
ring run reads CONTROL back after the counter clears, and that mutant, planted by hand,
fails it. The checks that the workload run gained were each seen to fail on the lane
mutant they were written for, planted by hand in a copy of the RTL: the FIFO's Gray bit,
the CONTROL re-offer on any register write, the sequencer's open flag without reset, the
lane's ring reset, the front end's reset term and its go flag.

Unit testbenches
================

``tests/unit/`` holds a testbench for each stage or group of stages, each checked
against an independent GF(2^10) computation or a reference written in the testbench:
the erasure, solver and errata chain at SOLVER_PE_COUNT 8, 10, 12 and 24, the Chien and
Forney stage, the syndrome stage, the whole lane, the FIFO under random resets on both
sides, the top's buffer, trunk, ring node and SRAM model, and the event counter. Two more run
each ring node beside its copy from release 1.0, which ``tests/unit/gen_release_nodes.py``
writes into a build folder from the tag ``v1.0``, or from release 1.0's commit ``3e6c923``
in a clone that holds no tags. A shallow clone without that commit cannot run them. Both
nodes get the same random frames, resets and ``clk_core`` and ``clk_rx`` traffic, and
every ring byte, counter clear and output in the
other domains must match, except for the two differences given in "Shiprock-FEC
specification", section "Register ring timing". A counter or STATUS read is therefore
compared exactly only after its source has been still for four ``clk_ring`` cycles, and a
ring reset asserted while ``clk_ring`` is low may reach the new node one cycle later. A
rising-edge register that reads another rising-edge register behaves the same in a
zero-delay simulation, so these two testbenches cannot find one. The lane's testbench
found that a ring reset shorter than half a ``clk_ring`` period, ending just before an
offer of CONTROL, left the ``clk_rx`` copy at the written value (53 of 825 pulses in a
sweep of its start and width). The node now offers the reset value again after every ring
reset, and the same sweep and 36 seeds of the testbench pass.

Running them
------------

``make unit-tests`` writes each testbench's vectors, builds it with the RTL in the
simulator that the own checks use, and runs it, two testbenches at a time with one
simulator thread each. The solver chain runs at the four SOLVER_PE_COUNT values and each
differential testbench at seeds 1 to 4, all others at seed 1. A run passes only when the
testbench prints ``UNIT PASS`` and the simulator exits with 0, because several testbenches
report a failure without changing the exit code. The target prints each run's result as it
ends and a table at the end, and fails if any run fails or cannot run, and also if a
testbench in ``tests/unit/`` has no entry in ``tests/unit/run_unit_tests.py``. Vectors,
file lists and logs go to ``build/unit/clean``. ``make signoff`` runs ``make unit-tests``.

``make unit-tests-broken`` runs each testbench on its broken copies instead, in
``build/unit/broken``. A broken copy is a patch in ``tests/unit/broken/``, applied with
``patch -p1`` and no fuzz to a copy of ``rtl/``, that plants one deliberate fault. The
target passes only if every run on a broken copy fails on the testbench's own checks. A
patch that no longer applies, or a run that ends without a verdict, fails the target, so
when you change a unit you may have to write its patch again.

.. list-table::
   :header-rows: 1
   :widths: 24 14 46 16

   * - Testbench
     - Runs
     - Broken copy
     - Errors a run
   * - ``lane_syndrome_tb``
     - seed 1
     - The accumulator adds each word without the word step
     - 47
   * - ``lane_solver_tb``
     - P = 8, 10, 12, 24
     - The recurrence length update loses its + 1
     - 747 at each P
   * - ``lane_chien_forney_tb``
     - seed 1
     - The error value's Omega(y) leaves out its constant term
     - 1,604
   * - ``fec_lane_tb``
     - seed 1
     - The erasure marking keeps one mark more than the programmed limit
     - 2
   * - ``lane_cdc_fifo_tb``
     - seed 1
     - The write pointer crosses to the read side in binary, not Gray code
     - 38,578
   * - ``gray_event_counter_tb``
     - seed 1
     - The carry into the upper half is marked one count late
     - 63
   * - ``sram_2clk_128x64_tb``
     - seed 1
     - The wrapper ties the macro's write mask to all ones
     - 424
   * - ``top_clock_trunk_tb``
     - seed 1
     - The SRAM region enable leaves out ``buffer_busy``
     - 3
   * - ``top_lane_buffer_tb``
     - seed 1
     - A first word that finds a codeword still open does not go back to its start row
     - 834
   * - ``top_ring_node_tb``
     - seed 1
     - A command passed on to the next node keeps its hop count
     - 3
   * - ``lane_ring_node_diff_tb``
     - seeds 1 to 4
     - ``reset_sync_fall``, the first stage without its asynchronous reset
     - 279 to 312
   * -
     -
     - ``reset_sync_fall``, the second stage without its asynchronous reset
     - 917 to 1,136
   * -
     -
     - No new offer of CONTROL after a ring reset, the fault that the testbench found
     - 10 to 20
   * - ``top_ring_node_diff_tb``
     - seeds 1 to 4
     - ``reset_sync_fall``, the first stage without its asynchronous reset
     - 584 to 9,105
   * -
     -
     - ``reset_sync_fall``, the second stage without its asynchronous reset
     - 11,883 to 14,224

The two ``reset_sync_fall`` faults are the survivors of release 1.1's mutant draws that are
described under "Surviving mutants". The top node's write decode with bit 2 of the register
number stuck at 0 was tried on ``top_ring_node_tb`` and passed it, because that testbench
does not read CONTROL after the counter clears. The ring run of the top-level testbench
catches that fault.

In a clone without tags, on two jobs, all 21 runs passed on the RTL in 16 s, and all 33
runs on the broken copies failed in 23 s. CI does not run the unit testbenches.

Release 1.2: clear on read
==========================

Release 1.2 adds the counters' clear on read as a metal-only ECO, so its RTL and testbench
changes stand as patches in eco/ that ``make eco-sources`` applies to a copy of rtl/, tb/
and tests/cases/ under build/eco/src. The release 1.2 configurations
(signoff/fec_top_eco.toml and signoff/fec_lane_eco.toml) run the patched testbench on the
patched RTL and on the ECO's netlists. The sign-off command's design check allows twelve
runs, so the new checks ride on six of them through a second plusarg,
``+clear_on_read=NAME``. Each such run does its release 1.1 part first with the bit at 0,
then the new part. The other six runs keep the bit at 0 throughout, and the ring run writes
``0xFFC0`` where release 1.1's wrote ``0xFFE0``, since bit 5 of a lane's CONTROL is now
``clear_on_read``.

Every counter read in the new parts is checked as it returns. The read, added to the
earlier clearing reads since the counter last restarted, must lie between the events that
the testbench saw at the MAC outputs, allowing one to two ``clk_ring`` cycles for the
crossing. At the end of each part every counter is read once to take the rest, when the sums
must equal the testbench's counts exactly, and once more to read 0.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - What it checks
   * - ``handoff +clear_on_read=sums``
     - Sums of all 24 counters at 2e + E = 15, with codewords beyond the limit and cut by
       an early marker so that DROPPED and UNCORRECTABLE count. Back-to-back reads for
       about 1 µs, then reads with idle gaps of 0 to 6 bytes.
   * - ``uncorrectable +clear_on_read=same_cycle``
     - Reads of lane 0's ERASED and CODEWORDS while codewords arrive, each half a ring
       cycle later against the reads, so that reads meet events in the same cycle. The run
       fails unless some read caught a codeword's erasures part-way.
   * - ``erase_limit +clear_on_read=toggle``
     - The bit set, cleared and set again in mid-traffic, with reads right behind each
       write.
   * - ``reset_rx +clear_on_read=resets``
     - With the bit at 1, each ``rst_rxN_n`` alone, then ``rst_core_n``, then
       ``rst_ring_n``, with a read in the first ring cycle after each ends. The sums restart
       at each reset. After the ring reset CONTROL must read its reset value and the bit is
       written again.
   * - ``reset_core +clear_on_read=reset_reads``
     - Twelve ``rst_core_n`` pulses, each half a ring cycle later against alternating lane
       and top reads, so that both nodes serve a read in every half cycle from three cycles
       before the fall to three after. Reads must be 0 from the synchronized assertion to
       the release, and a valid count before it.
   * - ``burst_offset +clear_on_read=overflow``
     - The top's OVERFLOW counters, which count nothing in traffic within the
       specification. For a bounded spell every lane's ``clk_rx`` runs at 1.111 GHz, so that
       codewords arrive every 34.5 core cycles against the 57.6 that the buffer is sized
       for, and later words overwrite rows still being read. The testbench predicts each
       overflow event to the cycle from the ports and checks it twice: by each overrun
       codeword's ``uncorr`` and by the read sums, which must equal the predicted counts
       exactly. A read of OVERFLOW0 at the top's first edge of ``rst_core_n``'s synchronized
       assertion must return 0 while 8 events stand unread, and OVERFLOW1 is read in the
       first cycle after release.
   * - ``ring +clear_on_read=frames``
     - CONTROL read back with every bit written. Cut reads with the bit at 1: a new frame
       bit after the command byte, one in place of byte 2, lone command bytes, and a cut
       frame sent again. The next read of each must be exactly 0. A cut read with the bit
       at 0 must lose nothing.

Ten faults of the new logic are planted by the sign-off command's fault check, each a
patch of the patched copy (eco/faults/), and each must fail the run named in its
``[[fault]]`` entry: at each node the clear ignored on read, the clear one edge after the
value, the CONTROL bit without reset, the read-back bit missing (not at the top) and the
reset rule missing. The overflow run rests on the buffer's write timing as the RTL has it
(five core edges after the FIFO write), which the specification gives only roughly, and it
was run on the RTL at ``SOLVER_PE_COUNT`` = 8 only; the queue-full and missing-codeword
causes of an overflow event are not driven (design review R28).

CI runs both release 1.2 configurations with ``--only lock,design,bench``
(``make eco-bench``).

Own checks
==========

CI runs the project's checks that the sign-off command does not make: on the top's RTL, a
four-state simulation in which no MAC or ring control output is unknown after the full
reset or after each reset alone, with the kit's models for the instantiated clock gate and
OR cells, and on the placed netlists a scan flush through every chain, the gated share of
clk_core flops, and the SLVT share. The checks that need the routed layouts run
with ``make layout-checks`` once both levels have a sign-off run: the scan flush on the
routed netlists, the gated share and SLVT share again, flat timing, the clock targets
and the idle-power ratio. Their figures are
in the README with the run that gave them. Each was seen to fail on a broken input, as
noted below. How each check tells the spare cells apart is given in "Shiprock-FEC
specification", section "Spare cells".

The ECO's layouts get the same checks from their own sign-off runs and netlists:
``make flat-timing-eco clock-check-eco power-ratio-eco reset-x-eco scan-flush-lane-eco
scan-flush-top-eco gating-eco vt-mix-eco``. The scan flush there reads the chain report
that the ECO writes, in which the lane's ``clk_ring`` chain 3 and the top's chain 32 each
have one flop more.

Scan flush
----------

``scripts/scan_flush.py`` shifts alternating runs and a random word through every chain
with every clock at 100 MHz and ``scan_en`` high, and fails on any wrong bit at a scan
output. On the routed top it links the routed lane into each copy, so all 35 chains of
both levels are flushed together. It failed on a top netlist older than the chain report
(chain 32 read X).

Flat timing and clock targets
-----------------------------

The sign-off command times the top with each lane as its Liberty view, so it sees no
path inside a lane as the top's trees clock it, and its skew and latency figures count
the top's own registers only. Two scripts check the flat design instead. Both link the
top's routed netlist with the lane's at ``u_lane0`` to ``u_lane3`` and read the
parasitics that the sign-off command extracted at each level, each lane's into its own
instance. Each mode and corner runs in a session of its own, with that corner's LVT and
RVT libraries and the SRAM's view, because several loaded corners mix their clock
latencies. The constraints are the top's own for the mode, with every clock propagated,
``constraints/fec_top.flat.sdc``, which bounds the lanes' crossings between
``clk_ring`` and ``clk_rxN`` as the lane's own constraints do, and
``constraints/ring_duty.sdc`` (see `Ring clock phase`_). The top's port budgets
count from the mean arrival at the top's own registers, as in its own sign-off, where the
lanes are blocks whose pins do not enter the mean. For ``clk_rxN``, which has no register
at the top, the lanes' rx flops stand in. Counted instead from the mean over both levels,
which the lanes' flops pull about 35 ps later at FF, the MAC outputs missed hold by 1.5 ps
at FF (``mac0_erase_count[1]``). The MAC's clock must therefore be balanced to the top's
output registers. The scripts fail if this narrowing is not
in place.

``scripts/flat_timing.py`` reports the worst setup and hold slack, the total negative
slack and the failing endpoints in both modes at SS, TT and FF, with the worst path of
each. It fails on any negative slack, on a missing netlist or SPEF, on a SPEF of another
design, on a session that crashes or times out, and on output that it cannot read.
Every driver whose net has a load must be annotated over its whole net. The timer's
annotation report lists partly annotated nets only for the file read last, so the script
reads every file a second time and collects the report after each read. A net that joins
a top port to a lane pin with no top cell or wire on it is a fault of its own class.

The script counts drivers without loads, which have no parasitics, apart from the faults.
In each lane they are 3,778 inverted carry outputs (``CON``) of full adders whose sum
output alone is used: 3,778 of the lane's 3,891 ``FAx1`` cells serve as three-input XNOR
gates in the XOR trees (1,653 in ``u_chien_forney``, 644 in ``u_erasure``, 539 in
``u_syndrome``, 454 in ``u_errata``, 443 in ``u_solver``, 40 in ``u_precode`` and 5 in
``u_ring_node``). None is a gate whose output serves nothing: every one is the second output
of a used cell, and in release 1.1's routed lane every cell reached an output port, scan
paths included. The spares' open outputs are counted apart again.

``scripts/clock_check.py`` loads the same design in both modes at SS and FF, removes
every derate, and takes the late arrival of each sink's active edge, counted from the
clock's port. The sinks are the clock pins of every edge-triggered register and of the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Group
     - Limit
   * - ``clk_core`` at the top's flops and SRAM clock pins
     - Insertion at most 350 ps, skew at most 80 ps
   * - ``clk_core`` at each lane's flops
     - Insertion at most 590 ps, skew at most 80 ps
   * - ``u_lane0/clk_core`` to ``u_lane3/clk_core``
     - Within 20 ps of each other
   * - ``clk_rxN`` at lane N's flops
     - Insertion at most 590 ps, skew at most 80 ps
   * - ``clk_ring`` at the top's flops, and at each lane's
     - Skew at most 80 ps
   * - ``clk_core`` and ``clk_ring`` at every sink of both levels
     - Skew at most 100 ps

A lane pin has no timing node of its own in the flat design, so the arrival at
``u_laneN/clk_core`` is that of the lane's first clock buffer. In the shift mode
``scan_en`` holds every clock gate open through its test enable, and OpenSTA passes no
rising edge through an ASAP7 gate whose enable or test enable is held at 1, so registers
behind the gates could drop out of their groups unseen. The check therefore fails where a
group is empty, where a clock pin is reached by no clock or by two, and where the shift
mode counts fewer sinks in a group than the functional mode. The router's timer keeps the
gate's rising arc, and both modes count the same 16,842 ``clk_core`` sinks.

Both scripts were seen to fail on a missing SPEF, a lane SPEF cut to half its nets, an
empty netlist, a session limit of 8 s and tightened limits, and the clock check on a copy
of the shift constraints that stops ``clk_core`` at lane gate 0.

Ring clock phase
----------------

Either phase of ``clk_ring`` may be as short as 3 ns. Each ``create_clock`` keeps the 50%
waveform, and ``constraints/ring_duty.sdc``, which every sign-off configuration, flat
timing and the hand-off read after each mode's constraints, times every path from one
edge of ``clk_ring`` to the other with 2.3 ns of uncertainty in place of 300 ps, for setup
and hold. So the sign-off command's slack check and flat timing hold each such path at the
worse end of the allowed duty. The synthesis and layout flow leave the file out, because
the synthesizer maps the lane differently with it, and the base must stay as the
metal-only ECO found it.

The sign-off command judges pulse widths with the 50% waveform only. ``scripts/ring_phase.tcl``
(``make ring-phase``, ``make ring-phase-eco``) loads each level's sign-off run in both
modes at SS and FF. It reports the worst setup and hold path from rise to fall and from
fall to rise as the run's constraints time them. In a second session, read without the
exceptions because OpenSTA reports no pulse width on a clock that an exception starts
from, it shortens the high phase and then the low phase to 3 ns, slows every other clock
far beyond its own period, and takes the worst pulse width on ``clk_ring``. It fails on a
pulse width below the cell's minimum and on any report that it cannot read. It was seen
to fail with a phase of 40 ps, where the falling-edge synchronizer flops and the
ring's reset synchronizer miss their pulse widths.

Idle against sustained power
----------------------------

The specification bounds the idle cell power at 15% of the power under full load. Both
figures come from the sign-off command's power check, which simulates a level's final
netlist in one testbench run and counts its activity over a window of that run, at the
typical corner and with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Figure
     - Run
     - Window
   * - Sustained
     - workload
     - ``load_from_ns`` to ``load_to_ns``, from the first to the last measured codeword,
       with all four lanes at line rate
   * - Idle
     - idle
     - ``idle_from_ns`` to ``idle_to_ns``, 1.5 µs in the low-power state with words still
       arriving

Both sign-off configurations take the run and its window from the ``[vars]`` entries
``power_run``, ``power_from`` and ``power_to``. Their defaults give the sustained window, so
a whole sign-off run reports sustained power and takes its IR drop at that power.
``scripts/power_ratio.py`` (``make power-ratio``) runs the power check of each level in both
windows, or reads run folders that you name, and composes the block.

At the top, a lane counts with the power of the lane's own sign-off run if the power check
finds one, and with nothing otherwise, in either window. The script therefore takes the
top's own cells (``power_mw`` less ``macro_power_mw``) and adds four times the lane's
``power_mw`` from the lane's run in the same window. The lane's run measures ``u_lane0``,
and the four lanes are taken as equal. The judged figure is the cells of the top and its
lanes. The SRAMs are printed beside it: each counts with its Liberty power, which falls to
leakage while its region gate is closed, plus the fixed 2 mW that the specification sets
for the IR drop and that the power check adds in both windows. The script fails when a run
folder or a figure is missing, when the power check did not pass, when a run is not the
expected testbench run and window, when the runs read different sources or layouts, or
when the share is over 15%. It was seen to fail on a report without ``power_mw``, on a
workload run given as the idle run, on runs of different testbench versions, on a top
report whose macro power did not add up, and with the bar tightened to 8%.

.. list-table:: Power at TT, routed lane and top
   :header-rows: 1
   :widths: 52 16 16 16

   * - Power (mW)
     - Idle
     - Sustained
     - Share
   * - One lane (``fec_lane``)
     - 1.159
     - 13.730
     - 8.4%
   * - Top's own cells
     - 0.395
     - 6.352
     -
   * - Cells of the top and its four lanes (judged)
     - 5.031
     - 61.270
     - 8.2%
   * - Eight SRAMs, Liberty power
     - 1.031
     - 49.685
     -
   * - Eight SRAMs, 2 mW each for the IR drop
     - 16.0
     - 16.0
     -
   * - Whole block, SRAMs and their fixed 2 mW included
     - 22.062
     - 126.956
     - 17.4%

Counted with the fixed 2 mW of each SRAM, which no activity moves, the whole block would
miss 15%; without them it is at 5.5%. The figures are estimates: the SRAMs' power rests on
the kit's abstract register-file model, glitches are not counted, and only the typical
corner was run.
