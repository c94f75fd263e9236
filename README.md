# fireworm-bpm

fireworm-bpm is the digital core of a four-channel beam position monitor
receiver in IHP SG13G2. It samples four 16-bit ADC channels at 117.7 MHz
(8.50 ns), 98 samples per turn, undoes the RF switch matrix's rotation of
the four button electrodes, and sends one position word (X, Y, sum) per
turn on a turn-by-turn stream and a fast-acquisition stream. An adaptive
loop equalizes the four channels' gain and phase. The channel partition
`bpm_channel` is hardened once and placed four times in the top
`fireworm_bpm`, with ten 512x64 SRAMs in all.

![routed top level, R22](runs/img/fireworm_bpm_r22_route.png)

## Targets and results

The table below holds each target of the specification against the
figure measured on the layout that the State section names, R22
(`runs/r22_port_load.rst`): both levels signed off by `signoff run`,
with the project's own checks run on the same databases. Figures from
simulated activity at the typical corner are estimates, and say so.
Bench runs are named by their plusargs. Earlier runs' figures are in
their records in `runs/`.

| target | goal | measured on R22 | source |
|---|---|---|---|
| setup and hold after routing, both corners | no negative slack | partition +0.138 ns setup, +0.049 ns hold; top +0.078 ns setup (worst `u_gain_loop/pick_i[1]` to `range_or[37]`, `runs/r22_worst_path.txt`), +0.029 ns hold | sign-off |
| DRC, LVS, antennas | clean | drc, lvs and antennas pass at both levels; the strict antenna deck of `signoff/pending` marks 10 gates of the top, 5 over 220, worst 1,108.0 (by a script reading its report's cumulative values), **open** | sign-off; strict deck on the top's GDS |
| static IR drop at 1.25 x full load | 2 % per rail (top 1.4, partition 0.2) | top 1.000 % VSS, 0.967 % VDD and partition 0.062 % VSS, 0.067 % VDD at the workload; each scaled to 1.25 x the full-load mode power and summed: 1.345 % VDD, 1.382 % VSS (estimate, scaled from a typical-corner power) | sign-off; `scripts/power/grid_margin.py` |
| partition clock latency, pin to register | about 2 to 2.5 ns at slow | 2.24 ns mean, 0.71 ns skew | partition sign-off |
| cycles per position | at most 98 | 98 | sign-off bench, `+test=workload` |
| marker to switch control | at most 4 cycles | 3 | sign-off bench, every run |
| last sample to position word | at most 294 cycles | 183 | sign-off bench |
| idle power | at most 15 % of full load (cells) | 14.9 % (estimate: routed netlists with extracted parasitics, typical corner, the flow's libraries; idle 8.65 of 58.84 mW) | `scripts/power/mode_power.sh` |
| orbit-only power | at most 75 % of full load | 85.1 % (estimate, as above: 50.05 of 58.84 mW), **open** | `scripts/power/mode_power.sh` |
| flops behind clock gates | at least 92 % | 98.0 % of 18,625 (partition 99.5 % of 3,112, top 95.1 % of 6,177); the gate check finds no fault at either level | `scripts/dft/gate_check.sh`, `scripts/power/mode_power.sh` |
| utilization per level | 52 % within 4 points | partition 53.2 %, top 49.1 % | sign-off; `flow_check` |
| die | at most 8,115,000 um2, about 1.7:1, long side south | 3,678.24 x 2,173.50 um (7,994,655 um2, 1.69:1) | sign-off; `flow_check` |
| channels between partitions | at most 40 um | 39.84 um each | `flow_check` |
| partition size | about 18,000 cells | 20,796 logic cells (`FIR_TAPS` 8) | partition sign-off |
| skew across the hierarchy | at most 0.8 ns | 2.011 ns between registers, **open**; flat setup +0.078 ns and hold +0.036 ns pass | `scripts/flat_timing.sh` |
| scan chains | 4 per partition, one domain a chain at the top | 21 chains (the partitions' 4 of 778 flops each, the top's 5) shift and unload after reset on the routed top with its partitions; the 10 flops of the specification's unscanned table lie outside them | `scripts/dft/scan_shift.sh` |
| bench, coverage, mutants | all runs pass; 90 % lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs pass at both levels; partition 99.704 % lines, 98.624 % branches, mutants 30 of 30 and 18 of 20; top 99.895 % and 99.584 %, 28 of 30 and 16 of 20. The 8 survivors are those that R12's and R13a's sign-offs left; on that RTL none changed a top output in 15 runs each (`runs/r13_gate_split.rst`, section 4), a probe not repeated on the current RTL; one breaks a partition port (`signoff/pending`) | sign-off |
| gate-level runs | all runs pass from random and one-filled flops | 24 of 24 at each level (12 runs on the synthesized and on the final netlist, each from three seeds and from ones) | sign-off |

## State

The latest layout is R22 (`runs/r22_port_load.rst`): the ECO of
`72f3f9a`, which reads limit misses from OpenSTA's worst-pin list, run
on R21's routed top (`runs/r21_rtl_review.rst`). R21 was built from the
RTL with the design review's rows 23 to 28 fixed (gain gates opened from
the boundary of a starting mode, bus `ACC` reads held off while the gain
loop takes its sums, request fields loaded at the raising edge, an
unsigned deswitch index, and a reset of the `adc_clk` side carried to the
APB side by synchronized ready and resync levels). Both levels were built
in one build folder; it is not a clean `make signoff`, since the top's
global route and ECO were run again after flow changes (Metal5 at 5 % in
hand at the top, a third ECO round, the worst-pin list).

The partition gives `SIGNOFF PASS bpm_channel: 29 passed`, with the
record check passing against R21's figures (its ECO, run again, gave the
same database). The top gives `SIGNOFF PASS fireworm_bpm: 30 passed`
(recorded run): setup +0.078 ns, hold +0.029 ns, port skew 0.460 ns,
IR drop 1.000 %, 56.56 mW. The project's checks on it pass but for flat
timing (skew across the hierarchy 2.011 ns; flat setup +0.078 ns and
hold +0.036 ns pass) and the orbit-only power (85.1 %). The latest
complete clean `make signoff` is that of `4d69fb3` (R19,
`runs/r19_port_hold.rst`), on the RTL before these fixes; one of
`72f3f9a` reproduced the partition's database and its sign-off, and was
stopped during the top's routing. No earlier ECO script or patch lies
outside the flow: the ECO is a stage of `make`.

The flow option `PORT_BUFFERS_AT_PINS` (R20b, branch `release-r20`)
stays off on the main line; its top was never finished.

Release 1.0 is commit `d0db8fd` (`runs/rel_1_0.rst`). The runs between
it and R21, each with its record, are in `runs/runs.rst`.

**The design is not signed off as a whole.** The rows of
`signoff/pending` hold back the design: hierarchy_skew, flat_timing,
orbit_power_ratio, sram_enable_bench, corr_busy_partition_port and
strict_antenna_top.

The RTL was frozen at `328b9be`. It has changed since, each time for a
report line named in the commit (specification, section 11). The bench
passes 12 of 12 runs on the current RTL, at both levels of sign-off.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface (ports and registers), review table |
| `rtl/` | SystemVerilog, one module per file; `chan_*` and `bpm_channel` form the partition |
| `model/`, `tb/` | bit-exact reference model and self-checking top-level testbench |
| `flow/` | constraints by mode, ORFS configuration and hooks for both levels |
| `scripts/` | generated tables, scan and four-state checks, mode power, CI |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus
Verilog, OpenROAD, OpenSTA and KLayout.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, partition flow through global placement with its checks, `signoff --early` at both levels, the strict antenna check on its test layouts |
| `make bench` | the twelve sign-off bench runs in Verilator, with the SRAM-enable assertions |
| `make place-channel`, `make place-top` | flow through detailed placement at each level |
| `make power` | mode powers and clock-gating share from gate-level activity |
| `make dft` | scan shift through every chain, the clock-gate checks and the four-state checks (the top with unknown and with known ADC samples, the deswitch alone) |
| `make signoff` | every level to GDS, `signoff run` on both, then the project's own checks (4 h 45 min for release 1.0) |
| `make -C flow LEVEL-eco` | ECO on a routed level, part of `make signoff`: two rounds of repair (the second without setup buffers, the ECO's own rebuffer chains taken out), only the changed nets rerouted, floating rail pieces tied |
| `scripts/antenna/strict_antenna.sh GDS TOP OUT` | the kit's antenna deck made strict (a driver or diode counts for a layer only when that layer or a lower one joins it), run at run time from a copy outside the repository, its report read against the 220 that may stand; part of `make signoff` on the top's GDS; `strict_antenna_test.sh` (in `make ci`) shows it failing on generated bad layouts |
| `make views` | hand-off views of both levels, a manifest and a read-back of each into `build/views/` (run on R13a and R12, every view read back) |
