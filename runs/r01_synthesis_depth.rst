r01: first synthesis and the skid depth
=======================================

The first synthesis of the whole RTL ran at skid depths 2, 4 and 6, with
registers kept by name, flops mapped to cells that have a scan twin, and
LVT first so that flops and clock gates are LVT. The period was 1000 ps at
SS, met by the synthesis estimate of the layout.

.. list-table::
   :header-rows: 1

   * - SKID_DEPTH
     - Logic cells
     - Flops
     - Clock gates
     - Buffers
     - SLVT
   * - 2
     - 32,350
     - 8,902
     - 421
     - 157
     - 12.2%
   * - 4
     - 33,742
     - 9,238
     - 453
     - 186
     - 12.8%
   * - 6
     - 36,017
     - 9,558
     - 485
     - 164
     - 11.9%

Depth 6 is nearest the planned 48,000 logic cells and is kept. The design
is smaller than the plan's estimate (44,200 from synthesis): the skid
entries hold 18 bits and the result entries 40, where the estimate
assumed 44-bit skid entries and wider bank state.

With ideal clocks the worst synthesis paths were the error queue's write
pointer (-80 ps into the inferred clock-gate enables and -73 ps into the
queue entries, one pointer bit driving 99 loads), then the bank result
counts (+11 ps) and the ring scratch register through the reset bypass
(+20 ps). The reset bypass path came from a hazard term that synthesis
added to the test-mode multiplexer of the reset synchronizer, which also
let the raw ring reset reach 1,137 ring registers in the crossing check.
The bypass is now built from kit cells, and the reset exception covers 356
endpoints instead of 2,662.

Synthesis dropped the upper snoop-queue macro in one trial, because
snoop messages are 56 bits and nothing reads it. Synthesis now keeps every
macro, so the netlist has all 17 that the plan places.

Not run: timing after placement (run r02).
