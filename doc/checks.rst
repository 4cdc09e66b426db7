Project checks
==============

Sign-off measures most of what Maceio-FLD must meet. We cover the rest with
four short checks of our own: a scan shift through every chain, unknown
outputs after reset, the share of SLVT cells and the idle power. The scripts
are in ``checks/``, the make rules in ``tools/checks.mk``, and every result
goes to ``build/checks/``. The floorplan check (``flow/check_floorplan.py``,
``make check-floorplan``) also reports the cell density of the channels
between the macros, described at the end of this note.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Runs on
     - Limit
   * - ``scan-shift``
     - shift through every chain
     - the stitched netlist and its chain list
     - every chain flushed
   * - ``reset-x``
     - outputs after reset, in four states
     - the RTL
     - no control output unknown
   * - ``reset-x-netlist``
     - the same, on the netlist
     - the netlist that the other checks read
     - no control output unknown
   * - ``vt-mix``
     - cells by Vt flavour
     - a netlist
     - SLVT at most 35% of the cells (the specification's)
   * - ``idle-power``
     - standard-cell power with null flits against full load, split by group
     - the placed design, or the routed netlist with its parasitics
     - at most 15% (the specification's)

``make own-checks`` runs the five, and ``make own-checks-bad`` shows each
check failing on a small bad case from ``tests/cases/`` with the expected
message. By default the checks read the placed netlist
(``build/fld/3_place.v``, ``scan_chains.txt`` and ``3_place.def``).
``CHECK_NETLIST``, ``CHECK_CHAINS``, ``CHECK_DEF`` and ``CHECK_SPEF`` point
them at another stage. ``make final-checks``, which ``make signoff`` runs,
points them at the routed ``6_final.v`` with its SPEF and DEF, and runs the
floorplan check on ``6_final.def`` into ``build/checks/floorplan_final.txt``.
``make eco-checks`` runs the same five and the floorplan check on the ECO's
routed netlist, with its chain list, the patched RTL and the patched bench,
into ``build/checks/eco``.

Two more checks stand beside these. ``make four-state-bench`` runs every run
of the sign-off bench in the four-state simulator, where an unknown read
word of a macro reaches the outputs, and ``make four-state-bench-bad`` sees
it fail with a two-port model that drops its read data (run r09). The ECO
patch (``eco/patch.py``) proves every register input of the units that the
change touches, and the North outputs, equal between the patched netlist and
the fresh synthesis of the patched RTL, in ABC with ``scan_en`` held low
and ``test_mode`` free, so that the patched logic also equals the RTL in
test mode; a point that the solver does not settle counts as different. Its
first attempt on the 1.1 change left 84 points unproved (run r10, e10).

The 1.1 GHz grade (``fld_fast``) runs the same five checks and the
floorplan check on its routed netlist (``make fast-final-checks``, into
``build/checks/fld_fast``), with the 1.1 RTL and bench, its own functional
constraints and its period of 909 ps. Beside them stands the clock-arrival
check (``checks/clock_arrival.py``). A drop-in must keep the clock arrival
at its port registers, because the port budgets count from the block's own
mean arrival and sign-off cannot see a whole tree that moved. The check
reads the mean ``clk`` arrival at the port registers, functional mode, SS,
of the grade and of the 1.1 layout, and fails when they differ by more than
20 ps or when either cannot be read:

.. list-table::
   :header-rows: 1

   * - Target
     - Compares
   * - ``fast-clock-arrival``
     - the clock tree stage's port-clock reports (the 1.1 layout keeps the
       1.0 tree)
   * - ``fast-clock-arrival-final``
     - the routed layouts' port-clock reports
   * - ``fast-clock-arrival-signoff``
     - sign-off's figure ``clock_arrival_clk_func_SS_ns`` of ``fld_eco``
       and ``fld_fast``
   * - ``clock-arrival-bad``
     - a report of a tree 42 ps shorter (``tests/cases``), which must fail

The kit has simulation models for its RVT cells only. The scripts write a
wrapper around the RVT model for each LVT and SLVT cell, and empty modules for
the tap, filler and decap cells, into their work folder. The cell models run
without their specify blocks, which hold only zero delays and limits.

Scan shift
----------

``checks/scan_shift.py`` first traces the netlist. Each scan input pin of a
chain flop is followed back through buffers and inverters, and must come from
the flop before it in the chain list, or from the chain's scan input port.
The scan output port must come from the last flop in the same way. Every
``SDF*`` flop must be on a chain, and every scan output must end one. The
inverters found on the links are counted, since a repair step may add pairs
of them.

The simulation (``checks/scan_shift_tb.sv``) then starts the netlist from
unknown state with ``test_mode`` and ``scan_en`` high, both resets high and
every functional input low. In ``test_mode`` the resets pass straight to the
logic, and no chain flop has an asynchronous reset. ``clk`` runs at 10 ns and
``ring_clk`` at 13 ns, so that the two drift against each other, and random
bits are shifted into all 21 chains at once for the longest chain of each
clock plus 64 cycles. A chain is flushed when its scan output stays unknown
for exactly as many edges as the chain list gives flops and then repeats the
scan input, inverted once for each flop and each inverter on its links.

It does not cover capture (``scan_en`` low in ``test_mode``), the timing of
the shift paths, which sign-off checks in its shift mode, or the scan enable
tree beyond its function.

Scan enable tree
----------------

``scan_en`` reaches the SE pin of every scan flop and clock gate through a
tree of buffers and inverters that placement builds. Sign-off's slew check
covers the transition at every pin of the tree in both modes, because case
analysis does not affect it. Nothing covers the settling of the tree after
the last shift edge (``scan_en`` falling at every SE pin before the capture
edge), since both modes hold ``scan_en`` constant.

``flow/scan_enable_report.tcl`` times the tree at SS on a routed layout with
its extraction, from a clock of its own with no input delay, the driving
cell of the functional constraints and no derate. It reports the enable pins
reached, the levels, the latest arrival at an enable pin (the insertion
delay) and the worst slew, and counts the pins over Liberty's max_transition
(320 ps), which binds these data pins, and over the 60 ps clock-pin limit.
It fails when ``scan_en`` has no net, when no enable pin is reached or when
a net of the tree has no parasitics. ``make scan-enable-report`` (with
``LAYOUT_DIR=build/eco`` for 1.1), ``make fast-scan-enable-report`` and
``make compact-scan-enable-report`` produce it.

.. list-table:: Scan enable tree at SS, the layouts of record r21
   :header-rows: 1

   * - Level
     - Insertion delay (ps)
     - Worst slew (ps)
   * - ``fld``
     - 1,870.1
     - 292.2
   * - ``fld_eco``
     - 1,872.5
     - 297.4
   * - ``fld_fast``
     - 2,234.2
     - 232.1
   * - ``fld_compact``
     - 458.4
     - 245.7

In 1.0, 1.1 and the grade repair is free to resize the tree, and their
insertion is four to five times the derivative's, whose tree keeps the sizes
that placement gave it. The worst slew of 1.1 lies 23 ps under Liberty's
limit. How long the capture cycle after the last shift edge must be is for
the tester to allow, and these figures are the bound at SS.

Outputs after reset
-------------------

``checks/reset_x_tb.sv`` holds the RTL with every input low except the clocks
and resets, from an unknown start, in three runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Sequence
   * - ``both``
     - Both resets low for 20 ``clk`` cycles, ``rst_n`` released, ``ring_rst_n``
       three ``ring_clk`` edges later, then 200 cycles past the first credit.
   * - ``core``
     - As ``both``, then ``rst_n`` alone low for 12 cycles, and again 200
       cycles past the first credit.
   * - ``ring``
     - As ``both``, then ``ring_rst_n`` alone low for four ``ring_clk``
       cycles, and 100 ``ring_clk`` cycles more.

Each synchronizer releases at the second edge after its port rises. From the
cycle after that to the end of the run, the outputs of its domain are sampled
in the middle of every cycle, through any later reset:

.. list-table::
   :header-rows: 1

   * - Clock
     - Must be 0 or 1
     - Must be 0 or 1 while valid
   * - ``clk``
     - ``e_home_valid``, ``e_snp_valid``, ``e_rsp_valid``, ``e_dat_valid``,
       ``w_crd_*``, ``s_alloc_ready``, ``n_err_report[31]``, ``scan_out``
     - ``e_*_msg``, ``n_err_report[30:0]``
   * - ``ring_clk``
     - ``n_ring_out``, ``scan_ring_out``
     -

The first ``w_crd_home`` pulse marks the end of the bank clear, and a run in
which none comes within 1,000 cycles of a core release fails. The inputs stay
idle, so no valid rises and the data outputs are never checked in practice.
The outputs during the first reset, before either synchronizer has released,
are not checked.

``reset-x-netlist`` runs the same bench on ``CHECK_NETLIST`` with the kit's
cell models and the macro models, into ``reset_x_netlist.txt``. Every flop of
the netlist starts unknown, so the run also covers what synthesis and the
layout flow added, such as the scan-out gates, the hold buffers and the clock
tree. ``CHECK_RESET_SOURCES`` can still point ``reset-x`` itself at any set of
sources.

SLVT share
----------

``checks/vt_mix.py`` counts the cell instances of a netlist by the suffix of
their names (``_ASAP7_75t_SL``, ``_L``, ``_R``) and prints the share of each
flavour, as ``FIGURE slvt_pct`` and so on. Tap, filler and decap cells hold no
logic and are left out, and macros have no flavour. The check fails when SLVT
is above 35% of the counted cells.

Idle power
----------

The workload run of the testbench (``+test=workload``, with ``+period_ns``
from the ``clk`` period in ``design.json``) gives a full-load window of 4,000
cycles and an idle window of 2,000 cycles of null flits, and prints their
bounds. ``checks/idle_power.py`` runs it three times on the netlist, inside
``checks/power_window_tb.sv``, which instantiates the testbench top:

#. The whole run, which must end with ``BENCH PASS`` and gives the bounds.
#. Two runs side by side, each dumping one window to VCD (the netlist's nets
   and the pins of every cell) and stopping at the window's end.

The harness leaves the scan outputs alone. The layout flow gates each chain's
last flop with ``scan_en``, so the testbench's check that ``scan_out`` stays
low in operation also holds on the netlist.

``checks/power.tcl`` then runs in OpenROAD at the typical corner (TT), which is
the sign-off power check's default. It reads the Liberty files of the three
flavours and the two macros, and the LEFs. A placed design is read from its
DEF with the wires estimated from the placement (the kit's ``setRC.tcl``), and
a routed netlist with its SPEF. The functional constraints are read with
``FLD_SCAN_FREE`` unset, so that ``scan_en`` and ``test_mode`` are held at 0.
Each window's VCD is read with ``read_vcd -scope power_window_tb/bench/dut``,
followed by ``report_activity_annotation`` and ``report_power``.
Standard-cell power is the sum of the sequential, combinational and clock
groups, without the macros and pads. The check fails above 15%, and also when
fewer than 95% of the pins in a window take their activity from the dump,
since a scope that matches nothing would otherwise give an idle window of
almost nothing. The report names the corner, taken from the Liberty file
names, and fails unless they name exactly one.

Split by group
~~~~~~~~~~~~~~

The same run writes the power of every instance in both windows
(``report_power -instances``) and a list of the instances with their masters.
``checks/power_groups.py`` then gives each instance one group, and the report
lists the groups by their idle power, with their share of the idle figure and
their power under load. The first rule that matches decides:

#. The clock tree, by the names that clock tree synthesis gives its buffers
   (``clkbuf_*``, ``clock_root_buffer``, ``macro_clock_buffer_*``), split into
   the ``clk`` and ``ring_clk`` trees.
#. The reset synchronizers (``u_core_reset_sync``, ``u_ring_reset_sync``), the
   17 region clock gates (``*.u_*gate.u_icg``), the register clock gates that
   synthesis adds (``clockgate$*``), the scan enable buffers and scan-out
   gates, the ring unit (``u_ring``) and the port buffers (``input*``,
   ``output*``), by name.
#. Every other instance with a hierarchy name, by its first level
   (``u_credit``, ``gen_bank`` and so on).
#. Cells that lost their name in synthesis or were added by repair. Each goes
   to the group of the first named load that it reaches through logic. The
   logic cones of the region gates' enable pins are searched first and form
   the group ``region gate enables``, then the ring unit, the reset
   synchronizers and the other groups in name order. Cells that reach only
   output ports join ``output ports``.

The check fails when the instance rows and the cell list differ, when an
instance has no LEF or is missing from the netlist, or when the standard-cell
instances add up to more than 0.5% off the design report. The split has no
limit of its own. Cells shared by two cones are counted once, in the group
searched first.

On the placed design the clocks are ideal and there is no clock tree yet. The
clock nets are single large nets, with slews over 1 ns at some macro clock
pins, so the internal power at clock pins is only a rough figure until the
routed netlist is measured. The tree's buffers above the region gates keep
switching with null flits, so the idle share rises after clock tree synthesis,
from 2.1% (0.248 of 11.821 mW) on ``3_place.v`` to 2.8% on ``6_final.v`` of
the same layout. Glitches, the macros' own power and the other corners are
not covered.

Results
-------

On the routed layout of run r07 (``6_final.v`` with 49,035 standard cells,
17 macros and 9,838 scan flops, with its SPEF and DEF), run by ``make
signoff`` from a clean checkout with 4 threads. The times were measured on
the layout of run r04, which has the same size.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Time
     - Result
   * - ``scan-shift``
     - 21 of 21 chains flushed (20 core chains of 482 or 483 flops, the ring
       chain of 179)
     - 4 s
     - pass
   * - ``reset-x``
     - 0 unknown outputs in the three runs on the RTL
     - 1 s
     - pass
   * - ``reset-x-netlist``
     - 0 unknown outputs in the three runs (459, 671 and 977 ``clk`` cycles
       checked), first credit 258 cycles after each core release, as on the
       RTL
     - 2 to 3 s
     - pass
   * - ``vt-mix``
     - SLVT 1.0% (498 cells), LVT 26.6%, RVT 72.4%
     - 2 s
     - pass
   * - ``idle-power``
     - at TT, idle 0.403 mW, load 14.991 mW, 2.7%; macros (left out) 2.191 mW
       idle and 46.812 mW under load; 100% of pins from the dump
     - 3 to 4 min
     - pass

The power run spends about a minute on the two window simulations, which run
side by side and write 213 MB and 14 MB of VCD, and about two minutes in
OpenROAD, most of it in ``report_power``. The split by group adds about 3 s.
``make own-checks-bad`` takes about 2 s.

The idle figure of run r07 splits as follows (``idle_power.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Idle (mW)
     - Share of idle
     - Load (mW)
   * - clock tree, ``clk``
     - 453
     - 0.1608
     - 40.0%
     - 2.914
   * - ``u_alloc``
     - 1,107
     - 0.0546
     - 13.6%
     - 0.248
   * - ``u_credit``
     - 3,046
     - 0.0431
     - 10.7%
     - 0.924
   * - clock tree, ``ring_clk``
     - 24
     - 0.0313
     - 7.8%
     - 0.031
   * - ring unit
     - 668
     - 0.0276
     - 6.9%
     - 0.028
   * - input ports
     - 287
     - 0.0245
     - 6.1%
     - 0.203
   * - ``gen_bank``
     - 21,474
     - 0.0209
     - 5.2%
     - 4.145
   * - ``u_core_regs``
     - 537
     - 0.0082
     - 2.0%
     - 0.132
   * - region clock gates
     - 17
     - 0.0064
     - 1.6%
     - 0.052
   * - register clock gates
     - 2,361
     - 0.0056
     - 1.4%
     - 0.639
   * - ``u_err_report``
     - 4,878
     - 0.0037
     - 0.9%
     - 0.020
   * - reset synchronizers
     - 22
     - 0.0031
     - 0.8%
     - 0.003
   * - region gate enables
     - 563
     - 0.0009
     - 0.2%
     - 0.148
   * - 11 other groups
     - see the report
     - 0.0123
     - 3.1%
     - \-

Findings
--------

- The clock tree draws 48% of the idle figure in run r07, 40% in the ``clk``
  tree above the region gates and 8% in the ``ring_clk`` tree. All 17 region gates are
  off in the idle window, since each draws the same 0.38 uW at its clock pin
  alone.
- 32 flops of ``u_credit`` (for example ``home_returns``, ``home_length`` and
  ``rsp_first``) hang on leaves of the ungated ``clk`` tree and are clocked in
  every idle cycle, 0.043 mW in all.
- While ``s_alloc_valid`` is low the testbench drives noise on
  ``s_alloc_entry``. In the idle window this switches the input buffers
  (8.1%), the hold buffers in front of the allocation pin registers (0.025 mW
  of the 0.049 mW of ``u_alloc``) and the enable multiplexers of those
  registers. The idle share is pessimistic by about that much (input ports
  6.1%, ``u_alloc`` 13.6% in run r07).
- What keeps running while idle by design is small: the ring unit (6.9%),
  the reset synchronizers (0.8%), the region gates themselves (1.6%) and
  the logic of their enables (0.2%).
- The earlier finding on ``scan_out`` is closed. The layout flow now gates
  each chain's last flop with ``scan_en``, ``reset-x-netlist`` sees no
  unknown output on ``3_place.v`` or ``6_final.v``, and the workload passes on
  the netlist without its copy of the scan outputs held low.

Channel density
---------------

The design review (finding R1) asks for the local cell density of each
channel at the first placement. The ``density`` part of the floorplan check
finds the channels from the macro placement, by instance name, and reports
for each the cell area over the free row area. The free row area is the
area of the rows inside the channel, less any macro halo that a row enters.
Fill and decap cells are left out, and tap cells count. A cell that straddles
the edge of a channel counts with the part inside.

.. list-table::
   :header-rows: 1

   * - Region
     - Bounds
   * - pair channel
     - between the facing edges of the two banks of a pair, over their height
   * - central channel
     - between the south banks' top edge and the north banks' bottom edge,
       over the width of the bank array; it holds the response queue macros
   * - east channel
     - between the home and snoop column and the data column, over the east
       band macros' height

For ``fld`` and ``fld_fast`` the plan sets no density limit, so the check
reports the figures and fails only when it cannot find the eight banks or
the east band, or when a channel has no free rows. ``make
bad-floorplan-density`` shows the last case on
``tests/cases/density_no_rows.def``, which keeps the macros of the layout
but has no rows in the channel of pair 0,1.

The check takes the targets of a level (``--level``). For the compact
derivative (``fld_compact``) they are a starting utilization of 62%, halos
of 2 um but 1 um on the banks' pin faces and none on a face at the core
edge, pair channels of at least 23 um, and a density of at most 66% in
every channel, the rule of review finding G2. ``make
bad-floorplan-density-limit`` shows the limit fail on
``tests/cases/density_full_channel.def``, in which 20 flops fill 79.7% of
the rows of pair 4,5.

``flow/channel_census.py`` (``make compact-channel-census``) counts the
cells of each channel and band by unit, for the projection of the 1.1
layouts onto a planned floorplan and for the layout after repair on global
routes. A synthesized gate counts for the unit of the first register or
macro that it feeds, and repair, tree, scan and port cells count by kind.
The census leaves tap cells out, so its figures run a little under the
check's.

.. list-table:: Channel density on the layout of run r07
   :header-rows: 1

   * - Region
     - Size (um)
     - Free rows (um2)
     - Placed (``3_place.def``)
     - Routed (``6_final.def``)
   * - core
     - 181.55 x 150.12
     - 16,429.0
     - 43.9%
     - 46.5%
   * - pair 0,1
     - 31.18 x 42.00
     - 1,138.5
     - 48.7%
     - 51.1%
   * - pair 2,3
     - 31.18 x 42.00
     - 1,138.5
     - 48.3%
     - 53.4%
   * - pair 4,5
     - 31.18 x 42.00
     - 1,138.5
     - 49.1%
     - 52.0%
   * - pair 6,7
     - 31.18 x 42.00
     - 1,138.5
     - 44.3%
     - 47.4%
   * - central
     - 129.42 x 43.32
     - 4,371.2
     - 54.1%
     - 56.3%
   * - east
     - 18.64 x 145.92
     - 2,222.8
     - 46.4%
     - 50.4%

Each pair channel holds 505 to 559 um2 of cells after placement and 540 to
608 um2 after routing, where the review's failing case had 700 to 810 um2 of
cells in 420 um2 of rows. The routed figures add the clock tree, hold and
repair cells. The check takes about 4 s on the placed DEF and 10 s on the
routed one.
