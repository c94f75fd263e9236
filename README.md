# fireworm-bpm

fireworm-bpm is the digital core of a four-channel beam position monitor
receiver in IHP SG13G2. It samples four 16-bit ADC channels at 117.7 MHz
(8.50 ns), 98 samples per turn, undoes the RF switch matrix's rotation of
the four button electrodes, and sends one position word (X, Y, sum) per
turn on a turn-by-turn stream and a fast-acquisition stream. An adaptive
loop equalizes the four channels' gain and phase. The channel partition
`bpm_channel` is hardened once and placed four times in the top
`fireworm_bpm`, with ten 512x64 SRAMs in all.

![routed top level, R13a](runs/img/fireworm_bpm_r13_route.png)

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
rebuilt both and gave the same figures (`runs/rel_1_0.rst`).

| target | goal | measured | run, commit |
|---|---|---|---|
| setup and hold after routing, both corners | no negative slack | partition +0.138 ns setup, +0.049 ns hold (sign-off, R12); top -0.262 ns setup on 8 of 13,627 endpoints (**open**; R12 -0.284 ns on 11), hold +0.045 ns at fast (sign-off, R13a) | R12, R13a |
| DRC, LVS, antennas | clean | partition clean (R12); top drc (590 rules), lvs (0 opens, 0 shorts) and antennas pass (R13a, sign-off) | R12, R13a |
| static IR drop at 1.25 x full load | 2 % per rail (top 1.4, partition 0.2) | partition 0.067 % (R12), top 1.024 % VDD and 0.808 % VSS at the workload (R13a, sign-off); each scaled from sign-off's power to 1.25 x the full-load mode power and summed, 1.447 % VDD and 1.154 % VSS (`scripts/power/grid_margin.py`) | R12, R13a |
| partition clock latency, pin to register | about 2 to 2.5 ns at slow | 2.24 ns mean, 0.71 ns skew (sign-off; R08 2.50 to 2.98 ns) | R12 |
| cycles per position | at most 98 | 98 | `+test=workload` |
| marker to switch control | at most 4 cycles | 3 | every bench run |
| last sample to position word | at most 294 cycles | 183 | sign-off bench runs |
| idle power | at most 15 % of full load (cells) | 15.9 % (estimate, final netlists with extracted parasitics; R08 25.5 %), **open**; 1.47 mW of it in the top's delay buffers ahead of its root gates. After the release, R14a's rebuilt delay chains give 14.9 % on its routed top (estimate, not signed off) | R13a, R14a, `doc/power.rst` |
| orbit-only power | at most 75 % of full load | 86.0 % (estimate, as above), **open** | R13a, `doc/power.rst` |
| flops behind clock gates | at least 92 % | 97.8 % of 18,621 (both levels; partition 99.5 %, top 94.4 %); every root gate's enable from a register | R12, R13a |
| utilization per level | 52 % within 4 points | partition 53.2 % (R12), top 46.5 % (**open**; strips 5 and 7 rows lower overflowed at global route) (`flow_check`); after the release, R14c's strip 7 rows lower with more Metal3 reaches 48.3 % at global route and routes with 0 markers, its ECO not yet run | R12, R13a, R14c |
| die | at most 8,115,000 um2, about 1.7:1, long side south | 3,678.24 x 2,199.96 um (8,091,981 um2, 1.67:1) | R13a |
| channels between partitions | at most 40 um | 39.84 um each | R13a |
| partition size | about 18,000 cells | 20,796 logic cells at sign-off (FIR_TAPS 8) | R10 |
| skew across the hierarchy | at most 0.8 ns | 1.721 ns between registers (R12 1.858 ns), **open**; flat setup -0.188 ns, hold -0.055 ns (**open**) | R13a, `scripts/flat_timing.sh` |
| scan chains | 4 per partition, one domain a chain at the top | partition 4 chains of 778 flops (R12); top 21 chains shift on the routed netlist, the 10 flops of the specification's unscanned table outside them (R13a) | R12, R13a, `scripts/dft/scan_shift.sh` |
| bench, coverage, mutants | all runs pass; 90 % lines and branches; 26 of 30 and 14 of 20 | 12 of 12 sign-off runs pass at both levels; partition 99.70 % lines, 98.62 % branches, mutants 30 of 30 and 18 of 20 (R12); top 99.895 % and 99.58 %, 28 of 30 and 16 of 20 (R13a); the 8 survivors change no top output in 15 runs each, one of them a partition port (`signoff/pending`) | R12, R13a |
| gate-level runs | all runs pass from random and one-filled flops | 24 of 24 at each level | R12, R13a |

## State

Release 1.0 is commit `d0db8fd`. One `make signoff` on a clean checkout
of it, with an empty build folder, rebuilt both levels to GDS with their
ECOs in 4 h 45 min and gave `SIGNOFF PASS bpm_channel: 28 passed` and
`SIGNOFF OPEN fireworm_bpm: 28 passed; open: slack, clocks`, reproducing
R12 and R13a figure for figure (`runs/rel_1_0.rst`). Of the project's
checks, scan, the four-state check, gating and the partition's floorplan
pass, and the top's utilization, flat timing and the mode powers fail.
**The design is not signed off.** The top misses setup by 0.262 ns on 8
endpoints, and one clock pin reads 180 ps against 150 ps at typical.
The rows of `signoff/pending` hold back the top and the design:
fireworm_bpm:slack, fireworm_bpm:clocks, hierarchy_skew, flat_timing,
top_utilization, orbit_power_ratio, idle_power_ratio,
sram_enable_bench, corr_busy_partition_port, strict_antenna_top and
acc_read_gain_loop.

After the release (R14, `runs/r14_trials.rst`), the top's delay chains
ahead of its root gates are rebuilt from delay cells (idle 14.9 % on
R14a's routed top, an estimate), the ECO sizes up the driver of a clock
pin over the slew limit (sign-off's clock group passes with it on R14b,
123 ps), and the ECO's second round inserts no setup buffers, since its
repair had strung up to 50 buffers in series. The bench's random test
was fixed, and a review of the interface against the RTL found three
faults (design review rows 23 to 25). These changes have not yet run in
a whole `make signoff`, and the top's setup is still open (R14a -0.336
ns after its ECO).

The RTL was frozen at `328b9be`. It has changed since, each time for a
report line named in the commit (specification, section 11). The bench
passes 12 of 12 runs on the current RTL.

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
| `make dft` | scan shift through every chain, the clock-gate checks and the four-state check |
| `make signoff` | every level to GDS, `signoff run` on both, then the project's own checks (4 h 45 min for release 1.0) |
| `make -C flow LEVEL-eco` | ECO on a routed level, part of `make signoff`: two rounds of repair, only the changed nets rerouted, floating rail pieces tied |
| `make views` | hand-off views of both levels, a manifest and a read-back of each into `build/views/` (run on R13a and R12, every view read back) |
