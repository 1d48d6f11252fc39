# Talus-DPC

Talus-DPC precompensates four beams of a gateway modulator for delay and
Doppler. Each beam passes through one copy of the hardened partition
`dpc_beam`, which filters it by overlap-save with 128-point blocks: a
forward FFT, a per-bin phase ramp, a Doppler bin rotation and an inverse
FFT. The top level `talus_dpc` holds the dwell sequencer, the twiddle
table, the ingress and egress pipelines and the register port. The block is
built on IHP SG13G2 for 133 MHz (7.5 ns) at the slow corner with a 5% aging
derate.

The design is described in [Talus-DPC specification](doc/specification.rst),
the pins and registers in [Talus-DPC interface](doc/interface.rst), and the
block's outline, supplies, clocks, views and limits for the chip in
[Talus-DPC integration notes](doc/integration.rst). The review of the plan
is in [Talus-DPC design review](doc/design_review.rst), the state of the
work in [Status](runs/status.rst) and the runs in [Runs](runs/runs.rst).

![Routed talus_dpc top](doc/images/talus_dpc.png)

The routed top of release 1.7, drawn from its GDS by `make pictures`:
`u_beam0` to `u_beam2` along the south edge, `u_beam3` in the north-west,
the top's own logic and SRAMs in the north-middle cell, and the notch at
the north-east corner.

## Results

Release 1.7 mends two faults of the core reset and lays both levels out
again. A core reset now clears the register port's held acknowledgement,
so `reg_ack` falls as `rst_n` falls, and an access whose `reg_req` the host
still holds is performed again after the reset. The core reset asserts and
releases in step with `clk`, and the SRAM wrappers clear their control
registers synchronously, so no control input of the 18 macros changes
between clock edges (*Talus-DPC interface*, Resets). The frame 0 count and
the interrupt on a cadence error, which releases 1.4 to 1.6 added as ECOs,
are part of the RTL, so both levels are built from it and no ECO is
applied. The ECO flows, their patches and their sign-off configurations
(`talus_dpc_eco`, `talus_dpc_metal`) stay in the tree outside the build and
CI, and run at e1070c9, which also builds release 1.6.

The partition and the top pass the sign-off command (`dpc_beam.full`,
`talus_dpc.full`). The items in `signoff/pending` stay open, each with its
figure and cause (see *Closed and open*). The runs are listed in
[Runs](runs/runs.rst), the repair in [Core reset in step with clk, release
1.7](runs/reset_1_7.rst), and the figures of each level and mode in
[Sign-off figures by level and mode](runs/figures.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | `talus_dpc.full` (bench) |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 cycles for every sample in every run | `talus_dpc.full` (bench) |
| `reg_ack` through a core reset | low at once and through the reset; a held access performed again | met in every repetition of `held_access`; 57 failures on the RTL of release 1.6 | `talus_dpc.full` (bench), `make bench` |
| SRAM control inputs | change only in step with the macro's clock, at a reset's assertion too | no change away from a rising edge on any of the 18 macros under random core resets; 17 macros flagged on the RTL of release 1.6 | `make sram-steps` |
| `reg_irq` on a cadence error | asserted while `STATUS.cadence_err` or `STATUS.dwell` is set | the bench's interrupt test passes; mutants 93.3% (28 of 30) | `talus_dpc.full` (bench, mutants) |
| Spare cells | each kind within 200 um of every placed standard cell; about 1 to 2% of a level's cells | partition 42 groups, 588 cells, 11,202 um2 (1.58% of its cells), worst 159.6 um; top 84 groups, 677 cells, 12,214 um2 (4.62% of its cells), worst 324.2 um, 237 cells over 200 um (open) | `make check-spares` |
| Partition size | 17,500 instances planned | 38,496 cells synthesized; 43,194 placed, 588 of them spares; 43,198 placed without fill and taps, 31,030 without flow cells | `dpc_beam.full`, `make instance-counts` |
| Top's own size | 10,000 instances planned | 4,093 cells synthesized; 11,223 placed; 11,229 placed without fill and taps, 677 of them spares (3,029 spares in the whole block of 184,017) | `talus_dpc.full`, `make instance-counts` |
| Partition die | at most 1,891,000 um2 | 1479.84 x 1277.64 um, 1,890,703 um2 | `dpc_beam.full` (goal) |
| Top outline | at most 12,227,000 um2 (bounding box) | 4639.36 x 2635.34 um, 12,226,291 um2, less a 1579.84 x 1137.54 um notch | `talus_dpc.full` (goal) |
| Partition clock insertion | late mean from its pin at most 1.6 ns, slow aged | 1.617 ns late, 1.515 ns midway (release 1.6: 1.537 and 1.440 ns), 7 to 11 buffers deep (open) | `make clock-report` |
| Top clock insertion | late mean at the top's port registers at most 3.2 ns, slow aged, egress registers apart | 3.164 ns late, 2.982 ns midway at 109 port registers; the 97 egress registers 3.425 ns late, 3.229 ns midway, clocked 0.2 ns late by design | `make clock-report` |
| Clock balance | partitions' registers within 50 ps of the top's own, flat timing, slow aged | -35.8 to +18.2 ps late, `u_beam1` the farthest | `make clock-report` |
| Clock power, workload | release 1.5's 71.58 mW plus the spare flops' share (1.9%), at most 72.94 mW | 79.31 mW, 10.8% over release 1.5 against the spare flops' 1.9% (open, cause not traced) | `make clock-report` |
| Setup, slow aged corner, 7.5 ns | at least +0.2 ns at each level and flat | partition +0.544 ns; top +0.251 ns (`u_beam3/scan_out[2]` to `scan_out[2]`); flat +0.331 ns | `dpc_beam.full`, `talus_dpc.full`, `make check-flat-timing` |
| Hold, every corner and mode | no negative slack | partition +0.073 ns, top +0.054 ns, flat +0.054 ns (fast) | the same runs |
| Scan enable in shift | no negative slack | partition setup +15.86 ns (slow aged); the top's worst shift setup is +2.974 ns, on `rst_n`, so every `scan_en` path has at least that | `dpc_beam.full`, `talus_dpc.full` |
| Clock-path slew | 0.35 ns | partition 0.174 ns, top 0.227 ns | `make project-checks` |
| Static IR drop | 1.5% per level, 3% for the block | partition 0.047% VDD, 0.064% VSS; top 0.67% VDD (8.0 mV), 0.61% VSS; sum 0.71% VDD, 0.67% VSS | `dpc_beam.full`, `talus_dpc.full` |
| DRC, LVS | clean | clean at both levels | `dpc_beam.full`, `talus_dpc.full` |
| Antennas | clean | sign-off's check passes at both levels; the strict deck 0 gates at both levels | `dpc_beam.full`, `talus_dpc.full`, `make project-checks` |
| Clock trunks | none below Metal4 or at default width | none listed at either level | `make project-checks` |
| Scan flush | every chain shifts | partition 4 chains of 1276 and 1277 flops; top 4 chains of 5646 and 5651 flops and one of 95 on `reg_clk` | `make project-checks` |
| Datapath error at 12 bits | none | 5.7 LSB rms and 51 LSB worst at the six settings of `make accuracy`; 9.0 LSB rms and 85 LSB worst at the largest delay, 32 samples | `model/accuracy.py`, eight settings, 4bdf6ca |

## Closed and open

Closed in release 1.7:

- A core reset clears the register port's held acknowledgement, so
  `reg_ack` falls as `rst_n` falls, and an access whose `reg_req` is still
  high when the reset ends is performed again and acknowledged then
  (bench test `held_access`).
- The core reset asserts and releases in step with `clk`, and the SRAM
  wrappers clear their controls synchronously, so no control input of the
  18 macros changes between clock edges (`make sram-steps`, with a bad
  case that restores the asynchronous clears).
- The frame 0 count and the interrupt on a cadence error are in the RTL,
  and both levels are laid out from it.
- Flat timing accepts a spare's output without parasitics only where its
  net reaches no other pin, counting each net of a bus connection, with a
  bad case for a spare wired to a scalar pin and one for a spare wired to
  one bit of a bus pin.

Open, each in `signoff/pending` with its figure and cause:

- At the top, 237 cells lie farther than 200 um from a spare flop (worst
  324.2 um), in the channels' narrow rows, where a flop does not fit.
- Two clock targets: the partition's late mean insertion is 1.617 ns
  against 1.6 ns, and the flat block's clock power is 79.31 mW against its
  72.94 mW ceiling.
- Mutants that survive sign-off's bench: at the top 1 and 17 (carried) and
  95, `u_beam3.reset_q` stuck at 1; in the partition 25, 95 and 102
  (carried) and 17, `reset_q` stuck at 1. A shadow comparison over the
  bench's twelve runs showed no output difference for the two new ones;
  that is not a proof (*Core reset in step with clk, release 1.7*).
- Carried: no ATPG or fault coverage figure, no dynamic IR or
  electromigration analysis, the partition over its size estimate, and
  5.7 LSB rms at 12 bits.

Not run at this commit: the ECO flows of release 1.6 (`talus_dpc_eco`,
`talus_dpc_metal`), which build at e1070c9. The flat check of this commit,
with its list, was run on release 1.6's released top rebuilt at e1070c9
(`make metal-gds`): it passes, and fails as meant with the parasitics of a
wired spare's net left out, where the check of e1070c9 passes (*Core reset
in step with clk, release 1.7*).

Release run: a fresh clone of 8a585ed with an empty build folder and an
empty HOME ran `make signoff`, `make handoff` and `make handoff-checks` at
eight threads (185 minutes). Both sign-off runs passed with the records'
figures; `make signoff` failed only on the two items in `signoff/pending`
(the top's spares and the clock report), with the same figures, and every
other project check passed and every bad case failed as expected. The hand-off
views and their checks passed. In the same clone both levels pass the
release bars (`dpc_beam.release`, `talus_dpc.release`: SIGNOFF PASS, 29 and
30 checks, their figures those of the records). The lock was compared in the
working tree (`signoff lock`: LOCK PASS, 0 of 98 changed); the clone had
no locked limits beside it, so its own `signoff lock` compared nothing.

## Building and testing

The project needs the tools of the chip machine image: Yosys with
`read_slang` and its formal tools, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`
and OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's
`signoff` command, which the project needs and does not contain. `build/`
holds every result and is rebuilt by `make` from the committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, function sign-off (lock, design, bench, coverage, mutants) of both levels, the four-state reset simulation, the SRAM control step check and its bad case, the partition flow through global placement with its checks, and the early sign-off of both levels |
| `make bench` | The top-level testbench runs of `tb/runs.txt` on the RTL with Verilator |
| `make unit-tests` | The FFT and partition unit benches |
| `make four-state` | The four-state reset simulation with X-filled SRAM models |
| `make sram-steps` | The bench's reset run with a checker bound into each SRAM macro that fails on any control input change away from a rising edge of its clock, with a bad case |
| `make accuracy` | The datapath's error against a double-precision reference, with a clipping case that must fail |
| `make mutant-proofs` | The tests and proofs for the surviving mutants |
| `make synth` | Netlists of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, the project's own checks on both levels, the spare check and the clock report; hours, outside CI |
| `make project-checks` | Scan flush, clock-path slew, clock trunks, TopMetal2 spacing, flat timing and strict antennas on the final databases, each with a bad case that must fail |
| `make clock-report` | Insertion (late and midway), depth, clock cells and hold cells of each level at three corners, the clock power of the flat block with four partitions on the workload, and a verdict on the insertion, balance and power targets, with a bad case for each |
| `make check-spares` | Spare groups and their reach at each level, with a bad case |
| `make input-arrivals` | The earliest data arrival at each partition input and the arrival of `scan_en` in shift, flat |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, pin file, timing and trunk reports of both levels in `build/handoff/`, from each level's final database |
| `make handoff-checks` | Every hand-off view read back and the committed pin order files against each level's LEF, each with its bad case |
| `make instance-counts` | Placed instances of each level and of the whole block by kind |
| `make help` | The flow's other targets |
