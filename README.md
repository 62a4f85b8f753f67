# Shiprock-FEC

Shiprock-FEC is the receive-side forward error correction of one scale-up port: four
53.125 Gb/s PAM4 lanes, each decoded as RS(272,257) codewords with errors and erasures,
on ASAP7 at 1.125 GHz. Each lane partition (`fec_lane`, hardened once and placed four
times) undoes the line's 1/(1+D) precoding, marks erasures at the ends of the DSP's
flagged runs, crosses to the core clock through a Gray-pointer FIFO, and finds the error
pattern with modified syndromes, a folded errors-only key-equation solver, and Chien
search with Forney at eight symbols a cycle. The top (`fec_top`) buffers each lane's
codewords in two 128x64 register files, applies the corrections and drives four 80-bit
streams to the MAC, with a regionally gated clock trunk and a register ring.

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. Both levels are routed to GDS and have been through the whole sign-off.
The lane passes every check. The top's only open items are two tool rows, where the
sign-off command cannot see across the abutted south ports (below). The RTL is frozen at commit `58286fe`. The layout figures come from the flow of
commit `cf09980` and the runs that the last column names (records in
[runs/](runs/runs.rst)).

![fec_top routed: lanes along the south edge, SRAM pairs and their logic columns in the north strip](runs/pictures/fec_top_routed.png)

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane delivered rate | at least 53.0 Gb/s | 53.139 Gb/s (slowest lane) | bench, workload run |
| Latency, last word in to first word out | at most 94 core cycles | 74 cycles (worst codeword, P = 8) | bench, workload run |
| Key-equation processing elements | 8 to 24 | 8 | 01_first_synthesis |
| Lane cells | 54,000 planned | 41,948 synthesized, 48,893 placed and routed | lane sign-off, 08 |
| Top's own cells | 20,000 planned | 7,686 synthesized, 14,759 routed (8 SRAMs) | top sign-off, 08 |
| Block cells | about 118,000 planned | 210,331 routed (4 lanes and the top) | Vt mix check, routed netlists |
| clk_core setup and hold, lane | 0 at sign-off | setup +54.4 ps, hold +16.1 ps, both modes, SS/TT/FF | lane sign-off, 08 |
| clk_core setup and hold, top | 0 at sign-off | setup +94.2 ps, hold +14.6 ps, both modes, SS/TT/FF | top sign-off, 08 |
| Flat timing across the hierarchy | 0 | setup +52.2 ps (SS), hold +0.1 ps (FF), both modes, SS/TT/FF | flat timing, 08 |
| clk_core insertion, top flops and SRAM pins | at most 350 ps | 310.2 to 333.5 ps at SS | clock check, 08 |
| clk_core insertion, lane flops | at most 590 ps | 347.4 to 360.2 ps at SS | clock check, 08 |
| Lane clock pins matched | within 20 ps | 1.7 ps at SS, 1.3 ps at FF | clock check, 08 |
| clk_rx insertion | at most 590 ps | 115.5 to 122.8 ps at SS | clock check, 08 |
| Skew within a level | at most 80 ps | 23.4 ps (top clk_core), 10.9 ps (lane clk_core), 13.9 ps (top clk_ring) at SS | clock check, 08 |
| Skew across the hierarchy | at most 100 ps | 50.0 ps clk_core, 16.9 ps clk_ring at SS | clock check, 08 |
| Lane utilization | 54% | 54.0% at the floorplan, 60.2% routed | floorplan check, lane sign-off |
| Channels | at most 12 µm | 11.976 µm widest | floorplan check |
| Outline | 3:1 | 482.544 × 160.920 µm (2.999:1), 77,651 µm²; lanes 108.864 × 106.920 µm | floorplan script |
| Layers | lanes M1 to M5, top to M7 | as set and as routed | sign-off routing check |
| Gated clk_core flops | at least 90% | 99.8% of the block (16,792 of 16,826) | gating check, routed netlists |
| SLVT share | at most 25% of cells | 0% | Vt mix check, routed netlists |
| IR drop, 2 mW a SRAM | lane 1%, top 2% | lane 0.21%, top 0.69% | lane and top sign-off |
| Idle against full-load cell power | at most 15% | 8.2% (5.03 mW against 61.27 mW) | power ratio, 08 |
| Coverage | 90% of lines and branches | 99.8% lines, 97.9% branches, no exclusion | top sign-off |
| Mutants | 26 of 30, 14 of 20 | top 30 of 30 and 16 of 20; lane 28 of 30 and 18 of 20 | lane and top sign-off |
| Scan flush | every chain, routed netlists | 35 chains of both levels flushed | scan flush, routed netlists |
| Reset from an unknown state | no unknown control output | passes | reset check, RTL |

What is closed: the reference model, the RTL of every unit, the top-level testbench, the
constraints of both levels in both modes, both levels routed to GDS with the lane's
hand-off views, the clk_core trunk with its taps matched within 2 ps, the lane's whole
sign-off, every timing, layout and logic check of the top's sign-off but the two tool rows
below, and the project's own checks on the routed layouts.

What is open:

- `fec_top:parasitics` and `fec_top:electrical:port_buffers` in `signoff/pending`, both
  tool rows. The 492 south ports join their lane pins by abutment, as the plan places them
  under the lanes, so the top has no wire and no buffer on these nets. The sign-off
  command counts them as unrouted and unbuffered, although its routing check traces them
  joined and the lane buffers each pin. `make port-joins` stands in: each port reaches one
  lane pin and nothing else, overlaps it on M5, and meets one buffer inside the lane.
- The top's whole run therefore reads SIGNOFF OPEN: 27 checks pass, parasitics and
  electrical are open on those rows alone. The lane's whole run reads SIGNOFF PASS.

Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and
[doc/verification.rst](doc/verification.rst). Counted with the fixed 2 mW of each SRAM,
which the specification sets for the IR drop and which no activity moves, the whole block's
idle power would be 17.4% of its sustained power; the judged figure is the cells' (8.2%).
The flat hold slack at FF is 0.1 ps on a MAC output, because flat timing counts the top's
port budgets from a register chosen among both levels.

## RTL freeze

The RTL is frozen at commit `58286fe`. Nothing under `rtl/` has changed since, and the
scan insertion, the clock trees, routing and sign-off of both levels called for no RTL
change. The die outline that the lane's 54% utilization and the 3:1 rule give is
482.544 × 160.920 µm, 77,651 µm², derived in the specification (Floorplan).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, testbench,
coverage and mutant checks, the lane's flow through global placement with its constraint,
macro and supply checks, the equivalence of that netlist with the RTL, the sign-off
command's early checks on both levels, the floorplan and scan check, and the project's
own checks on the placed netlists (reset from an unknown state, scan flush, gated-flop
share, Vt mix). It takes about 30 minutes, most of it the mutants.

The whole sign-off is `make -k signoff`. It builds both levels to GDS, runs the sign-off
command on each (`build/signoff/fec_lane_full` and `build/signoff/fec_top_full`, about one
and two hours on 8 and 4 cores), then `make layout-checks`: the scan flush on the routed
netlists, the port-join check, the gated share and Vt mix, flat timing, the clock targets
and the idle-power ratio. A run that is OPEN or FAIL stops make, hence `-k`.

Other targets: `make place-lane` and `make place-top` (the top with an abstract of the
placed lane); the lane's back end, `make cts-lane`, `grt-lane`, `route-lane`,
`final-lane` (GDS) and `views-lane` (LEF and Liberty at three corners, one session a
corner); the top's `make trunk-top`, `cts-top`, `grt-top`, `route-top`, `final-top` (GDS
with the lanes merged) and `trunk-plan`, which read the lane's views; `make equiv-lane`,
`make own-checks` and each of the layout checks by name. Each stage is redone only when
the content of its inputs changes. `build/` may be a link to a cache folder.

The solver's size is a design define: `+define+SOLVER_PE_COUNT=12` (8 to 24) builds
another variant; the default is 8.

## Tools

The sign-off command `signoff` is the project's sign-off, configured in `signoff/`; the
limits in `signoff/*.limits.toml` are locked. The flow uses OpenROAD-flow-scripts on the
ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD and KLayout's Python module
(`$PYTHON_EXE`). Synthesis, place and route, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst), which also gives their versions.
