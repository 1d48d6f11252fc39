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

The routed top of release 1.7 (8a585ed), drawn from its GDS by `make pictures`;
release 1.8's top keeps its floorplan and was not drawn again:
`u_beam0` to `u_beam2` along the south edge, `u_beam3` in the north-west,
the top's own logic and SRAMs in the north-middle cell, and the notch at
the north-east corner.

## Results

Release 1.8 brings the partition's clock insertion back within its target
and lays both levels out again from the RTL of release 1.7. The clock
tree builder had brought every group of the partition's sinks to its
latest group with delay buffers, two of them ahead of every ungated
register; the flow now removes them and the register tree's top buffer,
which drove only its H-tree root (*Partition clock insertion, release
1.8*). The partition's registers now see the clock 1.460 ns after its pin
at the slow aged corner, late mean, against 1.6 ns (release 1.7:
1.617 ns). The RTL, the bench and the top's flow are release 1.7's. The
ECO flows of releases 1.4 to 1.6, their patches and their sign-off
configurations (`talus_dpc_eco`, `talus_dpc_metal`) stay in the tree
outside the build and CI, and run at e1070c9, which also builds release
1.6.

Whether `make signoff` passes: not at the commit that built these
layouts. A fresh clone of 3c5f157 built both levels with `make signoff`;
`dpc_beam.full` passed, and `talus_dpc.full` passed every check but
`record`, because the committed sign-off figures were still release 1.7's
(its count of excepted endpoints read 2636 against 2634), so `make
signoff` stopped there. The records were then written again from the same
databases (`signoff run --record`), and this commit carries them. `make
signoff` has not been run again from a fresh clone with the new records.
The project checks, the clock report and the spare check were run in the
same clone on the same databases. The change is described in [Partition
clock insertion, release 1.8](runs/clock_1_8.rst), the runs are listed in
[Runs](runs/runs.rst), and the figures of each level and mode are in
[Sign-off figures by level and mode](runs/figures.rst). The items in
`signoff/pending` stay open, each with its figure and cause (see *Closed
and open*).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | `talus_dpc.full` (bench) |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 cycles for every sample in every run | `talus_dpc.full` (bench) |
| `reg_ack` through a core reset | low at once and through the reset; a held access performed again | met in every repetition of `held_access`; 57 failures on the RTL of release 1.6 | `talus_dpc.full` (bench), `make bench` |
| SRAM control inputs | change only in step with the macro's clock, at a reset's assertion too | no change away from a rising edge on any of the 18 macros under random core resets; 17 macros flagged on the RTL of release 1.6 | `make sram-steps` |
| `reg_irq` on a cadence error | asserted while `STATUS.cadence_err` or `STATUS.dwell` is set | the bench's interrupt test passes; mutants 93.3% (28 of 30) | `talus_dpc.full` (bench, mutants) |
| Spare cells | each kind within 200 um of every placed standard cell; about 1 to 2% of a level's cells | partition 42 groups, 588 cells, 11,202 um2 (1.60% of its cells), worst 159.6 um; top 84 groups, 679 cells, 12,345 um2 (4.70% of its cells), worst 323.8 um, 239 cells over 200 um (open; release 1.7: 237 cells, 324.2 um) | `make check-spares` |
| Partition size | 17,500 instances planned | 38,496 cells synthesized; 42,802 placed (release 1.7: 43,194) | `dpc_beam.full` |
| Top's own size | 10,000 instances planned | 4,093 cells synthesized; 11,120 placed (release 1.7: 11,223) | `talus_dpc.full` |
| Partition die | at most 1,891,000 um2 | 1479.84 x 1277.64 um, 1,890,703 um2 | `dpc_beam.full` (goal) |
| Top outline | at most 12,227,000 um2 (bounding box) | 4639.36 x 2635.34 um, 12,226,291 um2, less a 1579.84 x 1137.54 um notch | `talus_dpc.full` (goal) |
| Partition clock insertion | late mean from its pin at most 1.6 ns, slow aged | 1.460 ns late, 1.366 ns midway (release 1.7: 1.617 and 1.515 ns), 7 to 8 buffers deep, none of them the builder's delay buffers | `make clock-report` |
| Top clock insertion | late mean at the top's port registers at most 3.2 ns, slow aged, egress registers apart | 2.931 ns late, 2.761 ns midway at 109 port registers; the 97 egress registers 3.291 ns late, 3.102 ns midway, clocked 0.2 ns late by design | `make clock-report` |
| Clock balance | partitions' registers within 50 ps of the top's own, flat timing, slow aged | +5.1 to +18.5 ps late, `u_beam2` the farthest | `make clock-report` |
| Clock power, workload | release 1.5's 71.58 mW plus the spare flops' share (1.9%), at most 72.94 mW | 74.98 mW, 4.7% over release 1.5 against the spare flops' 1.9% (open, cause not traced; release 1.7: 79.31 mW) | `make clock-report` |
| Setup, slow aged corner, 7.5 ns | at least +0.2 ns at each level and flat | partition +0.408 ns (`u_coef_ram/b_rdata[21]` to `u_ramp.u_cmul.im_sum_q[14]`); top +0.264 ns (`u_beam3/scan_out[2]` to `scan_out[2]`); flat +0.350 ns | `dpc_beam.full`, `talus_dpc.full`, `make check-flat-timing` |
| Hold, every corner and mode | no negative slack | partition +0.077 ns, top +0.079 ns, flat +0.079 ns (fast) | the same runs |
| Scan enable in shift | no negative slack | partition setup +16.21 ns (slow aged); the top's worst shift setup is +3.151 ns, on `rst_n`, so every `scan_en` path has at least that | `dpc_beam.full`, `talus_dpc.full` |
| Clock-path slew | 0.35 ns | partition 0.171 ns, top 0.163 ns | `make project-checks` |
| Static IR drop | 1.5% per level, 3% for the block | partition 0.040% VDD, 0.061% VSS; top 0.66% VDD (7.9 mV), 0.61% VSS; sum 0.70% VDD, 0.67% VSS | `dpc_beam.full`, `talus_dpc.full` |
| DRC, LVS | clean | clean at both levels | `dpc_beam.full`, `talus_dpc.full` |
| Antennas | clean | sign-off's check passes at both levels; the strict deck 0 gates in the partition and 6 on the top, worst ratio 246.8 (open) | `dpc_beam.full`, `talus_dpc.full`, `make project-checks` |
| Clock trunks | none below Metal4 or at default width | none listed at either level | `make project-checks` |
| Scan flush | every chain shifts | partition 4 chains of 1276 and 1277 flops; top 4 chains of 5646 and 5651 flops and one of 97 on `reg_clk` | `make project-checks` |
| Datapath error at 12 bits | none | 5.7 LSB rms and 51 LSB worst at the six settings of `make accuracy`; 9.0 LSB rms and 85 LSB worst at the largest delay, 32 samples | `model/accuracy.py`, eight settings, 4bdf6ca |

## Closed and open

Closed in release 1.8:

- The partition's late mean clock insertion from its pin is 1.460 ns at
  the slow aged corner against 1.6 ns (release 1.7: 1.617 ns); the clock
  report's insertion verdict passes, and its bad case (a weak pin buffer)
  fails as expected.
- The datapath accuracy of the specification states the ramp's range of
  delays, 0 to 32 samples, and the error up to 32 samples.

Open, each in `signoff/pending` with its figure and cause:

- At the top, 239 cells lie farther than 200 um from a spare flop (worst
  323.8 um), in the channels' narrow rows, where a flop does not fit. That
  is two cells more than release 1.7's 237 (worst 324.2 um): the top was
  laid out again on the partition's new views, and its spares moved.
- The flat block's clock power is 74.98 mW against its 72.94 mW ceiling
  (release 1.7: 79.31 mW).

Open beside them:

- The kit's antenna deck made strict about diodes reports 6 gates on the
  top of release 1.8, worst ratio 246.8 against the 220 that may stand
  (`make project-checks`; release 1.7: 0). Sign-off's antenna check passes.
  Not traced or repaired.
- `make signoff` from a fresh clone with this commit's sign-off records has
  not been run (see *Results*).
- Mutants that survive sign-off's bench: at the top 1 and 17 and 95,
  `u_beam3.reset_q` stuck at 1; in the partition 25, 95 and 102 and 17,
  `reset_q` stuck at 1. A shadow comparison over the bench's twelve runs
  showed no output difference for the two `reset_q` mutants; that is not a
  proof (*Core reset in step with clk, release 1.7*).
- Carried: no ATPG or fault coverage figure, no dynamic IR or
  electromigration analysis, the partition over its size estimate, and
  5.7 LSB rms at 12 bits.

Not run at this commit: the ECO flows of release 1.6 (`talus_dpc_eco`,
`talus_dpc_metal`), which build at e1070c9, `make instance-counts`, and
the hand-off excerpts and picture, which are release 1.7's (8a585ed).
Release run: a fresh clone of 3c5f157 with an empty build folder and an
empty HOME ran `make signoff` at eight threads (216 minutes), which
stopped on `talus_dpc.full`'s record check as told in *Results*. In the
same clone the project checks, the clock report and the spare check ran
on the same databases (every bad case failed as expected, and every
project check passed but the strict antenna deck on the top, which
reports 6 gates, worst ratio 246.8 against the 220 that may stand;
release 1.7's top had none), `make handoff` and `make handoff-checks` passed,
`dpc_beam.record` and `talus_dpc.record` passed, and `dpc_beam.release`
passed against the new record; `talus_dpc.release` passed too (SIGNOFF
PASS, 30 checks).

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
