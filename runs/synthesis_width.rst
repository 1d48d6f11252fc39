First synthesis and the datapath width
======================================

The first synthesis of ``dpc_beam`` with the project's script
(``flow/synth.tcl``: aged slow corner, clock gating, delay-oriented ABC
script) at the planned width of 14 bits gave 36,112 logic cells, not
counting 8,725 ABC buffers and 10 ties, and 5,576 flip-flops. The plan
expected 17,500 instances. The same RTL at 12 bits gave 31,532 logic cells
and 5,190 flip-flops.

.. code-block:: text

   design dpc_beam          (14 bits)      design dpc_beam          (12 bits)
   logic_cells 36112                       logic_cells 31532
   flip_flops 5576                         flip_flops 5190
   buffers 8725                            buffers 7507

The width moves the count by about 2,300 cells a bit, so no allowed width
comes near 17,500, and 12 is the nearest. We set ``DATAPATH_WIDTH`` to 12.
After the SRAM wrappers lost the registers of unused port directions, the
partition is 30,808 logic cells and 5,022 flip-flops (run synth-w12-final).

Where the cells go, from a plain synthesis at 14 bits without the flow's
delay script:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
   * - FFT
     - 14,169
     - 2,881
   * - ramp multiplier
     - 4,358
     - 202
   * - reorder and egress buffer
     - 2,671
     - 939
   * - framer and ingress buffer
     - 1,949
     - 818

The two general twiddle multipliers and the ramp multiplier are about 4,300
cells each. The two 32-entry holding buffers add 1,536 flip-flops, as the
schedule requires. The top's own logic is 3,783 cells and 2,165 flip-flops
against an estimate of 10,000.

The narrower datapath costs accuracy. On white input the reference model's
output differs from the input by at most 24 LSB of the 12-bit output at 12
bits, 5 LSB at 14 and 1 LSB at 16. We did not pad or cut function to reach
the planned size. A three-multiplier complex product would save about a
quarter of each multiplier and was not tried.
