======================
Shiprock-FEC interface
======================

``fec_top`` takes four receive lanes from the DSP on its south edge and
delivers four corrected streams to the MAC on its north edge. A register ring
enters on the west edge, passes the four lanes and the top node, and leaves on
the east edge. Each lane is an instance of ``fec_lane`` (``u_lane0`` to
``u_lane3``), which connects to the top's pins on its south side and to the
top's buffer and clock trunk on its north side. The code, bit order, latency
and port budgets are given in "Shiprock-FEC specification".

In the tables below N is the lane number, 0 to 3.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.125 GHz, from the port PLL
   * - ``clk_rxN``
     - in
     - 1
     -
     - Lane N's recovered clock from the DSP, 664.0625 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - Register ring clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of all ``clk_core`` logic, active low
   * - ``rst_rxN_n``
     - in
     - 1
     - async
     - Reset of lane N's receive side, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Reset of the register ring, active low
   * - ``rxN_data``
     - in
     - 80
     - ``clk_rxN``
     - Precoded PAM4 levels, bits 2j+1:2j for PAM4 symbol j
   * - ``rxN_rel``
     - in
     - 40
     - ``clk_rxN``
     - Reliability flag of each PAM4 symbol, bit j for symbol j
   * - ``rxN_mark``
     - in
     - 1
     - ``clk_rxN``
     - First word of a codeword
   * - ``macN_data``
     - out
     - 80
     - ``clk_core``
     - Corrected word, RS symbol s in bits 10s+9:10s
   * - ``macN_valid``
     - out
     - 1
     - ``clk_core``
     - ``macN_data`` holds a word
   * - ``macN_sof``
     - out
     - 1
     - ``clk_core``
     - Word 0 of a codeword
   * - ``macN_eof``
     - out
     - 1
     - ``clk_core``
     - Word 33 of a codeword
   * - ``macN_corr_count``
     - out
     - 4
     - ``clk_core``
     - Number of symbols the decoder changed, valid with ``macN_eof``,
       0 otherwise
   * - ``macN_erase_count``
     - out
     - 4
     - ``clk_core``
     - Number of erasures E, valid with ``macN_eof``, 0 otherwise
   * - ``macN_uncorr``
     - out
     - 1
     - ``clk_core``
     - Codeword uncorrectable, or its stored words were overwritten before
       they were read. Valid with ``macN_eof``, 0 otherwise.
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - Ring byte into lane 0
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - First byte of a frame on ``ring_in_data``
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - Ring byte from the top node
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - First byte of a frame on ``ring_out_data``
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in scan shift. Also the test enable of all clock gates.
   * - ``scan_in``
     - in
     - 35
     - chain's own
     - Chain inputs. Lane N uses bits 8N+7:8N and the top's own 3 chains
       bits 34:32.
   * - ``scan_out``
     - out
     - 35
     - chain's own
     - Chain outputs, numbered as ``scan_in``

``clk_core`` and ``rst_core_n`` enter at the north edge center and the MAC
pins of lane N lie on the north edge above that lane's buffer. ``clk_rxN``,
``rst_rxN_n`` and the ``rxN`` pins lie on the south edge under lane N.
``clk_ring``, ``rst_ring_n``, the ring inputs and ``scan_in`` are on the west
edge, and the ring outputs and ``scan_out`` on the east edge. The chains and
their lengths are given in the specification's section "Scan".


Receive interface
-----------------

The DSP presents a word on every ``clk_rxN`` cycle. There is no valid signal
and no back-pressure. ``rxN_mark`` marks the first word of each codeword, and
in normal operation it comes every 34 words. The lane accepts a marker only
under the conditions of the specification's section "Codeword framing", and it
discards all words outside an accepted codeword. ``rxN_rel[j]`` flags PAM4
symbol j as unreliable, and the lane turns each flagged run into at most two
erasures. The four lanes are independent, and their markers need no
alignment.

MAC interface
-------------

Each corrected codeword leaves as 34 words on consecutive ``clk_core``
cycles with ``macN_valid`` high, ``macN_sof`` on word 0 and ``macN_eof`` on
word 33. The counts and ``macN_uncorr`` are valid with ``macN_eof`` and are 0
on every other cycle. There is no back-pressure, so the MAC must take each
word. Two codewords can follow each other with no idle cycle between them,
and on average one leaves every 57.6 cycles. ``macN_data`` is 0 on every
cycle with ``macN_valid`` low.

``macN_corr_count`` is the number of nonzero error-pattern symbols, that is
the symbols whose value the decoder changed, erased symbols included.
``macN_erase_count`` is E, the number of erasures used. When
``macN_uncorr`` is 1, the codeword's words may already carry partial
corrections or overwritten data, and the MAC must drop the whole codeword.


Lane ports
==========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 16 44

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock from the top's lane gate
   * - ``clk_rx``
     - in
     - 1
     -
     - Recovered clock
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, synchronized inside the lane
   * - ``rst_rx_n``
     - in
     - 1
     - async
     - Receive reset, synchronized inside the lane
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, synchronized inside the lane
   * - ``rx_data``
     - in
     - 80
     - ``clk_rx``
     - Precoded PAM4 levels
   * - ``rx_rel``
     - in
     - 40
     - ``clk_rx``
     - Reliability flags
   * - ``rx_mark``
     - in
     - 1
     - ``clk_rx``
     - First word of a codeword
   * - ``low_power``
     - in
     - 1
     - ``clk_core``, top flop
     - Low-power request, applied at a marker
   * - ``rx_enable``
     - in
     - 1
     - ``clk_core``, top flop
     - Global enable, applied at a marker
   * - ``word_valid``
     - out
     - 1
     - ``clk_core``
     - A decoded word for the SRAM
   * - ``word_first``
     - out
     - 1
     - ``clk_core``
     - The word is the first of a codeword
   * - ``word_data``
     - out
     - 80
     - ``clk_core``
     - Decoded word, before correction
   * - ``pattern_valid``
     - out
     - 1
     - ``clk_core``
     - An error pattern word
   * - ``pattern_first``
     - out
     - 1
     - ``clk_core``
     - Pattern word 0 of a codeword
   * - ``pattern_last``
     - out
     - 1
     - ``clk_core``
     - Pattern word 33 of a codeword
   * - ``pattern_data``
     - out
     - 80
     - ``clk_core``
     - Error pattern, RS symbol s in bits 10s+9:10s
   * - ``pattern_corr_count``
     - out
     - 4
     - ``clk_core``
     - Nonzero pattern symbols, valid with ``pattern_last``
   * - ``pattern_erase_count``
     - out
     - 4
     - ``clk_core``
     - Erasures E, valid with ``pattern_last``
   * - ``pattern_uncorr``
     - out
     - 1
     - ``clk_core``
     - Codeword uncorrectable, valid with ``pattern_last``
   * - ``lane_busy``
     - out
     - 1
     - ``clk_core``
     - The lane holds a word or codeword (one flop)
   * - ``rx_stopped``
     - out
     - 1
     - ``clk_rx``
     - The receive side has stopped with no codeword open (one flop)
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - Ring byte from the west
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - First byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - Ring byte to the east
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - First byte of a frame
   * - ``scan_en``
     - in
     - 1
     - static
     - Test enable of all clock gates
   * - ``scan_in``
     - in
     - 8
     - chain's own
     - Chain inputs, unused until the chains are stitched
   * - ``scan_out``
     - out
     - 8
     - chain's own
     - Chain outputs, 0 until the chains are stitched

The ``rx`` pins and ``clk_rx`` lie on the lane's south edge, the ring inputs
on its west edge and the ring outputs on its east edge. ``clk_core`` enters at
the center of the north edge, with ``lane_busy`` beside it, and the word and
pattern pins lie along the rest of the north edge.

Word stream
  The lane sends each word of an accepted codeword to the top as it leaves
  the FIFO, with ``word_valid`` high for one cycle. Words come one or two
  cycles apart, 34 in about 57.6 cycles. ``word_first`` marks the first word
  of each codeword. A codeword that is later cut short has already been sent
  in part, and the top reclaims its rows at the next ``word_first``. The lane
  cuts a codeword short when a first word arrives before its 34th word, when
  ``rst_rx_n`` flushes the FIFO's read side, or when 16 core cycles pass
  without a word while it is open. Each such codeword counts once in
  DROPPED.

Pattern stream
  For each decoded codeword the lane sends 34 pattern words on consecutive
  cycles, with ``pattern_first`` on word 0 and ``pattern_last`` on word 33.
  A pattern symbol is the value to XOR into the stored symbol, 0 where the
  symbol is correct. A dropped codeword sends no pattern.

``lane_busy``
  A single flop, driving the port with nothing after it. It is 1 while the
  FIFO is not empty, a codeword is open on the core side, any stage holds or
  processes a codeword, the Chien stage is emitting, or counter events are
  pending. Because an open codeword is dropped after 16 core cycles without a
  word, a codeword cut on the receive side cannot hold ``lane_busy`` at 1.

``rx_stopped``
  A single ``clk_rx`` flop. It is 1 when the lane has applied a stop request
  (``low_power`` = 1 or ``rx_enable`` = 0) and has no open codeword. It rises
  no earlier than the FIFO write of the open codeword's last word, or, when
  the stop request arrives with an early marker, with that marker. It falls
  no later than the FIFO write of a new codeword's first word.


Register ring
=============

The ring runs on ``clk_ring``. Its nodes are, in order from ``ring_in``: lane
0, lane 1, lane 2, lane 3 and the top node, which drives ``ring_out``. Each
node registers the ring byte and frame bit once, so a byte takes exactly one
``clk_ring`` cycle a node and 5 cycles from ``ring_in`` to ``ring_out``.

A frame is three consecutive bytes, with the frame bit set on the first byte
only.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - Byte
     - Bits
     - Field
     - Meaning
   * - 0
     - [7]
     - write
     - 1 for a write, 0 for a read
   * - 0
     - [6]
     - done
     - 0 as sent, set to 1 by the node that serves the frame
   * - 0
     - [5:3]
     - hop
     - Number of nodes still to pass before the target
   * - 0
     - [2:0]
     - register
     - Register number at the target node
   * - 1
     - [7:0]
     - data[15:8]
     - Write data, or read data on return
   * - 2
     - [7:0]
     - data[7:0]
     - Write data, or read data on return

Each node handles a frame by its command byte.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command received
     - Action
   * - done = 0, hop = 0
     - The node serves the frame and forwards the command with done = 1.
       For a read it replaces bytes 1 and 2 with the register's value, taken
       when the command byte passes. For a write it forwards the bytes
       unchanged and writes the register when byte 2 passes.
   * - done = 0, hop ≠ 0
     - The node forwards the frame with hop reduced by 1.
   * - done = 1
     - The node forwards the frame unchanged.

Bytes outside a frame are forwarded unchanged. A frame cut short by a new
frame bit is abandoned, and its write does not happen. Lane N is therefore
reached with hop = N and the top node with hop = 4. You send a frame with
done = 0, and it returns on ``ring_out`` 5 cycles later. Frames may follow
each other with no gap, and idle bytes may sit between them.

Writes to read-only registers are ignored, and registers that are not listed
read 0. Bits that are not listed read 0 and ignore writes. The served frame
returns with done = 1 in all cases. A register whose access is "counter" is
read and cleared as `Counters and crossings`_ describes.

Lane registers (hop 0 to 3)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 58

   * - Reg
     - Name
     - Access
     - Content
   * - 0
     - CONTROL
     - read, write
     - erase_limit, precode_bypass and clear_on_read, as in the table below
   * - 1
     - CODEWORDS
     - counter
     - Codewords delivered (one for each ``pattern_last``)
   * - 2
     - CORRECTED
     - counter
     - Sum of ``pattern_corr_count``
   * - 3
     - UNCORRECTABLE
     - counter
     - Codewords delivered with ``pattern_uncorr``
   * - 4
     - ERASED
     - counter
     - Sum of ``pattern_erase_count``
   * - 5
     - DROPPED
     - counter
     - Codewords cut short (see "Word stream" under `Lane ports`_)
   * - 6
     - STATUS
     - read only
     - [0] ``rx_stopped``. [1] ``low_power`` as seen in ``clk_rx``.
   * - 7
     -
     -
     - Reads 0

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - CONTROL bits
     - Field
     - Reset
     - From release
     - Meaning
   * - [3:0]
     - erase_limit
     - 14
     - 1.0
     - Largest number of erasures marked in one codeword, 0 to 15
   * - [4]
     - precode_bypass
     - 0
     - 1.0
     - 1 takes the PAM4 levels as received, without undoing the precoding
   * - [5]
     - clear_on_read
     - 0
     - 1.2
     - 1 makes every served read of registers 1 to 5 clear the counter that
       it returns
   * - [15:6]
     -
     -
     -
     - Read 0

The lane applies erase_limit and precode_bypass from the next marker that it
accepts (see `Counters and crossings`_ for the copy in ``clk_rx``).
clear_on_read acts in the ring node and applies to every read served after
byte 2 of the write has passed.

Top registers (hop 4)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 58

   * - Reg
     - Name
     - Access
     - Content
   * - 0
     - CONTROL
     - read, write
     - low_power, enable and clear_on_read, as in the table below
   * - 1 to 4
     - OVERFLOW0 to OVERFLOW3
     - counter
     - Faults in lane N's buffer: a word written over a row that was still
       needed, a complete codeword that found the queue full, or a pattern
       with no codeword queued
   * - 5
     - STATUS
     - read only
     - [3:0] lane gate enables, bit N for lane N. [7:4] SRAM region gate
       enables, bit 4 + N for lane N.
   * - 6, 7
     -
     -
     - Read 0

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - CONTROL bits
     - Field
     - Reset
     - From release
     - Meaning
   * - [0]
     - low_power
     - 0
     - 1.0
     - 1 requests the low-power state for all lanes
   * - [1]
     - enable
     - 1
     - 1.0
     - Drives ``rx_enable`` of all lanes
   * - [2]
     - clear_on_read
     - 0
     - 1.2
     - 1 makes every served read of registers 1 to 4 clear the OVERFLOW
       count that it returns
   * - [15:3]
     -
     -
     -
     - Read 0

Counters and crossings
----------------------

A counter is 16 bits wide and wraps. Each counter counts events in its source
clock and is read through a Gray-coded crossing into ``clk_ring``, so a read
returns the count as it was 1 to 2 ``clk_ring`` cycles earlier. The lane
counters count on the lane's ``clk_core``. OVERFLOWn counts on the SRAM region
clock of lane N's buffer, beside the buffer, and only its Gray-coded count runs
to the top node.

A read returns the events counted since the last clear. A write of any value
clears the counter when byte 2 of the frame passes the node. From release 1.2
a read can clear it too. When you set clear_on_read in a node's CONTROL, every
read of one of that node's counters that the node serves returns the count
and clears it. The value and the clear are taken at the same ``clk_ring`` edge,
as the command byte passes, from the same synchronized count. Each event is
therefore returned by exactly one read, and the sum of successive reads is the
number of events. A read followed by a clearing write loses the events that
arrive between the two, so use clear_on_read where every event must be
counted.

.. list-table::
   :header-rows: 1
   :widths: 30 14 42 14

   * - Access
     - clear_on_read
     - Outcome
     - From release
   * - Read of a counter
     - 0
     - Returns the count since the last clear and clears nothing
     - 1.0
   * - Read of a counter
     - 1
     - Returns the count since the last clear and clears the counter at the
       edge that takes the value
     - 1.2
   * - Write of a counter
     - 0 or 1
     - Clears the counter when byte 2 passes. The data is ignored.
     - 1.0
   * - Read of CONTROL, STATUS or a register that is not listed
     - 0 or 1
     - Clears nothing
     - 1.0
   * - Read of a counter while its source is in reset
     - 0 or 1
     - Returns 0
     - 1.2

The clear of a read is taken with the command byte, so a read frame that does
not return whole loses the count that it took. This happens when a new frame
bit reaches the node before byte 2 of the read has left it, for a lone
command byte, and for a frame that you send again because the first copy did
not come back. The next read returns only the events that came after the
lost read. With clear_on_read set, send every read frame whole and keep the
ring out of reset while it runs. With clear_on_read at 0 a cut read loses
nothing.

A counter read returns 0 while the synchronized reset of the counter's source
is asserted at the edge that takes the value. For the lane counters and for
OVERFLOWn that reset comes from ``rst_core_n``. This holds with clear_on_read
at 0 as well, and it is the one change of release 1.1's behaviour at that
setting. In release 1.1 such a read returned the count from before the reset,
or, in the one cycle after the synchronized count had fallen to 0 and before
the base was cleared, 2^16 minus the base (for example 25,536 after a clear
had left the base at 40,000). Apart from this, a node with clear_on_read at 0
behaves as in release 1.1, cycle for cycle.

Counts restart from 0 at every reset of their source and at every ring reset.
A ring reset also returns clear_on_read to 0, so you must set it again after
``rst_ring_n``.

The lane registers each codeword's results one core cycle after
``pattern_last``, and CODEWORDS and UNCORRECTABLE count in that cycle.
CORRECTED and ERASED then add their count one unit a core cycle, so all of a
codeword's counts are in by 16 core cycles after ``pattern_last``. DROPPED
counts one core cycle after the drop.

STATUS fields are sampled through two-flop synchronizers into ``clk_ring`` and
can lag their source by 1 to 2 ``clk_ring`` cycles. The top's CONTROL bits
reach the ungated ``clk_core`` through two-flop synchronizers and drive the
trunk control and the ``low_power`` and ``rx_enable`` inputs of all lanes.

A lane's CONTROL register sits in ``clk_ring``, and a read returns the value
last written there. The receive side uses a copy in ``clk_rx``, which is
carried by a request and acknowledge handshake. After a write the ring node
holds the value and raises a request, and the ``clk_rx`` side takes the value
when it sees the request and acknowledges it. A write made while an earlier
value is still unacknowledged (for example while ``clk_rx`` is stopped) is
held and sent as soon as the acknowledge returns, so the last value written
always reaches ``clk_rx``. A value written in between can be skipped. The
copy changes within 2 ``clk_ring`` cycles plus 4 ``clk_rx`` cycles after byte 2
of the write has passed the node, or after the node has seen the acknowledge
of an earlier value that was still waiting. The lane applies the copy at the
next marker it accepts. clear_on_read is not
copied, because only the ring node uses it. ``rst_ring_n`` is also
synchronized into ``clk_rx``, where it returns the copy to its reset value
together with the ring register. After a ring reset the node offers the reset
value once more, so the copy ends at the reset value even when a reset
shorter than half a ``clk_ring`` period reaches ``clk_rx`` before the ring.


Resets at the ports
===================

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer, so the logic behind it leaves reset on the second or third edge
of its clock after the pin rises. Until then the ports behind it take nothing.

``rst_rxN_n`` and ``rst_core_n`` must each be held low for at least one
``clk_rxN`` cycle plus two ``clk_core`` cycles, 1.505 + 2 × 0.888 = 3.281 ns
at the nominal frequencies, with both clocks running. Each of these resets
clears both sides of lane N's FIFO, each side on its own clock, and each side
sees the other's pointer only through a two-flop synchronizer. The minimum
width makes the synchronized copy of the cleared pointer read 0 before
either side leaves reset. A shorter pulse can leave a stale pointer in a
synchronizer, and the FIFO can then deliver entries that hold no word.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - First access after it ends
   * - ``rst_rxN_n``
     - Lane N discards all words. The codeword that was arriving is dropped,
       and counted in DROPPED if it had reached the core side. Codewords
       already fully received are still delivered on ``macN``. The
       ``clk_rx`` copy of the lane's CONTROL is kept.
     - The first word is only seen, to set the precoding and flag history,
       and is never taken as a marker. A marker on the second word is
       accepted.
   * - ``rst_core_n``
     - All lanes discard their words and hold their FIFOs empty. ``macN``
       outputs are 0 with ``macN_valid`` low. Codewords in flight and in the
       buffers are lost. Ring reads of the counters fed from ``clk_core``
       return 0 from the first falling ``clk_ring`` edge after the pin falls.
       A read taken before that edge returns the count from before the
       reset. The ``clk_rx`` copy of each lane's CONTROL is kept.
     - As for ``rst_rxN_n``, a marker is accepted on the second word after
       the reset ends in ``clk_rx`` at the earliest. ``macN_valid`` stays low
       until the first codeword after the reset has been decoded.
   * - ``rst_ring_n``
     - The ring passes nothing and ``ring_out_frame`` stays 0. A frame that
       meets a node in reset is lost. A node enters reset at the rising
       ``clk_ring`` edge after the first falling edge that follows the pin,
       up to one period and the low phase after it falls, and a byte or
       write that it takes before then is served. Registers return to
       their reset values and counters read 0. The ``clk_rx`` copy of each lane's CONTROL also
       returns to its reset value. Traffic continues.
     - A frame whose command byte reaches lane 0 in its first cycle out of
       reset is served. It meets each later node no earlier than that node's
       first cycle out of reset, because release times differ by at most one
       cycle and a frame takes one cycle a node.

A host that gets no frame back on ``ring_out`` within 5 ``clk_ring`` cycles
plus the frame's length should send it again.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A counter is cleared, by a write or by a read with clear_on_read = 1,
       in the ``clk_ring`` cycle in which an event reaches its synchronized
       value
     - The clear removes all events that are already synchronized into
       ``clk_ring`` in that cycle, and a read that clears returns exactly
       those. Events still in the crossing, from the last 1 to 2 ``clk_ring``
       cycles, count after the clear. No event is lost or counted twice.
   * - Two reads of the same counter with clear_on_read = 1, in frames back
       to back (from release 1.2)
     - The second read returns only the events synchronized after the edge
       that took the first read's value. The two values add up to the count
       since the clear before them.
   * - A read with clear_on_read = 1 cut short after its command byte, a lone
       command byte, or a read frame sent again (from release 1.2)
     - The count that the first command took is lost. The next read returns
       only later events. See `Counters and crossings`_.
   * - A CONTROL write that changes clear_on_read, and a read of a counter of
       the same node
     - The new value applies from byte 2 of the write. Frames are served in
       ring order, so a read in the next frame follows it.
   * - A counter read while the source reset is asserted, or in the first
       cycle after it ends
     - While the synchronized reset is asserted at the edge that takes the
       value, the read returns 0, whatever clear_on_read holds (from release
       1.2). The counter restarts from 0, and a read after the reset ends
       returns the events synchronized since then.
   * - A read and a write of the same SRAM row in one cycle
     - The read returns the old contents (read before write), and the new
       word is stored. Such a write hits a codeword that is still being read,
       so OVERFLOWn also increments and that codeword leaves with
       ``macN_uncorr`` set. It does not occur in correct operation.
   * - Low-power entry as a marker arrives
     - The lane applies ``low_power`` as its ``clk_rx`` synchronizer shows it
       in the marker word's cycle. If it shows 1, that marker word and all
       later words are discarded and ``rx_stopped`` rises. If the request has
       not crossed yet, the codeword is accepted and delivered whole, and the
       lane stops at the next marker. A stop request alone never cuts a
       codeword. The top closes the lane's clock only after ``rx_stopped``
       and an empty lane.
   * - Low-power exit as a marker arrives
     - The lane gate is already open when the lane sees the exit. The marker
       is accepted if the synchronized ``low_power`` shows 0 in its cycle and
       a word has been seen since the exit. Otherwise the lane waits for the
       next marker.
   * - ``low_power`` and ``enable`` change together
     - The two bits cross one by one, so for a few ``clk_rx`` cycles a lane
       can see one bit's new value beside the other's old one. A marker in
       those cycles that sees ``low_power`` = 0 and ``rx_enable`` = 1 can be
       accepted. Its codeword is delivered whole, and the lane stops at the
       next marker. A write from both 0 to both 1 can do this, and so can a
       write from both 1 to both 0. To avoid it, change ``enable`` only in a
       write that keeps ``low_power`` at 1.
   * - A stop request while the lane has no open codeword
     - The lane stops at once, without waiting for a marker.
   * - A marker while a codeword is open (early marker)
     - The marker starts a new codeword. The open codeword is dropped,
       DROPPED increments, no pattern or MAC output is produced for it, and
       the top's write pointer returns to its first row, so the new codeword
       takes its place.
   * - A stop request reaches the lane with an early marker
     - The marker word is discarded, the open codeword is cut, and no new
       codeword starts. ``rx_stopped`` rises. The core side drops the cut
       codeword after 16 core cycles without a word, DROPPED increments, no
       pattern or MAC output is produced for it, and the top reclaims its
       rows at the next first word. ``lane_busy`` then falls, and the top can
       close the lane's clock.
   * - CONTROL written while a codeword is open
     - The open codeword keeps the erasure limit and precoding setting it
       started with. The new value applies from the next marker the lane
       accepts.
   * - CONTROL written again before ``clk_rx`` has taken the previous value,
       for example while ``clk_rx`` is stopped
     - The last value written reaches ``clk_rx`` once the previous one is
       acknowledged, and the lane applies it at the next marker it accepts.
       A value written in between can be skipped. A read of CONTROL returns
       the last value written at once.
   * - A flagged run ends on PAM4 symbol 39 of a discarded word and the next
       word is a marker
     - RS symbol 0 of the marker word is marked as erased and counts in the
       new codeword, because the flag history is kept on all words.
   * - A marker on the first word after a reset or after the low-power state
     - Not accepted. The word is only seen. See `Resets at the ports`_.
   * - ``rst_rxN_n`` in mid-codeword
     - See `Resets at the ports`_. The top reclaims the rows of the cut
       codeword at the next first word.
   * - ``rst_core_n`` or ``rst_ring_n`` in mid-traffic
     - See `Resets at the ports`_.
   * - ``rst_ring_n`` while the low-power state is set
     - CONTROL.low_power returns to 0 and all lanes wake. Each lane accepts
       the first marker after it has seen one word.
   * - ``rst_ring_n`` while clear_on_read = 1
     - clear_on_read returns to 0 in every node and all counters restart
       from 0. Reads clear nothing until you set the bit again.
   * - A frame addressed past the last node (hop 5 to 7)
     - No node serves it. It returns on ``ring_out`` with done = 0 and hop
       reduced by 5.
   * - A frame cut short by a new frame bit
     - The cut frame is abandoned and its write does not happen. The new
       frame is served as usual.
   * - A read in the frame right after a write to the same register
     - Frames are served in ring order, so the read returns the written
       value, or for a counter the count after the clear.
   * - A write to STATUS or to an unlisted register
     - Ignored. The frame returns with done = 1.
   * - A pattern word 0 arrives at the top with no complete codeword queued
     - Internal fault. OVERFLOWn increments, simulation asserts, and the
       codeword leaves with ``macN_uncorr`` set.
   * - Frames to different nodes or registers
     - The order is free. Each frame is served on its own.
   * - Traffic on different lanes
     - The order is free. Lanes share no state except the top's CONTROL
       register and ``clk_core``.
