Runs
====

One row per run that decided something. Figures are the tool's own; a dash
means the stage did not produce the figure. Records of the runs that
changed the design are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - synth-w14
     - 6fc1fe9
     - dpc_beam
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 36,112 logic cells, 5,576 flip-flops
   * - synth-w12
     - 6fc1fe9 with width 12
     - dpc_beam
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 31,532 logic cells, 5,190 flip-flops
   * - synth-w12-final
     - 158b3b6
     - dpc_beam
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 30,808 logic cells, 5,022 flip-flops
   * - synth-top
     - 158b3b6
     - talus_dpc
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,783 logic cells, 2,165 flip-flops
   * - dpc_beam.record
     - 845447d (flow 7bf7c79)
     - dpc_beam
     - routed, GDS, full sign-off
     - +0.114
     - 0
     - +0.008
     - 0
     - 0
     - die 1.885 mm2, 59.9% utilization, 42,098 placed cells
   * - top-placed
     - 7bf7c79, top placement script being revised
     - talus_dpc
     - placed and repaired, ideal clocks, routed partition views
     - +0.300
     - 0
     - -
     - -
     - -
     - worst path into the configuration link registers of beam 2
   * - top-groute
     - 7bf7c79
     - talus_dpc
     - global route with routed partition views
     - -1.053
     - -28.85
     - +0.027 (fast)
     - 0
     - -
     - bounding box 4639.36 x 2635.34 um
   * - beam-repair-1
     - 7bf7c79 (working tree)
     - dpc_beam
     - repair after placement
     - -0.03
     - -5.81
     - +0.05
     - -
     - -
     - 989,895 um2 cells and SRAMs, 54%; tie net at 38.98 ns transition
   * - beam-repair-2
     - 7bf7c79 (working tree)
     - dpc_beam
     - repair after placement, one tie a pin, scan ports cut for setup
     - 0 at 0.3 ns margin
     - 0
     - +0.05
     - -
     - -
     - 1,023,830 um2, 56%
   * - beam-clock-3
     - 7bf7c79 (working tree)
     - dpc_beam
     - clock tree with pin buffer and repeaters, repaired
     - 0 at 0.3 ns margin
     - 0
     - +0.05
     - -
     - -
     - 1,092,209 um2, 60%; clock slew 0.160 ns
   * - beam-route-1
     - 7bf7c79 (working tree)
     - dpc_beam
     - detailed route, fill, GDS, full sign-off
     - +0.114
     - 0
     - +0.008
     - 0
     - 0
     - sign-off failed only port_buffers (11 outputs)
   * - beam-make-2
     - 7bf7c79
     - dpc_beam
     - rebuilt by make from synthesis, port buffers, full sign-off
     - +0.594
     - 0
     - +0.014
     - 0
     - 0
     - 1,092,926 um2, 60%; 69.55 mW; sign-off failed only a stale pending row
   * - dpc_beam.full (feeds)
     - 9709267
     - dpc_beam
     - full sign-off with power.sources at the top's TopMetal2 crossings
     - +0.594
     - 0
     - +0.014
     - 0
     - 0
     - SIGNOFF PASS; IR 0.076% VDD, 0.058% VSS; 69.55 mW
   * - top-route-margins
     - 0f5d5fc (route stage without padding)
     - talus_dpc
     - detailed route, extracted, before the ECO attempts
     - +0.086
     - 0
     - -0.048 (fast)
     - 0
     - 0
     - 2 transition misses; the ECO attempts are in eco_talus_dpc.rst
   * - talus_dpc.full (first)
     - 0f5d5fc (padding at 0.2 ns everywhere)
     - talus_dpc
     - routed, GDS, full sign-off
     - +0.154
     - 0
     - -0.061 (fast, 6 scan inputs)
     - 0
     - 0
     - 29 checks passed; failed slack and record; 1,338 delay cells
   * - talus_dpc.full (record)
     - f5dc5de
     - talus_dpc
     - routed, GDS, full sign-off with --record, project checks
     - +0.169
     - 0
     - -0.063 (fast, 6 scan inputs)
     - 0
     - 0
     - 28 checks passed; failed slack and electrical (3 pins at 0.818 ns), both pending; 312.4 mW; flat timing the same
   * - talus_dpc.full (trial route repaired)
     - b66a7ff
     - talus_dpc
     - trial route, repair from its extraction, second route, GDS, full sign-off with --record
     - +0.148
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 28 checks passed; slack and electrical failed only because nothing failed under their pending rows; 64 delay cells and 1 buffer from the trial route
   * - talus_dpc.full (record)
     - ddc12c8
     - talus_dpc
     - the same databases, full sign-off with --record, project checks
     - +0.148
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; 312.4 mW; flat timing passes; trunk report 231 of 452
   * - make-signoff-clean
     - 35a927f
     - both
     - a fresh clone, ``make signoff`` end to end at eight threads (90 min), then ``make -k project-checks``
     - +0.148
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - both levels SIGNOFF PASS with every figure equal to dpc_beam.full and talus_dpc.full; project checks as before, trunk report fails
   * - dpc_beam.full (restart fix)
     - cf1506f
     - dpc_beam
     - flow to GDS with the slot flush, full sign-off
     - +0.561
     - 0
     - -0.004 (fast)
     - 0
     - 0
     - SIGNOFF FAIL: hold on u_in_ram A_ADDR[4] and 0.8167 ns transition on a 507 um scan-out net; trunk report 279 of 639
   * - talus_dpc (restart fix)
     - cf1506f
     - talus_dpc
     - flow to GDS, project checks only
     - -
     - -
     - -
     - 0
     - -
     - trunk report 206 of 434; flat hold -0.004 ns on the same SRAM address
   * - dpc_beam.full (record)
     - fae5fba
     - dpc_beam
     - held trunk, hold margin 0.1 ns and slew margin 30% after global route, full sign-off
     - +0.499
     - 0
     - +0.007 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; 69.6 mW; trunk report passes, 639 nets
   * - talus_dpc.full (record)
     - 43ab870
     - talus_dpc
     - held trunk in both routes, reg_clk routed with the signals, full sign-off
     - +0.252
     - 0
     - +0.073 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; 312.9 mW; trunk report 2 of 445
   * - talus_dpc flow
     - 886f0e1
     - talus_dpc
     - split clock leaf given the trunk rule, flow from the trunk route to GDS at six threads (``NUM_CORES=6``; ``make`` runs eight), project checks
     - -
     - -
     - -
     - 0
     - 0 router markers
     - trunk report 1 of 445 (reg_clk); flat setup -0.004 ns on in_valid to the egress, hold +0.007 ns
   * - dpc_beam.full
     - 41fa84b
     - dpc_beam
     - fifteen runs in the design description, full sign-off
     - +0.499
     - 0
     - +0.007 (fast)
     - 0
     - 0
     - SIGNOFF FAIL on design only (twelve runs at most); the mutation check caught mutant 17 with link_reset
   * - dpc_beam.full (record)
     - 4d67fc4
     - dpc_beam
     - extra bench of three runs, full sign-off, same databases as fae5fba
     - +0.499
     - 0
     - +0.007 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 28 checks; 69.6 mW; survivors 25, 95, 104
   * - talus_dpc.full (record)
     - 4d67fc4
     - talus_dpc
     - databases of 886f0e1, extra bench, full sign-off
     - +0.230
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; 312.9 mW; survivors 1, 17; CI on a clean clone of e5d2369 passed in 8 min 50 s
   * - dpc_beam.full
     - 40e6814
     - dpc_beam
     - same databases as fae5fba (no input of the partition changed), full sign-off
     - +0.499
     - 0
     - +0.007 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; 69.6 mW; survivors 25, 95, 104; figures equal to the record
   * - talus_dpc flow
     - 40e6814
     - talus_dpc
     - reg_clk pin on Metal5, 0.3 ns ingress margin in the repair stages, floorplan to GDS at eight threads (``make top-gds``, 38 min)
     - +0.155 (flow's report)
     - 0
     - +0.074 (fast)
     - 0
     - 0 router markers in the trunk, trial and final routes
     - 69 repairs from the trial route; trunk report passes, 439 nets; flat timing passes, setup +0.352 ns, hold +0.007 ns
   * - talus_dpc.full (record)
     - 40e6814
     - talus_dpc
     - the databases of that flow, full sign-off with --record, project checks
     - +0.261
     - 0
     - +0.074 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; 312.7 mW; survivors 1, 17; every project check passes and each bad case fails
   * - make-signoff-clean
     - 2c9ca98
     - both
     - a fresh clone with an empty build folder, ``make signoff`` end to end at eight threads (92 min)
     - +0.261
     - 0
     - +0.074 (fast)
     - 0
     - 0
     - dpc_beam SIGNOFF PASS (29 checks), talus_dpc SIGNOFF PASS (31 checks, record compared); both levels' final DEF and netlist and the partition's views byte-identical to those of 40e6814; every project check passes and each bad case fails
   * - dpc_beam flow
     - 7a4ab9b, views at 05dcc42
     - dpc_beam
     - aged transitions and timing windows, pins from ``constraints/dpc_beam/pins.csv``, SRAM clock pins padded for hold, thread count in the stamps; synthesis to views at eight threads
     - +0.634 (flow's report)
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 359 hold buffers at the route stage (2 before the SRAM padding); 60.2% utilization
   * - dpc_beam.full
     - 05dcc42
     - dpc_beam
     - full sign-off, record compared
     - +0.603
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks with the die-area goal (1,890,703 um2); 69.8 mW; survivors 25, 95, 104
   * - dpc_beam.release
     - 05dcc42
     - dpc_beam
     - the same databases, ``--release``
     - +0.603
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; the kit's extra DRC rules are not run on a release of over 10,000 cells
   * - talus_dpc flow
     - 05dcc42
     - talus_dpc
     - trunk clock estimate, partition insertion from the views' sessions, feeds as trunk, ingress at 3.0 ns in every stage; floorplan to GDS
     - +0.322 (flow's report)
     - 0
     - +0.043 (fast)
     - 0
     - 0 router markers
     - the trial route's buffers in front of the branch heads added 0.17 to 0.25 ns each; ``u_beam0`` 0.141 ns ahead of the top's mean
   * - talus_dpc flow
     - 4816396
     - talus_dpc
     - measured edits of each partition's branch head on the extracted trial route; eco plan to GDS
     - -0.002 (flow's report)
     - 0
     - +0.058 (fast)
     - 0
     - 0 router markers
     - partitions within 30 ps of the top's mean at every corner; the finish stage's reference register is chosen over three corners, and sign-off reads +0.345 ns
   * - talus_dpc route margin
     - 4816396 with a 0.35 ns route-stage setup margin
     - talus_dpc
     - global route repair, stopped at the trial route once sign-off of 4816396 had passed
     - +0.199 (global route)
     - 0
     - -
     - 0
     - -
     - against +0.154 ns with the 0.2 ns margin; not kept
   * - talus_dpc.full
     - 4816396
     - talus_dpc
     - full sign-off, record compared
     - +0.345
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks with the die-area goal (12,226,291 um2); 313.5 mW; port skew 0.184 ns (``clk``); survivors 1, 17
   * - talus_dpc.release
     - 4816396
     - talus_dpc
     - the same databases, ``--release``
     - +0.345
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks; density is not checked, and the kit's extra DRC rules are not run on a release of over 10,000 cells
   * - project checks
     - 4816396, trunk check at 60375f1
     - both
     - ``make -k project-checks`` and the trunk report with the 2.5 um pin access reach
     - +0.180 (flat)
     - 0
     - +0.029 (flat, fast)
     - -
     - -
     - every check passes and each bad case fails; the trunk report with a 1.5 um reach failed the four partition feeds on their 2 um access stubs
   * - handoff
     - 4816396
     - both
     - ``make handoff`` and ``make handoff-checks``
     - +0.345 aged, +0.600 fresh (top, func)
     - 0
     - -
     - -
     - -
     - 22 views a level read back; the partition's aged and fresh setup +0.603 and +0.720 ns
   * - mutant-proofs
     - 4816396
     - both
     - ``make mutant-proofs``, SBY
     - -
     - -
     - -
     - -
     - -
     - partition 25, 95, 104 and top 1 proved to change no output; the bad case fails; top 17 stays a survivor
   * - dpc_beam.record, talus_dpc.record
     - 98d7682, databases of 05dcc42 and 4816396
     - both
     - full sign-off with ``--record``, ``runs/signoff.csv`` renewed
     - +0.603, +0.345
     - 0
     - +0.065, +0.058 (fast)
     - 0
     - 0
     - SIGNOFF PASS at both levels (29 and 30 checks, the record compared in the later runs)
   * - release-1.0
     - 60375f1
     - both
     - a fresh clone with an empty build folder, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (102 min)
     - +0.603, +0.345
     - 0
     - +0.065, +0.058 (fast)
     - 0
     - 0
     - dpc_beam SIGNOFF PASS (30 checks), talus_dpc SIGNOFF PASS (31 checks); final DEF and netlists, the partition's views and the 52 text hand-off views byte-identical to those of 05dcc42 and 4816396; every project and hand-off check passes and each bad case fails
   * - clock edge probe
     - 4816396
     - talus_dpc
     - ``sta`` sessions on the flat check's merged SPEF and on the partition alone with a transition at its clock port
     - -
     - -
     - -
     - -
     - -
     - partitions 19 to 35 ps later in flat timing than the finish stage read them; the partition's mean insertion rises 31 ps at a 0.05 ns edge
   * - talus_dpc (edge-aware balance)
     - 8740bf9
     - talus_dpc
     - views with insertion by clock transition, top from floorplan to GDS
     - +0.306 (finish, slow)
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - finish stage balance +1 to +13 ps at the slow aged corner, -29 to +16 ps at every corner
   * - talus_dpc.full
     - 8740bf9
     - talus_dpc
     - full sign-off with ``--record``
     - +0.306
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks; 313.6 mW; port skew 0.188 ns (``clk``); survivors 1, 17
   * - talus_dpc.release
     - 8740bf9
     - talus_dpc
     - the same databases, ``--release``
     - +0.306
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, the record compared
   * - project checks
     - 8740bf9, trunk check at 63ca016
     - both
     - ``make -k project-checks``
     - +0.180 (flat)
     - 0
     - +0.033 (flat, fast)
     - -
     - -
     - partitions +7 to +20 ps after the top's registers (flat, latest, slow aged); the trunk report failed ``u_beam1``'s bent 2.7 um pin-access stub and passes with the connected-stub rule; every other check passes and each bad case fails
   * - handoff
     - 8740bf9
     - both
     - ``make handoff`` and ``make handoff-checks``
     - +0.306 aged, +0.577 fresh (top, func)
     - 0
     - -
     - -
     - -
     - 22 views a level read back; aging costs 0.271 ns at the top
   * - mutant 17 probe
     - 4816396 RTL
     - talus_dpc
     - ``dpc_beam`` against its mutant 17 side by side with the top's control sequence, Verilator
     - -
     - -
     - -
     - -
     - -
     - no output difference in 200 seeds at 96 valid cycles a frame; ``res_data`` differs in 33 of 40 seeds at 95 or 97, which the framer accepts; the simulation was not kept (``make mutant17-side`` replaces it)
   * - release-1.1
     - 8740bf9, checks also at 7c15467
     - both
     - a fresh clone with an empty build folder, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (95 min)
     - +0.603, +0.306
     - 0
     - +0.065, +0.075 (fast)
     - 0
     - 0
     - dpc_beam SIGNOFF PASS (30 checks), talus_dpc SIGNOFF PASS (31 checks); final DEF, netlists, partition views and 36 text hand-off views byte-identical, SPEF differing in the date line and GDS in time stamps only (KLayout's comparison: identical); the trunk report failed the bent stub under the rule of 8740bf9 and passes at 7c15467; every other check passes and each bad case fails
   * - trunk list probe
     - 8740bf9, 05dcc42, 4816396 databases, report at db7eb7f
     - both
     - ``make check-trunks`` with the list rule
     - -
     - -
     - -
     - -
     - -
     - lists of 36 (partition), 31 (top of 4816396) and 40 (top of 8740bf9): partition-pin tapers of 1.8 to 2.0 um and default-width patches at via stacks (*Clock trunk layers*)
   * - trunk window trial
     - 8740bf9 top, partition LEF with a Metal5 window
     - talus_dpc
     - trunk route session alone, six threads
     - -
     - -
     - -
     - -
     - 0 markers
     - window alone: one feed from Metal5, three tapered; window and a 2.4 um Metal4 block: all four feeds at 0.40 um from Metal5
   * - scan enable probe
     - 05dcc42 and 8740bf9 databases, shift SDC without ``scan_en``'s case analysis
     - both
     - sign-off timing groups
     - +7.957 (partition ``scan_en``)
     - 0
     - +0.171 (fast)
     - -
     - -
     - partition enable a chain of about 50 ``sg13g2_buf_1`` (about 21 ns); top's crossing bound failed 92 ``reg_clk`` scan enables until the bounds start at the registers (*Scan enable timing*)
   * - dpc_beam flow 1.2a
     - dc6c61a
     - dpc_beam
     - synthesis to views, eight threads, nets repeated at 200 um
     - +0.406
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - SIGNOFF PASS, but output arcs up to 0.75 ns slower; the top then missed ``scan_out[0]`` by 0.081 ns, and the 200 um rule was replaced
   * - dpc_beam flow 1.2
     - 3f7a40f, unchanged to a76cb12
     - dpc_beam
     - synthesis to views, eight threads, 439 drivers of nets over 200 um raised to drive 2
     - +0.126
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - first build at 3f7a40f had read 0.836 ns on a 222 um net before the rule; trunk list empty
   * - talus_dpc flow 1.2a
     - c55b2b2
     - talus_dpc
     - floorplan to GDS, eight threads
     - +0.222
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - sign-off failed one antenna net (ratio 360.6 against 200) that three repair rounds left; six rounds are allowed from a76cb12
   * - dpc_beam.full
     - a76cb12
     - dpc_beam
     - full sign-off, record written
     - +0.126
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks and the record; 69.1 mW; ``scan_en`` +17.38 ns setup, +0.274 ns hold (fast)
   * - dpc_beam.release
     - a76cb12
     - dpc_beam
     - the same databases, ``--release``
     - +0.126
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks
   * - talus_dpc.full
     - a76cb12
     - talus_dpc
     - full sign-off, record written
     - +0.222
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks and the record; 309.3 mW; ``scan_en`` +19.84 ns setup, +0.280 ns hold (fast); an earlier run of the same databases failed ``levels`` while the partition's release run was being redone
   * - talus_dpc.release
     - a76cb12
     - talus_dpc
     - the same databases, ``--release``
     - +0.222
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, the record and the partition's runs compared
   * - project checks 1.2
     - a76cb12
     - both
     - ``make -k project-checks``, ``make handoff``, ``make handoff-checks``, ``make instance-counts``
     - +0.214 (flat)
     - 0
     - +0.069 (flat, fast)
     - -
     - -
     - every check passes and each bad case fails; trunk lists empty (649 and 366 trunk nets); 22 views a level read back; aging costs 0.143 and 0.239 ns; 180,356 placed instances in the block without fill
   * - handoff views 1.2
     - 92d688d
     - both
     - ``make handoff`` and ``make handoff-checks`` on the databases of a76cb12, after the hand-off fast views were written like the partition's timing view
     - +0.126, +0.222 (slow aged)
     - 0
     - +0.069, +0.080 (fast)
     - -
     - -
     - 23 views a level read back, the trunk report included; the partition's timing views byte-identical to a76cb12's and its hand-off fast view equal to them in every table; the top's hand-off fast view moves its arcs by up to 0.58 ns and its fast setup reads +2.407 ns (+2.320 before)
   * - antenna strict
     - c83f697
     - both
     - ``make check-antenna-strict`` and its cases on the databases of a76cb12; the kit's own ``antenna.drc`` once on the top's GDS beside it
     - -
     - -
     - -
     - -
     - -
     - FAIL: partition 4 gate shapes at 2 SRAM input pins (243.9, 225.6); top 16 shapes: those, 5 gates behind partition inputs (799.2, 761.7, 572.6, 390.4, 337.3) and one hold cell (202.6); the cases pass and fail as meant; the kit's deck reports nothing on the top (12 min, the strict deck 12 min on the top and 6 on the partition)
   * - release-1.2 (a76cb12)
     - a76cb12
     - both
     - a fresh clone with an empty build folder, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads
     - -
     - -
     - -
     - -
     - -
     - the partition's DEF, netlist, LEF, timing views and GDS byte-identical to the recorded build; its sign-off failed only ``record``, since a76cb12 does not carry the 1.2 records, and ``make signoff`` stopped before the top; the top and the hand-off were not rebuilt from the clone
   * - release-1.2 (92d688d)
     - 92d688d
     - both
     - a fresh clone with an empty build folder and an empty HOME, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (99 min, beside other runs)
     - +0.126, +0.222
     - 0
     - +0.069, +0.080 (fast)
     - 0
     - 0
     - all three exit 0: both levels SIGNOFF PASS, every project check of 92d688d passes and each bad case fails, 23 views a level read back; the synthesized and final netlists, DEF, GDS, the partition's LEF and timing views and every hand-off view byte-identical to the recorded build, the SPEF apart from its ``*DATE`` line; every sign-off figure equal but the simulations' run times
   * - top-diodes
     - 180844d
     - talus_dpc
     - route to GDS from the clock-tree database of a76cb12, with each partition-input diode held on a free site beside its pin (284 held, 400 diodes in all); built in a scratch copy with the route stage as committed, then taken as the build
     - +0.287
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - the strict antenna deck on its GDS reports only the partition's two SRAM pins (4 gate shapes); sign-off in the same copy: SIGNOFF PASS
   * - talus_dpc.full
     - 180844d
     - talus_dpc
     - full sign-off, record written
     - +0.287
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks and the record; 309.3 mW; IR 0.74% VDD, 0.69% VSS; worst transition 0.748 ns; ``scan_en`` +19.79 ns setup, +0.314 ns hold (fast)
   * - talus_dpc.release
     - 180844d
     - talus_dpc
     - the same databases, ``--release``
     - +0.287
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, the record and the partition's runs compared
   * - project checks 1.2
     - 180844d
     - both
     - ``make -k project-checks`` and ``make instance-counts`` on the partition of a76cb12 and the top of 180844d
     - +0.282 (flat)
     - 0
     - +0.069 (flat, fast)
     - -
     - -
     - every check passes but the strict antenna check (the partition's two SRAM pins, 243.9 and 225.6); the flat timing case with 1 Mohm at ``u_beam1``'s ``tw_data[7]`` passed, as the top now buffers that net, and fails at 10 Mohm from ad312ca (-47.4 ns); 366 trunk nets, none listed; 180,355 placed instances in the block without fill
   * - handoff views 1.2
     - ad312ca
     - both
     - ``make handoff``, ``make handoff-checks`` and ``make handoff-excerpts`` on the partition of a76cb12 and the top of 180844d
     - +0.126, +0.287 (slow aged)
     - 0
     - +0.069, +0.081 (fast)
     - -
     - -
     - 23 views a level read back; fresh slow setup +0.269 and +0.520 ns, so aging costs 0.143 and 0.233 ns; the top's hand-off fast view moves its arcs by up to 0.61 ns
   * - release-1.2
     - ad312ca
     - both
     - a fresh clone with an empty build folder and an empty HOME, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (107 min)
     - +0.126, +0.287
     - 0
     - +0.069, +0.081 (fast)
     - 0
     - 0
     - both levels SIGNOFF PASS; every project check passes but the strict antenna check (the partition's two SRAM pins), so ``make signoff`` exits 2; ``make handoff`` and ``make handoff-checks`` pass; netlists, DEF and GDS of both levels, the partition's LEF and timing views and every hand-off view byte-identical to the recorded build, the SPEF apart from ``*DATE``; every sign-off figure equal but the simulations' run times
   * - strict-antenna trace
     - 881459d
     - dpc_beam
     - the a76cb12 GDS probed at each reported gate (KLayout netlist extraction); eight copies of the GDS each without the wire of one pin near the gates
     - -
     - -
     - -
     - -
     - -
     - gates on ``u_in_ram`` ``B_ADDR[1]`` (243.9) and ``u_coef_ram`` ``B_ADDR[6]`` (225.6); no diode on either net; removing each of the eight nearest pins' wires changed neither report
   * - wire-rc fit
     - 881459d
     - both
     - global route again on copies of the routed databases, the estimator probed per layer, against the nominal extraction of ``final.odb``; ``route.tcl`` to ``repair_design`` with and without the driver rule
     - -
     - -
     - -
     - -
     - -
     - long nets read at 0.50 to 1.84 of their extracted capacitance (partition, platform values) and 0.64 to 1.55 fitted; 52 repairs without the rule against 439 raises
   * - beam-1.3
     - d349ef8
     - dpc_beam
     - floorplan to GDS and views at eight threads: Metal5 grid, SRAM input diodes, input minimum 0.1 ns, fitted wire estimate
     - +0.336
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 283 SRAM diodes (92 over placed cells), 25 drivers raised, 1149 hold cells (46 on inputs, none on ``smp_data``)
   * - dpc_beam.full
     - d349ef8
     - dpc_beam
     - full sign-off, record written
     - +0.336
     - 0
     - +0.039 (shift, fast)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks and the record; 69.4 mW; IR 0.050% VDD, 0.048% VSS at ``u_beam3``'s feeds; worst transition 0.664 ns
   * - dpc_beam.release
     - d349ef8
     - dpc_beam
     - the same database, ``--release``
     - +0.336
     - 0
     - +0.039
     - 0
     - 0
     - SIGNOFF PASS, 30 checks
   * - beam-ir-positions
     - d349ef8
     - dpc_beam
     - sign-off's IR check with the feed points of ``u_beam0`` and of ``u_beam3``
     - -
     - -
     - -
     - -
     - -
     - 0.0494% and 0.0477% at ``u_beam0``'s (also ``u_beam1``'s and ``u_beam2``'s), 0.0497% and 0.0482% at ``u_beam3``'s
   * - top-1.3 (d349ef8)
     - d349ef8
     - talus_dpc
     - floorplan to GDS at eight threads on the partition of d349ef8
     - +0.169
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - sign-off SIGNOFF PASS, but the trunk report listed two narrow Metal4 patches, so the top was not taken
   * - top-1.3 (5a7341e)
     - 5a7341e
     - talus_dpc
     - the route of d349ef8 with the narrow trunk patches squared (``scripts/trunk_patches.py``), finish and GDS
     - +0.169
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - 16 patches squared on 15 nets, trunk report empty, sign-off SIGNOFF PASS; the strict antenna deck reported two ``u_sched_ram`` inputs (234.6, 208.9) and ``hold_pad_3611551`` (200.1), so the top was not taken
   * - top-1.3 (effa1ff)
     - effa1ff
     - talus_dpc
     - from the ECO stage, with a diode in front of each of the top SRAMs' 120 driven inputs
     - -
     - -
     - -
     - 0
     - -
     - the strict deck still read ``hold_pad_3611551`` at 200.1 on the same route, so the top was not taken
   * - top-1.3
     - eba28e8
     - talus_dpc
     - from the ECO stage again, with a named diode beside ``hold_pad_3611551/A``, trunk patches squared (16), finish and GDS
     - +0.139
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - strict antenna deck: no gate; trunk report empty
   * - talus_dpc.full
     - eba28e8
     - talus_dpc
     - full sign-off, record written
     - +0.139
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks and the record; 311.9 mW; IR 0.75% VDD, 0.69% VSS; worst transition 0.550 ns; ``scan_en`` +19.08 ns setup, +0.355 ns hold (fast)
   * - talus_dpc.release
     - eba28e8
     - talus_dpc
     - the same databases, ``--release``
     - +0.139
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, the record and the partition's runs compared
   * - project checks 1.3
     - eba28e8
     - both
     - ``make -k project-checks`` and ``make instance-counts``
     - +0.142 (flat)
     - 0
     - +0.075 (flat, fast)
     - -
     - -
     - every check passes and each of its 11 bad cases fails: strict antennas 0 gates at both levels (``sram_wire`` fails at 243.9), trunk lists empty (643 and 459 trunk nets), flat timing +0.142 and +0.075 ns (the slow-corner case fails at -0.149 ns, the resistive one at -54.7 ns); 181,208 placed instances in the block without fill
   * - antenna decks 1.3
     - eba28e8
     - both
     - the kit's antenna deck by hand on both levels' GDS
     - -
     - -
     - -
     - -
     - -
     - 0 gates at both levels (0 at both on release 1.2 too)
   * - mutant17-side
     - d349ef8
     - talus_dpc
     - ``make mutant17-side`` at four jobs (378 s)
     - -
     - -
     - -
     - -
     - -
     - no difference in 6,000 seeds at 96 valid cycles a frame (516,944,100 cycles); 181 and 64 of 200 seeds differ at 95 and 97; the bad case differs in 4 of 4
   * - handoff views 1.3
     - eba28e8
     - both
     - ``make handoff``, ``make handoff-checks`` and ``make handoff-excerpts`` on the partition of d349ef8 and the top of eba28e8
     - +0.337, +0.139 (slow aged)
     - 0
     - +0.083, +0.075 (fast)
     - -
     - -
     - every view read back; fresh slow setup +0.746 and +0.321 ns, so aging costs 0.410 and 0.182 ns; the top's hand-off fast view moves its arcs by up to 0.62 ns
   * - eco-bench
     - f862fbe
     - talus_dpc
     - ``make eco-run-lists eco-model-check eco-bench``: the patched model and the twelve bench runs on the patched RTL
     - -
     - -
     - -
     - -
     - -
     - 15 model tests and 12 runs pass; the ``cadence`` run holds the new tests (95, 97, a broken later frame, an unused arrangement of 96); workload 96 samples a beam per 256 cycles, latency 842 cycles
   * - eco-route
     - f862fbe
     - talus_dpc
     - ``make eco-route eco-check eco-gds eco-check-scan`` on the top of eba28e8 at eight threads
     - +0.078
     - 0
     - +0.068 (fast)
     - 0
     - -
     - 104 endpoints changed, mended by one substituted net; 10 new flops and a clock gate; netlist matches the resynthesized RTL; 112 nets routed; scan chains of 5538, 5544, 5548, 5543 and 90 flops flush
   * - talus_dpc_eco.full
     - f862fbe
     - talus_dpc
     - full sign-off of the ECO, record written
     - +0.095
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks; frozen: no port, pin, outline or placement change; 82 cells added, 0 removed, resized or moved, 179 nets rerouted
   * - talus_dpc_eco.release
     - f862fbe
     - talus_dpc
     - the same database, ``--release``
     - +0.095
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 32 checks, the record and the partition's runs compared
   * - eco-mutant17-side
     - f862fbe
     - talus_dpc
     - ``make eco-mutant17-side`` at three jobs (536 s)
     - -
     - -
     - -
     - -
     - -
     - no difference in 6,000 seeds at 96; at 95 and 97 every start stops with the cadence error and no output leaves (200 seeds each); none where starts at 95 or 97 alternate with 96; the bad case differs in 4 of 4
   * - release-1.3
     - a3fe58c
     - both
     - a fresh clone with an empty build folder and an empty HOME, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (120 min, beside other runs)
     - +0.336, +0.139
     - 0
     - +0.039, +0.075
     - 0
     - 0
     - all three exit 0: both levels SIGNOFF PASS, every project check passes and each bad case fails, every view read back; netlists, DEF, GDS, the partition's LEF, timing views and insertion delays and every hand-off view byte-identical to the recorded build, but 18 reports that print the build folder's path
   * - eco-checks (first ECO)
     - f862fbe
     - talus_dpc
     - ``make eco-checks`` on the ECO's database
     - +0.095 (flat)
     - 0
     - +0.068 (flat, fast)
     - -
     - -
     - trunk report FAIL: 16 pieces of ``eco_gate_1_clock`` (no rule, default width, Metal2); scan flush, clock-path slew, flat timing, final floorplan and TopMetal2 pass; the top's strict antenna check stopped unfinished
   * - eco-route (trunk)
     - 6a3a271
     - talus_dpc
     - ECO from the edits to GDS at eight threads, the new trunk routed alone on Metal4 to TopMetal1 (5 min 22 s from the edit stage)
     - +0.065
     - 0
     - +0.070 (fast)
     - -
     - 0 router markers
     - trunk route: 1 net, 0 markers after freeing ``_0518_``; ECO route 6 violations, then 0; eco check matches at every endpoint
   * - talus_dpc_eco.full
     - 6a3a271
     - talus_dpc
     - full sign-off of the ECO, record written (``-j 6``, 18 min)
     - +0.065
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 31 checks; frozen: no port, pin, outline or placement change; 82 cells added, 0 removed, resized or moved, 184 nets rerouted; 312.0 mW
   * - talus_dpc_eco.release
     - 6a3a271
     - talus_dpc
     - the same database, ``--release`` (``-j 6``, 12 min)
     - +0.065
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - SIGNOFF PASS, 32 checks, the record and the partition's runs compared
   * - eco-checks
     - 6a3a271
     - both
     - ``make eco-checks`` on the partition and the ECO's top (25 min)
     - +0.065 (flat)
     - 0
     - +0.070 (flat, fast)
     - -
     - -
     - every check passes: scan flush (5538, 5544, 5548, 5543 and 90 flops), clock-path slew 0.255 ns, trunk report empty (460 trunk nets), flat timing, final floorplan, TopMetal2 spacing, strict antennas at both levels
   * - handoff (ECO top)
     - 6a3a271
     - both
     - ``make handoff`` and ``make handoff-checks``; the partition's views current from eba28e8
     - +0.065
     - 0
     - +0.070 (fast)
     - -
     - -
     - every view of both levels read back, each bad case fails; fresh slow setup +0.321 ns at the top; ``scan_en`` hold +0.272 ns (fast) on sign-off's extraction (*Scan enable timing*)
   * - antenna-kit-deck (ECO top)
     - 6a3a271
     - talus_dpc
     - the kit's ``antenna.drc`` by hand on the ECO's GDS (``input``, ``topcell``, ``report``; 14 min)
     - -
     - -
     - -
     - -
     - 0
     - no item in the report
   * - release-1.4 (first)
     - 6a3a271
     - both
     - a fresh clone with an empty build folder and an empty HOME, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (159 min)
     - +0.336, +0.065
     - 0
     - +0.039, +0.070
     - 0
     - 0
     - ``make signoff`` exit 2: the ECO's clock slew and flat timing could not run on the release top's extraction of the same name (C25); three sign-off runs PASS, release project checks pass, handoff and handoff-checks pass; every database and view byte-identical to the recorded build but 18 reports that print the build path
   * - eco-checks (extraction fix)
     - 65239c7
     - talus_dpc
     - ``make check-clock-slew check-flat-timing`` on the ECO's top in the clone of the first release run, with the fixed extraction cache (4 min)
     - +0.065 (flat)
     - 0
     - +0.070 (flat, fast)
     - -
     - -
     - both pass: clock-path slew 0.255 ns; flat timing every corner and mode as in the recorded build
   * - release-1.4
     - 65239c7
     - both
     - a fresh clone with an empty build folder and an empty HOME, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (179 min)
     - +0.336, +0.065
     - 0
     - +0.039, +0.070
     - 0
     - 0
     - all three exit 0: three sign-off runs PASS, every project check on the release's levels and the ECO's top passes and each bad case fails, every view read back; every database and view byte-identical to the recorded build but 18 reports that print the build path; the lock was not compared in the clone (no limits beside it), and ``signoff run --only lock`` on the three configurations afterwards passed
   * - clock-trials
     - c030e4b, trial script outside the flow
     - dpc_beam
     - clock tree on release 1.4's repaired placement, placement estimate, 2 threads each (about 1 min a trial)
     - -
     - -
     - -
     - -
     - -
     - mean register arrival 2.885 ns with release 1.4's settings; 1.978 ns with buffers every 300 um and one pin buffer; 1.878 ns without the builder's latency balance but gated registers 0.7 ns late; buf_8 leaves +0.016 ns and 17% less clock power (*Clock tree, dpc_beam*)
   * - beam-clock-1
     - 17b9cca
     - dpc_beam
     - floorplan to views and GDS, sign-off ``dpc_beam.full``
     - +0.247
     - 0
     - -0.006 (shift, fast)
     - 0
     - 0
     - SIGNOFF FAIL on hold in shift at ``tw_data[23]`` (no minimum input delay in shift); insertion 1.500, 0.930, 0.655 ns; clock power 20.87 mW
   * - beam-shift-min
     - d7b1671
     - dpc_beam
     - sign-off ``dpc_beam.full`` with a 0.1 ns shift minimum input delay
     - +0.247
     - 0
     - +0.076
     - -
     - -
     - SIGNOFF FAIL on ``sdc``: the shift limit allows no minimum input delay above 0; withdrawn at b9358b6
   * - top-clock-1
     - 17b9cca
     - talus_dpc
     - floorplan to the trial trunk route
     - -
     - -
     - -
     - -
     - -
     - stopped: a retapped clock gate left a builder buffer driving a net without loads, which had no guides (fixed at 0e45bac)
   * - top-clock-2
     - 0e45bac
     - talus_dpc
     - trial route and its plan; the ECO stage stopped
     - -0.058 (trial)
     - -0.11
     - +0.055 (trial, fast)
     - 0
     - -
     - clock stage target 3.19 ns late with evenly spread repeaters (3.39 with one at each leg end); the ECO stage stopped on release 1.3's named diode, whose instance this top does not have
   * - top-clock-3
     - d7b1671
     - talus_dpc
     - final database
     - -0.024
     - -0.02
     - +0.072
     - 0
     - -
     - balance: top 2.955 ns, partitions +0.015 to +0.033 ns; setup missed at ``g_link[1].u_cfg_tx.payload[35]``, which the global route's estimate read at +0.156 ns
   * - top-clock-4
     - d7b1671 with setup resizing in the plan session
     - talus_dpc
     - trial route's plan
     - -
     - -
     - -
     - -
     - -
     - the resizer crashed (signal 11 in the global router's callback) on the routed trial database; the resizing moved to the ECO stage
   * - top-clock-5
     - b9358b6's top scripts on the partition of 17b9cca
     - talus_dpc
     - final database
     - +0.211
     - 0
     - +0.073
     - 0
     - -
     - 25 cells resized against the trial route's extraction (worst +0.24 ns there)
   * - beam-clock-2
     - b9358b6
     - dpc_beam
     - floorplan to views and GDS, ``dpc_beam.full`` (record) and ``.release``
     - +0.445
     - 0
     - +0.060 (shift), +0.073
     - 0
     - 0
     - SIGNOFF PASS, 29 checks; insertion 1.520, 0.938, 0.658 ns, 7 to 12 buffers deep; clock power 15.19 mW; 1135 hold cells
   * - top-clock-6
     - b9358b6
     - talus_dpc
     - final database, and the ECO on it
     - +0.209, ECO -0.025
     - 0, ECO -0.04
     - +0.061, ECO +0.063
     - 0
     - -
     - balance: top 2.984 ns, partitions -0.048 to -0.013 ns; the ECO's gate on the ``in_valid`` check (0.238 ns, release cells held) missed at ``u_egress.out_data[36]``; the top's repair keeps 0.3 ns more on that path from b2c64aa
   * - top-clock-7
     - b2c64aa
     - talus_dpc
     - final database, and the ECO on it
     - +0.294, ECO +0.109
     - 0
     - +0.062, ECO +0.060
     - 0
     - -
     - the 0.3 ns margin on the ``in_valid`` check left the ECO's top 0.185 ns below its base (``in_valid`` to ``u_egress.out_data[58]``, the release's ``sg13g2_buf_1`` fanout buffers held); the margin became 0.55 ns
   * - top-clock-8
     - e89ef8d
     - talus_dpc
     - final database and GDS, and the ECO on it to GDS
     - +0.236, ECO +0.237
     - 0
     - +0.062, ECO +0.064
     - 0
     - -
     - balance: top 2.989 ns, partitions -0.051 to -0.009 ns (midway, slow aged); 206 hold cells; ECO: 106 nets rerouted, all with changed pins, gate branch -0.011 ns; sign-off below
   * - release-1.5 checks
     - e89ef8d
     - both
     - ``talus_dpc.full`` (record) and ``.release``, ``talus_dpc_eco.full`` (record), ``make project-checks``, ``make eco-checks``, ``make clock-report``, ``make handoff``, ``make handoff-checks``
     - +0.196, ECO +0.197
     - 0
     - +0.062, ECO +0.064
     - 0
     - 0
     - SIGNOFF PASS on the three records and on ``talus_dpc.release``; the ECO's first record failed its frozen check (a diode, no delay cells), fixed at 0ced615; project checks pass but the flat slow bad case, which no longer failed (moved at f0d26bb); ECO checks: scan, slew, trunks and flat pass, final floorplan fails on the ECO database's stored routing layers; flat clock power 71.54 mW (113.45 mW at release 1.4); hand-off and its checks pass
   * - release-1.5 ECO finish
     - 7dece1b
     - talus_dpc
     - the ECO's finish stage again (routing layers given back), ``talus_dpc_eco.full`` (record) and ``.release``, ``make eco-checks``, ``make check-flat-timing-bad``, ``make handoff``, ``make handoff-checks``
     - ECO +0.197
     - 0
     - ECO +0.064
     - 0
     - 0
     - final floorplan check passes on the ECO's top; every ECO check passes (setup lost -0.001 ns, strict antennas 0 gates, TopMetal2 clean, flat +0.252 and +0.049 ns, ``u_beam0`` 50.4 ps early), each bad case fails; hand-off and its checks pass
   * - release-1.5 fresh clones
     - e89ef8d, 0ced615, f0d26bb
     - both
     - fresh clones beside the locked limits, empty build folder and HOME, ``make signoff``
     - -
     - -
     - -
     - -
     - -
     - ``signoff lock`` passed in each; each clone was stopped by hand after a later commit changed the ECO's frozen exceptions, a flat timing bad case or the ECO's finish stage; none ran to the end
   * - release-1.5 records
     - f190952
     - both
     - ``make pictures``, ``make instance-counts``, ``make handoff-excerpts``, ``make beam-ir-positions`` on the databases of b9358b6, e89ef8d and 7dece1b
     - -
     - -
     - -
     - -
     - -
     - picture of the ECO's top; 179,311 placed without fill (607,862 with); partition IR drop fed at each copy's place 0.058% VDD and 0.043% VSS at most (``u_beam0`` to ``u_beam2``), 0.057% and 0.042% at ``u_beam3``
   * - top-clock-9
     - 1703184
     - talus_dpc
     - trial route's repair plan to the finish stage
     - +0.085
     - 0
     - +0.075
     - 0
     - -
     - the plan reads the trial route's parasitics again after each clock edit: balance -0.011 to +0.008 ns at the finish stage (slow aged, midway; -0.051 to -0.009 at e89ef8d); repeaters on the three scan-exit nets of about 1460 um gained ``scan_out[0]`` 6 ps and cost ``scan_out[2]`` 0.21 ns (331 fF of split net against 238 fF); withdrawn
   * - top-clock-10
     - aeeee88
     - talus_dpc
     - trial route's repair plan to GDS, and the ECO on it to GDS
     - +0.263
     - 0
     - +0.056
     - 0
     - -
     - the ECO stage sizes to a 0.35 ns margin on the trial route (18 cells resized); balance -0.010 to +0.008 ns at the finish stage; ``u_beam3`` clocked 0.048 ns later than at e89ef8d, so the worst path is ``u_beam3`` to ``scan_out[1]``; ECO: 73 cells added, 105 nets rerouted, gate branch -0.029 ns
   * - release-1.5 checks (aeeee88)
     - aeeee88, 63e49d9
     - both
     - ``talus_dpc.full`` and ``.release``, ``talus_dpc_eco.full`` and ``.release``, ``make project-checks``, ``make eco-checks``, ``make clock-report``, ``make handoff``, ``make handoff-checks`` on the top of aeeee88
     - +0.209, ECO +0.210
     - 0
     - +0.056, ECO +0.059
     - 0
     - 0
     - SIGNOFF PASS on all four runs (31, 31, 32 and 32 checks); flat timing +0.295 and +0.056 ns, ECO +0.256 and +0.058 ns; partitions -4.7 to +13.1 ps from the top's registers (ECO -4.4 to +12.2 ps); every project check passes and every bad case fails but the flat slow case, which read +0.069 ns at ``scan_out[0]`` and moved to ``scan_out[1]`` at 63e49d9 (-0.208 ns); ECO setup lost 0.007 ns; ``make clock-report``: top 2.991 ns midway, 20 to 25 buffers deep, 592 clock buffers, 208 hold cells, flat clock power 71.58 mW (total 269.45 mW); hand-off and its checks pass
   * - release-1.5 fresh clones (stopped)
     - 187add5, aeeee88
     - both
     - fresh clones beside the locked limits, empty build folder and HOME, ``make signoff``
     - -
     - -
     - -
     - -
     - -
     - ``signoff lock`` passed in each; the clone of 187add5 was stopped when the top was rebuilt at aeeee88, and the clone of aeeee88 when the flat slow bad case was found no longer to fail (moved at 63e49d9); neither ran to the end
   * - release-1.5 records (aeeee88)
     - 63e49d9
     - both
     - ``make pictures``, ``make instance-counts``, ``make handoff-excerpts`` on the databases of b9358b6 and aeeee88, ``make check-flat-timing-bad``
     - -
     - -
     - -
     - -
     - -
     - picture of the ECO's top; 179,319 placed without fill (607,855 with); every flat timing bad case fails, the slow case at ``scan_out[1]`` with -0.208 ns
   * - antenna-kit-deck (release 1.5)
     - 29b3dd7
     - both
     - the kit's ``antenna.drc`` by hand on the partition's GDS of b9358b6 and the ECO's top of aeeee88 (``input``, ``topcell``, ``report``; 6 and 11 min)
     - -
     - -
     - -
     - -
     - 0
     - no item in either report
   * - release-1.5
     - 63e49d9
     - both
     - a fresh clone beside the locked limits, an empty build folder and an empty HOME, ``signoff lock``, ``make signoff``, ``make handoff`` and ``make handoff-checks`` at eight threads (151 min)
     - +0.445, +0.209, ECO +0.210
     - 0
     - +0.060, +0.056, ECO +0.059
     - 0
     - 0
     - lock passes; ``dpc_beam``, ``talus_dpc`` and ``talus_dpc_eco`` SIGNOFF PASS (30, 31 and 32 checks); every project and ECO check passes and every bad case fails; hand-off and its checks pass; databases and hand-off views byte for byte those of the recorded build, except nine of the partition's hand-off reports that print the build folder's path and the SPEF's date line; the README's figures stand
