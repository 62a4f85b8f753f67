==========================
Shiprock-FEC specification
==========================

Shiprock-FEC is the receive-side forward error correction of one scale-up
port. It takes four 53.125 Gb/s PAM4 lanes from the DSP, decodes each lane's
RS(272,257) codewords with errors and erasures, and delivers four corrected
80-bit streams to the MAC. The block is built on ASAP7 at 1.125 GHz in two
levels. The lane partition ``fec_lane`` is hardened once and placed four
times (``u_lane0`` to ``u_lane3``). The top, ``fec_top``, contains the lanes,
an output buffer of two SRAMs for each lane, the clock trunk, the top node of
the register ring and the reset synchronizers.

Each lane's front end runs on the lane's recovered clock. It undoes the line
precoding, decodes the Gray-coded PAM4 symbols to bits and marks erasures from
the DSP's reliability flags. A Gray-pointer FIFO carries each word into
``clk_core``, where the decode pipeline computes the syndromes, the erasure
locator with the modified syndromes, the error locator, and finally the error
pattern of the codeword. As each word leaves the FIFO it is also written into
the top's SRAMs. The top XORs the error pattern into the stored words on
their way to the MAC.

The ports and registers are described in "Shiprock-FEC interface". The
method follows Song, Kong and Lim, "Design of a Variable Shortened and
Punctured RS Decoder" (listed under References), sections III.2 to III.4,
with the changes noted under `Decode pipeline`_.


Code and field
==============

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Field
     - GF(2^10) with p(x) = x^10 + x^3 + 1 and α = x (``10'h002``). Bit k of
       a symbol is the coefficient of α^k.
   * - Code
     - RS(272,257), 15 parity symbols, shortened from length 1023
   * - Generator
     - g(x) = (x + α^0)(x + α^1) ... (x + α^14), so the first root is α^0 = 1
   * - Encoding
     - Systematic, c(x) = m(x)·x^15 + (m(x)·x^15 mod g(x))
   * - Correction
     - e unflagged errors and E erasures are corrected when 2e + E ≤ 15.
       E never exceeds the programmed erasure limit.
   * - Word
     - 80 bits, holding 8 RS symbols or 40 PAM4 symbols
   * - Codeword
     - 34 words. One arrives every 34 ``clk_rx`` cycles, which is 51.2 ns
       or 57.6 ``clk_core`` cycles.


Word and bit order
==================

The DSP delivers one word on every ``clk_rx`` cycle and raises ``rx_mark`` on
the first word of each codeword. Word w (0 to 33) of a codeword holds RS
symbols s = 0 to 7, whose time index is i = 8w + s. Symbol i is the
coefficient of x^(271 − i). The first symbol received is therefore the
coefficient of x^271, and the last one (w = 33, s = 7) that of x^0. The 257
message symbols come first and the 15 parity symbols last.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Bits
     - Content
   * - ``rx_data``
     - [2j+1:2j]
     - Precoded PAM4 level P(j), 0 to 3, of PAM4 symbol j. Symbol 0 is the
       first in time.
   * - ``rx_rel``
     - [j]
     - Reliability flag of PAM4 symbol j
   * - Decoded word (``word_data``, ``pattern_data``, ``macN_data``)
     - [10s+9:10s]
     - RS symbol s of the word
   * - Decoded word
     - [2j+1:2j]
     - The two bits of PAM4 symbol j, so RS symbol s carries PAM4 symbols
       5s to 5s + 4

The corrected stream leaves in the order it arrived, word 0 first, with the
same bit positions.


Lane front end
==============

The front end runs on ``clk_rx``. It takes 2 ``clk_rx`` cycles from the
lane's pins to the FIFO write: an input register, then a register after
precoding, Gray decoding and erasure marking.

Precoding and Gray decoding
---------------------------

The line carries 1/(1+D) mod 4 precoding. The front end recovers the Gray
level of each PAM4 symbol as G(j) = (P(j) + P(j − 1)) mod 4. P(−1) is P(39)
of the previous word seen on ``clk_rx``. It is updated on each word, whether
the word is accepted or discarded, and is 0 after reset. When you set
``precode_bypass`` in the lane's CONTROL register, G(j) = P(j).

The Gray level is decoded to two bits as d[2j+1] = G[1] and
d[2j] = G[1] XOR G[0]:

======  ===================
Level   d[2j+1], d[2j]
======  ===================
0       0, 0
1       0, 1
2       1, 1
3       1, 0
======  ===================

Erasure marking
---------------

A burst from the DSP's decision-feedback equalizer on PAM4 symbols a to b
adds ±m alternately to the received levels, P'(j) = P(j) + (−1)^(j − a)·m
mod 4 for a ≤ j ≤ b. Undoing the precoding cancels the error inside the run,
so only G(a) and G(b + 1) are wrong. The DSP raises ``rx_rel`` on symbols a to
b. The front end therefore marks as erased the RS symbol that holds symbol a
and the RS symbol that holds symbol b + 1.

For each PAM4 symbol j, the front end forms start(j) = rel(j) AND NOT
rel(j − 1) and after(j) = NOT rel(j) AND rel(j − 1). RS symbol floor(j/5) is
marked when start(j) or after(j) holds for any of its five symbols, and it
counts once. rel(−1) is ``rx_rel[39]`` of the previous word seen, accepted or
discarded, and is 0 after reset. The b + 1 mark needs no look-ahead because
it comes from the previous flag. A run that ends on PAM4 symbol 39 marks RS
symbol 0 of the next word, and when that word is a marker word the mark
counts in the new codeword.

Erasure limit
-------------

Marks are applied in time order, RS symbol 0 of each word first, until the
codeword's count reaches the erasure limit. Later marks in that codeword are
dropped. You program the limit in CONTROL.erase_limit, 0 to 15, with the reset
value 14. The limit in force when a codeword's marker word is accepted applies
to the whole codeword. At most 15 erasures per codeword reach the decoder.

The limit trades correction against detection. With E erasures, 15 − E
syndromes remain to find unflagged errors. At the reset value 14 a codeword
with 14 erasures keeps one syndrome, and a single unflagged error makes it
nonzero, so the codeword is flagged uncorrectable. At 15 a codeword with 15
erasures spends all 15 parity symbols on the erasures. No redundancy is left to
detect an extra unflagged error, so the decoder can return a codeword 16
symbols away from the one sent without setting the uncorrectable flag. Use
the limit 15 only where the reliability flags are known to cover all errors.

With fewer erasures, detection beyond the correction bound is not complete
either. This is a property of the code, not a fault of the lane. The reference
model's self-test (seed 1, 200 codewords for each E and each e) measured the
share of codewords flagged uncorrectable when e exceeds floor((15 − E)/2) by 1
or by 2:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - E
     - e one over the bound
     - e two over the bound
   * - 11
     - 96.0%
     - 95.5%
   * - 13
     - 68.0%
     - 77.5%
   * - 15
     - 0%
     - 0%
   * - Every other E from 0 to 14
     - 100%
     - 100%

Over all E up to 14 the model flagged 5,874 of 6,000 codewords (97.90%). These
are measured rates, not bounds. At the default limit 14, a codeword with 13
erasures and two unflagged errors leaves miscorrected without the flag in
about one case in three (32.0% in the self-test), and with three unflagged
errors in about one case in four (22.5%).

Codeword framing
----------------

A word with ``rx_mark`` = 1 starts a codeword when the lane is accepting. The
codeword is that word and the next 33 words. Words outside a codeword are
discarded before the FIFO. The lane is accepting when all of the following
hold:

* neither ``rst_rx_n`` nor the core reset, as seen in ``clk_rx``, is asserted,
* at least one word has been seen since the last reset ended or the
  low-power state ended, so that P(−1) and rel(−1) are valid,
* ``rx_enable`` was 1 and ``low_power`` was 0 at the last marker.

``low_power`` and ``rx_enable`` come from the top on ``clk_core``. The lane
synchronizes them into ``clk_rx`` and applies them only when a marker word
arrives, so a stop request alone never cuts a codeword. The marker word that
sees a stop request is discarded, and so are all words until a marker arrives
that sees ``low_power`` = 0 and ``rx_enable`` = 1. A lane that has no open
codeword and has not stopped takes a stop request at once, without waiting for
a marker. The lane then raises ``rx_stopped``, a ``clk_rx`` flop, which the top
uses to close the lane's clock (see `Trunk gate control`_).

A marker inside an open codeword (an early marker) starts a new codeword. The
open codeword is cut short. The core side drops it and counts it in DROPPED,
and the top reclaims its SRAM rows (see `Output buffer`_). An early marker
that sees a stop request also cuts the open codeword, but no new codeword
follows it. The core side then drops the open codeword after 16 core cycles
without a word, as described under `Decode pipeline`_.

The front-end datapath (the input register and the register after decoding
and marking) is clock gated in ``clk_rx``. Its clock runs while a marker is
at the pins or in the input register and while a codeword is open, and it
also runs in reset. It is closed at all other times, which includes idle time
between codewords, words that are discarded, and the stopped state. P(−1),
rel(−1), the word-seen flag, the erasure count and the marker and stop logic
stay on the free ``clk_rx``, so they are valid when the next codeword starts.


Clock crossing
==============

``lane_cdc_fifo`` holds 8 entries of 89 bits: the marker in bit 88, the
erasure flags in bits 87:80 (bit 80 + s for RS symbol s) and the decoded word
in bits 79:0. It is written on ``clk_rx`` and read on ``clk_core``, with 4-bit
Gray pointers crossing through two-flop synchronizers in both directions. The
read side pops one entry in each core cycle in which the FIFO is not empty,
and nothing downstream can stall it. Words arrive every 1.69 core cycles on
average, so in normal operation the FIFO holds one or two entries. The word
reaches the core side about 4 core cycles after its write, depending on the
phase of the two clocks.


Decode pipeline
===============

The core stages run on ``clk_core``, each behind its own clock gate, and pass
codewords with a valid and ready handshake. ``lane_sequencer`` numbers the
words of each codeword (index 0 to 33), drops cut codewords, feeds the stages
and drives ``lane_busy``. Each stage restarts its accumulation on a first
word and finishes only on a last word, so a dropped codeword needs no abort.

The sequencer drops the open codeword in three cases: a first word arrives
before its 34th word, the FIFO read side is flushed by ``rst_rx_n``, or 16
core cycles pass without a word. In normal traffic words are never more than
3 cycles apart, so the last case occurs only when the receive side has cut the
codeword without starting a new one (a stop request at an early marker) or
``clk_rx`` has stopped. Without it, such a codeword would hold ``lane_busy``
and the lane's clock on. Each drop counts once in DROPPED.

.. list-table::
   :header-rows: 1
   :widths: 22 20 38 20

   * - Stage
     - Module
     - Function
     - Cycles
   * - Input, precoding, Gray
     - ``lane_rx_precode``
     - Undo the precoding and decode the Gray levels
     - 1 ``clk_rx``
   * - Erasure marking
     - ``lane_rx_erasure``
     - Mark the RS symbols holding a and b + 1 of each flagged run
     - 1 ``clk_rx``
   * - Clock crossing
     - ``lane_cdc_fifo``
     - 8 × 89-bit Gray-pointer FIFO
     - about 4
   * - Syndromes
     - ``lane_syndrome``
     - S_j = r(α^j) for j = 0 to 14, 8 symbols a cycle
     - 3 after the last word
   * - Erasure locator
     - ``lane_erasure``
     - Λ(x) and T(x) = S(x)Λ(x) mod x^15, one erasure a cycle
     - E + 2
   * - Key equation
     - ``lane_solver``
     - Error locator σ(x) and recurrence length L from T_E to T_14
     - (15 − E)·ceil(24/P) + 2
   * - Errata polynomials
     - ``lane_errata``
     - Ψ(x) = σ(x)Λ(x) and Ω(x) = σ(x)T(x) mod x^15
     - 8
   * - Chien search and Forney
     - ``lane_chien_forney``
     - Roots of Ψ and error values, 8 symbols a cycle in output order
     - 5 to the first pattern word, then 34
   * - Correction
     - ``top_lane_buffer``
     - Register, SRAM read, XOR with the pattern into the output register
     - 3

Syndromes
---------

``lane_syndrome`` computes S_j = r(α^j) for j = 0 to 14 by Horner's rule over
the words, 8 symbols a cycle, with each XOR tree split over two register
stages. The result is valid 3 cycles after the last word. Words arrive every
1.69 cycles across the whole codeword, so the stage clock is enabled per word,
on the cycles that have a word in the stage's pipeline. A gate that opened per
codeword would never close under traffic. The stage never needs to stall. A
result that finds the previous one still untaken would overwrite it, and
simulation asserts on that case.

Erasure locator and modified syndromes
--------------------------------------

While a codeword arrives, ``lane_erasure`` queues the locator X = α^(271 − i)
of each erased symbol, up to 15 in time order. The queue is double-buffered
so that the next codeword's queue fills while the current one is processed.
When the syndromes arrive, the stage starts from Λ = 1 and T = S(x) and, for
one erasure a cycle, sets Λ ← Λ·(1 + Xx) and T ← T·(1 + Xx) mod x^15. It passes
Λ (16 coefficients), T (15 coefficients) and E on E + 2 cycles after taking
the syndromes.

This is the modified syndrome T(x) = S(x)Λ(x) mod x^2t of the reference paper
and its one-root-a-cycle recurrence (section III.2, figure 2), with the
locator in its reciprocal form. The paper's erasure positions are fixed by the
puncturing mode, while here they come from the reliability flags of each
codeword.

Key equation
------------

``lane_solver`` solves the errors-only key equation on the 15 − E modified
syndromes T_E to T_14. It is a folded, reformulated inversionless
Berlekamp-Massey array with 24 coefficient slots, which is 3t + 1 for 2t = 15
parity symbols, rounded up. SOLVER_PE_COUNT processing elements (P) update the
slots in turn, so an iteration takes ceil(24/P) cycles, and the solver runs
15 − E iterations. It returns σ(x) with 8 coefficients at any nonzero scale,
the recurrence length L (0 to 15), and passes Λ, T and E on.

The reference paper solves the key equation with the modified Euclidean
algorithm started from T(x) and Λ(x), which returns the errata locator and
evaluator directly (section III.3). Here the solver handles only the unflagged
errors, which keeps it at 15 − E iterations over 24 slots, and the next stage
joins the erasures back in.

P is the lane's sizing parameter, accepted from 8 to 24 (3, 2 or 1 cycles an
iteration), and all values in the range meet the throughput and latency
below. The default is 8, set in the package and overridden by the design
define ``SOLVER_PE_COUNT`` for another build. It was chosen after the first
synthesis as the value that brings the lane nearest its planned size (see
`Sizes`_). At P = 8 to 11 the solver is busiest, and the Chien stage can make
a codeword wait, so the default build is also the tightest case.

Errata polynomials
------------------

``lane_errata`` forms Ψ = σΛ (16 coefficients, truncated, exact when the
codeword has not failed) and Ω = σT mod x^15. It takes one coefficient of σ a
cycle, from σ_7 down, in 8 cycles. It works on the solver's held result instead
of copying it, so the solver keeps σ, Λ and T and is released on the errata
stage's 8th step (see `Throughput`_). The errata stage holds its own result
until the Chien stage takes it (see `Wait at the Chien stage`_), and it starts
no new codeword while that result waits.

Chien search and Forney
-----------------------

``lane_chien_forney`` evaluates Ψ and Ω at y = α^(i − 271) for i = 0 to 271,
8 symbols a cycle, in output order. Symbol i is in error when Ψ(y) = 0, and
its error value is e = Ω(y) / Ψ_odd(y), where Ψ_odd is the sum of the
odd-degree terms of Ψ. This equals X·Ω(X^−1) / Ψ'(X^−1) with X = 1/y, the
Forney formula for a first generator root at α^0 (reference paper, section
III.4, equation 8). The inverse of 0 is taken as 0. The pattern symbol is e at
a root and 0 elsewhere. The first pattern word leaves 5 cycles after the stage
takes the errata result, and the 34 words follow on consecutive cycles. With
the last word the stage reports the number of nonzero pattern symbols, E, and
the uncorrectable flag. Roots are searched only at the 272 positions of the
shortened code.


Failure detection
=================

A codeword is flagged uncorrectable when any of these holds:

* L > floor((15 − E)/2),
* deg σ ≠ L,
* the number of roots of Ψ among the 272 positions differs from L + E.

The solver reports the first two and the Chien stage the third. The flag
leaves with the codeword's last word (``pattern_uncorr``, then
``macN_uncorr`` with ``macN_eof``). Words already sent may carry partial
corrections, and the MAC drops the codeword on the flag.

L is the length of the shortest linear recurrence that generates T_E to T_14,
which is the number of unflagged errors the solver has assumed. With 15 − E
syndromes a pattern can be located only when 2L ≤ 15 − E. The degree of σ is
not a safe stand-in for L, because in the inversionless solver the top
coefficients of σ can cancel. Take E = 13 with two unflagged errors for which
T_13 = a ≠ 0 and T_14 = 0. The first iteration sets L = 1 and σ = 1 + ax. The
second has the discrepancy a² and gives σ = a(1 + ax) + a²x = a, a constant
of degree 0 while L = 1. Ψ = aΛ then has exactly the 13 erasure roots, so a
test on deg σ and deg Ψ passes and wrong data leaves without the flag. The
tests on L catch it twice, since deg σ = 0 ≠ 1 and 13 roots ≠ L + E = 14.

A pattern beyond 2e + E ≤ 15 that lies within decoding distance of another
codeword is miscorrected without the flag, as with any bounded-distance
decoder. A testbench compares such cases with the reference model instead of
expecting the flag.


Latency
=======

Latency is counted in core cycles from the ``clk_rxN`` edge that takes a
codeword's last word at the ``rxN`` pins to the ``clk_core`` edge that
launches its first corrected word on ``macN_data`` with ``macN_sof``. The
limit is 94 cycles, set by the link layer's replay budget, and the testbench
checks it on each codeword of each run.

With k = ceil(24/P), the stages add up to 30.4 + E + (15 − E)·k cycles. The
limit of 94 cycles is the budget, and the table shows the design's own cycle
counts against it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - P = 8, E = 0
     - P = 8, E = 15
     - P = 12, E = 0
     - P = 12, E = 15
   * - Front end, 2 ``clk_rx`` cycles
     - 3.4
     - 3.4
     - 3.4
     - 3.4
   * - FIFO write, pointer synchronizer, read
     - 4
     - 4
     - 4
     - 4
   * - Syndrome tail
     - 3
     - 3
     - 3
     - 3
   * - Erasure locator and T(x)
     - 2
     - 17
     - 2
     - 17
   * - Key equation
     - 47
     - 2
     - 32
     - 2
   * - Errata polynomials
     - 8
     - 8
     - 8
     - 8
   * - Chien and Forney to the first pattern word
     - 5
     - 5
     - 5
     - 5
   * - Top register, SRAM read, XOR into the output register
     - 3
     - 3
     - 3
     - 3
   * - **Total**
     - **75.4**
     - **45.4**
     - **60.4**
     - **45.4**
   * - Limit
     - 94
     - 94
     - 94
     - 94

For P below 24 an erasure costs one cycle in the erasure stage and saves k
cycles in the solver, so the worst case is E = 0, with 75.4 cycles at P = 8
to 11 and 60.4 at P = 12. At P = 24 the latency is 45.4 for all E. The FIFO
crossing varies by about one cycle with the phase of the two clocks, which
the margin of 18.6 cycles at P = 8 covers.

The top-level testbench's workload run measured a worst latency of 74 core
cycles at P = 8, rounded up to a whole cycle. Its codewords are all at
2e + E = 15 with E from 1 to 15, for which the sum above gives at most 73.4
(E = 1). An earlier workload run at P = 12, before the Chien stage gained its
extra register in the Forney division, measured 59 cycles. These figures
come from one workload and are not a guarantee. The design's bound is the
sum above, with the crossing's variation of about one cycle.

Wait at the Chien stage
-----------------------

A codeword holds the Chien stage for 34 cycles. At k = 3 a codeword with many
erasures can finish its errata polynomials before its predecessor has left
the Chien stage. Take P = 8, a codeword A with E = 0 and the next codeword B
with E = 15, and count from A's syndromes. A enters the Chien stage at
2 + 47 + 8 = 57 and holds it until 91. B's syndromes come 57.6 cycles after
A's, so its errata result is ready at 57.6 + 17 + 2 + 8 = 84.6. The errata
stage holds the result until the Chien stage is free, and B waits 6.4 cycles,
which is at most 7 whole cycles.

In general B waits (k − 1)(E_B − E_A) − 23.6 cycles when that is positive, so
a wait occurs only at k = 3 and is longest for E_A = 0 and E_B = 15. It does
not raise the worst case. A codeword that waits starts its output 34 cycles
after its predecessor's, and it arrived 57.6 cycles later, so its latency is
the predecessor's less 23.6 cycles, at most 75.4 − 23.6 = 51.8.

The wait does not pass on either. While B waits, the errata stage starts
nothing new, but the next codeword's solve cannot end before
115.2 + 17 + 2 = 134.2, long after B is taken at 91. B leaves the Chien stage
by cycle 125, and the next codeword's errata result cannot be ready before
115.2 + 17 + 2 + 8 = 142.2.


Throughput
==========

A lane receives a codeword every 57.6 core cycles (34 words of 80 bits at
664.0625 MHz, 53.125 Gb/s). Each core stage finishes its part of a codeword
within that time, so the lane delivers the full line rate. The bench goal is
at least 53.0 Gb/s on the slowest lane in the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Busy cycles a codeword, P = 8
     - Busy cycles a codeword, P = 12
   * - Syndromes (enabled per word)
     - 34
     - 34
   * - Erasure locator
     - 2 to 17
     - 2 to 17
   * - Key equation, until the errata stage releases it
     - 10 to 55
     - 10 to 40
   * - Errata polynomials
     - 8
     - 8
   * - Chien and Forney
     - 34
     - 34
   * - Available
     - 57.6
     - 57.6

The solver keeps each codeword apart from the next. It is busy for its solve,
(15 − E)·k + 2 cycles, and then holds its result for the errata stage's 8
steps. At P = 8 and E = 0 it is free again 2 + 47 + 8 = 57 cycles after the
codeword's syndromes, and the next codeword's T(x) cannot be ready before
57.6 + 2 = 59.6. The erasure stage therefore hands each T(x) over at once and
is ready for the next syndromes, so the syndrome stage never waits. The clock
gate of each stage closes while the stage holds no codeword.


Output buffer
=============

Each lane has a ``top_lane_buffer`` with two 128 × 64 register files
(``fakeregfile_128x64`` behind ``sram_2clk_128x64`` wrappers). The macro has
one write port and one read port with their own clocks (``wclk``, ``rclk``)
and a write mask, measures 8.36 × 33.6 µm, and has its pins on M4 along one
33.6 µm edge. Both clocks are the lane's SRAM region clock. A word takes one
row, bits 39:0 in the low macro and bits 79:40 in the high macro. The upper
24 bits of each macro row are never written (write data 0, mask 0) and are
ignored on read.

The kit ships no correct simulation model for the macro, so the wrapper
contains the project's own model. Its Liberty view is typical only, so paths
through it carry a 10% derate, and timing figures that rest on it are
estimates.

Writing
  Each ``word_valid`` writes one row at the write pointer, modulo 128. On
  the 34th word the codeword's start row joins a queue of complete codewords
  (4 entries).

Reading
  The buffer registers the lane's pattern bus after the channel crossing. On
  the registered ``pattern_first`` it reads the oldest complete codeword one
  row a cycle while the pattern word waits in a second register, and it XORs
  the row with the pattern into the ``macN`` output register. A pattern word
  therefore reaches the MAC pins 3 cycles after it leaves the lane's flop. A
  ``pattern_first`` with no complete codeword queued is an internal fault. It
  is counted in OVERFLOWn, asserted in simulation, and the codeword leaves
  flagged uncorrectable.

Capacity
  128 rows hold 3.76 codewords. A word is needed from its write until its
  correction. The first word of a codeword waits longest, at most
  57.6 + 94 = 151.6 core cycles, and words are written at 34 every 57.6
  cycles. At most 151.6 × 34 / 57.6 = 89.5, so 90, words are written while
  any word is still needed, which leaves 38 rows spare.

Incomplete codewords
  A codeword that the lane drops (see `Decode pipeline`_) leaves rows that
  never complete. When ``word_first`` arrives while the current codeword
  has fewer than 34 rows written, the write pointer first returns to that
  codeword's start row, so the new codeword overwrites the fragment. The lane
  drops the same codeword, so no pattern is applied to it and later
  codewords stay aligned with their patterns.

Overflow
  A write to a row that belongs to a complete codeword still queued or not
  yet fully read increments OVERFLOWn, and so does a complete codeword that
  finds the queue full. A codeword whose rows were overwritten before they
  were read is delivered with ``macN_uncorr`` set, so that the MAC drops it.
  By the capacity bound none of this happens in correct operation. Each
  buffer keeps its own overflow counter on the region clock, and only the
  Gray-coded count runs along the north strip to the top node, which reads
  it in ``clk_ring``. The register reads the same as a counter in the node
  would.

One row read and written
  When a read and a write address the same row in one cycle, the read returns
  the old contents (read before write). Such a write can only hit a
  codeword that is still being read, so it also counts as an overflow.

``buffer_busy`` is a flop on the region clock that is 1 while a word or
pattern from the lane is in flight, complete codewords are queued, or a read
is in progress.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 18 20

   * - Clock
     - Frequency (SDC period)
     - Source and pin
     - Uncertainty setup, hold
     - Used by
   * - ``clk_core``
     - 1.125 GHz ± 100 ppm (0.888 ns)
     - Port PLL, north edge center
     - 27 ps, 8 ps
     - Lane decode pipelines, top
   * - ``clk_rx0`` to ``clk_rx3``
     - 664.0625 MHz ± 100 ppm (1.505 ns)
     - DSP, south edge under lane N
     - 45 ps, 45 ps
     - Lane N front end, FIFO write side
   * - ``clk_ring``
     - 100 MHz (10 ns), each phase at least 3 ns
     - West edge
     - 300 ps, 300 ps
     - Register ring in the lanes and the top

All clocks are asynchronous to each other. Timing targets hold at SS, 0.63 V
and 100 C with on-chip variation, and hold timing also at FF. There are two
modes. In ``func``
the clocks run as above. In ``shift`` all clock pins run at 100 MHz,
``scan_en`` is 1 and all clock gates are held open through their test enable.

Signals cross between clocks only through the synchronizer wrappers: the
FIFO's Gray pointers, two-flop synchronizers for single bits, Gray-coded
event counters, and a request and acknowledge handshake that carries the
lane's CONTROL register into ``clk_rx``. Each path
into a synchronizer is bounded to 0.888 ns without clock latency and has no
hold check, so a Gray-coded bus changes by at most one bit within the
sampling window.

Clock trunk
-----------

``clk_core`` enters at the north edge center and runs as a placed trunk, with
its own buffers and matched wires, down the center to the horizontal channel
above the lanes. From there an H-tree reaches four taps at the centers of the
lanes' north edges. Each tap holds two regional gates. The lane gate drives
that lane's ``clk_core`` pin and the region gate clocks that lane's SRAM
region in the north strip. The top's ungated logic (trunk control,
synchronizers, the ``low_power`` and ``enable`` flops, the ring node's core
side) takes a branch of its own, delayed to match the SRAM regions. Inside a
lane, each core stage has a stage gate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point (SS, 0.63 V, 100 C)
     - Plan
     - Target
   * - ``clk_core`` pin to each tap
     - 150 ps, taps within 20 ps
     - Lane clock pins within 20 ps
   * - ``clk_core`` to top flops and SRAM clock pins
     - 300 to 350 ps
     - At most 350 ps
   * - ``clk_core`` to lane flops
     - 320 to 380 ps
     - At most 590 ps
   * - ``clk_rxN`` pin to rx flops
     - At most 300 ps
     - At most 590 ps
   * - ``clk_ring`` flops
     - 100 ps window across both levels
     - Skew as below

Skew must stay within 80 ps at each level and 100 ps across the hierarchy.
The cross-level target binds, not the insertion caps. Lane flops may sit at
most 100 ps after the top's, and the 320 to 380 ps lane window keeps about
20 ps of that for derate below the taps. The top's ungated flops are balanced
to the SRAM regions' 300 to 350 ps rather than clocked near the root, where
the top alone would spread over 150 ps.

Clock gates and their enables
-----------------------------

Each gate is a ``clock_gate`` wrapper around an integrated clock gate, with
``scan_en`` as its test enable. While a domain's synchronized reset is
asserted, the gates in that domain are held open, so that the synchronous
reset reaches each flop behind it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 30

   * - Gate
     - Count
     - Enable
     - Closes when
   * - Lane gate N (top)
     - 4
     - ``lane_busy_N`` OR ``open_N``
     - Lane N is stopped in the low-power state and empty
   * - Region gate N (top)
     - 4
     - ``lane_busy_N`` OR ``open_N`` OR ``buffer_busy_N``
     - As above, and buffer N is empty
   * - Stage gates (lane)
     - one a core stage
     - The stage's ``clock_enable``: input offered, busy, or output taken.
       The syndrome stage's is per word.
     - The stage holds no codeword
   * - Front-end gate (lane, ``clk_rx``)
     - 1
     - A marker at the pins or in the input register, or an open codeword
     - No codeword is open and no marker is arriving, which includes the
       stopped state

``lane_busy`` is a single flop on the lane's ``clk_core``, driving its port
with nothing after it. It is 1 while the FIFO is not empty, a codeword is open
on the core side, any stage holds or processes a codeword, the Chien stage is
emitting, or counter events are pending. A codeword stays open on the core
side for at most 16 cycles without a word before the sequencer drops it.
``open_N`` is an ungated top flop.
It is 0 only while ``low_power`` and the synchronized ``rx_stopped_N`` have
both been 1 for the last 4 cycles, and it returns to 1 in the cycle after
either falls.

Trunk gate enable timing
------------------------

A lane gate's enable is launched from the ``lane_busy`` flop at full lane
insertion and captured by the gate at the tap. The path loses the lane's
insertion below the tap from the period, and the insertion cap leaves no room
to move the gate lower.

=====================================================  ========
Item                                                   ps
=====================================================  ========
Period                                                 888
Launch at the late edge of the lane window             −380
Capture at the tap                                     +150
Setup uncertainty                                      −27
Derate, 5% of the launch and capture clock paths       −27
Clock gate setup at the slow corner, 20 to 40 ps slew  −65
**Left for the enable path**                           **539**
=====================================================  ========

About 540 ps remain. The path must be one flop in the lane placed at its
``clk_core`` pin, the wire across the channel, and one OR gate beside the
gate, about 100 ps at the slow corner. Nothing else may be added to it. The
region gate's enable loses less, because ``buffer_busy`` is launched at the
SRAM regions' 300 to 350 ps. Each stage gate's enable loses, in the same way,
the part of the lane's insertion below that gate, so the stage enables are
kept to a few gates.

Trunk gate control
------------------

``lane_busy`` sits behind the lane gate. Once the gate closes, the flop can no
longer report new words, so the gate may close only when no word can arrive.
The top therefore closes lane gate N only after the lane's receive side has
stopped with no codeword open and has said so through ``rx_stopped_N``, and
after ``lane_busy_N`` then shows the FIFO and the stages empty.

``rx_stopped`` rises no earlier than the ``clk_rx`` edge that writes the last
word of the open codeword into the FIFO, and it falls no later than the write
of the first word of a new codeword. The top synchronizes it into the ungated
``clk_core``. The order of events then guarantees that no word is stranded:

#. After ``rx_stopped`` rises, the receive side writes nothing into the FIFO
   until it accepts a marker with ``low_power`` = 0.
#. The last word's write pointer and ``rx_stopped`` change at the same
   ``clk_rx`` edge at the earliest. Each crosses through a two-flop
   synchronizer and is seen on the second or third core edge after it
   changes.
#. ``lane_busy`` therefore shows the last word by the fourth core edge.
   ``open_N`` falls only after the synchronized ``rx_stopped`` has held for 4
   cycles, on the sixth edge at the earliest.
#. ``lane_busy`` = 0 with ``open_N`` = 0 therefore means that the lane is
   empty and stays empty, and the gate closes.
#. When ``low_power`` falls, ``open_N`` rises in the next cycle on the
   ungated clock. The receive side sees the fall only through its own
   synchronizer and then needs a marker, so the lane's clock runs before the
   first word after the low-power state is written.

A stop request that meets an early marker is the one case in which
``rx_stopped`` rises with a codeword cut short. Its words stop arriving, the
sequencer drops it after 16 core cycles without a word, and ``lane_busy``
then falls as above.

If ``low_power`` falls and rises again within a few cycles, the receive side
may accept a marker on the stale value while the top still sees a stale
``rx_stopped``. The gate can then close for a few cycles (under 10), until
the fall of ``rx_stopped`` arrives and ``open_N`` rises. No data is lost. The
FIFO holds the words of that time, and the read side drains them at one a
cycle, faster than words arrive, long before the codeword's last word, so the
codeword's latency does not change either.


Low-power state
===============

You enter the low-power state by setting CONTROL.low_power in the top node.
The bit crosses into the ungated ``clk_core`` and from there to the
``low_power`` input of each lane.

Entry
  Each lane applies the request at its next marker. The codeword that is
  open finishes, and the marker word that sees the request is discarded. An
  early marker cuts the open codeword instead, which is then dropped. A
  lane with no open codeword stops at once. The lane then raises
  ``rx_stopped``, and after its codewords have drained the top closes the
  lane gate and, once the buffer has delivered its last codeword, the region
  gate.

Exit
  You clear CONTROL.low_power. ``open_N`` rises in the next cycle and both
  gates of each lane open. Each lane accepts the first marker after it has
  seen one word since the request fell.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stopped in the low-power state
     - Still running
   * - Lane ``clk_core`` (lane gate), with all its stages
     - Top trunk control, synchronizers, ``low_power`` and ``enable`` flops
   * - SRAM region clock (region gate)
     - ``clk_ring`` in the lanes and the top
   * - Front-end datapath on ``clk_rx``
     - P(−1), rel(−1), word-seen flag, marker and stop logic, ``rx_stopped``

The idle cell power must be at most 15% of the power under full load, and at
least 90% of the ``clk_core`` flops must be behind a gate. A flop counts as
gated when any gate on its clock path can stop it, so the lane gate at the tap
counts for every flop of its lane. That share is the one judged, because the
low-power state stops a lane's whole ``clk_core`` at that gate, which is what
the idle power limit rests on. The stage gates alone, which close between
codewords while the lane runs, cover a smaller share of the lane's flops, and
it is reported beside the judged one.


Resets
======

Each clock has its own active-low reset pin: ``rst_core_n``, ``rst_rx0_n`` to
``rst_rx3_n`` and ``rst_ring_n``. Each is asserted asynchronously and released
through a two-flop reset synchronizer in its own domain, so the logic leaves
reset on the second or third clock edge after the pin rises. All other flops
use the synchronized reset synchronously, because ASAP7 has no scannable flop
with an asynchronous reset. No port accepts a transfer while the logic behind
it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``rst_rxN_n``
     - Lane N's front end and FIFO write side are cleared. The reset is also
       synchronized into ``clk_core``, where it flushes the FIFO read side and
       drops the codeword that was arriving. DROPPED counts it if it had
       started on the core side, and the top reclaims its rows at the next
       first word. Codewords already fully received finish and are
       delivered. Lane N restarts at the first marker after one word has been
       seen, once both sides are out of reset. The other lanes are not
       affected. The ``clk_rx`` copy of the lane's CONTROL is kept.
   * - ``rst_core_n``
     - All ``clk_core`` logic in the top and the lanes is cleared. SRAM
       contents are treated as empty, and the MAC outputs are 0 with valid
       low. The reset is synchronized into each ``clk_rxN``, where the write
       sides hold the FIFOs empty until it ends. The counters fed from
       ``clk_core`` restart at 0. Each lane restarts at the first marker after
       one word has been seen. The ``clk_rx`` copy of each lane's CONTROL is
       kept.
   * - ``rst_ring_n``
     - The ring nodes and registers return to their reset values (erase limit
       14, ``low_power`` 0, ``enable`` 1), and the counters read 0. Each lane
       also synchronizes the reset into its ``clk_rx``, where the receive
       side's copy of CONTROL returns to its reset value with the ring. The
       top's ``low_power`` and ``enable`` reach ``clk_core`` through their
       synchronizers, and traffic continues. A lane that was in the
       low-power state wakes. The ring passes nothing while its nodes are in
       reset.

``rst_rxN_n`` and ``rst_core_n`` each reset both sides of a lane's FIFO. A
side's pointer clears on its own clock, and the other side sees the cleared
value only through a two-flop synchronizer, so each of these resets has a
minimum width. It is given with the reset pins in "Shiprock-FEC interface",
section "Resets at the ports".


Port budgets
============

Port budgets count from the mean arrival of the clock at the port registers,
so a clock's own insertion does not enter them. The top's budgets are set at
its pins:

* ``rxN`` inputs, 600 ps max and 100 ps min from ``clk_rxN``,
* ``macN`` outputs, 400 ps max and 0 min from ``clk_core``,
* ring inputs and outputs, 5 ns each way from ``clk_ring``,
* all ports in ``shift``, 5 ns each way.

Clock pins are driven by ``BUFx4_ASAP7_75t_R``, other inputs by
``BUFx2_ASAP7_75t_R``, and each output sees 4 fF.

A lane's budget is the top's budget plus the top-level wire and buffer delay
between the top pin and the lane pin. That delay is subtracted from the time
the lane may use. An input therefore arrives at the lane pin later by the top
path, and an output must leave the lane earlier by it. The north outputs face
top registers and the lane gate rather than top pins. For them the top's need
is derived from the clock plan, and the margin left after both sides' needs
goes to the top, because the lane drives each of them from a flop at the pin.
The top paths below are estimates from the floorplan, to be replaced by
extracted figures after the first top placement.

.. list-table::
   :header-rows: 1
   :widths: 20 18 36 26

   * - Lane ports
     - Top budget
     - Top path between the pins
     - Lane budget
   * - ``rx_data``, ``rx_rel``, ``rx_mark``
     - Input 600 ps max, 100 ps min
     - Across the port strip: the port buffer and about 5 µm of wire. Up
       to 50 ps plus the lane's ``clk_rx`` insertion, because the two
       budgets count from different points (below)
     - Input 650 ps max, 100 ps min
   * - ``ring_in_*``
     - Input 5 ns max, 0 min
     - Lane 0 from the west pin, lanes 1 to 3 across an 11.664 µm channel
       from the lane before, 0 to 50 ps
     - Input 5 ns max, 0 min
   * - ``ring_out_*``
     - Output 5 ns max at the east pin, driven by the top node
     - Lanes 0 to 2 across an 11.664 µm channel to the next lane, 0 to
       50 ps. Lane 3 to the top node, about 80 µm with buffers, at most
       150 ps.
     - Output 5 ns max, 0 min
   * - ``word_*``, ``pattern_*``
     - None, captured by top registers
     - About 80 µm and two buffers to the top register (120 ps), its setup
       (30 ps), and up to 80 ps by which its clock can lead the lane's, so
       the top needs 230 ps
     - Output 500 ps max, 0 min. The lane keeps 888 − 27 − 500 = 361 ps.
   * - ``lane_busy``
     - None, captured by the lane gate
     - One OR gate and 20 µm (50 ps), gate setup (65 ps), and the 230 ps by
       which the tap leads the lane's flops, so the top needs 345 ps
     - Output 600 ps max, 0 min. The lane keeps 261 ps.
   * - ``low_power``, ``rx_enable``
     - Crossing from a top flop into the lane's ``clk_rx`` synchronizer,
       0.888 ns end to end
     - The top keeps half of the bound, 444 ps from its flop to the lane pin
     - 444 ps max delay from the pin to the synchronizer, no hold check
   * - ``rx_stopped``
     - Crossing from the lane's flop into a top synchronizer on
       ``clk_core``, 0.888 ns end to end
     - The top keeps half of the bound, 444 ps from the lane pin to its
       synchronizer
     - 444 ps max delay from the flop to the pin, no hold check
   * - All ports in ``shift``
     - 5 ns each way
     - Up to 500 µm across the die with buffers, at most 0.5 ns
     - 5 ns each way

The ``macN`` outputs come from the top's output registers in the logic
column just below the pins, so their 400 ps budget leaves 888 − 400 − 27 =
461 ps, less derate, for a clock-to-output delay and at most 42 µm of wire,
and sets no lane budget.

The ring and the shift-mode ports do not follow the rule above. On the ring,
5 ns each way is the top's own budget for every node, which splits the 10 ns
of each hop evenly between the node that drives it and the node that takes
it. The lane pins get the same 5 ns, and the top path is not added to it. A
lane-to-lane hop crosses only an 11.664 µm channel, a few picoseconds of
wire. The hops from the west pin and to the top node are longer, but the
lane's ring paths are short (``ring_out_*`` leaves a flop directly, and
``ring_in_*`` passes only the command decode and the read multiplexer before
a flop), so they use a small part of their 5 ns and the wire fits in what
they leave. The earlier figure of 5.2 ns added a top path of up to 200 ps on
both sides of every hop, which charged a lane-to-lane hop for a long wire it
does not have.
The same split applies in ``shift``, where the lane's ports keep 5 ns each
way and the top's wire to a lane's scan pins, up to 0.5 ns, comes out of the
slack that the other side leaves. The top's timing must therefore cover
these paths whole, from flop to flop across both levels.

The hop from lane 3 to the top node has one phase of ``clk_ring`` instead,
at least 3 ns, because the top node takes lane 3's byte on the falling edge
(see `Register ring timing`_), so a lane that used its whole 5 ns would miss
it. The top times the hop at a 3 ns phase against the lane's view, in which
``ring_out_*`` leaves a flop through its hold buffers in about 1.0 ns at SS,
and about 1.5 ns remain. A lane whose ``ring_out_*`` path grew past about
2.5 ns would need the top node to take the byte on the rising edge again.

The DSP inputs are the exception at the other end. The top has no register
of ``clk_rxN``, so its budgets for ``rxN`` count from the ``clk_rxN`` edge at
the block's pin. The lane's count from the mean arrival at its rx flops,
about 150 ps later at SS, of which the top's clock buffer in the strip takes
about 20 ps. The top's path to the lane pin may therefore take 50 ps plus
that insertion before the lane's 650 ps maximum is reached, and the 100 ps
minimum of ``func`` leaves the top's path nothing to pad.

The ``shift`` mode reads none of the DSP inputs, because scan_en at 1
deselects every register that they reach. The lane's timing view therefore
carries their setup and hold checks under the condition ``!scan_en``, so the
top's ``shift`` mode, which holds scan_en at 1, has no check at the lane's rx
pins and its 0 ps minimum pads nothing. Each view session confirms with
scan_en at 1 that every check these inputs reach is on a scan flop's D or a
clock gate's enable. The lane's own sign-off times it flat, where the kit's
scan flops keep an unconditioned hold check on D, so the lane still pads its
DSP inputs for the 0 ps of ``shift`` behind its pins. Before the condition,
the top padded each strip net for that minimum against the lane's
functional checks, 242 cells a lane, and the strip path took up to 221 ps at
SS, past the 50 ps plus insertion that the lane's maximum leaves.

Register ring timing
====================

``clk_ring`` carries 300 ps of hold uncertainty, far more than a flop and a
short wire give. A path that launches and captures on the same edge of it
needs about 300 ps of added delay, about nine hold buffers at the fast
corner. The ring logic of both levels is therefore built in two phases.
Every rising-edge register of ``clk_ring`` reads only ports and
falling-edge registers, and every falling-edge register reads only
rising-edge registers. A path from one edge to the other has one phase of
``clk_ring`` for setup and for hold alike, so its hold check is met by
construction. Either phase may be as short as 3 ns, and
``constraints/ring_duty.sdc`` times every such path at that length, with 2.3 ns
of uncertainty in place of 300 ps, which leaves 2.7 ns. The longest, the top
node's read of an OVERFLOW count through the Gray decode and the subtraction
of the base, takes about 2.5 ns at SS. With 2.5 ns phases it would miss by
about 0.4 ns.

A rising-edge register that rising-edge logic reads has a falling-edge copy,
``NAME_fall``, and the logic reads the copy. The copy holds at each rising
edge the value that the register held, so each node behaves cycle for cycle
as a single-edge design and passes a byte in one cycle. A register that
keeps its value takes it from its copy, which replaces the hold loop of an
enabled register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Held by
   * - A ring register into itself (hold, byte position, CONTROL and its
       offered copy, the request toggle)
     - Its falling-edge copy
   * - Between the ring node's registers (command, read value, target
       register)
     - The falling-edge copy of the register that launches the path
   * - Event counter, the base register that a clear moves (lane counters and
       the top's OVERFLOW counts)
     - ``dst_base_fall``, which also gives the count that a read returns
   * - Synchronizers into ``clk_ring`` (Gray counts, the CONTROL
       acknowledge, STATUS, the top's gate status)
     - A rising-edge first stage and a falling-edge second stage
       (``sync_2ff_fall``)
   * - Reset synchronizers of ``clk_ring``
     - Two rising-edge stages, asserted asynchronously, then a falling-edge
       stage that the ring's registers read (``reset_sync_fall``)
   * - Lane 3 to the top node
     - The top node takes the byte on the falling edge, one phase after
       lane 3 launched it, and its registers read that stage
   * - Scan shift on the ``clk_ring`` chains
     - Each hop runs from a scan flop through its falling-edge copy, or a
       lockup flop that the stitcher adds where the flop has none, to the
       next scan flop (see `Scan`_)
   * - ``ring_in_*`` and ``ring_out_*`` of a lane, the top's ``ring_out_*``,
       and the scan ports of the ``clk_ring`` chains
     - Hold buffers, as below

The second stage of a ``clk_ring`` synchronizer resolves for one phase, at
least about 2.9 ns, which is still far beyond the flop's resolution time. A
value that crosses into ``clk_ring`` is seen one ``clk_ring`` cycle earlier
than through two rising-edge stages. An asserted reset reaches the ring's
registers through the falling-edge stage, so they enter reset at the rising
edge after the next falling edge, up to one period and the low phase after
the pin falls, 1.7 periods at most (through two rising-edge stages, at the
next rising edge). A byte that
a node takes before then is still passed on, and a write that it completes
still takes effect. The release is seen on the same cycle as before.

The ports keep their hold buffers, and the budgets are their cause. An input
may change at 0 ps and must be taken by 5 ns, and an output must not change
before 0 ps and must be valid by 5 ns, each against 300 ps of uncertainty.
A capture edge would have to lie between 5.3 ns and 9.7 ns after the launch
edge, and neither edge of ``clk_ring`` does, so the lane delays each ring
and ring-chain scan input by about 300 ps behind its pin and each such
output ahead of it. The top node's ``ring_out_*`` is padded the same way.

Counters and crossings
----------------------

Every counter of the ring (the five of each lane node and the top's four
OVERFLOW counts) is a ``gray_event_counter``. It counts in its source clock,
and its Gray-coded count enters ``clk_ring`` through a ``sync_2ff_fall``, so
the synchronized count changes on falling edges. The ``clk_ring`` side holds a
base register. A read takes the synchronized count minus the base's falling
copy, and a clear moves the base to the synchronized count.

From release 1.2 a read also clears when clear_on_read is set in the node's
CONTROL (bit 5 in a lane, bit 2 in the top). The read's clear is applied at
the edge at which the node takes the value. At that edge the value is the
synchronized count minus the base, and the base moves to that same count, so
every event is returned by exactly one read.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``clk_ring`` rising edge
     - Lane node
     - Top node
   * - Read value taken, and the clear of a read with clear_on_read = 1
     - The edge at which ``ring_in_frame`` and the command byte are sampled
     - The edge after the falling-edge stage has taken the command byte
   * - Clear of a write, and CONTROL written
     - The edge at which byte 2 is sampled
     - The edge after the falling-edge stage has taken byte 2

The new logic keeps the two-phase rule. ``control_clear_on_read`` is a
rising-edge register with its copy ``control_clear_on_read_fall``, like the
other CONTROL bits. The clear of a read (``dst_clear``) is formed in a lane
from the ring input ports and that copy, and in the top from the falling-edge
byte stage and that copy.

A clear at byte 2, with the base set to the count that the value came from,
would let a read frame cut short clear nothing. It needs a 16-bit capture
register in both phases, a five-way select of the synchronized counts and a
third input on each of the 80 base bits, about 180 cells at one ring node. The
change is made in the metal layers on spare cells, and that is more than the
spares of a lane's ring node region. The clear is therefore taken with the
command byte, and a read frame cut short after it loses the count that it
took, as "Shiprock-FEC interface" states in its section "Counters and
crossings".

A counter read returns 0 while the synchronized reset of its source is
asserted at the edge that takes the value. That reset is ``core_in_ring_rst_n``
in a lane and ``core_rst_in_ring_n`` in the top, each the falling-edge output
of a ``reset_sync_fall`` of ``rst_core_n``, so the read multiplexer still
reads only falling-edge registers. When the source enters reset, the
synchronized count can fall to 0 one falling edge before the base's falling
copy is cleared. In release 1.1 a read served at the rising edge in between
returned 2^16 minus the base, for example 25,536 after a clear had left the
base at 40,000, and a read served before the count fell returned the count
from before the reset. The synchronized reset falls no later than the
synchronized count, so from release 1.2 every read served while it is
asserted returns 0. This applies with clear_on_read at 0 too, and it is the
one change of release 1.1's behaviour at that setting. Otherwise a node with
the bit at 0 behaves as in release 1.1, cycle for cycle.

Floorplan
=========

The die is a 3:1 rectangle. The four lanes stand side by side along the south
edge, west to east from ``u_lane0`` to ``u_lane3``, on a 4.32 µm port strip,
with channels just under 12 µm between them and above them. The SRAMs and the top's
logic fill a strip along the north edge. The ring enters on the west, passes
the lanes in order and the top node at the east end of the north strip, and
leaves on the east.

The sizes below follow from the first synthesis of the lane at P = 8, and the
tap positions and trunk delays follow from them. The lane is over its first
planned size at P = 8, so the planned size was corrected (see `Sizes`_), not
the function.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation and size
   * - Lane cell area
     - 5,676 µm² after synthesis of the final RTL (41,948 cells); the first
       synthesis at P = 8 gave 5,588 µm² (41,482 cells). For the outline each
       flop is counted as the scan flop that replaces it, which gives
       6,027 µm².
   * - Lane outline
     - The core, inside a 1.08 µm margin, must hold that area at 54%. The
       lane's height is tied to its width so that the die below comes out
       3:1, and the narrowest width with enough core area is taken. Snapped
       to the 0.432 µm site and M5 pitch across and to row pairs up, the
       outline is 108.864 × 106.920 µm, at 54.0% utilization at the
       floorplan. The die outline has been frozen since RTL freeze, so the
       flow now takes the lane's width from the frozen die width and checks
       that the netlist fills the core to 54% within one point. With the
       two-phase ring (release 1.1) the synthesized area is 6,087 µm², 54.5%
       of the core, and the routed cell area fell by 1.9%.
   * - Die width
     - 4 outlines, 3 channels and a margin at each side:
       4 × 108.864 + 3 × 11.664 + 2 × 6.048 = 482.544 µm. A channel is
       12 µm rounded down to the 0.432 µm grid, and a side margin is half a
       channel rounded up.
   * - Die height
     - Width / 3 sets the lane's height, and the die is the 4.32 µm port
       strip, the lane, a 12 µm channel and a 37.68 µm north strip:
       160.920 µm, so the die is 482.544 × 160.920 µm (2.999:1), 77,651 µm².
       The SRAMs snap down to the 0.048 µm grid, so the channel as placed
       is 11.976 µm and the north strip 37.704 µm.
   * - Port strip
     - Under each lane, one row holds the 122 port buffers of its DSP inputs
       and reset in the lane's pin order, each under its lane pin, and the
       next the ``clk_rxN`` buffer. The other rows are free for any hold
       cell that the functional minimum might need on these nets, which the
       lane's mode-aware view leaves at none. The tap step keeps rows
       2.16 µm clear of every macro, and the lanes' side pins stay on the M4 tracks and the rows on row
       pairs only at multiples of 2.16 µm, so the strip is 4.32 µm, with
       eight 0.27 µm rows under the clear band. Its height comes out of the
       north strip.
   * - North strip
     - The SRAMs stand 11.976 µm above the lanes, on the strip's south edge.
       The strip above that line is 37.704 µm tall, the macros' 33.6 µm and
       4.1 µm for the wires to the MAC pins, which had 8.4 µm before the
       port strip and used little of it.
   * - Logic column
     - 11.88 µm wide between the two SRAMs of a pair. It is a channel too, so
       it stays under 12 µm.
   * - Channels
     - 11.664 µm between lanes, 6.048 µm at each side, 11.976 µm from the
       lanes up to the SRAMs and the 4.32 µm port strip, all within the
       12 µm target

In the north strip, each lane has its SRAM pair above it, mirrored so that
their pin edges face a logic column between them. The column holds the
lane's buffer, and the lane's MAC pins sit above it. The lane-to-top buses
(about 180 wires a lane) cross the channel into the strip on vertical layers,
while the trunk runs along the channel on M6.

Inside a lane the data moves south to north. The front end and the FIFO write
side lie along the south pins, then come the syndrome and erasure units, the
solver in the middle, and the Chien and Forney stage along the north edge
beside the pattern pins. The ``lane_busy`` flop sits at the ``clk_core`` pin.
The syndrome and Chien XOR trees are wire-bound, so each is kept in one
compact region with its registers. The solver and erasure-locator loops (a
GF(2^10) multiply, an add and a select in one cycle) cannot be pipelined, so
they are placed compactly and timed first.

Layers and power
----------------

The lanes route and carry supply on M1 to M5, and the top uses up to M7. The
lane grid has M1 and M2 rails and M5 straps, with supply pins on M5. The
top's M6 and M7 straps join the lanes' M5 and the SRAMs' M4 through a macro
grid, and are fed at points on M7 that stand for the chip grid above, at a
40 µm pitch unless integration gives another. The IR-drop limit of 3% a rail
is shared between the levels, because their drops add. The lane's own grid
may drop 1% and the top's 2%, counting 2 mW for each SRAM.

Fed at points 40 µm apart, one point carries the current of a 40 µm square.
Over the north strip, where the SRAMs and most of the top's own cells sit,
that is about 9 mA. The drop then comes mostly from the straps and vias next
to the point: with 0.288 µm M6 and M7 straps, each M6 to M7 crossing had four
cuts and each M5 to M6 crossing two, and the drop was 5.0%. The top's grid
therefore has:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width
     - Pitch
     - Reason
   * - M7
     - 0.544 µm
     - 2.048 µm
     - The widest strap in the layer's width table, at about half cover. The
       top routes little on M7.
   * - M6
     - 0.544 µm
     - 2.43 µm
     - As M7. The pitch is 1/44 of the lane height, so that both lane edges,
       with the lane pins, lie in the middle of a gap between strap pairs.
   * - M5
     - 0.12 µm
     - 4.32 µm, 1.08 µm over the SRAMs
     - Over the SRAMs at a quarter of the core pitch, for the vias that carry
       each SRAM's 2 mW.

With this grid the top's drop is 1.85% (VDD) and 1.80% (VSS), at the cells
beside the low SRAM of lane 3's buffer. In the port strip the top's M5 straps
keep off a 0.4 µm column at each south pin, which carries that port's wire to
its buffer and on to the lane pin, and off the clear band under the lane. The
straps between the columns feed the strip's rails. Fed from the channels
alone, the rails dropped 1.93% at their midpoints, 54 µm from the nearest
strap, against the top's 2%.


Spare cells
-----------

Both levels carry groups of spare cells, so that you can change a function
later by a metal-only ECO. The first such change planned is the counters'
clear on read, which release 1.2 adds to both ring nodes. The flow adds the
groups after global placement, once the scan chains are stitched, so no spare
flop is on a chain. A group stands near a point found from the placed design.
Its cells are placed, not fixed, and detailed placement legalizes them with
the other cells.

Every input of a spare is tied low by a tie cell of its group, and every
output is left open, so a spare is on no clock net and no timed path. The
combinational spares and their tie cells are ``dont_touch``, which keeps
repair from resizing or removing them. The spare flops are left free, because
the clock tree builder stops on a ``dont_touch`` flop. An ECO must clear
``dont_touch`` on a spare before it connects it.

A spare's instance name gives its region, its group and its kind, as
``spare_REGION_GG_KIND_I``. REGION is the unit's instance name without
``u_``, GG the group within the region, and I the cell within the group
(for example ``spare_ring_node_03_nand2_1``). The own checks tell the spares
from the other cells by this name.

Group contents
~~~~~~~~~~~~~~

All spares are x1 cells in RVT. That is the smallest size that the flow's
``DONT_USE_CELLS`` allows, and the flavour that synthesis gives nearly all
flops and most gates. RVT also leaks least while the spares wait. In a trial
with LVT spares, power recovery turned the free falling-edge spare flops into
RVT.

.. list-table:: A full group
   :header-rows: 1
   :widths: 22 18 8 52

   * - Kind
     - Cell
     - Count
     - Use
   * - Inverter
     - ``INVx1``
     - 2
     - Polarity, and the select of the mux
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Conditions and their combination
   * - AND-OR-invert, OR-AND-invert
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - A term added to a condition
   * - Two-input mux
     - ``AO22x1``
     - 1
     - The kit has no mux cell. The AO22 takes one data input with the select
       and the other with the select inverted by an inverter of the group.
       With one input pair left tied it is an AND gate.
   * - XOR
     - ``XOR2x1``
     - 1
     - A term of the syndrome and Chien XOR trees
   * - Buffer
     - ``BUFx2``
     - 1
     - Fan-out, or a short delay for hold
   * - Rising-edge flop
     - ``SDFHx1``
     - 1
     - A scan flop with D, SI, SE and CLK tied low, so that a flop taken into
       use is a scan flop like every other functional flop
   * - Falling-edge flop
     - ``DFFLQNx1``
     - 1
     - A falling-edge register of the ring (the kit's falling-edge flop has
       no scan twin), with D and CLK tied low
   * - Tie cell
     - ``TIELOx1``
     - 3
     - The group has 29 inputs, so three tie cells hold at most 10 each

A full group is 16 cells and 1.837 µm². Its cells stand in three rows, one
for each tie cell with the cells that it holds.

The ring nodes also carry groups of gates alone, for the clear on read:
4 ``INVx1``, 4 ``NAND2x1``, 4 ``NOR2x1`` and 4 ``AO22x1``, with three
``TIELOx1`` that hold 12 inputs each. Such a group is 19 cells and
1.531 µm², and stands in the three rows above one of the node's full groups.

Counts from the changes
~~~~~~~~~~~~~~~~~~~~~~~

A change that a unit could need is small: a term added to a condition, a
select or a polarity corrected, a bit of state added, or a term of a GF(2^10)
XOR tree. One full group covers such a change, with a flop of each edge. Its
gates must stand near the logic that they change, because a spare wire in
the 889 ps ``clk_core`` cycle costs delay, and the syndrome and Chien trees
are wire-bound already. Each clock domain of a unit needs its own group,
because an ECO clocks a spare flop from a clock net beside it.

In the lane the groups therefore stand on a 7 × 7 grid over the
106.7 × 104.8 µm core, 15.2 × 15.0 µm a grid cell, so that a spare is about
one grid cell from any gate. Each grid cell's group goes to the unit with the
most cells in it, at that unit's cell nearest the grid cell's centre. A unit
that gets fewer groups than the least number below gets the rest where most
of its cells lie more than 10 µm from a group. The top has no grid, since
SRAMs fill most of its north strip. Each of its regions gets its groups by
that same rule.

.. list-table:: Lane groups by unit
   :header-rows: 1
   :widths: 18 16 40 10 16

   * - Unit
     - Clocks
     - Changes that it could need
     - Least
     - Placed
   * - ``u_precode``
     - ``clk_rx``
     - The level map or the bypass of one symbol: XOR and inverters
     - 1
     - 1
   * - ``u_erasure_mark``
     - ``clk_rx``
     - The run-end rule or the limit compare: a few gates and a flop
     - 1
     - 1
   * - ``u_fifo``
     - ``clk_rx``, ``clk_core``
     - A pointer or flag term on either side, a flop of each clock
     - 2
     - 5
   * - ``u_sequencer``
     - ``clk_core``
     - A state or stage-gate enable condition
     - 1
     - 1
   * - ``u_syndrome``
     - ``clk_core``
     - A term of an XOR tree
     - 1
     - 5
   * - ``u_erasure``
     - ``clk_core``
     - A select or term in the locator loop
     - 1
     - 10
   * - ``u_solver``
     - ``clk_core``
     - A select or term in the key-equation loop
     - 1
     - 6
   * - ``u_errata``
     - ``clk_core``
     - A select or term of the errata polynomials
     - 1
     - 8
   * - ``u_chien_forney``
     - ``clk_core``
     - A term of the Chien XOR tree or of Forney's division
     - 1
     - 13
   * - ``u_ring_node``
     - ``clk_ring`` both edges
     - The clear on read, and a margin for one more change
     - 4 and 2 of gates alone
     - 4 and 2 of gates alone

The big decode units get their groups from the grid, which gives each about
one group for 650 to 950 cells. The small units get theirs from the least
number.

At a ring node the clear on read was planned at 30 to 40 gates: for each
counter the decode of its read command and an OR into its existing clear,
the CONTROL bit's load mux and read-back, and the reset rule on the read
value. It also takes the CONTROL bit and its falling-edge copy, and the
settled design allows up to four flops of each edge. The node's four full
groups give 44 gates and 4 flops of each edge, and its two groups of gates
alone 32 gates more, 8 of them AO22 cells that serve as AND gates. The ECO
took 20 gates and 2 flops in the lane and 18 gates and 2 flops at the top,
because the reset rule gates each counter's read select rather than its
16 value bits.

.. list-table:: Top groups by region
   :header-rows: 1
   :widths: 18 18 42 22

   * - Region
     - Clocks
     - Changes that it could need
     - Groups
   * - ``u_buffer0`` to ``u_buffer3``
     - ``clk_core`` region, ``clk_ring``
     - The write and read control, the output XOR and framing, the
       overflow count
     - 2 each
   * - ``u_trunk``
     - ``clk_core``
     - A trunk gate's enable, whose logic stands at each lane's tap
     - 4, one a tap
   * - ``u_ring``
     - ``clk_ring`` both edges
     - The clear on read of the four OVERFLOW counters, and the reset rule
       with ``core_rst_in_ring_n``
     - 4 and 2 of gates alone

.. list-table:: Spare cells by level
   :header-rows: 1
   :widths: 16 16 16 18 34

   * - Level
     - Groups
     - Cells
     - Area
     - Share of the routed cell area
   * - ``fec_lane``
     - 54 full, 2 of gates alone
     - 902
     - 102.3 µm²
     - 1.58% of the 6,489 µm² without spares
   * - ``fec_top``
     - 16 full, 2 of gates alone
     - 294
     - 32.5 µm²
     - 2.15% of the 1,508 µm² without spares

The lane's utilization at the floorplan is still the synthesized netlist's,
since the spares join after it. They add about 0.9 points to the routed
utilization. The top's share is above the lane's, because its own logic is
small and two of its needs, the ring node's change and the four taps, do not
scale with it.

The own checks tell the spares apart by their names. The floorplan check
holds every spare to the name rule, to its tie cells and open outputs and to
RVT, counts each region's groups against the settings, and fails on a spare
scan flop on a chain or on a cell that stands like a spare under another
name. The scan flush, the gated share and the clock check leave out the spare
flops while their inputs are tied. The SLVT share is taken without the
spares, and flat timing counts their open outputs apart from the other
drivers without loads. The repair census gives the spares a cause of their
own and fails when repair has resized or removed one.


Scan
====

Scan flops replace all functional flops outside the synchronizers, except
the ring's falling-edge copies and the top node's byte stage (below). A chain
holds at most 1,000 flops, never mixes clock domains, and never includes a
synchronizer or reset-synchronizer flop. Chains are stitched by location
after the first global placement. ``scan_en`` is the test enable of all clock
gates.

On ``clk_ring`` each shift hop would meet the 300 ps hold uncertainty, so
the stitcher runs every hop through a falling-edge flop. After a scan flop
that has a falling-edge copy (see `Register ring timing`_), the next scan
flop's scan input takes the copy's output. The copy is not a scan flop: it
copies its scan flop in shift as in function, so the chain still moves one
scan flop a cycle and every scan flop keeps its own value. The flops
without a copy (``ring_out_*``) go last in the chain, each followed by a
lockup flop (``scan_lockup_*``, ``DFFLQNx1``) but the final one, which drives
the scan output. The top node's byte stage (``byte_data``, ``byte_frame``)
is not scanned either. It copies lane 3's ``ring_out_*`` scan flops at
every falling edge, so a test controls it through them and observes it
through the top node's registers.

Each lane has 8 scan ports (``scan_in`` and ``scan_out``, 8 bits each). With
at most 1,000 flops a chain, the lane's flops need 6 chains: 4 on
``clk_core``, 1 on ``clk_rx`` and 1 on ``clk_ring``. The stitcher gives the 2
spare ports to the domains with the longest chains, which shortens the
shift.

The top has 35 scan ports. Lane N's chains are on bits 8N + 7 to 8N, and the
top's own 3 chains on bits 34 to 32. The chain lengths of the first placement
are:

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Level
     - Clock
     - Chains
     - Flops a chain
   * - ``fec_lane``
     - ``clk_core``
     - 5
     - about 742
   * - ``fec_lane``
     - ``clk_rx``
     - 2
     - 485
   * - ``fec_lane``
     - ``clk_ring``
     - 1
     - 124
   * - ``fec_top``, own chains
     - ``clk_core``
     - 2
     - about 948
   * - ``fec_top``, own chains
     - ``clk_ring``
     - 1
     - 98


Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 32

   * - Level
     - First estimate
     - Corrected plan
     - Ceiling in the sign-off limits
     - Main contents
   * - ``fec_lane``
     - 27,000 cells
     - 42,000 cells
     - 54,000 cells
     - Decode pipeline at P = 8, front end, FIFO, ring node
   * - ``fec_top``
     - 10,000 cells of its own
     - 10,000 cells of its own
     - 20,000 cells
     - Four lane buffers of about 1,500 each, ring node, trunk control,
       resets
   * - Block
     - About 118,000 cells
     - About 178,000 cells
     - 236,000 cells
     - Four lanes and the top
   * - SRAMs
     - 8
     - 8
     -
     - ``fakeregfile_128x64``, two a lane

The plan counts synthesized cells. Placement, the clock trees and repair add to them, so
the routed counts are higher (see the README for the measured figures).

The lane was first planned at 27,000 cells. The first synthesis gave 42,726
cells and 5,730 µm² at P = 12, close to the 40,000 that the design review had
estimated from the multiplier and inverter counts. The solver is the only unit
that P sizes. It is 7,342 cells at P = 12, 11,286 at P = 24 and 5,874 at P = 8,
so P = 8 is the value nearest the plan and is the default. The lane stays over
the plan at P = 8, so the planned size was corrected to 42,000 cells, the
first synthesis at P = 8 rounded up, and the function was kept. The lane's
sign-off limits hold 54,000 cells as the ceiling.

.. list-table:: Lane cells by unit after the first synthesis, P = 8
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - ``lane_rx_precode``
     - 750
   * - ``lane_rx_erasure``
     - 387
   * - ``lane_cdc_fifo``
     - 2,916
   * - ``lane_sequencer``
     - 530
   * - ``lane_syndrome``
     - 3,330
   * - ``lane_erasure``
     - 8,612
   * - ``lane_solver``
     - 5,874
   * - ``lane_errata``
     - 7,045
   * - ``lane_chien_forney``
     - 10,365
   * - ``lane_ring_node``
     - 1,620
   * - ``fec_lane`` glue logic
     - 53
   * - **Total**
     - **41,482** (5,588 µm²)

The requirements' figure of about 118,000 placed cells for the block rests
on the first lane plan. With four lanes of 41,482 cells the lanes alone come
to about 166,000. At most 25% of the cells at each level may use SLVT
devices.


References
==========

M. K. Song, M. H. Kong and M. S. Lim, "Design of a Variable Shortened and
Punctured RS Decoder", Journal of the Korean Institute of Communications and
Information Sciences, 2006. Sections III.2 (modified syndromes), III.3 (key
equation) and III.4 (polynomial evaluation and Forney's formula).
