Top routing and the whole sign-off of both levels
=================================================

Both levels were taken to GDS from the same commit and run through the whole sign-off
(``make views-lane final-top``, then ``signoff run`` on each level). The lane's flow reaches
its views in about three minutes on 8 threads, and the top's flow, from the floorplan to the
merged GDS, in about two.

.. image:: pictures/fec_top_routed.png
   :width: 700
   :alt: Routed top: the four lanes along the south edge, the SRAM pairs and their logic columns in the north strip

Clock root of the lane
----------------------

The lane's flow had delayed its clk_core root until the lane's own mean insertion reached
370 ps, which read the plan's 320 to 380 ps window as counted from the lane pin. The window
counts from the top's clk_core pin, below taps at about 140 ps, so the lane needs 170 to
230 ps of its own. The tree alone gives that, and the aim is now 200 ps: a delay is added only
if the tree's mean falls more than 10 ps under it.

.. code-block:: text

   Clock root: clk_core mean insertion 217.9 ps at the slow corner, aim 200.0 ps

.. list-table:: clk_core arrival at SS, extracted
   :header-rows: 1

   * - Run
     - Lane flops, from the lane pin (ps)
     - Taps (ps)
     - Top flops and SRAM pins (ps)
     - Lane flops, from the top pin (ps)
   * - Aim 370 ps (run 07)
     - 341 to 378
     - 145.5 to 147.3
     - 311 to 343
     - 487 to 525
   * - Aim 200 ps
     - 184 to 229 (flow's report, with derate)
     - 140.0 to 141.9
     - 294.7 to 317.6
     - about 325 to 370

The sign-off command measured a mean clk_core arrival of 205.4 ps at SS inside the lane.

Detailed routing of the top
---------------------------

The first detailed route of the top ended with 1,159 violations after six rounds, all in the
four logic columns between the SRAM pairs:

.. code-block:: text

   Violations left: 601 Metal Spacing on M4, 271 Short on M4, 178 Lef58EolKeepOut on M4, ...
     26 at ( 66.53 129.65 ) - ( 66.63 130.97 ): pins or wires hemmed in by obstructions or supply wires

Every marker lay at the pin edge of the east SRAM of a pair. The SRAM's pins are 24 nm squares
on M4 at its edge, with its M4 supply rails starting 48 nm inside. An M5 track crossed the east
macro's pins, so the router dropped its vias on the pins, inside the end-of-line keep-out of the
rails. The mirrored west macro's pins fall between two M5 tracks and had no marker. The
floorplan now gives the east macro the west one's phase on the M5 tracks (16 nm west, the
logic column 11.928 µm wide), and detailed routing ends with no violation.

The south ports join their lane pins by abutment, and global routing leaves these 492 nets
out. A wire laid inside each overlap after detailed routing made extraction stop with
ODB-0420 (a wire inside an instance pin), so the nets stay without a wire. The sign-off
command then counts them as unrouted in its parasitics check, and its port-buffer rule sees
no buffer at the top, although the lane buffers each pin. Both stand in ``signoff/pending``
as tool rows, and ``scripts/check_port_joins.py`` stands in for them: each of the 492 ports
reaches one lane pin and nothing else, overlaps it on M5 in the routed DEF, and meets one
buffer (or, for clk_rx, the tree's root) inside the lane.

Shift-mode hold at the top
--------------------------

The first top run missed hold in the shift mode at 402 endpoints at SS (486 at TT):

.. code-block:: text

   fail hold/shift/SS: -0.023333 ns, scan_in[33] to u_buffer0/pattern_data_q[12]$_SDFF_PP0_/SI; 401 of 5057 endpoints miss
   fail output_hold/shift/FF: -0.19953 ns, u_ring/ring_out_data[3]$_SDFF_PP0_/QN to scan_out[32]
   fail hold/shift/FF: -0.14055 ns, scan_in[32] to u_buffer1/u_overflow_counter.dst_base[13]$_SDFFE_PP0P_/SI

Four hundred of them were the DSP inputs into the lanes. In the shift mode their minimum input
delay is 0, and the top counts it from the clk_rx pin, while the lane had counted it from its
own mean rx arrival, about 116 ps later. The lane's repair constraints now count it from the
pin, so the lane pads these inputs for the top. The other three were the top's own scan ports,
which the top's repair never timed: it now takes the shift mode's port minimums for them as the
lane does. The top's constraints also lost the clk_ring to clk_rxN exceptions, which matched no
path at the top (the sign-off's exceptions check), since those crossings lie inside the lanes.

.. list-table::
   :header-rows: 1

   * - Top run
     - Hold, shift, worst (ps)
     - Endpoints missing hold (SS)
     - Exceptions without a path
     - Failing checks (timing, layout, logic)
   * - First route
     - −199.5
     - 402
     - 8 of 32
     - parasitics, slack, electrical, exceptions, crossings
   * - Shift minimums, crossings listed
     - +14.6
     - 0
     - 0 of 24
     - parasitics, electrical (tool rows)

Whole sign-off of the lane
--------------------------

The lane's first whole run on this layout (47 minutes, 6 cores) passed 25 checks. Mutants
stayed open at 80% of the lane's own draw (at least 85), and the record check asked only
for its pending row to go, since the run wrote ``runs/signoff.csv``. The workload run then
gained checks after its measured window (the verification page lists them), each seen to
fail on the survivor it was written for, and the lane's next whole run on the same layout
passed every check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2574 s
   figures: cell_area_um2=6678 power_mw=13.73 setup_slack_ns=0.054371 hold_slack_ns=0.016134
   SIGNOFF PASS fec_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Lane run
     - Mutants, all modules
     - Mutants, control
     - Verdict
   * - First on this layout
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     - FAIL (record row), mutants open
   * - Workload run with the new checks
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - PASS

Whole sign-off of the top
-------------------------

The top's whole run (55 minutes, 10 cores) on the same layouts, with the lane's passing run
found for its levels check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3222 s
   PASS  mutants      2 of 2 items passed, 3300 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: cell_area_um2=1848.4 power_mw=126.96 setup_slack_ns=0.09424 hold_slack_ns=0.0146
   SIGNOFF OPEN fec_top (not signed off): 27 passed; open: parasitics, electrical

Parasitics and electrical are open on the tool rows alone. The IR drop at the top is 0.69%
(limit 2%) with each SRAM at 2 mW and each lane at its own run's power; the lane's own drop
is 0.21% (limit 1%).

The project's own checks on these layouts (``make layout-checks``) all pass: the scan flush
through the 35 chains of both levels, the port-join check, the gated share (99.8%) and Vt
mix (no SLVT) on the routed netlists, flat timing (setup +52.2 ps at SS, hold +0.1 ps at FF),
the clock targets in both modes at SS and FF (skew across the hierarchy 50.0 ps at SS), and
the idle cell power at 8.2% of sustained.

What failed or went unchecked
-----------------------------

The top's parasitics and port-buffer items are open as tool rows, with the port-join check
standing in. Flat hold at FF has 0.1 ps to spare on a MAC output, because the flat run counts
the top's port budgets from a register chosen among both levels. The top's DRC is the kit
deck's on 167 of the die's 833 windows, which the sign-off command samples; the other
windows were not run. The first whole top run on this layout read the testbench while it was
being changed, so its bench, coverage, power and mutant results were discarded, and the top
was run again.
