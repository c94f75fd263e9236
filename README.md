# fireworm-bpm

fireworm-bpm is the digital core of a four-channel beam position monitor
receiver in IHP SG13G2. It samples four 16-bit ADC channels at 117.7 MHz
(8.50 ns), 98 samples per turn, undoes the RF switch matrix's rotation of
the four button electrodes, and sends one position word (X, Y, sum) per
turn on a turn-by-turn stream and a fast-acquisition stream. An adaptive
loop equalizes the four channels' gain and phase. The channel partition
`bpm_channel` is hardened once and placed four times in the top
`fireworm_bpm`, with ten 512x64 SRAMs in all.

![routed top level, R11](runs/img/fireworm_bpm_r11_route.png)

## Targets and results

The table below holds each target of the specification against the
figure measured on this repository's design. Figures from synthesized or
placed netlists at the typical corner, or with ideal clocks, are
estimates, and say so. Runs are recorded in `runs/`, bench runs are named
by their plusargs. The figures come from R12 (`runs/r12_rebuild.rst`),
both levels rebuilt by `make` from the committed scripts, where its
top's sign-off had ended the group; other top figures come from R11
(`runs/r11_clock_eco.rst`), built against the R10 partition views with a
`buf_16` tree, and name it.

| target | goal | measured | run, commit |
|---|---|---|---|
| setup and hold after routing, both corners | no negative slack | partition +0.138 ns setup, +0.049 ns hold (sign-off, R12); top -0.284 ns setup on 11 of 13,628 endpoints (**open**), hold +0.040 ns (sign-off groups of R12 ended at landing; R11 -0.029 ns on 1) | R12 |
| DRC, LVS, antennas | clean | partition clean (R12); top: routing and lvs 0 shorts, antennas pass (R12), drc of R12 not ended at landing; R11 had one VDD-to-VSS short at the ECO's rail strap | R12, R11 |
| static IR drop at 1.25 x full load | 2 % per rail (top 1.4, partition 0.2) | partition 0.067 %, top 1.054 % VDD and 0.805 % VSS at the workload (sign-off); summed and scaled to 1.25 x full load 1.40 % (VDD, by hand from the two figures) | R12 |
| partition clock latency, pin to register | about 2 to 2.5 ns at slow | 2.24 ns mean, 0.71 ns skew (sign-off; R08 2.50 to 2.98 ns) | R12 |
| cycles per position | at most 98 | 98 | `+test=workload` |
| marker to switch control | at most 4 cycles | 3 | every bench run |
| last sample to position word | at most 294 cycles | 183 | sign-off bench runs |
| idle power | at most 15 % of full load (cells) | 15.9 % (estimate, final netlists with extracted parasitics; R11 18.0 %, R08 25.5 %), **open** | R12, `doc/power.rst` |
| orbit-only power | at most 75 % of full load | 85.8 % (estimate, as above; R11 85.4 %), **open** | R12, `doc/power.rst` |
| flops behind clock gates | at least 92 % | 97.8 % of 18,621 (both levels; partition 99.5 %, top 94.4 %); every root gate's enable from a register | R12 |
| utilization per level | 52 % within 4 points | partition 53.2 %, top 46.6 % (**open**; R11 47.99 %) (`flow_check`) | R12 |
| die | at most 8,115,000 um2, about 1.7:1, long side south | 3,678.24 x 2,199.96 um (8,091,981 um2, 1.67:1) | R12 |
| channels between partitions | at most 40 um | 39.84 um each | R12 |
| partition size | about 18,000 cells | 20,796 logic cells at sign-off (FIR_TAPS 8) | R10 |
| skew across the hierarchy | at most 0.8 ns | 1.858 ns between registers (R11 1.408 ns), **open**; flat setup -0.286 ns, hold -0.212 ns (**open**) | R12, `scripts/flat_timing.sh` |
| scan chains | 4 per partition, one domain a chain at the top | partition 4 chains of 778 flops; top 21 chains, the 10 flops of the specification's unscanned table outside them | R10, `scripts/dft/scan_shift.sh` |
| bench, coverage, mutants | all runs pass; 90 % lines and branches; 26 of 30 and 14 of 20 | 12 of 12 sign-off runs pass at both levels; partition 99.70 % lines, 98.62 % branches, mutants 30 of 30 and 18 of 20; top 99.89 % and 99.58 %, 28 of 30 and 16 of 20 | R10 |
| gate-level runs | all runs pass from random and one-filled flops | 24 of 24 at each level | R10 |

## State

The design is not signed off, and release 1.0 has not been made. The
partition `bpm_channel` is signed off on R12, rebuilt by `make` from the
committed scripts (`SIGNOFF PASS bpm_channel: 28 passed`,
`runs/r12_rebuild.rst`). The top's R12 sign-off had
not ended at landing: of its groups that had, slack is open (setup
-0.284 ns on 11 endpoints), clocks fails (3 clock pins at 158 ps against
150 ps at typical), and electrical, routing, lvs, power (57.76 mW) and
ir pass; drc had not ended. R11's ended `SIGNOFF FAIL
fireworm_bpm: 25 passed; failed: routing, lvs, clocks; open: slack,
electrical`. No
`make signoff` has yet run whole from a clean checkout. The rows of
`signoff/pending` hold back the top and the design: fireworm_bpm:slack,
fireworm_bpm:clocks,
hierarchy_skew, flat_timing, top_utilization, orbit_power_ratio,
idle_power_ratio and sram_enable_bench.

The RTL was frozen at `328b9be`. It has changed since, each time for a
report line named in the commit (specification, section 11). The bench
passes 12 of 12 runs on the current RTL.

R11 took the clock trees of both levels to `buf_8` cells, buffered far
clock pins and balanced the top's sample-clock port registers (port skew
0.514 to 0.458 ns, clock-pin slew 416 to 111 ps), and made the ECO
buffer every input port that meets logic and size up drivers over their
capacitance limit (8 pins over to 1). The top's sign-off still read the
R10 partition views. Its rail strap at the first channel's mouth, which
ties a Metal1 rail piece that no trunk reaches, shorted VDD to VSS.

R12 rebuilt both levels by `make` after the build folder was lost. The
top's TopMetal1 trunk pairs now stand centred in the channels (pdngen
reads the offset at a stripe's centre line; they stood 7 um west), and
its ECO found no floating rail piece to tie. The partition repeated R11
exactly and signed off. The top, now also with a `buf_8` tree, reads
worse clock-related figures than R11 (`runs/r12_rebuild.rst`).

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
| `make signoff` | every level to GDS, `signoff run` on both, then the project's own checks (not yet run whole) |
| `make -C flow LEVEL-eco` | ECO on a routed level, part of `make signoff`: two rounds of repair, only the changed nets rerouted, floating rail pieces tied |
| `make views` | hand-off views of both levels, a manifest and a read-back of each into `build/views/` (run on copies of the R08 layouts) |
