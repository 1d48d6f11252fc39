Status
======

Sign-off
--------

Both levels are routed to GDS and pass the full sign-off command and its
release bars: the partition on its databases of 05dcc42 (runs
``dpc_beam.full`` and ``dpc_beam.release``) and the top on those of
8740bf9 (``talus_dpc.full`` and ``talus_dpc.release``). Every flow stage of
both levels was built at eight threads, as ``make`` builds them, and the
thread count is now part of each stage's stamp. The project's own checks
pass on the same databases (``make project-checks``), the hand-off views
are written and read back (``make handoff``, ``make handoff-checks``), and
``signoff/pending`` is empty. The release run from a fresh clone is in the
run table.

The flow changed at 7a4ab9b. The aged corner scales the output transition
tables and the positive timing windows as well as the cell delays, the
floorplans read their pins from the committed pin order files, SRAM hold is
padded in the partition, and each partition's clock feed is a trunk net.
The top's clock is balanced against the partitions' measured insertion
delay, first on estimates and then on the extracted trial route (4816396),
and every stage times the ingress at the specification's 3.0 ns. From
8740bf9 the insertion delay is read at the clock transition that the top
delivers to each partition's pin.

Clock balance and flat timing
-----------------------------

Flat timing joins the top's wire to each partition's at its pins, on one
merged SPEF per corner. Up to 40e6814 it read each level's own extraction,
and the top's repair stages timed the ingress against 3.3 ns, because the
partitions' registers were clocked 0.1 to 0.4 ns after the top's own. At
4816396 the partitions lay within 30 ps of the top's registers midway
between early and late arrival, but up to 62 ps after them by the latest
arrival in flat timing, because the partitions' insertion had been
measured at an ideal clock edge. At 8740bf9 they lie within 30 ps by both
measures at every corner, and flat timing passes at 3.0 ns (*Clock trees,
talus_dpc*).

Clock trunks
------------

Each level routes its clock trunk alone on the clock layers and holds it as
fixed wiring while the other nets are routed (``flow/trunk_route.tcl``,
``scripts/trunk_hold.py``). The trunk report includes each partition's
clock feed and is empty at both levels of 8740bf9, with pin access
judged as a connected stub within 2.5 um of the pin from 63ca016 (*Clock
trunk layers*).

Bench and RTL
-------------

At 40e6814 the bench's restart and coefficient-link reset runs were
sign-off's extra bench, because a design description may list twelve runs
at most. Since 63ab5b8 a run may hold several tests in sequence, each after
a full reset, and the fifteen scenarios fit in twelve runs with no extra
bench (``make run-lists`` keeps ``tb/runs.txt`` and both lists in step).
SBY proves that four of the five survivors of the mutation check change no
output, and top mutant 17 stays a survivor. It changes ``res_data`` only
for an ingress pattern that breaks the rule of 96 valid cycles a frame,
which the cadence check does not detect (*Surviving mutants*, design review
C10).

The RTL was frozen at 158b3b6 and has changed once since, at cf1506f, for
the failing bench run ``restart``. A stop and a soon restart in a clipping
stream reported old clips, because the FFT slots kept the valid tags of the
stopped run. They are now cleared while the partition is stopped. Any
further RTL change needs a reason from a report, a review or a failing
test.

Accuracy
--------

The 12-bit datapath's error against a double-precision reference of the
same processing is about 5.7 LSB rms on white and on QPSK input at 11 dB
below full scale, with a worst error of 51 LSB at a delay near the overlap
(``make accuracy``, model at 7a4ab9b). The settings, inputs and table are
in *Talus-DPC specification*, datapath accuracy.
