Project checks
==============

Sign-off measures most of what Maceio-FLD must meet. We cover the rest with
four short checks of our own: a scan shift through every chain, unknown
outputs after reset, the share of SLVT cells and the idle power. The scripts
are in ``checks/``, the make rules in ``tools/checks.mk``, and every result
goes to ``build/checks/``.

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
   * - ``vt-mix``
     - cells by Vt flavour
     - a netlist
     - SLVT at most 35% of the cells (the specification's)
   * - ``idle-power``
     - standard-cell power with null flits against full load
     - the placed design, or the routed netlist with its parasitics
     - at most 15% (the specification's)

``make own-checks`` runs the four, and ``make own-checks-bad`` shows each of
them failing on a small bad case from ``tests/cases/`` with the expected
message. By default the checks read the placed netlist
(``build/fld/3_place.v``, ``scan_chains.txt`` and ``3_place.def``).
``CHECK_NETLIST``, ``CHECK_CHAINS``, ``CHECK_DEF`` and ``CHECK_SPEF`` point
them at another stage, for example the routed ``6_final.v`` with its SPEF.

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
are not checked. ``CHECK_RESET_SOURCES`` runs the same bench on a netlist (with
the macro models added by the rule).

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

The stitched chains drive ``scan_out`` from their last flops, while the
testbench expects it low in operation (see Findings). The harness therefore
holds the testbench's copy of the scan outputs low. The design's own scan
outputs are dumped as they switch.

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
almost nothing.

On the placed design the clocks are ideal and there is no clock tree yet. The
clock nets are single large nets, with slews over 1 ns at some macro clock
pins, so the internal power at clock pins is only a rough figure until the
routed netlist is measured. The tree's buffers above the region gates keep
switching with null flits, so the idle share will rise after clock tree
synthesis. Glitches, the macros' own power and the other corners are not
covered.

Results
-------

On the placed netlist of 21 December 2026 (``3_place.v`` with 43,167 standard
cells, 17 macros and 9,838 scan flops; its DEF adds 4,884 tap cells), run with
4 threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Time
     - Result
   * - ``scan-shift``
     - 21 of 21 chains flushed (20 core chains of 482 or 483 flops, the ring
       chain of 179), 0 to 12 inverters on the links of a core chain
     - 3 s
     - pass
   * - ``reset-x``
     - 0 unknown outputs in the three runs; first credit 258 cycles after each
       core release
     - 1 s
     - pass
   * - ``vt-mix``
     - SLVT 6.3% (2,698 cells), LVT 34.6%, RVT 59.1%
     - 2 s
     - pass
   * - ``idle-power``
     - idle 0.255 mW, load 11.866 mW, 2.2%; macros (left out) 2.2 mW idle
       and 44.2 mW under load; 100% of pins from the dump
     - 3 min
     - pass

The power run spends about a minute on the two window simulations, which run
side by side and write 171 MB and 12 MB of VCD, and 1.7 to 2.5 min in
OpenROAD, most of it in ``report_power``. ``make own-checks-bad`` takes about
2 s.

The path for a routed netlist was tried only with a SPEF written from the same
placement estimate. It gave 10.469 mW under load and 0.255 mW idle (2.4%). The
difference lies in the internal power at clock pins, from the large pre-tree
slews, and the figures of the two paths should not be compared.

Findings
--------

- On the stitched netlist, ``scan_out`` in operation follows the last flop of
  each core chain. In the ``both`` run on ``3_place.v`` (``make reset-x
  CHECK_RESET_SOURCES=build/fld/3_place.v``), 15 of the 20 core scan outputs
  are still unknown at the first cycle after the core release. In the
  workload run, ``scan_out[11]``, ``[12]`` and ``[14]`` are still unknown at
  the end of the idle window. ``scan_ring_out`` is known. The RTL ties
  the scan outputs low, so the RTL run does not see this.
- For the same reason the testbench fails its ``scan_out`` check on the
  placed netlist (``scan_out high in operation``). With its copy held low, the
  workload passes on the netlist.
