Maceio-FLD integration notes
============================

These notes are for the link controller that places four Maceio-FLD blocks,
one behind each coherent link's link layer. The ports and their behaviour
are in Maceio-FLD interface. The plan gives the floorplan and the clocks.

Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``fld_top.gds``
   * - abstract
     - ``fld_top.lef``
   * - timing, slow, typical and fast corners
     - ``fld_top_SS.lib``, ``fld_top_TT.lib``, ``fld_top_FF.lib``
   * - scan-inserted netlist
     - ``fld_top.v``
   * - parasitics
     - ``fld_top.spef``
   * - constraints
     - ``fld_func.sdc``, ``fld_shift.sdc``, ``fld_common.sdc``
   * - pin order of each edge
     - ``pin_order.txt`` (the same as ``flow/pin_order.txt``)
   * - scan chains
     - ``scan_chains.txt``

The timing views are written one corner per session, from constraints
without the driving cells, so that the fast view carries the fast
clock-to-output times.

Neighbours
----------

The block relies on its neighbours for the following.

- The link layer sends a flit only against the credits it holds, sends the
  data flits of a header before the next header flit, and clears its credit
  counters with ``rst_n``.
- The protocol agents pair a home write or data response with its payloads
  by data number, where the number of a payload is the count of ``e_dat``
  beats since reset, modulo 256. The ready of one East channel must not
  wait for another channel. After a core reset the agents discard every
  unpaired message and payload and count ``e_dat`` beats from zero again.
- The transmit side writes a tracking entry (with even parity) before the
  request goes out, and frees every tag on a core reset, since the reset
  clears the banks.
- The ring master keeps one request outstanding on the ring and sends only
  idle bytes until its response returns, and sends at least six idle bytes
  after a ring reset.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous, and each has its own reset, which
can be asserted at any time. A core reset alone is followed by 256 cycles of
bank clear, and the credits come back after it. ``test_mode`` bypasses both
reset synchronizers and must be low in operation.

The port budgets, counted from the mean arrival of the clock at the
registers, are the specification's: West 400 ps, East 500 ps, South 450 ps,
the error report 550 ps, and the ring 2.0 ns on ``ring_clk``.

Scan
----

There are 20 core chains on ``scan_in`` and ``scan_out`` (``clk``) and one
ring chain on ``scan_ring_in`` and ``scan_ring_out`` (``ring_clk``). Every
chain inverts at each stage, so a chain of odd length inverts its data.
The chain lengths are in ``scan_chains.txt``. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` high.

Power
-----

The block is fed from bumps at a 50 um pitch on M9. Each bump reaches the
grid as points on the M9 straps under a 16 um pad. The macros draw 5 mW
(each bank) and 4 mW (each queue macro) in the IR analysis. Both SRAM
macros have a typical timing view only, so every figure that rests on their
timing is an estimate.
