# Talus-DPC

Talus-DPC precompensates four beams of a gateway modulator for delay and
Doppler. Each beam passes through one copy of the hardened partition
`dpc_beam`, which filters it by overlap-save with 128-point blocks: a
forward FFT, a per-bin phase ramp, a Doppler bin rotation and an inverse
FFT. The top level `talus_dpc` holds the dwell sequencer, the twiddle
table, the ingress and egress pipelines and the register port. The block is
built on IHP SG13G2 for 133 MHz at the slow corner with a 5% aging derate.

The design is described in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, and the review of the plan in
`doc/design_review.rst`.

![Routed dpc_beam partition](doc/images/dpc_beam.png)

The routed `dpc_beam` partition: two SRAMs along each long edge with their
pins facing the logic band, drawn from its GDS by `make pictures`.

## Status

The design is not signed off. The partition is routed to GDS and its last
full sign-off run (`dpc_beam.full`, flow of commit 6200c71) failed nothing
but a stale pending row, which is now removed. The top has its clock tree
and detailed routing, but no GDS or sign-off run yet. `signoff/pending` lists every item not
yet met with its figure. The RTL is frozen at commit 158b3b6: a later RTL
change needs a reason from a report, a review or a failing test.

Figures below come from the partition's full sign-off runs `dpc_beam.record`
(commit 845447d, flow of 7bf7c79) and `dpc_beam.full` (6200c71, with
buffered ports; its figures are in `runs/signoff.csv`), the bench at
a361c87, and the flow runs listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | bench `workload` |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 for every sample (spread 0) | bench `workload` |
| Partition size | 17,500 instances planned | 30,807 logic cells at 12 bits | `dpc_beam.record` |
| Top's own size | 10,000 instances planned | 3,783 logic cells | synth-top |
| Partition utilization | 52% at the first placement | 51.9% at floorplan, 59.9% routed | floorplan run, `dpc_beam.record` |
| Partition setup, slow aged corner, 7.5 ns | no negative slack | +0.594 ns | `dpc_beam.full` |
| Partition hold, every corner | no negative slack | +0.014 ns (fast corner) | `dpc_beam.full` |
| Partition clock slew at the registers, typical | 150 ps | 65 ps | `dpc_beam.record` |
| Partition clock-path slew, every corner and mode | 0.35 ns | 0.160 ns worst (slow aged) | `make check-clock-slew` on 7bf7c79's database |
| Partition static IR drop | 1.5% per rail | 0.05% VDD, 0.05% VSS | `dpc_beam.record` |
| Partition power, workload | none | 69.6 mW | `dpc_beam.full` |
| Partition DRC, LVS, antennas | clean | clean | `dpc_beam.record` |
| Partition scan flush | every chain shifts | 4 chains of 1255 and 1256 flops pass | `make check-scan` |
| Partition clock trunks | none below Metal4 or at default width | 303 of 679 trunk nets have wire below Metal4 | `make check-trunks` |
| Channel width | at most 40 um | 39.84 um | top global route |
| Channel mouth use | under 60% of tracks | 11% to 44% | top global route |
| Top global-route overflow | 0 at the mouths | 0 | top global route |
| Top setup after placement, ideal clocks | about -0.375 ns or better | +0.300 ns | top-placed |
| Top setup at global route, with the clock tree | no negative slack | +0.143 ns; hold +0.050 ns | top route stage, aea37ff |
| Top after detailed route, before its ECO | no negative slack | setup -0.094 ns (slow aged), hold -0.128 ns (fast) | top finish stage, aea37ff |
| Top GDS and sign-off | | not reached | open |

## Building and testing

The project needs the tools of the chip machine image: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python
3, the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
`$FLOW_HOME`. Sign-off is the machine's `signoff` command, which the project
needs and does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, function sign-off (lock, design, bench, coverage, mutants) of both levels, the partition flow through global placement with its checks, and the early sign-off of both levels |
| `make bench` | The twelve top-level testbench runs on the RTL with Verilator |
| `make unit-tests` | The FFT and partition unit benches |
| `make synth` | Netlists of both levels |
| `make beam-place`, `make top-route` | Partition placement; top placement and global route |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on both levels and the project's own checks; hours, outside CI |
| `make project-checks` | Scan flush, clock-path slew, clock trunks, TopMetal2 spacing and flat timing on the final databases, each with a bad case that must fail |
| `make four-state` | The four-state reset simulation with X-filled SRAM models |
| `make help` | The flow's other targets |

`build/` holds every result and is rebuilt by `make` from the committed
files.
