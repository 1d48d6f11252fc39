Partition clock insertion, release 1.8
======================================

Release 1.7's partition, laid out again at 219c728 with the clock script
of release 1.6, came to 1.617 ns late mean insertion from its pin at the
slow aged corner (``make clock-report`` on the layouts of 250ef4f), against
the specification's 1.6 ns (*Talus-DPC specification*, clock targets from
release 1.5). Release 1.6's partition had 1.537 ns. The clock report put
0.264 ns of the mean path (16.3%) on the builder's delay buffers
(``delaybuf_*``).

Cause
-----

The flow's stages up to the repaired placement have not changed since
219c728, so the placement of this release is release 1.7's, and trial
trees on it show what the builder did. With the tree settings of release
1.7 it inserted 39 delay buffers. Its latency balance brings each group of
sinks (each clock gate's tree and each register or SRAM on the top trees)
to the latest group's mean arrival. The latest groups were the SRAM
wrappers' read-data registers (``b_rdata``): 32 flops behind one clock gate,
spread along a macro's 630 um pin edge and two buffers below the gate,
2.41 ns on the placement estimate for ``u_delay_ram``. To meet them the
builder put

- two delay buffers between the pin run and the register tree's root,
  ahead of its 3,288 registers,
- six or seven ahead of each SRAM's two clock pins, and
- one to three ahead of five smaller gated trees.

The ungated registers are two thirds of the partition's registers, so
their two buffers carried most of the mean. The register tree's top buffer
also drove only its H-tree root beside it, one stage without a load. The
pin run was laid to the centre of the clock net's loads with the delay
buffers in place; the register tree's first delay buffer, 370 um from the
pin, counted as a root, so the run came to 702 um and took no repeater.

Trial trees
-----------

Each trial builds the tree on the repaired placement, lays the pin run and
times the registers on the placement estimate at the slow aged corner,
with both corners loaded, as the clock stage does. No repair ran.

.. list-table:: Trial trees on the repaired placement, slow aged, placement estimate
   :header-rows: 1

   * - Tree
     - Mean, all registers
     - Gated (1,818)
     - Ungated (3,296)
     - SRAM clock pins
     - Setup, hold before repair
   * - release 1.7 settings
     - 1.989 ns
     - 1.942 ns
     - 2.014 ns
     - 1.82 to 2.15 ns
     - +0.78, -0.18 ns
   * - built with ``-no_insertion_delay``
     - 1.891 ns
     - 2.270 ns
     - 1.682 ns
     - 1.62 to 1.81 ns
     - +0.30, -0.29 ns
   * - delay buffers removed after the pin run
     - 1.909 ns
     - 1.964 ns
     - 1.879 ns
     - 1.32 to 1.50 ns
     - +0.68, -0.17 ns
   * - only the two ahead of the register tree removed
     - 1.931 ns
     - 2.023 ns
     - 1.880 ns
     - 1.90 to 2.23 ns
     - +0.69, -0.34 ns
   * - delay buffers removed before the pin run
     - 1.849 ns
     - 1.902 ns
     - 1.820 ns
     - 1.25 to 1.44 ns
     - +0.72, -0.15 ns
   * - the same, and the register tree's top buffer removed
     - 1.781 ns
     - 1.903 ns
     - 1.714 ns
     - 1.25 to 1.44 ns
     - +0.62, -0.18 ns

Built without the insertion delays, the builder no longer taps the clock
gates early, so the gated registers come 0.59 ns after the others. Built
with them and with the delay buffers taken out, the gates keep their early
taps and the gated registers come 0.19 ns after the others. Removed after
the pin run, the delay buffers leave the pin buffer driving the whole
1,100 um to the roots, and the roots see a slow edge. The last row is the
change.

Change
------

``flow/dpc_beam/clock.tcl`` builds the tree as before, then removes every
buffer that the builder named ``delaybuf_*`` and any root of the builder
that drives only one buffer, and then lays the pin run to the roots that
remain: at this placement 1,082 um with one repeater, two ``sg13g2_buf_16``
in all. The SRAMs' clock pins now come before the registers, which their
read paths gain and their write paths lose; repair after the tree works on
the skew that remains as before, and found no setup miss at its 0.3 ns
margin.

Results
-------

The partition was built at 3c5f157 in a fresh clone with an empty build
folder and an empty HOME (``make signoff`` at eight threads). Its stages up
to the repaired placement have the same inputs as release 1.7's, so only the tree
and what follows it changed. Insertion, depth and hold cells are from
``make clock-report``; the other figures are from ``dpc_beam.full``.

.. list-table:: Partition, release 1.7 (219c728) and release 1.8 (3c5f157)
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - late mean insertion from the pin, slow aged (target 1.6 ns)
     - 1.617 ns
     - 1.460 ns (1.229 to 1.689 ns)
   * - midway mean, slow aged, typical, fast
     - 1.515, 0.937, 0.657 ns
     - 1.366, 0.842, 0.588 ns
   * - buffers from the pin to a register
     - 7 to 11
     - 7 to 8
   * - builder's delay buffers, share of the mean path
     - 0.264 ns, 16.3%
     - none
   * - pin buffer and repeater up to the roots
     - one ``sg13g2_buf_16``
     - two ``sg13g2_buf_16``, 0.345 ns of the mean path
   * - SRAM clock pins, late mean, slow aged
     - (not reported)
     - 0.983 ns
   * - hold cells
     - (not reported)
     - 772
   * - clock power on the partition's workload, typical
     - 16.69 mW (total 62.0 mW)
     - 15.74 mW (total 60.87 mW)
   * - setup WNS, slow aged, functional
     - +0.544 ns (``u_coef_ram/b_rdata[19]`` to ``u_ramp.u_cmul.im_sum_q[14]``)
     - +0.408 ns (``u_coef_ram/b_rdata[21]`` to ``u_ramp.u_cmul.im_sum_q[14]``)
   * - hold WNS, fast, functional and shift
     - +0.073 ns
     - +0.091 and +0.077 ns
   * - port skew, slow aged, functional and shift (limits 0.5 and 1.2 ns)
     - 0.080 and 0.180 ns
     - 0.157 and 0.214 ns
   * - static IR drop, VDD and VSS
     - 0.0465% and 0.064%
     - 0.040% and 0.061%

The worst setup path starts at a read-data register of ``u_coef_ram``,
which stays behind its clock gate and so comes about 0.2 ns after the
ungated registers that it feeds; that costs the path what release 1.7's
balance gave it. ``dpc_beam.full`` passes all 29 checks.

The top was built on the partition's new views in the same clone. Its
trunk balances every branch to the latest, ``u_beam2``'s registers, which
now come 0.16 ns earlier, so the top's own tree is shorter too.

.. list-table:: Top and flat block, release 1.7 and release 1.8 (3c5f157)
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - top's port registers, late mean, slow aged, egress apart (target 3.2 ns)
     - 3.164 ns
     - 2.931 ns
   * - partitions' registers against the top's own, late, clock report (target 50 ps)
     - -35.8 to +18.2 ps
     - +5.1 to +18.5 ps, ``u_beam2`` the farthest
   * - clock power of the flat block on the workload, typical (ceiling 72.94 mW)
     - 79.31 mW
     - 74.98 mW (partitions 62.97 mW, top 12.01 mW)
   * - top setup WNS, slow aged
     - +0.251 ns at ``scan_out[2]``
     - +0.264 ns at ``scan_out[2]``
   * - top hold WNS, fast
     - +0.054 ns
     - +0.079 ns
   * - flat timing, setup and hold
     - +0.331 and +0.054 ns
     - +0.350 and +0.079 ns
   * - clock-path slew, partition and top (limit 0.35 ns)
     - 0.174 and 0.227 ns
     - 0.171 and 0.163 ns
   * - power of the top with four partitions, typical
     - 280.2 mW
     - 275.2 mW

``make clock-report`` passes three of its four targets, the partition's
insertion among them, and fails on the clock power, which stays open with
its new figure. Its four bad cases fail as expected. The same verdict on
release 1.7's layouts failed on the partition's insertion (1.617 ns) and on
the clock power (*Core reset in step with clk, release 1.7*); those layouts
were not rebuilt here.

Runs
----

A fresh clone of 3c5f157 with an empty build folder and an empty HOME ran
``make signoff`` at eight threads in 216 minutes. ``dpc_beam.full`` passed
(29 checks). ``talus_dpc.full`` passed every check but ``record``: the
committed figures were still release 1.7's, and its count of excepted
endpoints, which must match exactly, read 2636 against 2634. ``make
signoff`` stopped there, so its remaining targets were run in the same
clone on the same databases: ``make -k project-checks check-spares
check-spares-bad clock-report clock-report-bad``, as two ``make -k``
runs side by side. The sign-off runs with
``--record`` then wrote this release's figures (``dpc_beam.record``,
``talus_dpc.record``), and ``dpc_beam.release`` passed the release bars
against them (29 checks). ``make handoff`` and ``make handoff-checks``
passed in the same clone. The strict antenna deck reports 6 gates on the
top (worst ratio 246.8 against 220; release 1.7: 0), not traced.
``talus_dpc.release`` passed (30 checks), and ``make signoff`` has
not been run again from a fresh clone with the new records.
