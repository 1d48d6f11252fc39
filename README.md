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
the tops of releases 1.8 and 1.9 keep its floorplan and were not drawn again:
`u_beam0` to `u_beam2` along the south edge, `u_beam3` in the north-west,
the top's own logic and SRAMs in the north-middle cell, and the notch at
the north-east corner.

## Results

Release 1.9 mends the antenna fault of release 1.8's top: the kit's
antenna deck made strict about diodes read 247 on Metal2 at
`u_sched_ram/g_wide.u_macro/A_ADDR[4]`, whose diode was joined to the
pin's Metal2 only through a higher metal, while the router's antenna check
passed, since it divided only the routed metal by the SRAM's gate area and
left out the metal inside the macro. The top's flow now reads copies of
the SRAM LEFs whose input gate areas leave room for that metal, so the
antenna rounds after each detailed route see and repair such a net
(*SRAM input antennas at the top, release 1.9*). The strict deck reports
no gate at either level. The RTL, the bench and the partition's flow are
release 1.8's, and the partition's layout is release 1.8's to the figure.
The top's worst setup path moved into its own logic and has +0.205 ns
against the +0.2 ns that the specification asks (release 1.8:
+0.264 ns). The ECO flows of releases 1.4 to 1.6, their patches and their
sign-off configurations (`talus_dpc_eco`, `talus_dpc_metal`) stay in the
tree outside the build and CI, and run at e1070c9, which also builds
release 1.6.

Whether `make signoff` passes: it was not run as one command on release
1.9. Its steps were run at d4cfd53 in the working tree with an empty
build folder at eight threads: `make top-route`, `make beam-gds`,
`make signoff-beam` (`dpc_beam.full`, SIGNOFF PASS against its record),
`make top-gds`, then the top's sign-off with `--record` (SIGNOFF PASS,
30 checks; `runs/signoff.csv` rows of `talus_dpc` rewritten) and with
`--release` (SIGNOFF PASS, 31 checks), the project checks, the spare check
and the clock report (on the record run's activity). Every project check
passes but one bad case of flat timing, 25 kohm at `u_beam3`'s
`scan_out[2]`, which no longer fails on this top (+0.007 ns flat; a
listed miss, `check-flat-timing-bad-25k`; the same case at 50 kohm fails
at -0.427 ns); the spare check and the clock report fail on the two items in
`signoff/pending`, as on release 1.8. No fresh clone was built. The runs
are listed in [Runs](runs/runs.rst), and the figures of each level and
mode are in [Sign-off figures by level and mode](runs/figures.rst); the
top's timing rows there are release 1.8's except where this table gives
release 1.9's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per beam per 256 cycles | 96 | 96 | `talus_dpc.record` (bench) |
| Ingress-to-egress latency | constant, at most 900 cycles | 842 cycles for every sample in every run | `talus_dpc.record` (bench) |
| `reg_ack` through a core reset | low at once and through the reset; a held access performed again | met in every repetition of `held_access`; 57 failures on the RTL of release 1.6 | `talus_dpc.record` (bench), `make bench` |
| SRAM control inputs | change only in step with the macro's clock, at a reset's assertion too | no change away from a rising edge on any of the 18 macros under random core resets; 17 macros flagged on the RTL of release 1.6 | `make sram-steps` |
| `reg_irq` on a cadence error | asserted while `STATUS.cadence_err` or `STATUS.dwell` is set | the bench's interrupt test passes; mutants 93.3% (28 of 30) | `talus_dpc.record` (bench, mutants) |
| Spare cells | each kind within 200 um of every placed standard cell; about 1 to 2% of a level's cells | partition 42 groups, 588 cells, 11,202 um2 (1.60% of its cells), worst 159.6 um; top 84 groups, 679 cells, 12,345 um2 (4.70% of its cells), worst 323.8 um, 239 cells over 200 um (open; release 1.7: 237 cells, 324.2 um) | `make check-spares` |
| Partition size | 17,500 instances planned | 38,496 cells synthesized; 42,802 placed (release 1.7: 43,194) | `dpc_beam.full` |
| Top's own size | 10,000 instances planned | 4,093 cells synthesized; placed instances not counted on release 1.9 (release 1.8: 11,120) | `talus_dpc.record` |
| Partition die | at most 1,891,000 um2 | 1479.84 x 1277.64 um, 1,890,703 um2 | `dpc_beam.full` (goal) |
| Top outline | at most 12,227,000 um2 (bounding box) | 4639.36 x 2635.34 um, 12,226,291 um2, less a 1579.84 x 1137.54 um notch | `talus_dpc.record` (goal) |
| Partition clock insertion | late mean from its pin at most 1.6 ns, slow aged | 1.460 ns late, 1.366 ns midway (release 1.7: 1.617 and 1.515 ns), 7 to 8 buffers deep, none of them the builder's delay buffers | `make clock-report` |
| Top clock insertion | late mean at the top's port registers at most 3.2 ns, slow aged, egress registers apart | 2.932 ns late, 2.762 ns midway at 109 port registers; the 97 egress registers 3.292 ns late, 3.103 ns midway, clocked 0.2 ns late by design | `make clock-report` |
| Clock balance | partitions' registers within 50 ps of the top's own, flat timing, slow aged | +5.7 to +18.9 ps late, `u_beam2` the farthest | `make clock-report` |
| Clock power, workload | release 1.5's 71.58 mW plus the spare flops' share (1.9%), at most 72.94 mW | 74.97 mW, 4.7% over release 1.5 against the spare flops' 1.9% (open, cause not traced; release 1.8: 74.98 mW) | `make clock-report` |
| Setup, slow aged corner, 7.5 ns | at least +0.2 ns at each level and flat | partition +0.408 ns (`u_coef_ram/b_rdata[21]` to `u_ramp.u_cmul.im_sum_q[14]`); top +0.205 ns (`u_framer.position[3]` to `g_link[3].u_cfg_tx.payload[9]`; release 1.8: +0.264 ns); flat +0.205 ns on the same path (release 1.8: +0.350 ns) | `dpc_beam.full`, `talus_dpc.record`, `make check-flat-timing` |
| Hold, every corner and mode | no negative slack | partition +0.077 ns, top +0.079 ns, flat +0.079 ns (fast) | the same runs |
| Scan enable in shift | no negative slack | partition setup +16.21 ns (slow aged); the top's worst shift setup is +3.161 ns, on `rst_n`, so every `scan_en` path has at least that | `dpc_beam.full`, `talus_dpc.record` |
| Clock-path slew | 0.35 ns | partition 0.171 ns, top 0.163 ns | `make project-checks` |
| Static IR drop | 1.5% per level, 3% for the block | partition 0.040% VDD, 0.061% VSS; top 0.66% VDD (7.9 mV), 0.61% VSS; sum 0.70% VDD, 0.67% VSS | `dpc_beam.full`, `talus_dpc.record` |
| DRC, LVS | clean | clean at both levels | `dpc_beam.full`, `talus_dpc.record` |
| Antennas | clean | sign-off's check passes at both levels; the strict deck reports no gate at either level (release 1.8: 6 on the top, worst ratio 246.8) | `dpc_beam.full`, `talus_dpc.record`, `make project-checks` |
| Clock trunks | none below Metal4 or at default width | none listed at either level | `make project-checks` |
| Scan flush | every chain shifts | partition 4 chains of 1276 and 1277 flops; top 4 chains of 5646 and 5651 flops and one of 97 on `reg_clk` | `make project-checks` |
| Datapath error at 12 bits | none | 5.7 LSB rms and 51 LSB worst at the six settings of `make accuracy`; 9.0 LSB rms and 85 LSB worst at the largest delay, 32 samples | `model/accuracy.py`, eight settings, 4bdf6ca |

## Closed and open

Closed in release 1.9:

- The strict antenna fault of release 1.8's top at
  `u_sched_ram/g_wide.u_macro/A_ADDR[4]` (247 on Metal2): the kit's
  antenna deck made strict about diodes reports no gate on the top of
  release 1.9 nor in the partition (`make project-checks`). Sign-off's
  antenna check passes at both levels.

Open, each in `signoff/pending` with its figure and cause:

- At the top, 239 cells lie farther than 200 um from a spare flop (worst
  323.8 um), in the channels' narrow rows, where a flop does not fit, as
  on release 1.8 (release 1.7: 237 cells, worst 324.2 um).
- The flat block's clock power is 74.97 mW against its 72.94 mW ceiling
  (release 1.8: 74.98 mW).

Open beside them:

- The top's setup margin is +0.205 ns at the top and flat, against the
  +0.2 ns asked, on `u_framer.position[3]` to
  `g_link[3].u_cfg_tx.payload[9]` (release 1.8: +0.264 ns at the top,
  +0.350 ns flat). The path was not traced.
- The partition's flow reads the kit's SRAM LEFs, so its router's antenna
  check still leaves out the metal inside its SRAMs; its strict check
  passes on this layout, which is release 1.8's.
- `make signoff` was not run as one command or from a fresh clone on
  release 1.9 (see *Results*).
- The flat timing bad case with 25 kohm at `u_beam3`'s `scan_out[2]`
  passes on release 1.9's top (+0.007 ns), so `check-flat-timing-bad-25k`
  fails; the case at 50 kohm fails as a bad case must (-0.427 ns).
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
`make handoff` and `make handoff-checks` passed on the databases of
release 1.9, with every bad case failing as expected.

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
| `make project-checks` | Scan flush, clock-path slew, clock trunks, TopMetal2 spacing, flat timing and strict antennas on the final databases, each with a bad case that must fail, and the test block of the top's SRAM LEF copies (`check-sram-antenna-lef`) |
| `make clock-report` | Insertion (late and midway), depth, clock cells and hold cells of each level at three corners, the clock power of the flat block with four partitions on the workload, and a verdict on the insertion, balance and power targets, with a bad case for each |
| `make check-spares` | Spare groups and their reach at each level, with a bad case |
| `make input-arrivals` | The earliest data arrival at each partition input and the arrival of `scan_en` in shift, flat |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, pin file, timing and trunk reports of both levels in `build/handoff/`, from each level's final database |
| `make handoff-checks` | Every hand-off view read back and the committed pin order files against each level's LEF, each with its bad case |
| `make instance-counts` | Placed instances of each level and of the whole block by kind |
| `make help` | The flow's other targets |
