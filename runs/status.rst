Status
======

Sign-off
--------

Both levels are routed to GDS and pass the full sign-off command at
40e6814: the partition in run ``dpc_beam.full`` and the top in run
``talus_dpc.full``, with every flow stage of both levels built at eight
threads, as ``make`` builds them. The project's own checks pass on the same
databases (``make project-checks``), and ``signoff/pending`` is empty.
``make signoff`` on a fresh clone of 2c9ca98 rebuilt both levels byte for
byte and repeated both passes and every check (run make-signoff-clean in
the run table).

The flow changed at 7a4ab9b. The aged corner now scales the output
transition tables and the positive timing windows as well as the cell
delays, the floorplans read their pins from the committed pin order files,
SRAM hold is padded, and the top's clock is balanced against the
partitions' measured insertion delay. The 0.3 ns ingress margin of the
top's repair stages was removed in the same change. Both levels are being
rebuilt from it, and until those runs are recorded every figure in the
documents is that of 40e6814.

Clock trunks
------------

Each level routes its clock trunk alone on the clock layers and holds it as
fixed wiring while the other nets are routed (``flow/trunk_route.tcl``,
``scripts/trunk_hold.py``). Both clock pins of the top are drawn on Metal5,
and at 40e6814 the trunk report is empty at both levels (*Clock trunk
layers*).

Ingress timing
--------------

Flat timing refers the ingress budget to the mean clock arrival over every
register, the partitions' included, while sign-off refers it to the mean
over the top's own registers. At 4d67fc4 the first lay 0.28 ns after the
second, and flat timing missed setup from ``in_valid`` by 0.004 ns. Up to
7a4ab9b the top's repair stages therefore timed the ingress ports against
an input delay 0.3 ns longer than the specification's, and the databases of
40e6814 were built so. Sign-off and the project's checks read the
specification's constraints alone. Since 7a4ab9b the top's clock balance
takes the partitions' measured insertion delay instead, and flat timing of
the rebuilt layouts has not been run yet.

At 40e6814 flat timing read each level's own extraction. It saw no top
wire on the 400 nets that cross a partition's edge, because the timer kept
the partition's part and the top's part of such a net apart (a driver's
slew is the same with and without the top's parasitics). The top's sign-off
run times those nets against the partition's views. The other 384 drivers
that it reported without parasitics are the unused read outputs of the
partitions' two-port SRAMs.

Bench and RTL
-------------

At 40e6814 the bench's restart and coefficient-link reset runs were
sign-off's extra bench, because a design description may list twelve runs
at most. Since 63ab5b8 a run may hold several tests in sequence, each after
a full reset, and the fifteen scenarios fit in twelve runs with no extra
bench (``make run-lists`` keeps ``tb/runs.txt`` and both lists in step).
The survivors of the mutation check at both levels are discussed in
*Surviving mutants of the top* and *Surviving mutants of the partition*.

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
