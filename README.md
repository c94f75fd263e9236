# fireworm-bpm

fireworm-bpm is the digital core of a four-channel beam position monitor
receiver in IHP SG13G2. It samples four 16-bit ADC channels at 117.7 MHz
(8.50 ns), 98 samples per turn, undoes the RF switch matrix's rotation of
the four button electrodes, and sends one position word (X, Y, sum) per
turn on a turn-by-turn stream and a fast-acquisition stream. An adaptive
loop equalizes the four channels' gain and phase. The channel partition
`bpm_channel` is hardened once and placed four times in the top
`fireworm_bpm`, with ten 512x64 SRAMs in all.

![routed top level, R23b](runs/img/fireworm_bpm_r23_route.png)

## Targets and results

The table below holds each target of the specification against the
figure measured on the latest layout, R23 (`runs/r23_antenna_diodes.rst`):
the partition of R23a, a clean build of `380f596`, and the top of R23b,
run from global routing with `00bff1c`. The partition signs off; the top
does not (State). A row that names R22 (`runs/r22_port_load.rst`) was not
measured again on R23. Figures from simulated activity at the typical
corner are estimates, and say so. Bench runs are named by their plusargs.
Earlier runs' figures are in their records in `runs/`.

| target | goal | measured | source |
|---|---|---|---|
| setup and hold after routing, both corners | no negative slack | partition +0.163 ns setup, +0.051 ns hold (R23a); top -0.248 ns setup (worst `u_gain_loop/pick_q[39]` to `g_entry[15].entry_q[8]`), -0.0036 ns hold (`u_chan0/word_i[10]` to `g_port[0].u_port_regs/word_i_q[10]`) (R23b), **open**; R22's top met both (+0.078 and +0.029 ns) | sign-off |
| DRC, LVS, antennas | clean | drc, lvs and antennas pass at both levels (R23a partition, R23b top); the strict antenna deck marks no gate in the partition's GDS and 5 gates of the top's, none over the 220 that may stand (worst 201.0 on Metal3, on a net inside the top) | sign-off; `scripts/antenna/strict_antenna.sh` |
| static IR drop at 1.25 x full load | 2 % per rail (top 1.4, partition 0.2) | at the workload: top 0.976 % (R23b), partition 0.068 % (R23a); scaled to 1.25 x the full-load mode power and summed on R22: 1.345 % VDD, 1.382 % VSS (estimate, scaled from a typical-corner power) | sign-off; `scripts/power/grid_margin.py` (R22) |
| partition clock latency, pin to register | about 2 to 2.5 ns at slow | 2.26 ns mean, 0.73 ns skew (R23a) | partition sign-off |
| cycles per position | at most 98 | 98 | sign-off bench, `+test=workload` |
| marker to switch control | at most 4 cycles | 3 | sign-off bench, every run |
| last sample to position word | at most 294 cycles | 183 | sign-off bench |
| idle power | at most 15 % of full load (cells) | 14.9 % on R23b (estimate: routed netlists with extracted parasitics, typical corner, the flow's libraries; idle 8.61 of 58.72 mW) | `scripts/power/mode_power.sh` |
| orbit-only power | at most 75 % of full load | 85.1 % on R23b (estimate, as above: 49.96 of 58.72 mW), **open** | `scripts/power/mode_power.sh` |
| flops behind clock gates | at least 92 % | 98.0 % of 18,625 on R23b (partition 99.5 % of 3,112, top 95.1 % of 6,177); the gate check finds no fault at either level (R23a, R23b) | `scripts/dft/gate_check.sh`, `scripts/power/mode_power.sh` |
| utilization per level | 52 % within 4 points | partition 53.4 % (R23a), top 49.1 % (R22) | sign-off; `flow_check` |
| die | at most 8,115,000 um2, about 1.7:1, long side south | 3,678.24 x 2,173.50 um (R23b) (7,994,655 um2, 1.69:1) | sign-off; `flow_check` |
| channels between partitions | at most 40 um | 39.84 um each (R23b) | `flow_check` |
| partition size | about 18,000 cells | 20,796 logic cells (R23a) (`FIR_TAPS` 8) | partition sign-off |
| skew across the hierarchy | at most 0.8 ns | 2.290 ns between registers (R23b), **open**; flat setup -0.248 ns (the top's miss), flat hold +0.020 ns | `scripts/flat_timing.sh` |
| scan chains | 4 per partition, one domain a chain at the top | 21 chains (R23b) (the partitions' 4 of 778 flops each, the top's 5) shift and unload after reset on the routed top with its partitions; the 10 flops of the specification's unscanned table lie outside them | `scripts/dft/scan_shift.sh` |
| bench, coverage, mutants | all runs pass; 90 % lines and branches; 26 of 30 and 14 of 20 | R23a and R23b: 12 of 12 runs pass at both levels; partition 99.704 % lines, 98.624 % branches, mutants 30 of 30 and 18 of 20; top 99.895 % and 99.584 %, 28 of 30 and 16 of 20. The 8 survivors are those that R12's and R13a's sign-offs left; on that RTL none changed a top output in 15 runs each (`runs/r13_gate_split.rst`, section 4), a probe not repeated on the current RTL; one breaks a partition port (`signoff/pending`) | sign-off |
| gate-level runs | all runs pass from random and one-filled flops | 24 of 24 at each level (R23a, R23b) (12 runs on the synthesized and on the final netlist, each from three seeds and from ones) | sign-off |

## State

The latest layout is R23 (`runs/r23_antenna_diodes.rst`). Each net that
crosses a hardened edge (a port of the level, a pin of a partition or an
SRAM) has an antenna diode beside each of its gates, each SRAM input and
each partition pin, before global routing at both levels and again in
every ECO round (`flow/backend.rst`, section 4). R23a is a clean
`make signoff` of `380f596` in a fresh build folder; it was stopped in
the top's ECO once the strict antenna deck had found four top gates over
220 on partition output nets. R23b is the top of `00bff1c`, which adds a
diode at each partition output pin, run from global routing on R23a's
partition and clock tree; the partition of `00bff1c`, rebuilt in a fresh
folder, came out with R23a's routed and final databases byte for byte.

The partition gives `SIGNOFF PASS bpm_channel: 29 passed` (R23a): setup
+0.163 ns, hold +0.051 ns. The strict antenna deck passes on both
levels' GDS: no gate in the partition's, and 5 gates of the top's at
200.3 to 201.0, none over 220.

The top does not sign off. `signoff run` on R23b misses setup by
0.248 ns (`u_gain_loop`), hold by 0.0036 ns at one partition port
register, port skew (0.772 ns against 0.5), and 51 slew and 7
capacitance limits at slow, the worst at port registers of `u_chan2`
850 um from their pins (892.7 fF) and at the diodes at the far end of
those nets. The ECO's first round is the result; its later rounds cleared
all but one limit pin but left a hold miss of -0.327 ns at slow that was
not traced. Each miss stands in `signoff/pending` with its figure, and
`runs/signoff.csv` holds R23b's slack, wire length and exception
figures (`signoff run --only slack,routing,exceptions --record`). R22
(`runs/r22_port_load.rst`) was the last top to sign off, with the
antenna faults that R23 removes. The latest complete clean
`make signoff` to the end is still that of `4d69fb3` (R19,
`runs/r19_port_hold.rst`). No ECO script or patch lies outside the
flow: the ECO is a stage of `make`.

The flow option `PORT_BUFFERS_AT_PINS` (R20b, branch `release-r20`)
stays off on the main line; its top was never finished.

Release 1.0 is commit `d0db8fd` (`runs/rel_1_0.rst`). The runs between
it and R21, each with its record, are in `runs/runs.rst`.

**The design is not signed off as a whole.** The rows of
`signoff/pending` hold back the design: the top's setup, hold, port skew,
slew and capacitance items of R23b, hierarchy_skew, flat_timing,
orbit_power_ratio, sram_enable_bench and corr_busy_partition_port.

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
