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

![fec_top routed: the four lanes on the port strip along the south edge, SRAM pairs and their logic columns in the north strip](runs/pictures/fec_top_release.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the verification plan is in
[doc/verification.rst](doc/verification.rst), the integration notes for the chip team are in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Signed off, release 1.0 (see [Release 1.0](#release-10)). One `make -k signoff` from a clean
clone of commit `5c8b2c7`, with an empty build folder, gave SIGNOFF PASS at `fec_lane`
(27 checks) and at `fec_top` (30 checks), and every own script passed: the repair census,
the scan flush of all 35 chains on the routed netlists, the gated share, the Vt mix, flat
timing in both modes at SS, TT and FF, the clock targets in both modes at SS and FF, the
idle-power ratio, the reset check and the floorplan and channel check. A second clean run,
from a clone of commit `8633804` on a replaced machine (the same build inputs), passed the
same way with every figure equal to the last digit, and `signoff run --release` then passed
on both levels from its databases. `signoff/pending` holds no row. The figures below come
from the clean run of `5c8b2c7` and equal those of `8633804` (records in
[runs/11_grid_release.rst](runs/11_grid_release.rst) and [runs/](runs/runs.rst)) unless the
last column names another.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane delivered rate | at least 53.0 Gb/s | 53.139 Gb/s (slowest lane) | top sign-off, workload run |
| Latency, last word in to first word out | at most 94 core cycles | 74 cycles (worst codeword, P = 8) | top sign-off, workload run |
| Key-equation processing elements | 8 to 24 | 8 | 01_first_synthesis |
| Lane cells | first estimate 27,000; corrected plan 42,000; ceiling 54,000 | 41,948 synthesized, 48,447 routed | lane sign-off |
| Top's own cells | first estimate 10,000; plan 10,000; ceiling 20,000 | 7,686 synthesized, 14,220 routed (8 SRAMs apart) | top sign-off |
| Block cells | first estimate about 118,000; corrected plan about 178,000 | 208,008 routed (4 lanes and the top) | Vt mix check, routed netlists |
| clk_core setup and hold, lane | 0 at sign-off | setup +37.0 ps, hold +9.0 ps, both modes, SS/TT/FF | lane sign-off |
| clk_core setup and hold, top | 0 at sign-off | setup +111.6 ps, hold +12.1 ps, both modes, SS/TT/FF | top sign-off |
| Flat timing across the hierarchy | 0 | setup +36.5 ps (func SS), hold +3.4 ps (shift FF), both modes, SS/TT/FF | flat timing |
| clk_core insertion, top flops and SRAM pins | at most 350 ps | 319.9 to 345.9 ps at SS | clock check |
| clk_core insertion, lane flops | at most 590 ps | 352.2 to 365.5 ps at SS | clock check |
| Lane clock pins matched | within 20 ps | 2.5 ps at SS, 2.1 ps at FF | clock check |
| clk_rx insertion | at most 590 ps | 130.8 to 137.2 ps at SS | clock check |
| Skew within a level | at most 80 ps | 26.0 ps (top clk_core), 10.8 ps (lane clk_core), 15.1 ps (top clk_ring) at SS | clock check |
| Skew across the hierarchy | at most 100 ps | 45.6 ps clk_core, 15.3 ps clk_ring at SS | clock check |
| Lane utilization | 54% | 54.0% at the floorplan, 59.2% routed | floorplan check, lane sign-off |
| Channels | at most 12 µm | 11.976 µm widest; port strip 4.32 µm | floorplan check |
| Outline | 3:1 | 482.544 × 160.920 µm (2.999:1), 77,651 µm², the locked goal | top sign-off (goals) |
| Layers | lanes M1 to M5, top to M7 | as set and as routed | sign-off routing check |
| Gated clk_core flops | at least 90% of the block | 99.8% (16,792 of 16,826), judged; the lane's stage gates alone 87.0% (3,242 of 3,726) | gating check, routed netlists |
| SLVT share | at most 25% of cells | 0% | Vt mix check, routed netlists |
| IR drop, 2 mW a SRAM | lane 1%, top 2% | lane 0.22%; top 1.85% (VDD) and 1.80% (VSS), fed at the 40 µm points | lane and top sign-off |
| Idle against full-load cell power | at most 15% | 8.34% (5.066 mW against 60.717 mW) | power ratio |
| Coverage | 90% of lines and branches | 99.8% lines, 97.9% branches, no exclusion | top sign-off |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30 and 16 of 20; lane 28 of 30 and 18 of 20 | lane and top sign-off |
| Scan flush | every chain, routed netlists | 35 chains of both levels flushed | scan flush, routed netlists |
| Reset from an unknown state | no unknown control output | passes | reset check, RTL (CI) |

The gated share is judged over the block, where a flop counts as gated when any gate on its
clock path can stop it, so the lane gate at each tap counts for every flop of its lane. The
low-power state stops a lane's whole clk_core at that gate, which is what the idle-power limit
rests on; the stage gates alone, which close between codewords while a lane runs, cover 87.0%
of a lane's clk_core flops.

Every target above is met in the clean run. What is closed: the reference model, the RTL of
every unit, the top-level testbench, the constraints of both levels in both modes, both
levels routed to GDS with the lanes on a port strip where every south port has a top buffer
and a wire, the top's grid fed at the specification's 40 µm points, the whole sign-off of
both levels and their release runs, every own check on the routed layouts, and the hand-off
set (views, pin orders, trunk plan and [integration notes](doc/integration.rst)).

Still open, outside the sign-off:

- The design review's R15: the top's port-strip path with its hold cells measures up to
  221.4 ps at SS, about 35 ps past the 50 ps plus clk_rx insertion that the lane's 650 ps
  DSP-input maximum allows. The timed paths are met (the top's sign-off times them against
  the lane's view, with over 500 ps of setup at the lane pins), but restating the lane's
  maximum changes its constraints and needs a new lane sign-off.

Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and
[doc/verification.rst](doc/verification.rst). The top's clk_core insertion at SS is 345.9 ps,
4.1 ps under its 350 ps cap; it rose by 13 ps with the strengthened grid. The flat hold
margin in the shift mode at FF is 3.4 ps, from `scan_in[5]` into lane 0's FIFO. The grid's
via arrays of 32 nm cuts in 0.544 µm straps give about 295,000 markers of `V6.M7.AUX.2` and
52,000 of `V5.M6.AUX.2` in the windows that the top's DRC samples (12 and 5,300 before);
these are rule classes that stock blocks also break, which the sign-off does not judge.
Counted with the fixed 2 mW of each SRAM, which the specification sets for the IR drop and
which no activity moves, the whole block's idle power would be 17.5% of its sustained power;
the judged figure is the cells' (8.34%).

## RTL freeze

The RTL is frozen at commit `58286fe`. Nothing under `rtl/` has changed since, and the
scan insertion, the port strip, the clock trees, routing and sign-off of both levels
called for no RTL change. The die outline that the lane's 54% utilization and the 3:1 rule
give is 482.544 × 160.920 µm, 77,651 µm², derived in the specification (Floorplan); the
top's locked limits hold it as a goal.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, testbench,
coverage and mutant checks (three runs side by side), the lane's flow through global
placement with its constraint, macro and supply checks, the equivalence of that netlist
with the RTL, the sign-off command's early checks on both levels, the floorplan and scan
check, and the project's own checks on the placed netlists (reset from an unknown state,
scan flush, gated-flop share, Vt mix). From a clean clone with an empty HOME on this
machine's 15 cores, idle otherwise, it took 16 minutes 14 seconds at commit `5e52ad5`, with
the testbench and mutant run on 10 cores and coverage on 2 beside the layout's steps (20
minutes 2 seconds at `3e6c923`, with that run on 6 cores; records in
[runs/10_closure.rst](runs/10_closure.rst)). The mutants are its longest part.

The whole sign-off is `make -k signoff`. It builds both levels to GDS, runs the sign-off
command on each (`build/signoff/fec_lane_full` on 8 cores, then
`build/signoff/fec_top_full` on 10), then `make layout-checks`: the repair census, the
scan flush on the routed netlists, the gated share and Vt mix, flat timing, the clock
targets and the idle-power ratio, and last the reset and floorplan checks. A run that is
OPEN or FAIL stops make, hence `-k`. From a clean clone it took 120 minutes at `5c8b2c7`
and 113 minutes at `8633804`, each beside other runs (runs/11_grid_release.rst). After it,
`make release` runs the sign-off command's release bars on both levels side by side
(`build/signoff/*_release`, 68 minutes at `8633804`), which compare their figures
with `runs/signoff.csv`; `make record` writes that file again from runs of their own.

Other targets: `make place-lane` and `make place-top` (the top with an abstract of the
placed lane); the lane's back end, `make cts-lane`, `grt-lane`, `route-lane`,
`final-lane` (GDS) and `views-lane` (LEF and Liberty at three corners, one session a
corner); the top's `make trunk-top`, `cts-top`, `grt-top`, `route-top`, `final-top` (GDS
with the lanes merged) and `views-top`, which read the lane's views; `make trunk-plan`
(runs/trunk_plan.rst, from the flat clock check of both levels' sign-off runs);
`make pin-order` (the pin tables in `doc/`), `make handoff` (the hand-off set under
`build/handoff`), `make equiv-lane`, `make own-checks` and each of the layout checks by
name. Each stage is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder.

The solver's size is a design define: `+define+SOLVER_PE_COUNT=12` (8 to 24) builds
another variant; the default is 8.

## Release 1.0

Release 1.0 is the commit that first carries this section, named at its end. Its design,
constraints and flow are those of commit `5c8b2c7`, signed off from a clean clone. The
commits since change the Makefile's `release` and `record` targets, which run only the
sign-off command, and add records and documents: this README, the run records, the trunk
plan generated from the clean run, and the lane's figures in `runs/signoff.csv`, renewed by
a record run. The release bars ran on a clean clone of `8633804` after its own clean
`make -k signoff`, with `runs/signoff.csv` as renewed, which is the release commit's tree
apart from documents and run records:

    SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the table's. `make handoff` then built the hand-off set in 39 seconds.

It contains:

- `fec_lane` and `fec_top` routed to GDS, the top with its four lanes merged, signed off at
  SS, TT and FF in the `func` and `shift` modes;
- the hand-off set of both levels: GDS, LEF, Liberty at SS, TT and FF (one session a
  corner), the final netlists, SPEF at each extraction corner, the SDC of each mode, the pin
  orders and the clk_core trunk plan;
- the specification, the interface and integration notes, the verification plan, the design
  review, and the run records.

To rebuild it from a clean checkout of the release commit, with the tools in
[tools/README.rst](tools/README.rst) and the sign-off command installed:

    make -k signoff      # both levels to GDS, their sign-off and the own checks
    make release         # the release bars on both levels
    make trunk-plan      # the trunk plan from the clock check
    make handoff         # the hand-off set, under build/handoff

The views are generated, never committed.

Release 1.0 is commit `3e6c923`, tagged `v1.0`. The commits after it give CI's testbench and
mutant run more cores and update this README; none changes the design, constraints or flow.

## Tools

The sign-off command `signoff` is the project's sign-off, configured in `signoff/`; the
limits in `signoff/*.limits.toml` are locked. The flow uses OpenROAD-flow-scripts on the
ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD and KLayout's Python module
(`$PYTHON_EXE`). Synthesis, place and route, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst), which also gives their versions and the
router settings that the flow reads from there.
