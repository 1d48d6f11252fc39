Status
======

Sign-off
--------

Release 1.2 rebuilds both levels at a76cb12 from their floorplans, with
the RTL unchanged. The partition passes the full sign-off command and its
release bars (``dpc_beam.full``, ``dpc_beam.release``), and the top
passes them too (``talus_dpc.full``, ``talus_dpc.release``). Every flow
stage was built at eight threads, the project's own checks of release 1.2
pass on the same databases, the hand-off views are written and read back,
and ``signoff/pending`` is empty. A fresh clone of 92d688d with an empty
build folder ran ``make signoff``, ``make handoff`` and ``make
handoff-checks`` in 99 minutes, all passing, and rebuilt both levels and
every hand-off view byte for byte, the SPEF apart from its date (release
notes, release run). The strict antenna check added after it fails on
these databases (below).

The partition's route stage raises the driver of every net over 200 um to
drive strength 2 (``flow/drivers.tcl``), after a transition miss that the
global route estimate had read at half its extracted capacitance. The top
does the same, and its detailed route runs up to six antenna repair
rounds.

Strict antennas
---------------

From c83f697 ``make project-checks`` runs the kit's antenna deck made strict
about diodes on both levels' GDS (``make check-antenna-strict``). On the
databases of a76cb12 it fails: five gates behind partition inputs at the
top (337.3 to 799.2 against 200), whose diodes were legalized away from the
pins and join the wire only through Metal5, two SRAM input gates in the
partition (243.9, 225.6) and one top hold cell (202.6). Sign-off's antenna
check and the kit's own deck pass both levels (design review C17).

Clock balance and flat timing
-----------------------------

Flat timing joins the top's wire to each partition's at its pins, on one
merged SPEF per corner, and passes at both corners and modes (+0.214 ns
setup at the slow aged corner, +0.069 ns hold at the fast). The
partitions' registers lie -7 to +42 ps from the top's own by the latest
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
Metal4 or narrower than the rule, and both lists are empty at a76cb12: the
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
