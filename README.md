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

The routed top of release 1.5 (the top of aeeee88 with the cadence-count
ECO), drawn from its GDS by `make pictures`: `u_beam0`
to `u_beam2` along the south edge, `u_beam3` in the north-west, the top's
own logic and SRAMs in the north-middle cell, and the notch at the
north-east corner.

## Results

Release 1.5 rebuilds the clock trees of both levels for insertion delay,
with the RTL and the bench of release 1.4. The partition passes the sign-off
command and its release bars (`dpc_beam.full`, `dpc_beam.release`, built at
b9358b6). The top was built at e89ef8d and again from its trial route's
repair plan at aeeee88, which met the two targets that e89ef8d had missed by
a few ps (setup +0.2 ns and the 50 ps clock balance). The top of aeeee88
passes the sign-off command and its release bars (`talus_dpc.full`,
`talus_dpc.release`, 31 checks each), and so does the ECO's top on it
(`talus_dpc_eco.full`, `talus_dpc_eco.release`, 32 checks each). The
released top is the ECO's. On the release's levels `make project-checks`,
`make eco-checks`, `make clock-report`, `make handoff` and `make
handoff-checks` pass, and every bad case fails; the flat timing slow case
moved to the new worst path at 63e49d9, since at `scan_out[0]` it no longer
failed. The flat clock power of the block fell from 113.45 to 71.58 mW.
A fresh clone of 63e49d9 with an empty build folder and an empty HOME,
with the locked limits beside it so that `lock` was compared, passed `make
signoff`, `make handoff` and `make handoff-checks` at eight threads in
151 min; its databases and hand-off views are byte for byte those of the recorded build,
except nine of the partition's hand-off reports that print the build
folder's path and the SPEF's date line (run `release-1.5`).
Release 1.4 remains buildable from c030e4b, and its fresh clone of 65239c7
passed `make signoff`, `make handoff` and `make handoff-checks` in 179 min,
byte for byte; that clone had no locked limits beside it, so its sign-off
runs did not compare the lock. The runs are listed in
[Runs](runs/runs.rst), and the figures of each level and mode in [Sign-off
figures by level and mode](runs/figures.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | `talus_dpc_eco.full` (bench) |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 for every sample | `talus_dpc_eco.full` (bench) |
| ECO changes against its base top | cells added at most 100, removed, resized and moved 0; nets rerouted at most 120; setup lost at most 0.02 ns | 73 added, 0 removed, resized or moved; 105 nets rerouted (release 1.4: 82 and 184); setup lost 0.007 ns (`make eco-checks`, aeeee88) | `talus_dpc_eco.full` (frozen, goals) |
| Partition size | 17,500 instances planned | 38,354 cells synthesized, 30,871 of them logic (buffers and ties aside); 42,333 placed without fill | `dpc_beam.full`, `make instance-counts` (aeeee88) |
| Top's own size | 10,000 instances planned | 4,019 cells synthesized, 3,861 logic; 9,991 placed without fill | `talus_dpc_eco.full`, `make instance-counts` (aeeee88) |
| Whole block | about 80,000 placed instances | 179,319 placed without fill (607,855 with fill; release 1.4: 181,300) | `make instance-counts` (aeeee88) |
| Partition die | at most 1,891,000 um2 | 1479.84 x 1277.64 um, 1,890,703 um2 | `dpc_beam.full` (goal) |
| Top outline | at most 12,227,000 um2 (bounding box) | 4639.36 x 2635.34 um, 12,226,291 um2, less a 1579.84 x 1137.54 um notch | `talus_dpc_eco.full` (goal) |
| Partition clock insertion | mean arrival from its pin at most 1.6 ns, slow aged | 1.520 ns (release 1.4: 2.563 ns); 7 to 12 buffers deep | `dpc_beam.full`, `make clock-report` |
| Top clock insertion | mean arrival at the top's port registers at most 3.2 ns, slow aged | 2.992 ns (release 1.4: 5.101 ns); 20 to 25 buffers deep | `talus_dpc_eco.full` |
| Clock balance | partitions' registers within 50 ps of the top's own, flat timing, slow aged | -4.4 to +12.2 ps on the ECO's top and -4.7 to +13.1 ps on the top before it, `u_beam3` the latest (e89ef8d: -50.4 to -4.1 ps; release 1.4: -19 to +10 ps) | `make eco-checks`, `make project-checks` (aeeee88) |
| Clock power, workload | at least 15% below release 1.4's 113.45 mW for the block with four partitions, total power not higher | flat block 71.58 mW, 37% below release 1.4 (total 269.45 against 311.63 mW, flat); partition 15.19 mW (release 1.4: 24.55 mW), the top's own cells 10.81 mW (15.26 mW); total 269.8 mW against 312.0 mW | `make clock-report` (aeeee88), `dpc_beam.full`, `talus_dpc_eco.full` |
| Setup, slow aged corner, 7.5 ns | no negative slack; at least +0.2 ns at each level from release 1.5 | partition +0.445 ns, top +0.209 ns before the ECO and +0.210 ns with it, both from `u_beam3` to `scan_out[1]` (e89ef8d: +0.196 and +0.197 ns; release 1.4: +0.336 and +0.065 ns); flat +0.295 ns and +0.256 ns on the ECO's top; TNS 0 | `dpc_beam.full`, `talus_dpc.full`, `talus_dpc_eco.full` |
| Hold, every corner and mode | no negative slack | partition +0.060 ns (shift), top +0.059 ns (fast); release 1.4: +0.039 and +0.070 ns; TNS 0 | `dpc_beam.full`, `talus_dpc_eco.full` |
| Scan enable in shift, slow aged and fast | no negative slack | partition setup +17.30 ns (slow aged); the top's +19.08 ns setup and +0.272 ns hold are release 1.4's | `dpc_beam.full`; release 1.4's `talus_dpc_eco.full` (*Scan enable timing*) |
| Flat timing, joined parasitics | no negative slack | setup +0.256 ns (slow aged), hold +0.058 ns (fast) on the ECO's top; +0.295 and +0.056 ns before the ECO; release 1.4's ECO +0.065 and +0.070 ns | `make eco-checks`, `make project-checks` (aeeee88) |
| Transition | 0.8 ns | 0.701 ns partition (slow aged); on the top the worst pin against its limit is an SRAM input, 0.424 ns against 0.595 ns | `dpc_beam.full`, `talus_dpc_eco.full` |
| Clock slew at the registers, typical | 150 ps | 44 ps partition, 118 ps top | `dpc_beam.full`, `talus_dpc_eco.full` |
| Static IR drop | 1.5% per level, 3% for the block | partition 0.057% VDD, 0.042% VSS (fed at `u_beam3`); top 0.66% VDD, 0.59% VSS; sum 0.72% VDD, 0.64% VSS | `dpc_beam.full`, `talus_dpc_eco.full` |
| Power, workload | none | 60.0 mW partition, 269.8 mW with four partitions (release 1.4: 69.4 and 312.0 mW) | `dpc_beam.full`, `talus_dpc_eco.full` |
| DRC, LVS | clean | clean at both levels | `dpc_beam.full`, `talus_dpc_eco.full` |
| Antennas | clean | sign-off's check 0 nets at both levels; the kit's deck made strict about diodes 0 gates in the partition, the top and the ECO's top; the kit's deck by hand 0 items on the partition's GDS and on the ECO's top with its partitions (release 1.4: 0 gates) | `dpc_beam.full`, `talus_dpc_eco.full`, `make project-checks`, `make eco-checks`, the kit's deck by hand (aeeee88) |
| Clock trunks | none below Metal4 or at default width | none listed: partition 363 trunk nets, top 273 before the ECO, and the ECO's top | `make project-checks`, `make eco-checks` (aeeee88) |
| Scan flush | every chain shifts | partition 4 chains of 1255 and 1256 flops; the ECO's top 4 chains of 5539 to 5547 flops through the partitions and one of 90 on `reg_clk` | `make project-checks`, `make eco-checks` (aeeee88) |
| Datapath error at 12 bits | none | 5.7 LSB rms, 51 LSB worst | `make accuracy` (model at 7a4ab9b) |

## Closed and open

Closed in release 1.5:

- The clock trees of both levels are built for insertion delay as well as
  skew (*Talus-DPC specification*, clock tree depth). The partition's tree
  takes 1.520 ns from its pin at the slow aged corner instead of 2.563 ns, 7
  to 12 buffers deep instead of 18 to 24, and its clock power fell from
  24.55 to 15.19 mW ([Clock tree](runs/clock_dpc_beam.rst)). The top's trunk
  has no padding chains, and its registers come in at 2.992 ns at the slow
  aged corner instead of 5.101 ns, 20 to 25 buffers deep instead of 35 to 39
  ([Clock trees](runs/clock_talus_dpc.rst)).
- The top's repair plan reads the trial route's parasitics again after each
  clock edit, since OpenSTA had dropped the trunk nets' wire once a buffer
  was tried on them (design review K8), and the ECO stage sizes cells to a
  0.35 ns setup margin on the trial route. Setup is +0.209 ns on the top and
  +0.210 ns on the ECO's top, and flat timing puts the partitions' registers
  -4.7 to +13.1 ps from the top's own, against +0.196 ns and -50.4 ps at
  e89ef8d ([Clock trees](runs/clock_talus_dpc.rst)).
- The cadence-count ECO is applied again to the rebuilt top with the
  review's fixes (design review K1, K3, K4): new cells on free sites clear
  of held wire, every rerouted net written with its cause, the new flop and
  the new clock gate placed in the tree by their clock arrival, one frozen
  exception for each kind of added cell, and the release's cells held in
  repair. On the rebuilt top it adds 73 cells and reroutes 105 nets, each
  for a changed pin, against 82 and 184 in release 1.4 ([Cadence count
  ECO](runs/eco_cadence.rst)).
- The labels of the documents are checked against the databases, flat timing
  has a hold bad case, and the scan port budgets and the reset route's
  margin are derived in the integration notes (K5 to K7).

Closed in release 1.4: a frame 0 of other than 96 valid cycles is a
cadence error (design review C10), as an ECO on the routed top
([Release notes](doc/release_notes.rst)).

Open:

- The top's setup margin is 9 to 10 ps over the +0.2 ns target, on the scan
  exit from `u_beam3` to `scan_out[1]`, whose partition is clocked 13 ps
  after the top's registers.
- Top mutant 17 (`u_beam2`'s block parity) stays a survivor. It changes
  `res_data` only for a frame of 95 or 97 valid cycles, which the ECO now
  stops, and no simulation under the checked rule shows a difference
  (*Surviving mutants*).
- The partition is 1.8 times its planned 17,500 instances in logic cells and
  2.4 times in placed cells without fill, and the 12-bit datapath leaves an
  error of about 5.7 LSB rms (*Talus-DPC specification*, datapath accuracy).
- The thin margins and the other limits are listed in *Talus-DPC integration
  notes* and the release notes.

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
| `make signoff` | Every level from a clean checkout to GDS, the top's ECO on the routed top, the sign-off command on both levels and on the ECO, the project's own checks on the levels and on the ECO's top, and the clock report; hours, outside CI |
| `make project-checks` | Scan flush, clock-path slew, clock trunks, TopMetal2 spacing, flat timing and strict antennas on the final databases, each with a bad case that must fail |
| `make clock-report` | Insertion, depth, clock cells and hold cells of each level at three corners, and the clock power of the flat block with four partitions on the workload, with a bad case that must fail |
| `make eco-route`, `make eco-checks` | The cadence-count ECO on the routed top from the patched copy of the sources, and the project's checks on its database |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, pin file, timing and trunk reports of both levels in `build/handoff/`, from the partition's final database and the ECO's top |
| `make handoff-checks` | Every hand-off view read back and the committed pin order files against each level's LEF, each with its bad case |
| `make instance-counts` | Placed instances of each level and of the whole block by kind |
| `make help` | The flow's other targets |
