r02: first placement
====================

The design with 8-bit data numbers (see below) was synthesized at
SKID_DEPTH 6, floorplanned from its area, scan-swapped, placed, stitched
and placed again. Every stage check passed: no unmatched constraint, no
unconstrained endpoint, 17 legal macros, 96,136 supply pins joined.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells at synthesis
     - 38,464 (9,842 flops)
   * - core
     - 181.5 x 150.1 um, aspect 1.21
   * - starting utilization
     - 51.9%
   * - utilization after placement
     - 56.3%
   * - setup WNS at SS, ideal clocks
     - +45.5 ps, TNS 0
   * - hold WNS
     - +6.8 ps
   * - scan chains
     - 20 core chains of 482 to 483 flops, ring chain of 179

The worst setup paths are the allocation FIFO count (+45.5 ps, local in
the south band) and the data retirement bitmap's scan enables (+51 ps).
Global routing on the placed design had no overflow. The placed netlist
was proved equal to the RTL.

The 8-bit data numbers came from the testbench's data-numbering run: a
home write numbered 127 with two data flits left the East port before its
data, and its mark on number 0 retired the data credit of an older
response that still held number 0. The retirement map now has one entry
per 8-bit number, and the number grew to 8 bits on ``e_home_msg[95:88]``
and ``e_rsp_msg[127:120]``. That added about 2,400 cells over run r01.

Not run here: clock tree, routing, extraction.
