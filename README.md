# fireworm-bpm

fireworm-bpm is the digital core of a four-channel beam position monitor
receiver in IHP SG13G2. It samples four 16-bit ADC channels at 117.7 MHz
(8.50 ns), 98 samples per turn, undoes the RF switch matrix's rotation of
the four button electrodes, and sends one position word (X, Y, sum) per
turn on a turn-by-turn stream and a fast-acquisition stream. An adaptive
loop equalizes the four channels' gain and phase. The channel partition
`bpm_channel` is hardened once and placed four times in the top
`fireworm_bpm`, with ten 512x64 SRAMs in all.

![top level after its clock tree](runs/img/fireworm_bpm_cts.png)

## Targets and results

The table below holds each target of the specification against the
figure measured on this repository's design. Figures from synthesized or
placed netlists at the typical corner, or with ideal clocks, are
estimates, and say so. Runs are recorded in `runs/`, bench runs are named
by their plusargs.

| target | goal | measured | run |
|---|---|---|---|
| sample clock at slow corner, placed | WNS no worse than -0.43 ns | partition -0.085 ns (R03), top -0.05 ns (flow's view, R07) | R03, R07 |
| setup and hold after routing, both corners | no negative slack | partition -0.482 ns setup, +0.002 ns hold (sign-off, **open**); top not routed (**open**) | R06, R07 |
| DRC, LVS, antennas | clean | partition clean (sign-off drc, lvs, antenna); top not yet signed off | R06 |
| static IR drop at 1.25 x full load | 2 % per rail (top 1.0, partition 0.6) | partition 0.061 % (sign-off ir); top not yet run | R06 |
| cycles per position | at most 98 | 98 | `+test=workload` |
| marker to switch control | at most 4 cycles | 3 | every bench run |
| last sample to position word | at most 294 cycles | 183 | sign-off bench runs |
| idle power | at most 15 % of full load (cells) | 9.1 % (estimate, synthesized netlists) | R04 |
| orbit-only power | at most 75 % of full load | 90.2 % (estimate, synthesized netlists), **open** | R04 |
| flops behind clock gates | at least 92 % | 97.7 % | R04 |
| utilization per level | 52 % | partition 52.6 % placed, 57.6 % routed (**open**); top 38.6 % of synthesized cells (**open**) | R03, R06, R07 |
| die | about 1.7:1, long side south | 3,589.9 x 2,184.8 um, 1.64:1 | R07 |
| channels between partitions | at most 40 um | 39.84, 39.84 and 40.32 um (**open**; the corrected floorplan step gives 39.84 um each, not yet rerun) | R07 |
| partition size | about 18,000 cells | 20,810 after synthesis, without buffers (FIR_TAPS 8) | R01, R06 |
| top size | about 15,000 cells | 22,419 after synthesis, without buffers | R03 |
| skew across the hierarchy | at most 0.8 ns | 2.39 ns (estimate, top at its clock tree), **open** | R05, `scripts/flat_timing.sh` |
| scan chains | 4 per partition, one domain a chain at the top | routed partition: 4 chains of 778 flops shift exactly | R06, `scripts/dft/scan_shift.sh` |
| bench, coverage, mutants | all runs pass; 90 % lines and branches; 26 of 30 and 14 of 20 | 12 of 12 sign-off runs pass; top 99.9 % lines, 99.6 % branches, mutants 28 of 30 and 16 of 20; partition 99.7 % and 98.6 %, mutants 30 of 30 and 18 of 20 | `signoff --only coverage,mutants` (top), R06 (partition) |
| gate-level runs | all runs pass from random and one-filled flops | partition netlist in the top: 12 runs from seeds 1 to 3 and ones, 24 of 24 items | R06 |

## State

The RTL of both levels, the reference model and the testbench are
complete at full size. The RTL is frozen at commit `328b9be`
(specification, section 11). The partition is routed to GDS on the
current RTL and `signoff run` has run whole on it in both modes (R06):
drc, lvs, antenna, ir, grid, equiv, gatesim, crossings and every other
group pass, and slack and electrical stand open. The top has its clock
tree and a global route that keeps its overflow (R07); its detailed
route, GDS and sign-off run are not done yet. The misses stand in
`signoff/pending` with their figures:

- The partition misses setup by 0.482 ns on 13 endpoints in its history
  band, where small gates drive wires across the capture SRAM. The flow's
  own extraction read +0.039 ns. An ECO that read and repaired the path
  as sign-off does was not kept, because routing every net again lost
  1 ns (R06).
- Two SRAM outputs and one buffer of the partition are over their
  capacitance limits, and one clock buffer drives 16 loads against 8.
- The top's strip keeps about 1,100 to 1,700 tracks of global-route
  overflow at the inner edges of its two SRAMs, where about 1,100 nets
  cross it (R07).
- Orbit-only power is 90.2 % of full load against 75 % (design review,
  finding 9). The sample-rate front end, which must run in orbit-only,
  draws 60 % of full-load power.
- Utilization is 57.6 % in the routed partition and 38.6 % at the top,
  whose strip is sized by its routing, against 52 %.
- Flat timing across the hierarchy and mode powers on the routed
  netlists of both levels have not been measured yet; the figures above
  are earlier estimates.
- Two markers closer together than `TURN_OFFSET` make the RTL drop a good
  turn (`+test=marker_close` fails, design review finding 21), and fast
  early markers after a switch to idle can hold the last words in the
  partitions (finding 22).

Figures that rest on the partition's abstract at the top, or on
typical-corner netlists without a clock tree, are estimates.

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
| `make signoff` | every level to GDS, `signoff run` on both, then the project's own checks (not yet run whole; the top does not route yet) |
| `make views` | hand-off views of both levels and the pin-order file into `build/views/` (not yet run) |
