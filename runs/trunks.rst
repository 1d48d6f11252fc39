Clock trunk layers
==================

The trunk report (``scripts/check_clock_trunks.py``, ``make check-trunks``)
lists every clock net above the leaf buffers with more than 3 um of wire
below Metal4 or at default width. Both levels fail it:

.. code-block:: text

   check_clock_trunks: dpc_beam FAIL, 259 of 639 trunk nets below Metal4 or at default width
   check_clock_trunks: talus_dpc FAIL, 171 of 362 trunk nets below Metal4 or at default width

Every trunk net has the double-width rule, and the global router keeps all
of them to Metal4 and above (``set_routing_layers -clock``), including the
nets named ``clknet_leaf_*`` that feed only clock gates. The spans below
Metal4 come from the detailed router. Most are 3 to 15 um on Metal3 between
buffers a few sites apart. The longest, ``clknet_1_0_0__32582_`` with 71 um
on Metal3, has a guide that runs that span on Metal5.

Experiments on copies of the partition's global-routed database, at four
threads, none of them in the flow:

.. list-table::
   :header-rows: 1

   * - Experiment
     - Trunk report
     - Router markers
     - Time
   * - Flow as it is (final database)
     - 259 of 639 fail
     - 0
     - about 14 min
   * - Trunk guides below Metal4 cut to each pin box plus 1 um, trunk routed alone
     - 157 of 640 fail
     - 0
     - 318 s
   * - The same with every layer below Metal4 barred for that route
     - 640 of 640 pass
     - 0
     - 340 s
   * - Trunk wires kept, every other net routed in a new session
     - not run
     - 336 left after 11 iterations
     - stopped

The router treats a guide only as a cost in its first iterations, so cut
guides alone are not enough, and ``detailed_route`` has no layer range for
each net. Its layer range is read once in a session, so a second route in
the same session kept the signals on Metal4 and Metal5 too. In a new
session the router left the kept trunk alone and routed around it, but all
336 markers are Metal4 and Metal5 spacing on single trunk nets, at
double-width jogs and via landings, although the same wires had none before
they were written and read back. This matches the router's loss of
double-width wires that it reads back (see the ECO record), and those
markers could not be repaired with the trunk held.

The trunk report stays a listed miss. What is left to try is routing the
trunk alone and then the rest with the trunk's cut guides given back, so
that the router can repair the jogs locally.
