Port strip under the lanes
==========================

The lanes stood flush with the south edge, so each of the 492 south ports (the DSP inputs,
the resets and ``clk_rxN``) joined its lane pin by abutment, with no top wire and no top
cell. The top's sign-off then stood open on four rows, ``fec_top:parasitics`` at SS, TT and
FF and ``fec_top:electrical:port_buffers``, because a loaded net without a wire has no
parasitics and a port without a top buffer breaks the port-buffer rule. These are ordinary
rules for a block that goes to chip integration, so the design was changed and the rows
were taken out.

Change
------

The lanes now stand 4.32 µm above the south edge, on a port strip taken from the north
strip, so the die keeps its 482.544 × 160.920 µm. Under each lane, the placer's port buffer
of every DSP input and reset is fixed in the strip's bottom row below its lane pin, in the
lane's pin order, and each ``clk_rxN`` gets a ``BUFx6f`` of its own in the next row. The top's
M5 straps stay out of the strip under the lanes, where every M5 track may carry a port's wire.
The grid's M5 straps keep off a 0.4 µm column at each south pin, where the port's wire runs,
and off the clear band under the lane; the straps between the columns feed the strip's rails.

.. image:: pictures/fec_top_port_strip.png
   :width: 700
   :alt: Port strip under lane 1: port buffers in the bottom row, the top's hold cells above them, the lane above

The picture (``scripts/layout_picture.py --window 120 0 180 14`` on the top's routed DEF)
shows the west half of lane 1's strip: port buffers in magenta, hold cells in yellow.

The shift mode's DSP-input hold, counted from the lane's ``clk_rx`` pin, is now padded by the
top's hold repair on the net between each port buffer and its lane pin, about 242 cells a
lane. The lane pads its DSP inputs only to its own budget, counted from its rx flops' mean
arrival, which took 444 hold cells out of each lane (5,008 to 4,564). The specification's
Port budgets section gives the reason.

Attempts that failed
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What the run showed
     - Fix
   * - Strip of 3.78 µm (six rows above the 2.16 µm that the tap step keeps clear of a macro)
     - Global routing stopped: ``[ERROR DRT-0073] ... 148 pins of blocks lie on no track of
       their layer``, the lanes' ring, scan and ``clk_ring`` pins on M4 at their west and
       east edges
     - The lanes must stand on the 0.048 µm M4 pitch and the rows on row pairs (0.54 µm), so
       the strip is a multiple of 2.16 µm: 4.32 µm, eight rows
   * - M5 keep-out over the strip made before the pins were placed
     - The pin placer moved every DSP port out of the keep-out, into the channels, and the
       floorplan check failed with 492 faults (``pin rx3_rel[3] is not over lane 3``)
     - The keep-out is made after the south pins
   * - Port buffers moved under their pins and left to detailed placement
     - Detailed placement spread them over the lower six rows, up to 0.5 µm off their pins, so
       two neighbours could change places
     - Each buffer is put on the first free sites under its pin and fixed there
   * - Strip with the router's noise cures on
     - Repair after global routing added 1,837 buffers and resized 915 drivers on the 1,889
       nets into and over the lanes (``RSZ-9972``), which no limit asks for
     - The cures are turned off in the tools' settings; that repair then found no fault
   * - M5 kept off the whole strip under the lanes, rails fed from the channels
     - The top's IR check: ``drop/VDD: 1.9339 % (at most 2), 13.5 mV at clk_rx2_buffer
       (301.536, 0.27)``, the rails' midpoint 54 µm from the nearest strap
     - Straps between the pin columns: 0.78%, the worst point inside lane 0's region

Before and after
----------------

Before is the top of commit ``1a243bd`` (the whole sign-off run of the record before this
one); after is the clean sign-off run of commit ``e425260`` and the flat scripts on it
(see the closure record).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Top cells, placed and routed (sign-off)
     - 14,759
     - 14,187
   * - Cells that the top's flow added after synthesis
     - 6,484 (1,837 noise cures)
     - 5,941 (492 port and clock buffers, 968 DSP-input hold cells)
   * - Lane cells, placed and routed (sign-off)
     - 48,893
     - 48,447
   * - ``clk_rxN`` insertion at the lane flops, SS
     - 115.5 to 122.8 ps
     - 130.6 to 137.0 ps
   * - ``clk_rxN`` insertion at the lane flops, FF
     - 67.8 to 74.5 ps
     - 76.7 to 83.7 ps
   * - DSP-input setup at the lane pins, func SS / FF
     - +343.8 / +628.3 ps
     - +519.6 / +718.9 ps
   * - DSP-input hold at the lane pins, func SS / FF
     - +251.2 / +133.9 ps
     - +215.4 / +119.3 ps
   * - DSP-input setup at the lane pins, shift SS / FF
     - +4,438.8 / +4,723.3 ps
     - +4,614.6 / +4,813.9 ps
   * - DSP-input hold at the lane pins, shift SS / FF
     - +151.2 / +33.9 ps
     - +115.4 / +19.3 ps
   * - Top setup and hold, worst of both modes and three corners
     - +94.2 / +14.6 ps
     - +101.0 / +18.3 ps
   * - Top IR drop, fed over every M7 strap
     - 0.69%
     - 0.78%
   * - Flat timing, setup and hold
     - +52.2 (func SS) / +0.1 ps (FF)
     - +36.5 (func SS) / +1.0 ps (shift FF)
   * - Sign-off items open at the top
     - 4 (tool rows)
     - 0

The DSP-input figures are the worst of the 488 lane pins in the top's timing at each mode and
corner (``sta.tsv`` of the sign-off run). The hold margin of the shift mode at FF is the
top's 20 ps repair margin.

The flat worst paths after the change are ``u_lane0/u_chien_forney/psi_word[11][2]`` to
``root[7]`` for setup (func SS) and ``scan_in[5]`` to ``u_lane0/u_fifo/read_data[33]/SI`` for
hold (shift FF). At FF, the lanes' clk_core flops sit 30 to 40 ps after the top's, and the flat
run first counted the top's port budgets from the mean over both levels: ten MAC outputs then
missed hold by up to 1.5 ps (``mac0_erase_count[1]``). The top's own sign-off counts them from
the top's registers, where the lanes are blocks, and the flat run now does the same (see the
verification plan, Flat timing and clock targets). The MAC's clock must be balanced to the
top's output registers.
