Status
======

Sign-off
--------

Release 1.2 rebuilt both levels from their floorplans at a76cb12, with
the RTL unchanged, and the top again from its clock tree at 180844d, with
the diodes for the partitions' inputs held beside the pins. The partition
passes the full sign-off command and its release bars (``dpc_beam.full``,
``dpc_beam.release``), and the top passes them too (``talus_dpc.full``,
``talus_dpc.release``). Every flow stage was built at eight threads, the
hand-off views are written and read back, ``signoff/pending`` is empty,
and the project's own checks pass but the strict antenna check (below).
A fresh clone of ad312ca rebuilt both levels and every hand-off view byte
for byte in 107 minutes, with only the strict antenna check failing
(release notes, release run).

The partition's route stage raises the driver of every net over 200 um to
drive strength 2 (``flow/drivers.tcl``), after a transition miss that the
global route estimate had read at half its extracted capacitance. The top
does the same, and its detailed route runs up to six antenna repair
rounds.

Strict antennas
---------------

``make project-checks`` runs the kit's antenna deck made strict about
diodes on both levels' GDS (``make check-antenna-strict``). On the
databases of a76cb12 it reported five gates behind partition inputs at the
top (337.3 to 799.2 against 200), whose diodes had been legalized away from
the pins and joined the wire only through Metal5, two SRAM input gates in
the partition (243.9, 225.6) and one top hold cell (202.6). On the top of
180844d, whose diodes sit beside the pins, only the partition's two SRAM
gates remain, so the check still fails. Sign-off's antenna check and the
kit's own deck pass both levels (design review C17).

Clock balance and flat timing
-----------------------------

Flat timing joins the top's wire to each partition's at its pins, on one
merged SPEF per corner, and passes at both corners and modes (+0.282 ns
setup at the slow aged corner, +0.069 ns hold at the fast, 180844d). The
partitions' registers lie -27 to +17 ps from the top's own by the latest
arrival at the slow aged corner. The partition's fast view is written
without the output load and from the early clock-to-output arrivals, so
the top's hold at the partition outputs agrees with flat timing
(*Talus-DPC integration notes*, partition views at the boundary). From
92d688d the hand-off fast Liberty of both levels is written by the same
procedures, and the partition's equals its timing view in every table.

Clock trunks
------------

Each level routes its clock trunk alone on the clock layers and holds it as
fixed wiring while the other nets are routed (``flow/trunk_route.tcl``,
``scripts/trunk_hold.py``). The trunk report lists every trunk piece below
Metal4 or narrower than the rule, and both lists are empty at a76cb12 and
on the top of 180844d: the
feeds land on the partitions' clock pins from Metal5 through a window in
the partition, and the hold widens the router's default-width patches at
via stacks (*Clock trunk layers*).

Scan enable
-----------

``scan_en`` is free in shift mode at both levels and timed on both edges at
every corner, and the flow times it in the shift window (*Scan enable
timing*).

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
