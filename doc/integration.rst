Maceio-FLD integration notes
============================

These notes are for the link controller that places four Maceio-FLD blocks,
one behind each coherent link's link layer. The ports and their behaviour
are in Maceio-FLD interface. The plan gives the floorplan and the clocks.

The block is one flat macro of 185.868 x 154.440 um with its pins on all four
edges and its supplies on M9. Figures below name the run that made them.
Chain lengths and drop are those of run r13, the layout of release 1.1, an
ECO on the routed layout of release 1.0 (run r07). The ECO kept the
outline, the pins, the grid and every cell of 1.0 in place, so pin
positions and supply straps are those of r07. The timing views and the
port slack are those of run r16, which wrote them again for the same
layout from sign-off's parasitics.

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
  after a ring reset. ``ring_rst_n`` resets the ring master and every unit
  on the ring together.

Pins
----

Every bus runs from its highest bit to bit 0 in the direction of the edge
listed with each table, so the link layer on the west and the mesh stop on
the east keep bit 0 at the south end and can abut without crossing. On the
north and south edges bit 0 is at the east end. Bits alternate between the
two layers of their edge. Pins on M4 and M5 are 0.024 um wide and reach
0.084 um into the block, and pins on M6 and M7 are 0.032 um wide and reach
0.070 um. Positions run along the edge and come from the layout of run r07.
The exact shapes are in ``fld_top.lef`` and ``pins.txt``.

.. list-table:: West edge (x = 0), north to south
   :header-rows: 1

   * - Pins
     - Dir
     - Layers
     - y (um)
     - Pitch (um)
   * - ``w_crd_home``, ``w_crd_snp``, ``w_crd_rsp``, ``w_crd_dat``
     - out
     - M4, M6
     - 149.9 to 147.7
     - 0.7
   * - ``w_valid``
     - in
     - M4
     - 147.0
     -
   * - ``w_type[1:0]``
     - in
     - M6, M4
     - 146.3 to 145.5
     - 0.76
   * - ``w_flit[191:0]``
     - in
     - M6, M4
     - 144.8 to 4.5
     - 0.73

.. list-table:: East edge (x = 185.868), north to south
   :header-rows: 1

   * - Pins
     - Dir
     - Layers
     - y (um)
     - Pitch (um)
   * - ``e_home_valid``, ``e_home_ready``
     - out, in
     - M4, M6
     - 150.2, 149.9
     -
   * - ``e_home_msg[127:0]``
     - out
     - M4, M6
     - 149.7 to 117.9
     - 0.25
   * - ``e_rsp_valid``, ``e_rsp_ready``
     - out, in
     - M4, M6
     - 117.6, 117.4
     -
   * - ``e_rsp_msg[127:0]``
     - out
     - M4, M6
     - 117.1 to 85.3
     - 0.25
   * - ``e_snp_valid``, ``e_snp_ready``
     - out, in
     - M4, M6
     - 85.1, 84.9
     -
   * - ``e_snp_msg[127:0]``
     - out
     - M4, M6
     - 84.6 to 52.8
     - 0.25
   * - ``e_dat_valid``, ``e_dat_ready``
     - out, in
     - M4, M6
     - 52.6, 52.3
     -
   * - ``e_dat_msg[191:0]``
     - out
     - M4, M6
     - 52.1 to 4.3
     - 0.25

.. list-table:: North edge (y = 154.440), west to east
   :header-rows: 1

   * - Pins
     - Dir
     - Layers
     - x (um)
     - Pitch (um)
   * - ``n_ring_in[7:0]``
     - in
     - M5, M7
     - 5.0 to 16.5
     - 1.65
   * - ``n_ring_out[7:0]``
     - out
     - M5, M7
     - 18.2 to 29.7
     - 1.65
   * - ``ring_clk``, ``ring_rst_n``, ``scan_ring_in``, ``scan_ring_out``,
       ``test_mode``, ``scan_en``
     - in, in, in, out, in, in
     - M5, M7
     - 31.4 to 39.6
     - 1.65
   * - ``scan_in[n]``, ``scan_out[n]`` in pairs, n = 0 to 9
     - in, out
     - M5, M7
     - 41.3 to 72.6
     - 1.65
   * - ``rst_n``, ``clk``
     - in
     - M5, M7
     - 74.3, 75.9
     -
   * - ``n_err_report[31:0]``
     - out
     - M5, M7
     - 77.5 to 128.7
     - 1.65
   * - ``scan_in[n]``, ``scan_out[n]`` in pairs, n = 10 to 19
     - in, out
     - M5, M7
     - 130.3 to 161.7
     - 1.65

.. list-table:: South edge (y = 0), west to east
   :header-rows: 1

   * - Pins
     - Dir
     - Layers
     - x (um)
     - Pitch (um)
   * - ``s_alloc_valid``
     - in
     - M5
     - 51.3
     -
   * - ``s_alloc_index[10:0]``
     - in
     - M7, M5
     - 52.1 to 60.6
     - 0.84
   * - ``s_alloc_entry[63:0]``
     - in
     - M5, M7
     - 61.4 to 114.5
     - 0.84
   * - ``s_alloc_ready``
     - out
     - M5
     - 115.4
     -

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run from y =
2.2 to 152.3 um in the layout of run r07. Each rail has 30 straps 2.0 um
wide at a 6 um pitch, VSS from x = 3.4 um and VDD from x = 6.4 um, the two
rails 3 um apart. M8 carries the block's own mesh at the same pitch and is
blocked in the abstract, together with the signal layers M1 to M7, so the
top joins the block on M9 only.

The static drop is judged at 0.7 V with ideal sources at the bump feed
points below, and the 3% limit covers the block and the socket's grid
together. The block's own share is the drop from those points to its cells.

.. list-table:: Static drop of the block (run r13)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Worst point
     - Mean drop
   * - VDD
     - 0.76% (5.3 mV)
     - bank macro ``gen_bank[7]``, (139.7, 34.9) um
     - 1.46 mV
   * - VSS
     - 2.54% (17.8 mV)
     - bottom data-queue macro, (179.5, 20.9) um
     - 3.93 mV

The drop comes from 138.3 mW of workload power at TT (run r13), of which the
17 macros draw 123.2 mW, their Liberty power plus a fixed 5 mW for each bank
macro and 4 mW for each queue macro. The feed points are 16 um pads at a
50 um pitch per rail in a checkerboard, VDD from (25, 25) um and VSS from
(50, 50) um, and each pad feeds the straps of its rail under it at points
4 um apart (165 points on VDD, 104 on VSS). The block therefore leaves 2.2
points of the VDD budget and 0.46 points of the VSS budget to the socket's
grid. The VSS worst point is the data-queue column against the east edge,
about 30 um from the nearest VSS bump, so a socket grid that adds a VSS
bump nearer the east edge gains the most. The worst instances, the drop at
every cell and the feed points themselves are in ``ir/``.

Clocks, resets and clear
------------------------

``clk`` and ``ring_clk`` are asynchronous, and each has its own reset, which
can be asserted at any time. ``test_mode`` bypasses both reset synchronizers
and must be low in operation.

An asserted ``rst_n`` resets the core at once. ``s_alloc_ready``, every
credit output, every East valid and bit 31 of ``n_err_report`` are low from
the fall of ``rst_n``, and ``n_ring_out`` carries idle bytes from the fall of
``ring_rst_n``. After ``rst_n`` rises, the sequence counts rising ``clk`` edges from
the first one after the release.

.. list-table:: Core reset release
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - the core reset ends (two-flop synchronizer)
   * - 3 to 258
     - bank clear, 256 cycles, in which flits are ignored
   * - 258
     - ``s_alloc_ready`` rises
   * - 259
     - the core tells the ring unit it is active
   * - 260 to 387
     - 128 pulses on each of ``w_crd_home``, ``w_crd_snp``, ``w_crd_rsp``
       and ``w_crd_dat``

The link layer sends its first flit against the first of these credits. The
ring unit sees the core reset for at least the 256 clear cycles (about 51
ring cycles), answers core registers with frame kind 6 meanwhile, and sends
``CHECK_EN`` to the core again.

``ring_rst_n`` is released after two ``ring_clk`` edges. During the ring
reset ``n_ring_out`` carries idle bytes and the core keeps running. After it
the ring unit sends ``CHECK_EN`` to the core. Only core registers and writes
of ``CHECK_EN`` wait for that transfer. The others are answered in 4 ring
cycles. Such a request whose last byte falls within 20 ring cycles of the
release of ``ring_rst_n``, or of the end of the bank clear, can wait up to 6
ring cycles for that transfer, and is answered in at most 15 ring cycles.

Scan
----

The chains stay within their clock domain. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` high, and ``scan_en`` also opens every region
clock gate. Every stage drives its inverted output, so a chain of odd
length inverts its data. ``scan_out`` and ``scan_ring_out`` are low in
operation. The four reset synchronizer flops are in no chain.

.. list-table:: Scan chains (layout of run r13)
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops
     - Inverts
   * - ``core_0`` to ``core_19``, except ``core_2``
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 483 each
     - yes
   * - ``core_2``
     - ``clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 532, the 482 of 1.0 and the 50 flops of the ECO at its end
     - no
   * - ``ring``
     - ``ring_clk``
     - ``scan_ring_in``, ``scan_ring_out``
     - 179
     - yes

Memories
--------

The block holds eight ``fakeram_256x64`` single-port macros, one per tracking
bank, and nine ``fakeregfile_128x64`` two-port macros: two in the response
queue, two each in the home and snoop queues and three in the data queue. No
view of the kit states how their read data behave while a port is not
enabled, so a build with other memories must meet these requirements.

- The two-port memory must hold its read data while its read enable is low.
  The home, snoop and data queues leave an entry that waits for the East
  port on the read data of their macros, and take it from there when the
  output buffer has room.
- The single-port memory's read data are not used in the cycles after an
  edge where it was not enabled, so it may drive unknown data then, as the
  kit's simulation model does.

Run r09 shows both in a four-state simulation of the bench.

Timing views
------------

There is one Liberty cell ``fld_top`` for each mode and corner, written in
a session of its own from the routed layout and the parasitics that
sign-off extracted for that corner.
With several corners loaded, a fast view would carry the slow
clock-to-output times and hide hold misses at the top. The functional
views keep their release 1.0 names (``fld_top_SS.lib``), the shift views
carry the mode in theirs (``fld_top_shift_SS.lib``), and each library is
named after its file.

.. list-table:: What each timing view covers
   :header-rows: 1

   * - Views
     - Mode
     - Timed
     - Not timed
   * - ``fld_top_SS.lib``, ``fld_top_TT.lib``, ``fld_top_FF.lib``
     - functional: ``scan_en`` and ``test_mode`` low, ``clk`` at 1.0 GHz,
       ``ring_clk`` at 200 MHz
     - every functional port, and ``scan_in`` and ``scan_ring_in``
       against their clocks
     - ``scan_en`` and ``test_mode``, which are held low, ``scan_out``
       and ``scan_ring_out``, which are low in operation, and the hold of
       ``rst_n`` and ``ring_rst_n``
   * - ``fld_top_shift_SS.lib``, ``fld_top_shift_TT.lib``,
       ``fld_top_shift_FF.lib``
     - shift: ``scan_en`` and ``test_mode`` high, both clocks at 100 MHz
     - every port but ``scan_en`` and ``test_mode``, the scan outputs
       included, and ``rst_n`` and ``ring_rst_n`` with setup and hold,
       since the reset synchronizers are bypassed
     - ``scan_en`` and ``test_mode``, which are held high
   * - ``timing/MODE_CORNER.rpt``, ``timing_summary.txt``
     - both, one session for each mode and corner
     - every path in the block, with the driving cell, derate and
       uncertainty of the constraints
     - the top's own wires and clock arrival at the pins

Every view is written at SS, TT and FF for the cells. The kit gives the
SRAM macros a typical view only, so the SS and FF views, and every figure
that rests on macro timing, are estimates. In both modes the views model:

- clock-to-output arcs on ``clk`` and ``ring_clk``, early and late (the
  early ones are the groups with an ``sdf_cond``),
- setup and hold of every timed input against its clock,
- the clock tree latency behind each clock pin (minimum and maximum clock
  tree path), and the minimum period and pulse width,
- pin capacitance, and the transition and capacitance limits.

They do not model:

- a driving cell at the inputs, which the writer would count into every arc,
- the constraints' on-chip variation derate on the clock-to-output arcs
  and the clock tree latency. The writer applies it to the setup and hold
  arcs, the minimum period and the pulse width only,
- the clock uncertainty, other than in the minimum period of each clock,
- the crossings between ``clk`` and ``ring_clk``, which stay inside the block.

.. list-table:: Views of the 1.1 layout (run r16) at a 20 ps transition and a 4 fF load
   :header-rows: 1

   * - Mode, corner
     - Clock-to-output (ps)
     - Setup (ps)
     - Hold (ps)
   * - functional, SS
     - 472.7 to 514.5
     - 173.7
     - 164.5
   * - functional, TT
     - 345.3 to 374.1
     - 107.2
     - 133.4
   * - functional, FF
     - 270.1 to 292.0
     - 71.0
     - 114.1
   * - shift, SS
     - 565.8 to 607.1
     - -59.4
     - 166.2
   * - shift, TT
     - 403.4 to 429.3
     - -62.1
     - 133.6
   * - shift, FF
     - 309.7 to 329.1
     - -63.2
     - 118.2

The functional rows are of ``e_home_valid`` (clock-to-output) and
``w_valid`` (setup and hold), and the shift rows of ``scan_out[0]`` and
``scan_in[0]``.

The port budgets, counted from the mean arrival of the clock at the
registers, are the specification's. The slack in the table is the block's
own, on sign-off's parasitics of each corner (``fld_top_SS.spef`` and the
others), from which the views are written too.

.. list-table:: Port budgets and worst port slack (1.1 layout, run r16)
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Setup at SS, in / out (ps)
     - Hold at FF, in / out (ps)
   * - West
     - 400
     - 79.5 / 208.7
     - 18.4 / 129.8
   * - East
     - 500
     - 71.8 / 177.8
     - 27.0 / 45.4
   * - South
     - 450
     - 233.4 / 271.1
     - 25.1 / 108.7
   * - North error report
     - 550
     - \- / 255.2
     - \- / 44.9
   * - Ring, on ``ring_clk``
     - 2,000
     - 2,714.6 / 2,720.2
     - 11.6 / 42.9

Hand-off views
--------------

``make handoff`` follows ``make signoff``. It reads a routed layout and the
sign-off run that read it, and writes into ``build/handoff``. The sources
are make variables, so the same rules serve an ECO database:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Holds
   * - ``HANDOFF_LEVEL``
     - ``fld_eco``
     - the level, which sets the defaults below: ``fld_eco`` for the
       layout of release 1.1, ``fld_fast`` for the 1.1 GHz grade,
       ``fld_compact`` for the compact die of release 1.3
   * - ``HANDOFF_SOURCE``
     - ``build/eco``, the layout of release 1.1
     - ``6_final.odb``, ``.def``, ``.v`` and ``.gds``, and the flow's
       ``.spef`` for one bad case
   * - ``HANDOFF_CHAINS``
     - ``build/eco/scan_chains.txt``
     - the scan chains of that layout
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/fld_eco``
     - the sign-off run, with ``report.json``, ``parasitics/`` and ``ir/``
   * - ``IR_SOURCES``
     - ``signoff/fld.sources.toml``
     - the feed points that the sign-off run used

With ``HANDOFF_LEVEL=fld_compact`` the rule reads ``build/fld_compact`` and
``build/signoff/fld_compact``, takes the feed points of
``signoff/fld_compact.sources.toml`` and writes into
``build/handoff_compact``. The compact die has a new abstract, so it is
compared with none.

The six Liberty views take seconds each, and the six timing sessions about
two minutes each, so ``make -j 3 handoff`` takes about four minutes.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``fld_top.gds``
   * - abstract
     - ``fld_top.lef``
   * - timing views
     - ``fld_top_SS.lib``, ``fld_top_TT.lib``, ``fld_top_FF.lib``, and
       ``fld_top_shift_SS.lib``, ``fld_top_shift_TT.lib``,
       ``fld_top_shift_FF.lib``
   * - scan-inserted netlist
     - ``fld_top.v``
   * - parasitics
     - ``fld_top_SS.spef``, ``fld_top_TT.spef``, ``fld_top_FF.spef``,
       sign-off's extraction at each corner
   * - constraints
     - ``fld_func.sdc``, ``fld_shift.sdc``, ``fld_common.sdc``, and
       ``timing/MODE_CORNER.sdc`` as the timer read them
   * - extracted timing
     - ``timing_summary.txt``, and ``timing/MODE_CORNER.rpt`` with the worst
       paths at the ports of each interface, both on sign-off's extraction
   * - static drop
     - ``ir/ir_summary.txt``, ``ir/VDD.log``, ``ir/VSS.log``, the drop at
       every cell (``ir/*.voltage.csv``) and ``ir/feed_points.toml``
   * - pins
     - ``pin_order.txt`` with layers and positions, ``pins.txt``
   * - scan chains
     - ``scan_chains.txt``, ``scan_summary.txt``
   * - reader results
     - ``views_read.txt``

The constraints source the port procedures of the sign-off command
(``/opt/signoff/sdc.tcl``), which pick the register nearest the mean clock
arrival as the reference of every port delay. ``timing/MODE_CORNER.sdc``
name that register and source nothing.

The parasitics handed over are those that sign-off read. Sign-off extracts
the layout again from its DEF with OpenRCX and writes the result under each
corner's name (``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of the
sign-off run). The kit has one set of extraction rules, so the three files
are equal. The hand-off copies them as ``fld_top_SS.spef``,
``fld_top_TT.spef`` and ``fld_top_FF.spef``, and each Liberty view and each
timing session reads the copy of its corner, so the views, ``timing/`` and
``timing_summary.txt`` rest on the parasitics that sign-off timed.

The flow's own extraction (``6_final.spef`` of the layout), which the
layout stages and their repair work on, is not handed over. Its extractor
is the layout tool's own, and from the same rules it gives about 10% more
capacitance than OpenRCX, most of it on M2 to M5, and 2% less resistance.
Both give the vias their resistance. The flow therefore reads less slack
than sign-off, 22.9 against 44.3 ps of setup in the functional mode at SS
on the 1.1 layout (run r16).

``timing_summary.txt`` sets the worst setup and hold slack of each mode and
corner beside sign-off's, with the difference, and marks a session whose
parasitics differ from sign-off's file of that corner. In run r16 the two
agree to within the 0.1 ps rounding at every mode and corner. The summary
also sets the clock-to-output of each view beside that of the timing
session of the same mode and corner, at one output of each interface
(``w_crd_home``, ``e_home_valid``, ``s_alloc_ready``, ``n_err_report[0]``,
``n_ring_out[0]``, and in the shift mode ``scan_out[0]`` and
``scan_ring_out``). The session measures it without derates, at its own
clock slew and output load. A view takes an ideal edge at the clock port,
where the session drives the port through the constraints' driving cell,
so the views read 0.7 to 2.9 ps later than the sessions in run r16. A view
written from the flow's own extraction reads up to 15 ps later on the 1.1
layout and 7.5 ps on the grade.

The rule fails when a view cannot be read by a program other than its
writer (KLayout for the GDS and the abstract, OpenSTA for each Liberty
view), when a pin leaves its edge or layer, when a shift view lacks a
clock-to-output arc at a scan output or a functional view has one, when
in either mode the fast view's clock-to-output is not below the typical
one's and that below the slow one's (``e_home_valid`` in the functional
views, ``scan_out[0]`` in the shift views), when a view's clock-to-output
at one of the outputs above is more than 5 ps from that of the timing
session, when the sign-off run read another layout (for the drop and for
the parasitics of the timing) or fed its grid at other points than the
feed-point file gives, or when the abstract of a drop-in differs from that
of the layout it replaces.
``make handoff-bad`` shows each of these checks failing on a broken copy.

Views of the 1.1 GHz grade
--------------------------

The 1.1 GHz grade (level ``fld_fast``) is the 1.1 function implemented anew
at a core clock of 909 ps. It takes the place of the 1.1 layout in the chip,
so the die, the pins with their shapes, layers and order, and the M9 straps
are those of 1.1, and the tables of the pins and the supply above hold for
it unchanged. The bumps do not move either, so its static drop is judged at
the same feed points (``signoff/fld.sources.toml``). Figures of the grade
in this section are of run r15 (its routed DEF has the sha256
``99f1dbd39322``), and those of 1.1 of run r13.

``make fast-handoff``, which is ``make handoff HANDOFF_LEVEL=fld_fast``,
writes its views into ``build/handoff_fast``. The level sets these defaults:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default for ``fld_fast``
   * - ``HANDOFF_SOURCE``
     - ``build/fld_fast``
   * - ``HANDOFF_CHAINS``
     - ``build/fld_fast/scan_chains.txt``
   * - ``HANDOFF_SIGNOFF``
     - ``build/signoff/fld_fast``
   * - ``HANDOFF_DIR``
     - ``build/handoff_fast``
   * - ``OUTLINE_REFERENCE``
     - ``build/handoff/fld_top.lef``, the abstract of the 1.1 layout

The 1.1 views must therefore be written first. The grade's hand-off holds
the files of the table above under the same names, and ``outline.diff`` in
addition. Its views cover the same as those of 1.1 (see Timing views), with
the functional views at 1.1 GHz. The constraints alone are named after the
level: ``fld_fast_func.sdc``, ``fld_fast_shift.sdc`` and
``fld_fast_common.sdc``. Each mode's file sources the common one from its
own folder, so the three are kept together.

.. list-table:: Constraints of the grade that differ from 1.1
   :header-rows: 1

   * - Constraint
     - 1.1 (ps)
     - Grade (ps)
   * - ``clk`` period in the functional mode
     - 1,000
     - 909
   * - max delay from ``rst_n`` and ``ring_rst_n``
     - 1,000
     - 909
   * - max delay between ``clk`` and ``ring_clk``, in both modes
     - 1,000
     - 909

The ``ring_clk`` period of 5,000 ps, the port budgets, the uncertainty and
derate, and the shift clocks of 10,000 ps are those of 1.1.

The rule also compares the grade's abstract with the 1.1 abstract: the size,
the origin, and each pin's name, direction, use, layers and shapes. The
comparison is written to ``outline.diff``, whose header gives the number of
lines that differ, and the rule fails on any difference. The grade's abstract
equals that of 1.1 in all 958 pins. Its views and timing sessions read the
grade's sign-off parasitics, like those of 1.1.

The port budgets count from the mean clock arrival at the port registers, so
a chip tree balanced to the 1.1 layout fits the grade only while that arrival
stays close to 1.1's. The grade's clock-arrival check holds the ``clk``
figure within 20 ps of 1.1's.

.. list-table:: Mean clock arrival at the port registers, functional mode, SS
   :header-rows: 1

   * - Clock
     - Source
     - 1.1 (ps)
     - Grade (ps)
   * - ``clk``
     - routed layout
     - 294.9
     - 300.1
   * - ``clk``
     - sign-off
     - 300.1
     - 304.4
   * - ``ring_clk``
     - routed layout
     - 120.8
     - 108.7
   * - ``ring_clk``
     - sign-off
     - 121.3
     - 112.3

The insertion of ``clk``, from the port to the port registers, is therefore
that of 1.1 within a few picoseconds at every corner: 304.4 ps at SS,
226.5 ps at TT and 181.6 ps at FF in the grade's sign-off, against 300.1,
222.0 and 177.8 ps for 1.1. ``ring_clk`` reaches its port
registers 9 ps earlier than in 1.1 (112.3 against 121.3 ps in sign-off).
The clock-arrival check holds ``clk`` only, so a chip whose ring tree was
balanced to 1.1 sees the ring outputs change 9 ps earlier, against a ring
budget of 2.0 ns in a 5.0 ns period.

Compact derivative
------------------

The compact derivative (level ``fld_compact``) is the 1.1 function at the
1.0 GHz core clock in a smaller die, for chips that place the four link
instances closer together. It is not a drop-in for the 1.1 layout: the
integrator takes its own abstract. Its ports, their behaviour, the
constraints, the port budgets and the scan chains per clock domain are those
of 1.1. Figures in this section are of run r21 (release 1.3.1, whose
layout differs from that of 1.3 only from the clock tree on), and those of
1.1 of run r13.

``make compact-handoff``, which is ``make handoff HANDOFF_LEVEL=fld_compact``,
writes its views into ``build/handoff_compact`` under the names of the
table of hand-off views, with sign-off's parasitics per corner, the Liberty
views of both modes at SS, TT and FF, and the constraints of 1.1
(``fld_func.sdc``, ``fld_shift.sdc``, ``fld_common.sdc``). There is no
``outline.diff``, because the abstract is new.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - Compact
   * - die
     - 185.868 x 154.440 um
     - 171.720 x 141.750 um
   * - area
     - 28,705 um2
     - 24,341 um2
   * - West pins (M4, M6), y from and to
     - 199, 4.524 to 149.916 um
     - 199, 4.476 to 137.244 um
   * - East pins (M4, M6)
     - 584, 4.304 to 150.156 um
     - 584, 4.304 to 137.484 um
   * - North pins (M5, M7), x from and to
     - 96, 5.004 to 161.680 um
     - 96, 4.908 to 147.600 um
   * - South pins (M5, M7)
     - 77, 51.276 to 115.356 um
     - 77, 47.724 to 104.796 um

Every pin stays on the edge and layer that it has in 1.1, and the order on
each edge is that of 1.1 (the frozen pin-order check of sign-off against the
routed 1.1 layout, and the hand-off's ``pin_order.txt``). The pins spread
over the shorter edges, so the East pitch falls from 0.250 to 0.228 um, or
from 0.500 to 0.457 um on each layer. A neighbour's bus keeps its bit order
but not its coordinates, and the channel between the blocks must be routed
to the new abstract.

Bump offset
~~~~~~~~~~~

The block draws the same power as 1.1 from a smaller area, so its place on
the chip's bump array is part of the hand-off. The array keeps its 50 um
pitch per rail and its checkerboard. Measured from the block's lower left
die corner, the pad centres must lie at:

.. list-table::
   :header-rows: 1

   * - Rail
     - First pad (um)
     - Pads over the die
     - Static drop, full load
   * - VSS (near rail)
     - (12.0, 33.5)
     - 12 (4 columns of 3), a column at x = 162 um over the data queue
     - 0.92%
   * - VDD
     - (37.0, 8.5)
     - 9 (3 columns of 3)
     - 1.76%

The chip must therefore place the block at an offset of (12.0, 33.5) um from
a VSS bump, modulo 50 um in each axis. Each pad feeds the M9 straps of its
rail under it at points 4 um apart (``signoff/fld_compact.sources.toml``,
written by ``flow/bump_sources.py`` and copied into the hand-off as
``ir/feed_points.toml``). At the offset of 1.1 the die would get 6 VSS pads
and the drop would pass 3%. The drop is with the macros at 5 and 4 mW on top
of their Liberty power (138 mW in all). The worst VDD point is at the data
queue's third macro, and the worst VSS point at bank 6.

Clocks
~~~~~~

.. list-table:: Mean clock arrival at the port registers, functional mode, sign-off
   :header-rows: 1

   * - Clock
     - Corner
     - 1.1 (ps)
     - Compact (ps)
   * - ``clk``
     - SS
     - 300.1
     - 317.4
   * - ``clk``
     - TT
     - 222.0
     - 235.1
   * - ``clk``
     - FF
     - 177.8
     - 188.3
   * - ``ring_clk``
     - SS
     - 121.3
     - 155.0
   * - ``ring_clk``
     - TT
     - 89.3
     - 116.4
   * - ``ring_clk``
     - FF
     - 70.8
     - 94.3

``clk`` reaches the derivative's port registers 17 ps later than those of
1.1 at SS (13 ps at TT, 11 ps at FF), because its tree delays the regions
near the root to match the far ones (run r20). A chip tree balanced to 1.1
must therefore be balanced again to the derivative's views. ``ring_clk``
reaches its port registers 34 ps later than in 1.1 at SS. Port skew is
11.4 ps at SS (1.1: 19.6 ps), and the skew over all registers 43.2 ps
(1.1: 50.5 ps), in record r21.

What differs from 1.1
~~~~~~~~~~~~~~~~~~~~~

- The abstract, the pin coordinates and pitch, and the M9 straps.
- The block's offset on the bump array, above.
- ``clk`` insertion, 17 ps longer at SS, and ``ring_clk`` insertion, 34 ps
  longer.
- Port slack at SS: West in +120.4 ps (1.1: +79.5), East ready in +72.7 ps
  (+71.8), East out +147.4 ps (+177.8), North error out +128.0 ps (+255.2),
  South in +225.9 ps (+233.4). The Liberty views carry them.
- Setup slack +69.4 ps and hold +11.7 ps in sign-off (1.1: +44.3 and
  +6.5 ps), workload power 138.6 mW (138.3 mW).
