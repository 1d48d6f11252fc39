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

The routed top of release 1.6 (the metal-only ECO's top), drawn from its
GDS by `make pictures`: `u_beam0` to `u_beam2` along the south edge,
`u_beam3` in the north-west, the top's own logic and SRAMs in the
north-middle cell, and the notch at the north-east corner.

## Results

Release 1.6 puts groups of spare cells into both levels and rebuilds them,
applies the cadence-count ECO to the rebuilt top, and raises `reg_irq` on a
cadence error with a change made on Metal1 to Metal3 and Via1 and Via2 alone,
from three of the top's spares (`talus_dpc_metal`, the released top). The
partition passes the sign-off command and its release bars
(`dpc_beam.full`, `dpc_beam.release`), and so does the rebuilt top before
its ECOs (`talus_dpc.full`, `talus_dpc.release`). The cadence ECO's top passes the sign-off command and its release bars (`talus_dpc_eco.full`, `talus_dpc_eco.release`), and so does the metal-only top, the released one (`talus_dpc_metal.full`, `talus_dpc_metal.release`, 31 and 32 checks).
Release 1.6 is not signed off as a whole: the items in `signoff/pending`
are open, each with its figure and cause, and no fresh clone of release 1.6
has run `make signoff` (see *Closed and open*). Release 1.5 remains
buildable from e8f3dab. The runs are listed in [Runs](runs/runs.rst), and
the figures of each level and mode in [Sign-off figures by level and
mode](runs/figures.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | `talus_dpc_metal.full` (bench) |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 for every sample | `talus_dpc_metal.full` (bench) |
| `reg_irq` on a cadence error | asserted while `STATUS.cadence_err` or `STATUS.dwell` is set | the bench's interrupt test passes on the patched RTL; mutants 93.3% | `talus_dpc_metal.full` (bench, mutants) |
| Spare cells | each kind within 200 um of every placed standard cell; about 1 to 2% of a level's cells | partition 42 groups, 588 cells, 11,202 um2 (1.58% of its cells, 0.81% of its rows), worst 159.7 um; top 84 groups, 676 cells, 12,149 um2 (4.58% of its cells, 0.55% of its rows), worst 323.2 um, 238 cells over 200 um (open) | `make check-spares` |
| Masks of the metal-only change | Metal1 to Metal3, Via1, Via2 | Metal1, Via1, Metal2, Via2, Metal3; 0 cells added, removed, resized or moved; 7 nets rerouted, 0 freed | `make compare-masks`, `talus_dpc_metal.full` (frozen, goals) |
| Cadence ECO against its base top | cells added at most 100, removed, resized and moved 0; nets rerouted at most the changed ones and those freed; every endpoint loses at most 0.02 ns | 94 added, 0 removed, resized or moved; 115 nets rerouted (114 changed, 1 freed); 1,034 endpoints lose more than 0.02 ns of setup and 38 of hold, the worst 0.222 ns at `u_framer.elapsed[4]` (open; on release 1.5's ECO 522 and 266, worst 0.245 and 0.435 ns) | `talus_dpc_eco.full` (frozen, goals), `make check-eco-setup` |
| Partition size | 17,500 instances planned | 38,354 cells synthesized; 43,061 placed without fill, 588 of them spares, 30,875 without spares and flow cells | `dpc_beam.full`, `make instance-counts` |
| Top's own size | 10,000 instances planned | 3,736 cells synthesized; 11,318 placed without fill on the released top, 676 of them spares (3,028 spares in the whole block of 183,558) | `make instance-counts` |
| Partition die | at most 1,891,000 um2 | 1479.84 x 1277.64 um, 1,890,703 um2 | `dpc_beam.full` (goal) |
| Top outline | at most 12,227,000 um2 (bounding box) | 4639.36 x 2635.34 um, 12,226,291 um2, less a 1579.84 x 1137.54 um notch | `talus_dpc.full` (goal) |
| Partition clock insertion | late mean from its pin at most 1.6 ns, slow aged | 1.537 ns late, 1.440 ns midway (release 1.5: 1.622 and 1.520 ns); 7 to 10 buffers deep | `make clock-report` |
| Top clock insertion | late mean at the top's port registers at most 3.2 ns, slow aged, egress registers apart | 3.063 ns late, 2.886 ns midway at 108 port registers (ECO top 3.068 and 2.891 ns); the 97 egress registers 3.314 ns late, 3.124 ns midway, clocked 0.2 ns late by design | `make clock-report` |
| Clock balance | partitions' registers within 50 ps of the top's own, flat timing, slow aged | +6.8 to +29.7 ps late on the top, +5.9 to +28.8 ps on the cadence ECO's top, `u_beam3` the latest | `make clock-report` |
| Clock power, workload | release 1.5's 71.58 mW plus the spare flops' share (1.9%), at most 72.94 mW | 79.19 mW, 10.6% over release 1.5 against the spare flops' 1.9% (open, cause not traced) | `make clock-report` |
| Setup, slow aged corner, 7.5 ns | at least +0.2 ns at each level and flat | partition +0.288 ns (release 1.5: +0.445 ns); top +0.316 ns before the ECOs (+0.209 ns); cadence ECO top +0.316 ns; flat +0.288 ns on the top and on the cadence ECO's top (inside `u_beam3`); the metal-only top the same | `dpc_beam.full`, `talus_dpc.full`, `talus_dpc_eco.full`, `talus_dpc_metal.full`, flat timing |
| Hold, every corner and mode | no negative slack | partition +0.054 ns (fast), top +0.079 ns (fast); cadence ECO top +0.079 ns; flat +0.066 ns | the same runs |
| Scan enable in shift | no negative slack | partition setup +15.88 ns (slow aged); the cadence ECO's top setup +17.15 ns from `scan_en` (slow aged, shift reports); its hold paths were not among the reports' listed paths | `dpc_beam.full`, `talus_dpc_metal.full` |
| Clock-path slew | 0.35 ns | 0.166 ns partition, 0.168 ns on each top | `make project-checks`, `make eco-checks`, `make metal-checks` |
| Static IR drop | 1.5% per level, 3% for the block | partition 0.048% VDD, 0.042% VSS; the cadence ECO's top 0.78% VDD, 0.61% VSS; sum 0.83% VDD, 0.66% VSS | `dpc_beam.full`, `talus_dpc_metal.full` |
| DRC, LVS | clean | clean on the partition, the rebuilt top, the cadence ECO's top and the metal-only top | `dpc_beam.full`, `talus_dpc.full`, `talus_dpc_eco.full`, `talus_dpc_metal.full` |
| Antennas | clean | sign-off's check 0 nets at both levels; the strict deck 0 gates in the partition and 2 gates of `u_sched_ram/rdata[50]` at 201.2 against 200 on the tops (open) | `make project-checks` |
| Clock trunks | none below Metal4 or at default width | none listed on the partition and on each top | `make project-checks`, `make eco-checks`, `make metal-checks` |
| Scan flush | every chain shifts | partition 4 chains of 1276 and 1277 flops; the released top 4 chains of 5643 to 5654 flops and one of 94 on `reg_clk` | `make project-checks`, `make metal-checks` |
| Datapath error at 12 bits | none | 5.7 LSB rms, 51 LSB worst | `make accuracy` (model at 7a4ab9b) |

## Closed and open

Closed in release 1.6:

- Spare groups in both levels, placed by a rule applied to the placed
  database, their ties `dont_touch`, their flops in the trees and the scan
  chains ([Spare cells, both levels](runs/spares.rst); design review S1 to
  S4).
- Both levels rebuilt with them, and the cadence ECO applied again to the
  rebuilt top ([Rebuilt levels with spare cells](runs/rebuild_1_6.rst)).
- `reg_irq` on a cadence error, as a metal-only change with its own
  configuration, frozen layers and mask comparison ([Metal-only ECO,
  talus_dpc](runs/eco_metal.rst); *Talus-DPC interface*, interrupt).
- The review of release 1.5 (design review L1 to L9): clock figures read
  late and midway with the egress registers apart, goals and clock report
  verdicts that fail, the ECO compared at every endpoint, the base's
  `resize` stage on sign-off's port-budget register, the partition's
  minimum input delay measured again (`make input-arrivals`), and the ECO
  scripts as plain commands.

Open, each in `signoff/pending` with its figure and cause:

- At the top, 238 cells lie farther than 200 um from a spare flop (worst
  323.2 um), in the channels' narrow rows, where a flop does not fit.
- The cadence ECO costs 1,034 endpoints more than 0.02 ns of setup and 38
  of hold (worst 0.222 ns), and the metal-only change 257 and 3 (worst
  0.390 ns, on endpoints with over 6 ns of slack behind the two status
  nets that it joined). The new flop's own paths meet +0.2 ns of setup
  (+5.975 ns) and hold (+0.211 ns).
- The flat block's clock power is 79.19 mW against its 72.94 mW ceiling.
- The strict antenna deck reads two gates at 201.2 against 200 on the tops.
- The sign-off command's `[frozen]` check fails an exception that matches
  no change, and the spares that the metal-only change wires change no
  frozen item, so `talus_dpc_metal` lists none of them under `except`.
- Carried from release 1.5: top mutant 17 survives, no ATPG or fault
  coverage figure, no dynamic IR or electromigration analysis, the
  partition over its size estimate, and 5.7 LSB rms at 12 bits.

Not run: `make signoff` from a fresh clone of release 1.6, which takes
about three hours, did not fit in the time that remained after the levels
were rebuilt. The figures above come from the build of this working copy,
each named by its run.

## Building and testing

The project needs the tools of the chip machine image: Yosys with
`read_slang` and its formal tools, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`
and OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the machine's
`signoff` command, which the project needs and does not contain. `build/`
holds every result and is rebuilt by `make` from the committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, function sign-off (lock, design, bench, coverage, mutants) of both levels, the partition flow through global placement with its checks, and the early sign-off of both levels |
| `make bench` | The top-level testbench runs of `tb/runs.txt` on the RTL with Verilator |
| `make unit-tests` | The FFT and partition unit benches |
| `make four-state` | The four-state reset simulation with X-filled SRAM models |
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
