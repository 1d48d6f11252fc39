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

## Status

The design is not signed off. The RTL, the reference model and the
testbench are complete, both levels are placed, and the top is globally
routed. Clock trees, routing, GDS and the full sign-off runs are the open
work; `signoff/pending` lists every item not yet met.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | bench `workload`, 158b3b6 |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 for every sample (spread 0) | bench `workload`, 158b3b6 |
| Partition size | 17,500 instances planned | 30,808 logic cells at 12 bits | synth-w12-final, 158b3b6 |
| Top's own size | 10,000 instances planned | 3,783 logic cells | synth-top, 158b3b6 |
| Partition utilization at placement | 52% | 51.9% at floorplan | `runs/runs.rst` |
| Channel width | at most 40 um | 39.84 um | top global route |
| Channel mouth use | under 60% of tracks | 11% to 44% | top global route |
| Top global-route overflow | 0 at the mouths | 0 | top global route |
| Setup at the slow aged corner, 7.5 ns | no negative slack | not measured after the clock tree | open |
| Clock transition | 0.35 ns | not measured | open |
| Static IR drop | 1.5% per rail per level | not measured | open |
| DRC, LVS | clean | not run | open |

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
| `make help` | The flow's other targets |

`build/` holds every result and is rebuilt by `make` from the committed
files.
