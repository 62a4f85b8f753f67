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

![fec_top routed, release 1.1 record layout: the four lanes on the port strip along the south edge, SRAM pairs and their logic columns in the north strip](runs/pictures/fec_top_release_1_1.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the verification plan is in
[doc/verification.rst](doc/verification.rst), the integration notes for the chip team are in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The register ring's paths between the two edges of `clk_ring` are now timed at the shortest
phase that the integration notes allow, which is 3 ns (a duty cycle from 30% to 70% at
100 MHz), in every sign-off configuration, flat timing and both hand-off sets
(`constraints/ring_duty.sdc`, [runs/14_ring_phase.rst](runs/14_ring_phase.rst)). The rule
was 2.5 ns, at which the top node's read of an OVERFLOW count missed by 391 ps at SS. The
synthesis and layout flow do not read that file, so release 1.2's layouts stand unchanged.
One `make -k signoff` of `6806ede`, on a build folder emptied that session, exited 0 after
217 minutes 45 seconds: SIGNOFF PASS `fec_lane` (27), `fec_top` (30), `fec_lane_eco` (30)
and `fec_top_eco` (32), every own check of the base and the ECO passed, the new
`make ring-phase` and `ring-phase-eco` among them, and every figure of `runs/signoff.csv`
stands. The tightest ring path keeps +109.0 ps at SS (ECO +108.9), the lane's +653.9 ps.
The release bars and the hand-off sets were not run again after this change.

Release 1.2 is signed off and declared, tagged `v1.2` ([Release 1.2](#release-12)). Its base carries spare cells at both levels, and its one
change of function, counters that clear on read (CONTROL bit `clear_on_read` at both ring
nodes), is made on those spares in the metal layers alone, with the RTL, testbench and their
patches in `eco/` ([Release 1.2](#release-12)). On a replaced machine, one `make -k signoff` of
`9423b74` with an empty build folder, beside the locked copies, exited 0 after 112 minutes 7
seconds: SIGNOFF PASS `fec_lane` (27 checks), `fec_top` (30), `fec_lane_eco` (30) and
`fec_top_eco` (32), every own check of the base and of the ECO passed, and every figure of the
four reports equals `runs/signoff.csv`, so no `make record` was needed. `make eco-paths`, which
that target did not yet run, passed on the same build. `make release` then passed the release bars of all four configurations (base 26 minutes 13 seconds, ECO 32 minutes 22 seconds, each pair side by side). `make handoff`
and `make handoff-eco` built both hand-off sets, with the pin orders of both levels unchanged
by the ECO ([runs/13_spares_and_eco.rst](runs/13_spares_and_eco.rst)). On another replaced
machine, one `make -k signoff` of `1caed5a` (tag `v1.2`) from an empty build folder passed
again at all four configurations, with every own check passing and every figure of
`runs/signoff.csv` unchanged, in 3 hours 35 minutes there; the release bars were not run again
on that build.

Release 1.1 (commit `a646830`, tag `v1.1`) is signed off; see [Release 1.1](#release-11).
Release 1.0 (commit `3e6c923`, tag `v1.0`) stays signed off and buildable; see
[Release 1.0](#release-10). Release 1.1 keeps release 1.0's specification, targets and locked
limits, and takes out the hold repair that the design itself caused: the register ring is
built in two phases, so that its paths meet `clk_ring`'s 300 ps of hold uncertainty by
construction, the timing views of both levels hold the DSP inputs' checks to `scan_en` at 0,
so that the port strip is no longer padded for the scan mode, and each buffer's overflow
counter keeps to its buffer column ([runs/12_two_phase_ring.rst](runs/12_two_phase_ring.rst)).
The design review's R15 closes with it.

One `make -k signoff` from a clean clone of `a646830`, with an empty build folder, exited 0
after 114 minutes 12 seconds: SIGNOFF PASS for `fec_lane` (26 checks) and `fec_top` (29),
and every own script passed (the repair census, the scan flush of all 35 chains on the
routed netlists, the gated share, the Vt mix, flat timing in both modes at SS, TT and FF, the
clock targets in both modes at SS and FF, the idle-power ratio, the reset check and the
floorplan and channel check). Every figure of both sign-off runs, the census, flat timing,
the clock check, the pin orders and the trunk plan equal those of the record runs
(`fec_lane` at `5406314`, `fec_top` at `df89437`) to the last digit, so `runs/signoff.csv`
stands. `make release` then passed the release bars at both levels, side by side, in 53
minutes 46 seconds, and `make handoff` built the hand-off set in 22 seconds. The clone's
folder gave the sign-off command no locked copies to compare, so the two sign-off runs read
`lock` as not applicable; the lock check on the same clone passed at both levels, and the
release runs ran and passed it. `signoff/pending` holds no row, and nothing is open.

The release 1.1 figures below are its clean run's, and release 1.0's come from its clean runs. The release 1.2 figures come from the clean sign-off runs of `9423b74`, base and ECO (runs/13_spares_and_eco.rst), which equal the working tree's earlier runs; where the ECO's differ from the base's, both are given.

| Target (the specification's) | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|---|
| Lane delivered rate | at least 53.0 Gb/s | 53.139 Gb/s (slowest lane) | 53.139 Gb/s | 53.139 Gb/s, base and ECO | top sign-off, workload run |
| Latency, last word in to first word out | at most 94 core cycles | 74 cycles (worst codeword, P = 8) | 74 cycles | 74 cycles, base and ECO | top sign-off, workload run |
| Key-equation processing elements | 8 to 24 | 8 | 8 | 8 | 01_first_synthesis |
| Lane cells | first estimate 27,000; corrected plan 42,000; ceiling 54,000 | 41,948 synthesized, 48,447 routed | 42,102 synthesized, 46,292 routed | 42,102 synthesized (ECO's RTL 42,090), 47,169 routed with 902 spares | lane sign-off, Vt mix check |
| Top's own cells | first estimate 10,000; plan 10,000; ceiling 20,000 | 7,686 synthesized, 14,220 routed (8 SRAMs apart) | 7,454 synthesized, 10,545 routed | 7,454 synthesized (ECO's RTL 7,362), 10,816 routed with 294 spares | top sign-off, Vt mix check |
| Block cells | first estimate about 118,000; corrected plan about 178,000 | 208,008 routed (4 lanes and the top) | 195,713 routed | 199,492 routed, 3,902 of them spares | Vt mix check, routed netlists |
| clk_core setup and hold, lane | 0 at sign-off | setup +37.0 ps, hold +9.0 ps, both modes, SS/TT/FF | setup +37.7 ps, hold +10.8 ps | setup +55.1 ps, hold +3.1 ps, base and ECO | lane sign-off |
| clk_core setup and hold, top | 0 at sign-off | setup +111.6 ps, hold +12.1 ps, both modes, SS/TT/FF | setup +50.0 ps, hold +17.4 ps | setup +39.4 ps, hold +17.6 ps, base and ECO | top sign-off |
| Flat timing across the hierarchy | 0 | setup +36.5 ps (func SS), hold +3.4 ps (shift FF), both modes, SS/TT/FF | setup +36.8 ps (func SS), hold +1.3 ps (shift FF) | setup +38.9 ps (func SS), hold +16.0 ps (shift FF); ECO +38.9, +15.8 | flat timing |
| clk_core insertion, top flops and SRAM pins | at most 350 ps | 319.9 to 345.9 ps at SS | 318.4 to 349.1 ps at SS | 299.9 to 342.5 ps at SS; ECO 299.8 to 342.4 | clock check |
| clk_core insertion, lane flops | at most 590 ps | 352.2 to 365.5 ps at SS | 338.4 to 350.3 ps at SS | 334.5 to 353.6 ps at SS | clock check |
| Lane clock pins matched | within 20 ps | 2.5 ps at SS, 2.1 ps at FF | 0.5 ps at SS and FF | 3.1 ps at SS, 2.3 ps at FF; ECO 2.5 and 1.9 | clock check |
| clk_rx insertion | at most 590 ps | 130.8 to 137.2 ps at SS | 132.9 to 141.9 ps at SS | 134.0 to 142.7 ps at SS | clock check |
| Skew within a level | at most 80 ps | 26.0 ps (top clk_core), 10.8 ps (lane clk_core), 15.1 ps (top clk_ring) at SS | 30.6 ps, 11.4 ps and 19.5 ps, the same groups, at SS | 42.6 ps, 16.0 ps and 20.2 ps, the same groups, at SS | clock check |
| Skew across the hierarchy | at most 100 ps | 45.6 ps clk_core, 15.3 ps clk_ring at SS | 31.8 ps clk_core, 23.6 ps clk_ring at SS | 53.8 ps clk_core, 33.4 ps clk_ring at SS; ECO 33.0 clk_ring | clock check |
| Lane utilization | 54% | 54.0% at the floorplan, 59.2% routed | 54.6% at the floorplan, 58.1% routed | 54.6% at the floorplan, 59.0% routed (58.1% without spares) | floorplan check, lane sign-off |
| Channels | at most 12 µm | 11.976 µm widest; port strip 4.32 µm | the same | the same | floorplan check |
| Outline | 3:1 | 482.544 × 160.920 µm (2.999:1), 77,651 µm², the locked goal | the same | the same | top sign-off (goals) |
| Layers | lanes M1 to M5, top to M7 | as set and as routed | the same | the same; the ECO draws only on M1 to M5 (lane) and M1 to M7 (top) | sign-off routing check |
| Gated clk_core flops | at least 90% of the block | 99.8% (16,792 of 16,826), judged; the lane's stage gates alone 87.0% (3,242 of 3,726) | the same | the same, spare flops apart | gating check, routed netlists |
| SLVT share | at most 25% of cells | 0% | 0% | 0%, spares apart and with them | Vt mix check, routed netlists |
| IR drop, 2 mW a SRAM | lane 1%, top 2% | lane 0.22%; top 1.85% (VDD) and 1.80% (VSS), fed at the 40 µm points | lane 0.19% (VDD) and 0.26% (VSS); top 1.52% (VDD) and 1.54% (VSS) | lane 0.20% (VDD) and 0.25% (VSS); top 1.53% (VDD) and 1.59% (VSS) | lane and top sign-off |
| Idle against full-load cell power | at most 15% | 8.34% (5.066 mW against 60.717 mW) | 8.44% (5.085 mW against 60.245 mW) | 8.42% (5.115 mW against 60.719 mW), base; ECO 8.43% | power ratio |
| Coverage | 90% of lines and branches | 99.8% lines, 97.9% branches, no exclusion | 99.8% lines (1,060 of 1,062), 97.9% branches (323 of 330) | base as release 1.1; ECO lane 99.6% lines, 97.2% branches; ECO top 100% lines, 98.2% branches | top sign-off, CI |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30 and 16 of 20; lane 28 of 30 and 18 of 20 | top 29 of 30 and 16 of 20; lane 26 of 30 and 18 of 20 | base as release 1.1; ECO lane 26 of 30 and 18 of 20; ECO top 29 of 30 and 16 of 20 | lane and top sign-off, CI |
| Scan flush | every chain, routed netlists | 35 chains of both levels flushed | 35 chains flushed | 35 chains, base and ECO (each ring chain one flop longer after the ECO) | scan flush, routed netlists |
| Ring paths between the clock's edges, each phase at least 3 ns | 0 at sign-off | not timed | not timed | +109.0 ps top, +653.9 ps lane, at SS; ECO +108.9, +651.8 | sign-off at 6806ede, ring phase check |
| Reset from an unknown state | no unknown control output | passes | passes | passes, base and ECO RTL | reset check, RTL (CI) |

Release 1.0's figures come from its clean runs of `5c8b2c7` and `8633804` (records in
[runs/11_grid_release.rst](runs/11_grid_release.rst)). The gated share is judged over the
block, where a flop counts as gated when any gate on its clock path can stop it, so the lane
gate at each tap counts for every flop of its lane. The low-power state stops a lane's whole
clk_core at that gate, which is what the idle-power limit rests on; the stage gates alone,
which close between codewords while a lane runs, cover 87.0% of a lane's clk_core flops.

What is closed: the reference model, the RTL of every unit, the top-level testbench, the
constraints of both levels in both modes, both levels routed to GDS with the lanes on a port
strip where every south port has a top buffer and a wire, the top's grid fed at the
specification's 40 µm points, and the whole sign-off, release runs and hand-off set of
release 1.0, release 1.1 and release 1.2 (base with spares and the clear-on-read ECO). `signoff/pending` holds no row.

Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and
[doc/verification.rst](doc/verification.rst). In release 1.1 the flat hold margin is 1.3 ps in the shift mode at FF, from the top node's `ring_out_data[0]` to `scan_out[32]` (3.4 ps in release 1.0), and the top's clk_core insertion at SS is 349.1 ps, 0.9 ps under its 350 ps cap; release 1.2's base gives +16.0 ps and 342.5 ps. The top's setup slack fell from +111.6 to +50.0 ps with the counters kept in their columns, and to +39.4 ps with the spares. Release 1.2's lane holds by only +3.1 ps (`scan_in[0]` to a FIFO entry's scan input, shift mode at FF), and a clear-on-read frame cut short after its command byte loses the count that it took, as the interface states. The lane's netlist fills the frozen outline to 54.6% at the floorplan, against 54.0% in release 1.0, within the floorplan check's one point: the ring's falling-edge copies add about 34 µm² of flops, although the routed cell area falls. The grid's via arrays of 32 nm cuts in
0.544 µm straps give markers of `V6.M7.AUX.2` and `V5.M6.AUX.2` in the windows that the top's
DRC samples; these are rule classes that stock blocks also break, which the sign-off does not
judge. Counted with the fixed 2 mW of each SRAM, which the specification sets for the IR drop
and which no activity moves, the whole block's idle power would be 17.6% (17.5% in release 1.0) of its sustained
power; the judged figure is the cells'.

## RTL freeze

The RTL was frozen at commit `58286fe` for release 1.0. For release 1.1 the freeze was
lifted only for the register ring, whose hold repair the census showed the design to cause:
commits `4eeb4f5` and `f75097a` change the ring nodes, the event counter's `clk_ring` side,
the ring's reset synchronizers and two new wrappers, and each names the census line that it
answers. The die outline, 482.544 × 160.920 µm, 77,651 µm², derived in the specification
(Floorplan) and held as a goal by the top's locked limits, stays frozen: the lane now takes
its width from it, and the lane's netlist fills the core to 54.6% at the floorplan. Release
1.2 keeps the RTL, the testbench and the test cases frozen as the locked copies hold them: its
change of function is a patch in `eco/` and is made on spare cells in the metal layers alone.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, testbench,
coverage and mutant checks (three runs side by side), the same lock, design and testbench
checks of release 1.2's ECO configurations, the lane's flow through global
placement with its constraint, macro and supply checks, the equivalence of that netlist
with the RTL, the sign-off command's early checks on both levels, the floorplan and scan
check, and the project's own checks: reset from an unknown state on the top's RTL, and
scan flush, gated-flop share and Vt mix on the placed netlists. From a clean clone with an empty HOME on this
machine's 15 cores, idle otherwise, it took 16 minutes 14 seconds at commit `5e52ad5`, with
the testbench and mutant run on 10 cores and coverage on 2 beside the layout's steps (20
minutes 2 seconds at `3e6c923`, with that run on 6 cores; records in
[runs/10_closure.rst](runs/10_closure.rst)). At `f7abc27`, with the two-phase ring, it took
17 minutes 19 seconds on the idle machine (17 minutes 44 seconds at `5406314` beside the
lane's record run on 8 cores), and the CI run that landed `a646830` reported 16 minutes 29
seconds. At `3a940a7`, which adds the ECO configurations' lock, design and testbench checks
(`make eco-bench`), it took 19 minutes 30 seconds beside two sign-off runs, and at `74302b2` 14 minutes 29
seconds on the otherwise idle machine. The mutants are its longest part.

The whole sign-off is `make -k signoff`. It builds both levels to GDS, runs the sign-off
command on each (`build/signoff/fec_lane_full` on 8 cores, then
`build/signoff/fec_top_full` on 10), then `make layout-checks`: the repair census, the
scan flush on the routed netlists, the gated share and Vt mix, flat timing, the clock
targets, the idle-power ratio and the ring clock's shortest phase (`make ring-phase`), and
last the reset and floorplan checks. A run that is
OPEN or FAIL stops make, hence `-k`. From a clean clone it took 120 minutes at `5c8b2c7`
and 113 minutes at `8633804`, each beside other runs (runs/11_grid_release.rst), and 114
minutes at `a646830` on an otherwise idle machine (runs/12_two_phase_ring.rst). After it,
`make release` runs the sign-off command's release bars on both levels side by side
(`build/signoff/*_release`, 68 minutes at `8633804`, 54 minutes at `a646830`), which compare their figures
with `runs/signoff.csv`; `make record` writes that file again from runs of their own. The
sign-off's record check holds a run's main figures within 2% of that file, so a change that
moves them needs `make record` before a clean run can pass.

Other targets: `make place-lane` and `make place-top` (the top with an abstract of the
placed lane); the lane's back end, `make cts-lane`, `grt-lane`, `route-lane`,
`final-lane` (GDS) and `views-lane` (LEF and Liberty at three corners, one session a
corner, the DSP inputs' checks held to `scan_en` at 0); the top's `make trunk-top`, `cts-top`, `grt-top`, `route-top`, `final-top` (GDS
with the lanes merged) and `views-top`, which read the lane's views; `make trunk-plan`
(runs/trunk_plan.rst, from the flat clock check of both levels' sign-off runs);
`make pin-order` (the pin tables in `doc/`), `make handoff` (the hand-off set under
`build/handoff`, each level's SDC with `constraints/ring_duty.sdc` beside it), `make equiv-lane`, `make own-checks` and each of the layout checks by
name. Each stage is redone only when the content of its inputs changes. `build/` may be a
link to a cache folder.

The solver's size is a design define: `+define+SOLVER_PE_COUNT=12` (8 to 24) builds
another variant; the default is 8.

## Release 1.2

Release 1.2 is tagged `v1.2`: the commit that records its clean runs of `9423b74`, whose design, constraint, flow and Makefile inputs it keeps apart from adding `make eco-paths` to `make eco-layout-checks` (`6028f15`). It is release 1.1's design with spare cells in the base layers
of both levels and one change made on them in the metal layers alone: with CONTROL bit
`clear_on_read` set (bit 5 of a lane's CONTROL, bit 2 of the top's), a read of a counter returns
its value and clears it at the same edge, so that no event is lost between a read and a clearing
write, and from release 1.2 a counter read returns 0 while its source is in reset
([doc/interface.rst](doc/interface.rst), "Counters and crossings").

- The base: `flow/spares.tcl` adds 902 spare cells to each lane (1.58% of its cell area) and
  294 to the top (2.15%) after the scan stitch, and the top's clock aim and the repair of its
  `clk_ring` outputs changed with them ("Shiprock-FEC specification", section "Spare cells";
  [runs/13_spares_and_eco.rst](runs/13_spares_and_eco.rst)). The RTL, testbench and test
  cases equal release 1.1's, which the locked copies hold.
- The change: `eco/rtl.patch` and `eco/tb.patch`, which `make eco-sources` applies to a copy
  under `build/eco/src`; seven of the twelve testbench runs carry its checks
  (`+clear_on_read=NAME`), and ten planted faults in `eco/faults/` must each fail one of them.
  `make eco-synth` synthesizes the patched copy, which is the ECO configurations' reference.
- The ECO: `eco/run_eco.tcl` applies `eco/fec_lane_changes.tcl` and `eco/fec_top_changes.tcl`
  to the routed bases, 22 spares in the lane and 20 at the top, with no cell added, moved or
  resized. `signoff/fec_lane_eco.toml` and `signoff/fec_top_eco.toml` sign it off with the
  same limits, a `[frozen]` table against the base and goals of their own.

`make -k signoff` now builds and signs off the base and then the ECO (`make eco-signoff`,
which also runs every own check on the ECO's layouts), `make release` runs the release bars of
all four configurations, `make record` renews all four in `runs/signoff.csv`, and
`make handoff-eco` builds the ECO's hand-off set and fails if its pin orders differ from the
committed ones. The lane after the ECO, with its spare groups in cyan:
[runs/pictures/fec_lane_release_1_2_eco.png](runs/pictures/fec_lane_release_1_2_eco.png). The pin orders that the base's and the ECO's DEFs give at both levels equal the
committed `doc/pin_order_*.rst`.

To rebuild it from a clean checkout of `v1.2`, with the tools in
[tools/README.rst](tools/README.rst) and the sign-off command installed:

    make -k signoff      # base of both levels to GDS, the ECO on it, four sign-off runs, every own check
    make release         # the release bars of all four configurations
    make trunk-plan      # the trunk plan from the clock check
    make handoff         # the base's hand-off set, under build/handoff
    make handoff-eco     # the ECO's hand-off set, which fails if a pin order moved

## Release 1.1

Release 1.1 is commit `a646830`, tagged `v1.1`. Its figures come from one `make -k signoff`
and one `make release` on a clean clone of that commit, with an empty build folder, on an
otherwise idle machine:

    SIGNOFF PASS fec_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    REPAIR CENSUS PASS, REPAIR PATHS PASS, SCAN FLUSH PASS (both levels)
    GATING PASS, VT MIX PASS
    FLAT TIMING PASS: 6 mode and corner runs, every slack at least 0 ps
    CLOCK CHECK PASS: 4 mode and corner runs within every limit
    POWER RATIO PASS: cells of the top and its lanes, idle is 8.44% of sustained (at most 15%)
    RESET-X PASS, FLOORPLAN CHECK PASS
    make release:
    SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off runs found no locked copies from the clone's folder, so `lock` reads not
applicable there; `signoff run ... --only lock` on the same clone passed at both levels, and
for the release runs a link beside the clone showed the command the locked copies, and both
ran and passed it. Every figure equals both levels' record runs, which wrote
`runs/signoff.csv`, so no `make record` was needed. The pin orders that `make pin-order`
writes and the trunk plan that `make trunk-plan` writes from this run equal the committed
`doc/pin_order_fec_lane.rst`, `doc/pin_order_fec_top.rst` and `runs/trunk_plan.rst`. Records:
[runs/12_two_phase_ring.rst](runs/12_two_phase_ring.rst).

It contains:

- `fec_lane` and `fec_top` routed to GDS, the top with its four lanes merged, signed off at
  SS, TT and FF in the `func` and `shift` modes, with the two-phase register ring, the
  mode-aware timing views and the counters' placement regions;
- the hand-off set of both levels, as for release 1.0: GDS, LEF, Liberty at SS, TT and FF
  (one session a corner, the DSP inputs' checks held to `scan_en` at 0), the final netlists,
  SPEF at each extraction corner, the SDC of each mode, the pin orders and the trunk plan;
- the specification, the interface and integration notes, the verification plan, the design
  review, and the run records.

The commits after `a646830` change no design, constraint, flow or Makefile input: they add
this section, the design review's R23, the trace of release 1.0's `clk_ring` insertion
(`scripts/clock_tree_paths.py`, which no target runs) and the records of these runs.

To rebuild it from a clean checkout of `v1.1` (or `a646830`), with the tools in
[tools/README.rst](tools/README.rst) and the sign-off command installed:

    make -k signoff      # both levels to GDS, their sign-off and the own checks
    make release         # the release bars on both levels
    make trunk-plan      # the trunk plan from the clock check
    make handoff         # the hand-off set, under build/handoff

Release 1.0 is built the same way from `v1.0` (`3e6c923`).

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

Release 1.0 is commit `3e6c923`, tagged `v1.0`. The commits after it up to `4cdbb5c` give CI's
testbench and mutant run more cores and update this README. The later ones carry the work
of release 1.1 (see [Release 1.1](#release-11)) and change the design, flow and documents.

## Tools

The sign-off command `signoff` is the project's sign-off, configured in `signoff/`; the
limits in `signoff/*.limits.toml` are locked. The flow uses OpenROAD-flow-scripts on the
ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD and KLayout's Python module
(`$PYTHON_EXE`). Synthesis, place and route, simulation and equivalence run on the tools
listed in [tools/README.rst](tools/README.rst), which also gives their versions and the
router settings that the flow reads from there.
