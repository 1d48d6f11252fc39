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

The routed top at 40e6814, drawn from its GDS by `make pictures`:
`u_beam0` to `u_beam2` along the south edge, `u_beam3` in the north-west,
the top's own logic and SRAMs in the north-middle cell, and the notch at
the north-east corner.

## Results

Figures come from the full sign-off runs `dpc_beam.full` and
`talus_dpc.full` (their bench included) and from the project's checks on
the same databases. The runs are listed in [Runs](runs/runs.rst), and the
figures of each level and mode in
[Sign-off figures by level and mode](runs/figures.rst).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | `talus_dpc.full` (bench) | 40e6814 |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 for every sample (spread 0) | `talus_dpc.full` (bench) | 40e6814 |
| Partition size | 17,500 instances planned | 30,871 logic cells at 12 bits | `dpc_beam.full` | 40e6814 |
| Top's own size | 10,000 instances planned | 3,944 cells after synthesis | `talus_dpc.full` | 40e6814 |
| Partition utilization | 52% at the first placement | 52% at floorplan, 59.9% routed | floorplan run, `make check-floorplan-final` | 40e6814 |
| Partition die | from 52% utilization | 1479.84 x 1277.64 um, 1.891 mm2 | `dpc_beam.full` | 40e6814 |
| Top outline | L from the partition's die | 4639.36 x 2635.34 um less a 1579.84 x 1137.54 um notch, 10.43 mm2 | `talus_dpc.full`, `make check-floorplan-final` | 40e6814 |
| Partition setup, slow aged corner, 7.5 ns | no negative slack | +0.499 ns | `dpc_beam.full` | 40e6814 |
| Partition hold, every corner and mode | no negative slack | +0.007 ns (fast corner, an SRAM address) | `dpc_beam.full` | 40e6814 |
| Partition clock slew at the registers, typical | 150 ps | 64 ps | `dpc_beam.full` | 40e6814 |
| Partition static IR drop, fed at the top's straps | 1.5% per rail | 0.049% VDD, 0.049% VSS | `dpc_beam.full` | 40e6814 |
| Partition power, workload | none | 69.6 mW | `dpc_beam.full` | 40e6814 |
| Partition DRC, LVS, antennas | clean | clean | `dpc_beam.full` | 40e6814 |
| Top setup, slow aged corner, 7.5 ns | no negative slack | +0.261 ns (scan output), +0.352 ns to registers | `talus_dpc.full` | 40e6814 |
| Top hold, every corner and mode | no negative slack | +0.074 ns fast, +0.180 ns typical, +0.279 ns slow | `talus_dpc.full` | 40e6814 |
| Top transition | 0.8 ns | 0.710 ns worst (slow aged) | `talus_dpc.full` | 40e6814 |
| Top clock slew at the registers, typical | 150 ps | 104 ps | `talus_dpc.full` | 40e6814 |
| Top port skew, slow aged | 0.5 ns | 0.48 ns (`clk`), 0.37 ns (`reg_clk`, 1.2 ns) | `talus_dpc.full` | 40e6814 |
| Top static IR drop, fed at the outline | 1.5% per rail | 0.75% VDD, 0.68% VSS | `talus_dpc.full` | 40e6814 |
| Power, workload, with four partitions | none | 312.7 mW | `talus_dpc.full` | 40e6814 |
| Top DRC, LVS, antennas | clean | clean | `talus_dpc.full` | 40e6814 |
| Top utilization | none | 65.7% of the core with the partitions and SRAMs | `talus_dpc.full` | 40e6814 |
| Clock-path slew, every corner and mode | 0.35 ns | 0.157 ns partition, 0.192 ns top, slow aged | `make check-clock-slew` | 40e6814 |
| Scan flush | every chain shifts | partition 4 chains of 1255 and 1256 flops; top 4 chains of 5538 to 5543 flops through the partitions and one of 90 on `reg_clk` | `make check-scan` | 40e6814 |
| Flat timing across the hierarchy | no negative slack | setup +0.352 ns (slow aged), hold +0.007 ns (fast, inside a partition) | `make check-flat-timing` | 40e6814 |
| Clock trunks | none below Metal4 or at default width | none: partition 639 nets, top 439 nets | `make check-trunks` | 40e6814 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | pass, no TopMetal2 line is over 5 um wide (straps of 4 um) | `make check-tm2` | 40e6814 |
| Channel width | at most 40 um | 39.84 um | top global route | 40e6814 |
| Channel mouth use | under 60% of tracks | 11% to 55% (100 nets a partition, from its pins) | top global route, `make check-floorplan-final` | 40e6814 |

## Closed and open

Closed at 40e6814:

- Both levels pass the full sign-off command, and `signoff/pending` is
  empty.
- Every project check passes on the final databases, and each of their bad
  cases fails.
- `make signoff` on a fresh clone of 2c9ca98 rebuilt both levels byte for
  byte and repeated both passes.

Open:

- The flow changed at 7a4ab9b (aged transitions and timing windows, pins
  from the committed pin order files, SRAM hold padding, the top's clock
  balanced against the partitions' measured insertion). Both levels are
  being rebuilt, and every figure above is that of 40e6814 until their
  sign-off runs are recorded.
- The hand-off views have not yet been written from the rebuilt databases.
- The mutation check leaves partition mutants 25, 95 and 104 and top
  mutants 1 and 17, each of which needs a test that catches it or a proof
  that it changes no output.
- The partition is 1.8 times its planned size, and the 12-bit datapath
  leaves an error of about 5.7 LSB rms (*Talus-DPC specification*, datapath accuracy).
- The thin margins and the other limits are listed in *Talus-DPC integration notes*.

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
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on both levels and the project's own checks; hours, outside CI |
| `make project-checks` | Scan flush, clock-path slew, clock trunks, TopMetal2 spacing and flat timing on the final databases, each with a bad case that must fail |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, pin file and timing reports of both levels in `build/handoff/`, from the final databases |
| `make check-handoff` | Every hand-off view read back |
| `make check-pin-order` | The committed pin order files against each level's LEF |
| `make help` | The flow's other targets |
