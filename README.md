# fireworm-bpm

fireworm-bpm is the digital core of a four-channel beam position monitor
receiver in IHP SG13G2. It samples four 16-bit ADC channels at 117.7 MHz
(8.50 ns), 98 samples per turn, undoes the RF switch matrix's rotation of
the four button electrodes, and sends one position word (X, Y, sum) per
turn on a turn-by-turn stream and a fast-acquisition stream. An adaptive
loop equalizes the four channels' gain and phase. The channel partition
`bpm_channel` is hardened once and placed four times in the top
`fireworm_bpm`, with ten 512x64 SRAMs in all.

![routed top level](runs/img/fireworm_bpm_r08_route.png)

## Targets and results

The table below holds each target of the specification against the
figure measured on this repository's design. Figures from synthesized or
placed netlists at the typical corner, or with ideal clocks, are
estimates, and say so. Runs are recorded in `runs/`, bench runs are named
by their plusargs.

| target | goal | measured | run |
|---|---|---|---|
| sample clock at slow corner, placed | WNS no worse than -0.43 ns | partition -0.15 ns, top -0.09 ns (flow's view, with sign-off's capacitance scaling) | R08 |
| setup and hold after routing, both corners | no negative slack | partition +0.092 ns setup, -0.0075 ns hold on 2 scan inputs (**open**); top -1.050 ns setup on 84 endpoints, -0.004 ns hold (**open**); sign-off | R08 |
| DRC, LVS, antennas | clean | partition clean; top drc and lvs clean, 5 antenna nets (**open**) | R08 |
| static IR drop at 1.25 x full load | 2 % per rail (top 1.0, partition 0.6) | partition 0.063 %; top 1.67 % (**open**) | R08 |
| cycles per position | at most 98 | 98 | `+test=workload` |
| marker to switch control | at most 4 cycles | 3 | every bench run |
| last sample to position word | at most 294 cycles | 183 | sign-off bench runs |
| idle power | at most 15 % of full load (cells) | 26.5 % (estimate, routed netlists of both levels; 9.1 % on synthesized ones), **open** | R08, R04 |
| orbit-only power | at most 75 % of full load | 84.9 % (estimate, routed netlists of both levels), **open** | R08 |
| flops behind clock gates | at least 92 % | 97.9 % of 18,660 (routed netlists) | R08 |
| utilization per level | 52 % | partition 57.4 %, top 47.4 % after routing (**open**) | R08 |
| die | about 1.7:1, long side south | 3,589.9 x 2,184.8 um, 1.64:1 | R08 |
| channels between partitions | at most 40 um | 39.84 um each | R08 |
| partition size | about 18,000 cells | 20,810 after synthesis, without buffers (FIR_TAPS 8) | R01, R06 |
| top size | about 15,000 cells | 22,419 after synthesis, without buffers | R03 |
| skew across the hierarchy | at most 0.8 ns | 1.968 ns on both routed netlists (flow's extraction), **open**; flat setup -0.525 ns, hold -0.061 ns | R08, `scripts/flat_timing.sh` |
| scan chains | 4 per partition, one domain a chain at the top | routed partition: 4 chains of 778 flops; routed top: 21 chains shift, 6 reset-synchronizer flops outside every chain (**open**) | R08, `scripts/dft/scan_shift.sh` |
| bench, coverage, mutants | all runs pass; 90 % lines and branches; 26 of 30 and 14 of 20 | 12 of 12 sign-off runs pass; top 99.9 % lines, 99.6 % branches, mutants 28 of 30 and 16 of 20; partition 99.7 % and 98.6 %, mutants 30 of 30 and 18 of 20 | `signoff --only coverage,mutants` (top), R06 (partition) |
| gate-level runs | all runs pass from random and one-filled flops | partition netlist in the top: 12 runs from seeds 1 to 3 and ones, 24 of 24 items | R06 |

## State

The RTL of both levels, the reference model and the testbench are
complete at full size. The RTL is frozen at commit `328b9be`
(specification, section 11). Both levels are routed to GDS at full size
and `signoff run` has run whole on both in both modes (R08). The
partition ends SIGNOFF OPEN with 26 checks passed, drc and lvs among
them. The top ends SIGNOFF OPEN with 23 checks passed, among them drc,
lvs, equiv, gatesim 24 of 24, crossings, routing and power (73.96 mW on
the workload run at the typical corner), and it stays open at levels
while the partition is open. The misses stand in `signoff/pending` with
their figures:

- The partition misses hold by 0.0075 ns on two scan inputs, and two
  history SRAM inputs are over their slew limit (0.702 and 0.626 ns
  against 0.595 ns). The ECO stage that would repair them stops in
  detailed routing on the existing wires (DRT-1010), so it is not in the
  flow.
- The top misses setup by 1.050 ns on 84 endpoints, mostly from the
  switch position of `u_chan0`'s port registers to the deswitch
  registers across the strip, and hold by 0.004 ns. 120 pins are over
  their slew limit (the root gates' test enables) and 102 over their
  capacitance limit (1 to 2 mm nets of `u_pos_hist` and `u_deswitch`).
- The top's static IR drop is 1.67 % against 1.0 %, worst in the strip,
  five antenna nets remain, the ADC port registers' clock skew is
  0.594 ns against 0.5 ns, and ten clock pins exceed 150 ps of slew.
- The top's rtl check pairs the 16 x 48 shift queue of `u_gain_loop`
  wrongly, because synthesis names its flops in two halves of eight
  entries; equiv and gate-level simulation pass.
- Across the hierarchy the register latencies spread by 1.31 ns and the
  flat check reads 1.968 ns of skew against 0.8 ns; flat setup is
  -0.525 ns and hold -0.061 ns.
- On the routed netlists idle draws 26.5 % and orbit-only 84.9 % of full
  load, against 15 % and 75 % (estimates). The clock trees ahead of the
  root gates run in every mode, and the sample-rate front end must run
  in orbit-only (design review, finding 9).
- Utilization is 57.4 % in the partition and 47.4 % at the top, whose
  strip is sized by its routing, against 52 %.
- Six flops of the top's reset synchronizers stand outside every scan
  chain.
- Two markers closer together than `TURN_OFFSET` make the RTL drop a good
  turn (`+test=marker_close` fails, design review finding 21), and fast
  early markers after a switch to idle can hold the last words in the
  partitions (finding 22).

`make signoff`, which rebuilds both levels from a clean checkout, has not
been run whole; its steps were run one by one for R08. Figures that rest
on the partition's abstract at the top, or on typical-corner netlists
without wire load, are estimates.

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
| `make bench` | the twelve sign-off bench runs and `+test=marker_close` in Verilator |
| `make place-channel`, `make place-top` | flow through detailed placement at each level |
| `make power` | mode powers and clock-gating share from gate-level activity |
| `make dft` | scan shift through every chain and the four-state check |
| `make signoff` | every level to GDS, `signoff run` on both, then the project's own checks (not yet run whole) |
| `make views` | hand-off views of both levels and the pin-order file into `build/views/` (run on the R08 layouts) |
