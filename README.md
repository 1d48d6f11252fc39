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

The routed top at 8740bf9, drawn from its GDS by `make pictures`:
`u_beam0` to `u_beam2` along the south edge, `u_beam3` in the north-west,
the top's own logic and SRAMs in the north-middle cell, and the notch at
the north-east corner.

## Results

This is release 1.1 ([Release notes](doc/release_notes.rst)). Its figures
come from the full sign-off runs `dpc_beam.full` (databases of 05dcc42)
and `talus_dpc.full` (8740bf9), the release runs `dpc_beam.release` and
`talus_dpc.release` on the same databases, and the project's checks on
them. The partition's databases did not change from 05dcc42 to 8740bf9,
and `make signoff` with `make handoff` on a fresh clone of 8740bf9 rebuilt
both levels byte for byte, GDS time stamps aside (run release-1.1).
The runs are listed in [Runs](runs/runs.rst), and the figures of each
level and mode in [Sign-off figures by level and mode](runs/figures.rst).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | `talus_dpc.full` (bench) | 8740bf9 |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 for every sample (spread 0) | `talus_dpc.full` (bench) | 8740bf9 |
| Partition size | 17,500 instances planned | 30,871 logic cells at 12 bits | `dpc_beam.full` | 05dcc42 |
| Top's own size | 10,000 instances planned | 3,783 logic cells | `talus_dpc.full` | 8740bf9 |
| Partition utilization | 52% at the first placement | 52% at floorplan, 60.2% routed | floorplan stage, `dpc_beam.full` | 05dcc42 |
| Partition die | at most 1,891,000 um2 | 1479.84 x 1277.64 um, 1,890,703 um2 | `dpc_beam.full` (goal) | 05dcc42 |
| Top outline | at most 12,227,000 um2 (bounding box) | 4639.36 x 2635.34 um, 12,226,291 um2, less a 1579.84 x 1137.54 um notch (10.43 mm2) | `talus_dpc.full` (goal) | 8740bf9 |
| Partition setup, slow aged corner, 7.5 ns | no negative slack | +0.603 ns | `dpc_beam.full` | 05dcc42 |
| Partition hold, every corner and mode | no negative slack | +0.065 ns (fast corner, framer) | `dpc_beam.full` | 05dcc42 |
| Partition clock slew at the registers, typical | 150 ps | 64 ps | `dpc_beam.full` | 05dcc42 |
| Partition static IR drop, fed at the top's straps | 1.5% per rail | 0.058% VDD, 0.046% VSS | `dpc_beam.full` | 05dcc42 |
| Partition power, workload | none | 69.8 mW | `dpc_beam.full` | 05dcc42 |
| Partition DRC, LVS, antennas | clean | clean | `dpc_beam.full` | 05dcc42 |
| Top setup, slow aged corner, 7.5 ns | no negative slack | +0.306 ns (frame position to the register access's completion) | `talus_dpc.full` | 8740bf9 |
| Top hold, every corner and mode | no negative slack | +0.075 ns fast, +0.147 ns typical, +0.262 ns slow | `talus_dpc.full` | 8740bf9 |
| Top transition | 0.8 ns | 0.722 ns worst (slow aged) | `talus_dpc.full` | 8740bf9 |
| Top clock slew at the registers, typical | 150 ps | 98 ps | `talus_dpc.full` | 8740bf9 |
| Top port skew, slow aged | 0.5 ns (`clk`), 1.2 ns (`reg_clk`) | 0.188 ns, 0.410 ns | `talus_dpc.full` | 8740bf9 |
| Partitions' clock against the top's registers | within 50 ps | +7 to +20 ps latest arrival, flat, slow aged; -29 to +22 ps at every corner by both measures | finish stage, `make check-flat-timing` | 8740bf9 |
| Top static IR drop, fed at the outline | 1.5% per rail | 0.75% VDD, 0.71% VSS | `talus_dpc.full` | 8740bf9 |
| Block static IR drop | 3% per rail | 0.81% VDD, 0.76% VSS (sum of the levels) | both `.full` | 8740bf9 |
| Power, workload, with four partitions | none | 313.6 mW | `talus_dpc.full` | 8740bf9 |
| Top DRC, LVS, antennas | clean | clean | `talus_dpc.full` | 8740bf9 |
| Top utilization | none | 65.7% of the core with the partitions and SRAMs | `talus_dpc.full` | 8740bf9 |
| Clock-path slew, every corner and mode | 0.35 ns | 0.168 ns partition, 0.177 ns top, slow aged | `make check-clock-slew` | 8740bf9 |
| Scan flush | every chain shifts | partition 4 chains of 1255 and 1256 flops; top 4 chains of 5538 to 5543 flops through the partitions and one of 90 on `reg_clk` | `make check-scan` | 8740bf9 |
| Flat timing across the hierarchy, joined parasitics | no negative slack | setup +0.180 ns (slow aged), hold +0.033 ns (fast) | `make check-flat-timing` | 8740bf9 |
| Clock trunks | none below Metal4 or at default width, pin access aside | none: partition 657 nets, top 457 nets with the four partition feeds; 0 um below Metal4 | `make check-trunks` | 8740bf9, check at 63ca016 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | pass, no TopMetal2 line is over 5 um wide (straps of 4 um) | `make check-tm2` | 8740bf9 |
| Channel width | at most 40 um | 39.84 um | top floorplan | 8740bf9 |
| Hand-off views | every view readable | 22 views a level pass | `make handoff-checks` | 8740bf9 |
| Aging cost, setup at the slow corner | none | 0.117 ns partition, 0.271 ns top (aged against fresh) | `make handoff` | 8740bf9 |
| Datapath error at 12 bits | none | 5.7 LSB rms, 51 LSB worst | `make accuracy` | 7a4ab9b |

## Closed and open

Closed:

- Both levels pass the full sign-off command and its release bars, with
  no extra bench and an empty `signoff/pending`.
- Every project check passes on the final databases, and each of their bad
  cases fails. The trunk report includes each partition's clock feed, and
  flat timing joins the top's wire to the partitions'.
- The top's clock is balanced against each partition's insertion delay,
  measured at the clock edge that the top delivers to its pin. By flat
  timing every partition is within 30 ps of the top's registers at every
  corner, and every stage times the ingress at the specification's 3.0 ns.
- The hand-off views of both levels are written by `make handoff` and read
  back by `make handoff-checks`.
- Four of the five surviving mutants are proved to change no output.

Open:

- Top mutant 17 (`u_beam2`'s block parity) stays a survivor, with neither
  a test nor a proof. It changes `res_data` only for an ingress pattern
  that breaks the rule of 96 valid cycles a frame (*Surviving mutants*).
- The cadence check compares each frame with the first and counts no
  samples, so such a pattern raises no cadence error (design review C10).
- The partition is 1.8 times its planned size, and the 12-bit datapath
  leaves an error of about 5.7 LSB rms (*Talus-DPC specification*,
  datapath accuracy).
- The thin margins and the other limits are listed in *Talus-DPC
  integration notes* and the release notes.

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
| `make handoff-checks` | Every hand-off view read back and the committed pin order files against each level's LEF, each with its bad case |
| `make help` | The flow's other targets |
