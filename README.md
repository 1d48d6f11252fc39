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

![Routed talus_dpc top](doc/images/talus_dpc.png)

The routed top: `u_beam0` to `u_beam2` along the south edge, `u_beam3` in
the north-west, and the top's own logic and SRAMs in the north cell beside
it, drawn from its GDS by `make pictures`.

## Status

Both levels are routed to GDS and pass the full sign-off command at commit
40e6814: the partition in run `dpc_beam.full` and the top in run
`talus_dpc.full`, with every stage of both levels built at eight threads,
as `make` builds them. The project's own checks pass on the same databases
(`make project-checks`), and `signoff/pending` is empty. `make signoff` on a
fresh clone of 2c9ca98 rebuilt both levels byte for byte and repeated
both passes and every check (`runs/runs.rst`, make-signoff-clean).

Each level routes its clock trunk alone on the clock layers and holds it
as fixed wiring while the other nets are routed (`flow/trunk_route.tcl`,
`scripts/trunk_hold.py`); both clock pins of the top are drawn on Metal5,
and the trunk report is empty at both levels (`runs/trunks.rst`). The top's
repair stages time the ingress ports against an input delay 0.3 ns longer
than the specification's (`flow/talus_dpc/margins.tcl`), because flat
timing refers the ingress budget to the mean clock arrival over every
register, the partitions' included, which lay 0.28 ns after the top's own
at 4d67fc4. Sign-off and the project's checks read the specification's
constraints alone. The bench's restart and coefficient-link reset runs are
sign-off's extra bench, because a design description may list twelve runs
at most (`make run-lists` keeps `tb/runs.txt` and both lists in step). The
survivors of the mutation check at both levels are discussed in
`tb/mutants.rst`.

The RTL was frozen at commit 158b3b6 and changed once since, at cf1506f,
for the failing bench run `restart`: a stop and a soon restart in a
clipping stream reported old clips, because the FFT slots kept the valid
tags of the stopped run. They are now cleared while the partition is
stopped, and `restart` is one of the bench's runs. Any further RTL change
needs a reason from a report, a review or a failing test.

The flat timing check reads each level's own extraction. It sees no top
wire on the 400 nets that cross a partition's edge, because the timer
keeps the partition's part and the top's part of such a net apart (a
driver's slew is the same with and without the top's parasitics). The
top's sign-off run times those nets against the partition's views. The
other 384 drivers that it reports without parasitics are the unused read
outputs of the partitions' two-port SRAMs.

Figures below come from the full sign-off runs `dpc_beam.full` and
`talus_dpc.full` at 40e6814 (their figures are in `runs/signoff.csv`), the
bench at a361c87, the project's checks (`make project-checks`) on the same
databases, and the flow runs listed in `runs/runs.rst`. The figures of
each level and mode are in `runs/figures.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | bench `workload` |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 for every sample (spread 0) | bench `workload` |
| Partition size | 17,500 instances planned | 30,871 logic cells at 12 bits | `dpc_beam.full` |
| Top's own size | 10,000 instances planned | 3,944 cells after synthesis | `talus_dpc.full` |
| Partition utilization | 52% at the first placement | 52% at floorplan, 59.9% routed | floorplan run, `make check-floorplan-final` |
| Partition die | from 52% utilization | 1479.84 x 1277.64 um, 1.891 mm2 | `dpc_beam.full` |
| Top outline | L from the partition's die | 4639.36 x 2635.34 um less a 1579.84 x 1137.54 um notch, 10.43 mm2 | `talus_dpc.full`, `make check-floorplan-final` |
| Partition setup, slow aged corner, 7.5 ns | no negative slack | +0.499 ns | `dpc_beam.full` |
| Partition hold, every corner and mode | no negative slack | +0.007 ns (fast corner, an SRAM address) | `dpc_beam.full` |
| Partition clock slew at the registers, typical | 150 ps | 64 ps | `dpc_beam.full` |
| Partition static IR drop, fed at the top's straps | 1.5% per rail | 0.049% VDD, 0.049% VSS | `dpc_beam.full` |
| Partition power, workload | none | 69.6 mW | `dpc_beam.full` |
| Partition DRC, LVS, antennas | clean | clean | `dpc_beam.full` |
| Top setup, slow aged corner, 7.5 ns | no negative slack | +0.261 ns (scan output), +0.352 ns to registers | `talus_dpc.full` |
| Top hold, every corner and mode | no negative slack | +0.074 ns fast, +0.180 ns typical, +0.279 ns slow | `talus_dpc.full` |
| Top transition | 0.8 ns | 0.710 ns worst (slow aged) | `talus_dpc.full` |
| Top clock slew at the registers, typical | 150 ps | 104 ps | `talus_dpc.full` |
| Top port skew, slow aged | 0.5 ns | 0.48 ns (`clk`), 0.37 ns (`reg_clk`, 1.2 ns) | `talus_dpc.full` |
| Top static IR drop, fed at the outline | 1.5% per rail | 0.75% VDD, 0.68% VSS | `talus_dpc.full` |
| Power, workload, with four partitions | none | 312.7 mW | `talus_dpc.full` |
| Top DRC, LVS, antennas | clean | clean | `talus_dpc.full` |
| Top utilization | none | 65.7% of the core with the partitions and SRAMs | top finish stage (`report_design_area`) |
| Clock-path slew, every corner and mode | 0.35 ns | 0.157 ns partition, 0.192 ns top, slow aged | `make check-clock-slew` |
| Scan flush | every chain shifts | partition 4 chains of 1255 and 1256 flops; top 4 chains of 5538 to 5543 flops through the partitions and one of 90 on reg_clk | `make check-scan` |
| Flat timing across the hierarchy | no negative slack | setup +0.352 ns (slow aged), hold +0.007 ns (fast, inside a partition) | `make check-flat-timing` |
| Clock trunks | none below Metal4 or at default width | none: partition 639 nets, top 439 nets | `make check-trunks` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | pass, no TopMetal2 line is over 5 um wide (straps of 4 um) | `make check-tm2` |
| Channel width | at most 40 um | 39.84 um | top global route |
| Channel mouth use | under 60% of tracks | 11% to 55% (100 nets a partition, from its pins) | top global route, `make check-floorplan-final` |

## Building and testing

The project needs the tools of the chip machine image: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python
3, the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in
`$FLOW_HOME`. Sign-off is the machine's `signoff` command, which the project
needs and does not contain.

| Command | What it does |
|---|---|
| `make ci` | The test command: model checks, function sign-off (lock, design, bench, coverage, mutants) of both levels, the partition flow through global placement with its checks, and the early sign-off of both levels |
| `make bench` | The fifteen top-level testbench runs on the RTL with Verilator |
| `make bench-misses` | The bench runs that the design fails, kept as listed misses (`tb/misses.txt`) |
| `make unit-tests` | The FFT and partition unit benches |
| `make synth` | Netlists of both levels |
| `make beam-place`, `make top-route` | Partition placement; top placement and global route |
| `make signoff` | Every level from a clean checkout to GDS, the sign-off command on both levels and the project's own checks; hours, outside CI |
| `make project-checks` | Scan flush, clock-path slew, clock trunks, TopMetal2 spacing and flat timing on the final databases, each with a bad case that must fail |
| `make four-state` | The four-state reset simulation with X-filled SRAM models |
| `make help` | The flow's other targets |

`build/` holds every result and is rebuilt by `make` from the committed
files.
