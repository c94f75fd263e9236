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
figure measured on this repository's design. Figures from synthesized or
placed netlists at the typical corner, or with ideal clocks, are
estimates, and say so. Runs are recorded in `runs/`, bench runs are named
by their plusargs. The partition's figures come from R12 (commit
`5233896`, `runs/r12_rebuild.rst`), rebuilt by `make` from the committed
scripts, and the top's from R13a (commit `fe00a0a`,
`runs/r13_gate_split.rst`), built by `make` from synthesis against R12's
partition views. Release 1.0's `make signoff` on a clean checkout
rebuilt both and gave the same figures (`runs/rel_1_0.rst`). Rows marked
R15b give the top of commit `973a19e`: R14c's routed top (`runs/r14_trials.rst`)
through the ECO of that commit, signed off against R12's partition
(`runs/r15_eco_chains.rst`). Rows marked R16 give `make signoff` of
commit `f96e4d2`, whose partition views are written from each corner's
own parasitics, in a clone whose stages before the top's ECO came from a
clean `make signoff` of `92129d7` (`runs/r16_views.rst`). Rows marked
R18b give the top of commit `b378e16`: R17b's routed top (the clean run
of `ef6b4e2` through placement, its tree with the cascaded-gate balance)
through the ECO of `5b559ef`, signed off with `SIGNOFF PASS fireworm_bpm`
against R17a's partition (`runs/r18_slow_stages.rst`); a clean `make
signoff` of `4d69fb3` rebuilt both levels and repeated them figure for
figure (R19, `runs/r19_port_hold.rst`).

| target | goal | measured | run, commit |
|---|---|---|---|
| setup and hold after routing, both corners | no negative slack | R22, the RTL review's fixes with the ECO of `72f3f9a`: partition +0.138 ns, +0.049 ns; top +0.078 ns setup, worst `u_gain_loop/range_or[37]`, +0.029 ns hold (sign-off, `runs/r22_port_load.rst`; R21b +0.104 ns and +0.032 ns, failing one capacitance limit); earlier: partition +0.138 ns setup, +0.049 ns hold (sign-off, R12, reproduced by R17a and R19; R20b, port buffers at the pins: +0.177 ns, +0.046 ns); top +0.036 ns setup, worst `u_gain_loop/den[47]`, +0.033 ns hold at fast (sign-off, R18b and the clean run R19; R17a -0.136 ns); R20a, the ECO of `bdec856` on a copy of R19's top: +0.076 ns, +0.032 ns, port skew 0.359 ns against 0.5 (R19 0.49981 ns) | R12, R17a, R18b, R20a, R21b, R22 |
| DRC, LVS, antennas | clean | partition clean (R12); top drc, lvs and antennas pass (sign-off, R18b); the strict antenna deck of `signoff/pending` marks 11 gates over 220, worst 2,008.4, the same before R18b's ECO (R18b; R16a and R17a 4 gates, worst 552.7), **open** | R12, R16, R18b |
| static IR drop at 1.25 x full load | 2 % per rail (top 1.4, partition 0.2) | partition 0.067 % (R12), top 0.978 % at the workload (sign-off, R18b; R15b 1.033 % VDD and 0.967 % VSS); each scaled from sign-off's power to 1.25 x the full-load mode power and summed, 1.460 % VDD and 1.367 % VSS (`scripts/power/grid_margin.py`) | R12, R15b |
| partition clock latency, pin to register | about 2 to 2.5 ns at slow | 2.24 ns mean, 0.71 ns skew (sign-off; R08 2.50 to 2.98 ns) | R12 |
| cycles per position | at most 98 | 98 | `+test=workload` |
| marker to switch control | at most 4 cycles | 3 | every bench run |
| last sample to position word | at most 294 cycles | 183 | sign-off bench runs |
| idle power | at most 15 % of full load (cells) | 14.4 % (estimate, routed netlists with extracted parasitics, typical, the flow's libraries: idle 8.41 of 59.21 mW, R18b; R15b 14.3 %, R13a 15.9 %, R08 25.5 %), with the delay chains ahead of the top's root gates rebuilt from delay cells | R18b, `runs/r18_slow_stages.rst` |
| orbit-only power | at most 75 % of full load | 85.8 % (estimate, as above, R18b: 50.80 of 59.21 mW; R16 86.1 %, R15b 85.5 % with the kit's libraries), **open** | R18b, `runs/r18_slow_stages.rst` |
| flops behind clock gates | at least 92 % | 97.8 % of 18,621 (both levels; partition 99.5 %, top 94.4 %); every root gate's enable from a register | R12, R13a |
| utilization per level | 52 % within 4 points | partition 53.2 % (R12), top 48.6 % with a strip 7 rows lower and 25 % of Metal3 held back at global route (`flow_check` passes, R18b; R15b 48.7 %, R13a 46.5 %) | R12, R18b |
| die | at most 8,115,000 um2, about 1.7:1, long side south | 3,678.24 x 2,173.50 um (7,994,655 um2, 1.69:1) | R15b |
| channels between partitions | at most 40 um | 39.84 um each | R13a |
| partition size | about 18,000 cells | 20,796 logic cells at sign-off (FIR_TAPS 8) | R10 |
| skew across the hierarchy | at most 0.8 ns | 2.117 ns between registers, **open** (R20a 2.152 ns); flat setup +0.036 ns, hold -0.013 ns at `adc_pin[3][*]` from the ADC inputs, and on R20a, the ECO of `bdec856` on a copy of that run, setup +0.076 ns and hold +0.049 ns (`runs/r20_port_clock.rst`), each corner on its own parasitics, read with the flow's libraries, the antenna diodes' pins kept in the RC networks and the partition port nets' coupling kept (clean `make signoff` of `4d69fb3`, R19; until R17a the check read the kit's later library revision and broken networks: R17a 2.089 ns, -0.339 and -0.056 ns) | R19, R20a, `scripts/flat_timing.sh` |
| scan chains | 4 per partition, one domain a chain at the top | partition 4 chains of 778 flops (R12); top 21 chains shift and unload after reset on the routed netlist, the 10 flops of the specification's unscanned table outside them (R18b; first R13a) | R12, R18b, `scripts/dft/scan_shift.sh` |
| bench, coverage, mutants | all runs pass; 90 % lines and branches; 26 of 30 and 14 of 20 | 12 of 12 sign-off runs pass at both levels; partition 99.70 % lines, 98.62 % branches, mutants 30 of 30 and 18 of 20 (R12); top 99.895 % and 99.58 %, 28 of 30 and 16 of 20 (R13a); the 8 survivors change no top output in 15 runs each, one of them a partition port (`signoff/pending`) | R12, R13a |
| gate-level runs | all runs pass from random and one-filled flops | 24 of 24 at each level | R12, R13a |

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
| `make ci` | the test command: bench, coverage and mutants through `signoff`, partition flow through global placement with its checks, `signoff --early` at both levels |
| `make bench` | the twelve sign-off bench runs in Verilator, with the SRAM-enable assertions |
| `make place-channel`, `make place-top` | flow through detailed placement at each level |
| `make power` | mode powers and clock-gating share from gate-level activity |
| `make dft` | scan shift through every chain, the clock-gate checks and the four-state checks (the top with unknown and with known ADC samples, the deswitch alone) |
| `make signoff` | every level to GDS, `signoff run` on both, then the project's own checks (4 h 45 min for release 1.0) |
| `make -C flow LEVEL-eco` | ECO on a routed level, part of `make signoff`: two rounds of repair (the second without setup buffers, the ECO's own rebuffer chains taken out), only the changed nets rerouted, floating rail pieces tied |
| `make views` | hand-off views of both levels, a manifest and a read-back of each into `build/views/` (run on R13a and R12, every view read back) |
