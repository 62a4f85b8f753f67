Point-fed grid, clean sign-off and release
==========================================

Fed at the specification's points, one every 40 µm each way on the M7 straps, the top's grid
dropped 5.02% (VDD) and 4.96% (VSS) at the SRAMs of the north strip, against the top's 2%
(Layers and power). This record gives the cause, the probes that chose the new grid, the
layouts that were routed with it, and the clean sign-off and release runs that followed.

Cause
-----

A feed point over the north strip carries the current of a 40 µm square there, about 9 mA,
because the strip holds the eight SRAMs (2 mW each) and most of the top's own cells. The
sign-off's current map of the old grid showed where it drops:

* Each crossing of a 0.288 µm M6 strap and a 0.288 µm M7 strap had four V6 cuts, and each
  crossing of a 0.12 µm M5 strap with an M6 strap two V5 cuts. The crossings next to a feed
  point carried 3 to 4 mA each.
* The M6 straps from the feed column to the SRAM beside it carried 1.4 mA over about 8 µm.
* Fed at every M7 strap along the same four rows, the old grid still dropped 2.15% on VSS
  (the VDD half of that probe stopped on a point that fell beside a strap): the drop lies in
  the straps and vias near the load, not only in the spreading from the point.

Probes
------

Each probe rebuilt the top's grid on the routed database of the clean run of ``e425260``
(the cells and signal wires unchanged), and ran the sign-off command's ``power`` and ``ir``
checks alone on it, fed at the 40 µm points of the new M7 straps. Widths are in µm, pitches
in µm of a strap pair. The M5 core grid stayed at 0.12 µm on a 4.32 µm pitch unless the
row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 28 9 9

   * - Probe
     - M6
     - M7
     - SRAM M5
     - Other change
     - VDD
     - VSS
   * - Old grid
     - 0.288 / 5.4
     - 0.288 / 9.984
     - 2.16
     -
     - 5.02%
     - 4.96%
   * - L2
     - 0.288 / 2.7
     - 0.288 / 4.992
     - 2.16
     -
     - 3.49%
     - 3.48%
   * - L1
     - 0.544 / 5.4
     - 0.544 / 4.992
     - 2.16
     -
     - 2.94%
     - 2.75%
   * - L3
     - 0.544 / 2.7
     - 0.544 / 4.992
     - 2.16
     -
     - 2.27%
     - 2.21%
   * - P4
     - 0.544 / 2.7
     - 0.544 / 4.992
     - 1.08
     - core M5 on 2.16
     - 2.06%
     - 1.99%
   * - P5
     - 0.544 / 2.7
     - 0.544 / 3.328
     - 2.16
     -
     - 2.13%
     - 2.07%
   * - H2
     - 0.544 / 2.7
     - 0.544 / 3.328
     - 1.08
     -
     - 2.11%
     - 2.05%
   * - C1
     - 0.544 / 2.7
     - 0.544 / 3.328
     - 1.08
     - core M5 on 2.16
     - 1.94%
     - 1.87%
   * - C4
     - 0.544 / 2.7
     - 0.544 / 3.328
     - 2.16
     - core M5 0.216 wide
     - 1.98%
     - 1.91%
   * - C2
     - 0.608 / 2.7
     - 0.608 / 4.992
     - 1.08
     - core M5 on 2.16
     - 1.87%
     - 1.83%
   * - C3
     - 0.608 / 2.7
     - 0.608 / 3.328
     - 1.08
     - core M5 on 2.16
     - 1.76%
     - 1.72%
   * - H7
     - 0.544 / 2.43
     - 0.544 / 2.496
     - 1.08
     -
     - 1.91%
     - 1.88%
   * - H6 (chosen)
     - 0.544 / 2.43
     - 0.544 / 2.048
     - 1.08
     -
     - 1.85%
     - 1.81%
   * - H9
     - 0.544 / 2.1384
     - 0.544 / 2.048
     - 2.16
     -
     - 1.76%
     - 1.61%
   * - H8
     - 0.544 / 2.1384
     - 0.544 / 1.664
     - 2.16
     -
     - 1.69%
     - 1.54%
   * - H1
     - 0.608 / 2.16
     - 0.608 / 2.496
     - 1.08
     -
     - 1.71%
     - 1.66%
   * - H3
     - 0.608 / 2.16
     - 0.608 / 2.496
     - 2.16
     -
     - 1.73%
     - 1.68%
   * - H5
     - 0.608 / 2.16
     - 0.608 / 1.664
     - 1.08
     -
     - 1.60%
     - 1.54%

Wide straps gave most of the gain: at 0.544 µm an M6 to M7 crossing has 49 cuts and an
M5 to M6 crossing 16. Denser M5 straps over the SRAMs gave 0.02%, and a denser M5 core grid
about 0.15%, which would have changed the port strip's M5 scheme, so it was left out. The
worst point moved to the cells beside the low SRAM of lane 3's buffer at the north edge
(``clkbuf_u_buffer3_u_sram_low_u_macro`` and the fill beside it).

Routed layouts
--------------

Three grids were taken through the whole top flow (floorplan to GDS, about two minutes):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid
     - Router
     - Setup, flow (ps)
     - Hold, flow (ps)
   * - H1: 0.608 µm straps, M6 on 2.16 µm
     - 79 violations left
     - n/a
     - n/a
   * - H8: 0.544 µm, M6 on 2.1384 µm, M7 on 1.664 µm
     - clean
     - +66.3
     - +14.8
   * - H6: 0.544 µm, M6 on 2.43 µm, M7 on 2.048 µm
     - clean
     - +105.3
     - +18.1

H1 left its violations at the lanes' north edge (M6 shorts and M5 spacing at y = 111.2 to
111.35 µm), where a VSS strap from 111.07 to 111.68 µm covered the lane pins and the vias
to the lanes' M5 supply pins. 0.608 µm is also missing from the layers' width table, which
ends at 0.544 µm. The chosen M6 pitch, 2.43 µm, is 1/44 of the lane height, so that with the
offset of 0.323 µm both lane edges lie in the middle of a 1.25 µm gap between strap pairs.
H8 bought 0.16% of drop for 39 ps of the top's setup margin and was not taken.

With H6 the M6 straps cover 45% of the layer and the M7 straps 53%; the top's global routing
had used 4.9% of M6 and 1.5% of M7 before the change. The full top sign-off of that layout,
fed at the 40 µm points, reads:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1113 s

with 1.85% (13.0 mV) on VDD and 1.80% (12.6 mV) on VSS. The worst drop in the port strip is
4.9 mV (VSS), in the north strip 13.0 mV (mean 5.4 mV), and at the SRAMs 5.2 to 10.5 mV.

Fed on every M7 strap at the same four rows, as a chip grid with M8 straps 40 µm apart would
feed it, the same grid read 0.84% (VDD) and 0.79% (VSS) in a probe, against 2.15% (VSS) for
the old grid.

What else the grid changed
--------------------------

* Clock insertion. The flat clock check put the top's clk_core flops and SRAM pins at
  319.9 to 345.9 ps at SS (305.7 to 332.9 before), 4.1 ps under the 350 ps cap, and the top's
  clk_ring flops at 399.9 to 414.9 ps (306.3 to 314.8 before, no cap). The clock nets route
  mostly on M6 and M7, where the straps now take about half of the tracks, and the top's
  clk_ring tree came out with 42 nets against 36. The cause was not traced further. The lane
  pins' spread rose from 0.6 to 2.5 ps at SS.
* DRC markers in unjudged rules. The via arrays of 32 nm cuts in 0.544 µm straps break the
  kit deck's rule that a via be as wide as the metal above it: 295,473 markers of
  ``V6.M7.AUX.2`` (12 before) and 52,504 of ``V5.M6.AUX.2`` (5,303 before) in the 167
  windows that the top's DRC samples. Stock blocks break both rules, so the sign-off does
  not judge them, and no judged rule has a marker. Bar vias as wide as the strap would meet
  the rule, but the sign-off's IR model counts each cut alike, so it would read seven cuts at
  an M6 to M7 crossing where the arrays give 49.
* Wire length rose 2.8% (126,534 to 130,138 µm), beyond the record's 2%, so the top's rows of
  runs/signoff.csv were written again from a whole top sign-off of ``44c0539`` in the working
  build. A first clean ``make -k signoff`` from a clone of ``44c0539``, started before that,
  passed every check and own script but the top's ``record``:

  .. code-block:: text

     fail wire_length_um: 1.3014e+05, recorded as 1.2653e+05 (within 2.53e+03)
     SIGNOFF FAIL fec_top (not signed off): 29 passed; failed: record
* Timing. The top's sign-off reads setup +111.6 ps and hold +12.1 ps (+101.0 and +18.3
  before); flat timing's worst hold rose from +1.0 to +3.4 ps.

Clean sign-off
--------------

One ``make -k signoff`` from a clean clone of ``5c8b2c7``, with an empty build folder, built
both levels from the RTL to GDS, ran the sign-off command on each and then every own check.
It exited 0 after 120 minutes 21 seconds, with the first clean run's layout checks and a CI
run beside it for the first half.

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   REPAIR CENSUS PASS
   SCAN FLUSH PASS
   GATING PASS
   VT MIX PASS
   FLAT TIMING PASS: 6 mode and corner runs, every slack at least 0 ps
   CLOCK CHECK PASS: 4 mode and corner runs within every limit
   POWER RATIO PASS: cells of the top and its lanes, idle is 8.34% of sustained (at most 15%)
   RESET-X PASS
   FLOORPLAN CHECK PASS

The figures, the timing views and the clock check equal those of the first clean run of
``44c0539`` to the last digit, and the top's equal those of the working build's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``e425260`` (old grid)
     - ``5c8b2c7``
   * - Top setup, hold (sign-off)
     - +101.0, +18.3 ps
     - +111.6, +12.1 ps
   * - Top cells, wire length
     - 14,187, 126,534 µm
     - 14,220, 130,138 µm
   * - Top IR drop, fed at the 40 µm points
     - 5.02% (probe)
     - 1.85% VDD, 1.80% VSS
   * - Flat timing, worst setup and hold
     - +36.5, +1.0 ps
     - +36.5, +3.4 ps
   * - clk_core insertion, top flops at SS
     - 305.7 to 332.9 ps
     - 319.9 to 345.9 ps
   * - Lane pins' spread at SS
     - 0.6 ps
     - 2.5 ps
   * - Idle against sustained cell power
     - 8.20%
     - 8.34%

The flat run's worst setup is in lane 1's Chien search (func SS,
``u_lane1/u_chien_forney/psi_word[11][2]`` to ``root[7]``), and its worst hold is
``scan_in[5]`` into ``u_lane0/u_fifo/read_data[33]`` in the shift mode at FF.

The trunk plan (runs/trunk_plan.rst) was generated from this run's clock check with
scripts/trunk_plan.py.

.. image:: pictures/fec_top_release.png

The picture (``scripts/layout_picture.py`` on the top's routed DEF of this run) shows the
placed cells by unit; the power grid is not drawn.

Second clean run, record and release
------------------------------------

The first release runs, started by hand on the databases of the clean run of ``5c8b2c7``
together with a record run of the lane, did not finish: the machine stopped, and its build
folders were lost with it. On the replaced machine, one ``make -k signoff`` from a clean
clone of ``8633804`` (the build inputs of ``5c8b2c7``; the commits between change the
Makefile's ``release`` and ``record`` targets and the records) exited 0 after 113 minutes
15 seconds, with the same lines as above. Every figure of both sign-off runs, the flat
timing table, the clock check and the trunk plan generated from it equal those of the clean
run of ``5c8b2c7`` to the last digit.

Beside the top's sign-off, ``signoff run signoff/fec_lane.toml --record -j 4`` on the same
lane renewed the lane's rows of runs/signoff.csv, which still held the figures of an earlier
lane layout (setup +54.4 ps, hold +16.1 ps, cell area 6,678.0 µm²), within the record's
bounds but not the signed-off layout's:

.. code-block:: text

   figures: ... cell_area_um2=6619.5 wire_length_um=2.1442e+05 power_mw=13.651 period_ns=0.888 setup_slack_ns=0.036951 hold_slack_ns=0.009013 ...
   SIGNOFF PASS fec_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Then ``make release`` ran the release bars of both levels side by side on the clone's
databases, with the renewed runs/signoff.csv, in 68 minutes 15 seconds, on an otherwise idle machine:

.. code-block:: text

   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the sign-off runs' and the renewed record. ``make handoff`` then built the
hand-off set of both levels in 39 seconds; its pin orders equal the committed tables in
``doc/``, and the trunk plan that scripts/trunk_plan.py wrote from this run's clock check
equals runs/trunk_plan.rst.

What was not run or checked
---------------------------

* The design review's R15 stays open: the top's port-strip path measures up to 221.4 ps at
  SS, about 35 ps past what the lane's 650 ps DSP-input maximum leaves; restating it needs a
  change of the lane's constraints and a new lane sign-off, which this work did not make.
* The grid probes ran on scratch copies of the routed database with scratch scripts that are
  not in the project; only the chosen grid (H6) is built by the flow.
* The top's DRC covers the 167 windows that the sign-off command samples, not the whole die.
* The cause of the top clk_ring tree's longer insertion with the new grid was not traced.
