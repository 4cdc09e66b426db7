r14: first runs of the 1.1 GHz grade (fld_fast), synthesis to sign-off
=====================================================================

The grade is the 1.1 RTL and bench implemented anew at a 0.909 ns core clock
in the 1.1 outline and pins. These runs were made in the working build at
commits 7881fc6 and 568d8b5: three synthesis trials, a layout run that
stopped at its clock tree checks (f01), and one that reached GDS (f02) and
went through the whole sign-off, which passed every check but its record.
The recorded run of the grade is r15.

Synthesis
---------

The grade's synthesis reads the LVT, SLVT and RVT libraries, bars RVT for
everything but the region clock gates that the RTL instantiates, and aims at
909 ps. Synthesis builds the whole netlist for the period that its estimate
says the worst path can reach, so a single slow path sets the sizing of
every other one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Period built for
     - Latest path of the estimate
   * - s1
     - constraints at 909 ps, RVT barred
     - 1,762 ps
     - ``u_core_reset_sync.stages[1]`` to ``u_err_report.u_gate.u_icg/ENA``
   * - s2
     - reset bypass kept by its cells, not its net
     - 973 ps
     - ``u_err_report.n_err_report[31]`` to ``n_err_report[31]``
   * - s3
     - North error outputs at 350 ps in synthesis only
     - 909 ps
     - ``gen_bank[4].u_bank.r_tag[4]`` to ``res_entry[112]``

In s1 the core reset net behind the bypass gate, which synthesis holds as a
net so that the raw reset meets the logic only through that gate, fed 476
pins without a buffer (AO22x1 driving 71 fF, 823 ps of slew). In 1.0 and 1.1
an inverter of size 11 had read it. Keeping the bypass and inverter cells in
place of the net keeps the same separation and lets the tree behind the gate
be buffered. In s2 the North error outputs, a register and an inverter each,
took 111 ps by the estimate against 47 ps left at 909 ps, because the estimate
counts a port buffer and a long wire to the pin. Layout places those
registers near their pins, so the synthesis budget was eased to 350 ps and
the full 550 ps is timed from placement on. s3 has 37,998 standard cells
(37,832 logic cells, 9,892 flops), 92.1% LVT and 7.9% SLVT.

Layout
------

f01 stopped after the clock tree: repair had merged the stitched ``scan_en``
tree into nets of up to 67 loads, above the 64 that the stage checks allow::

    FAIL: scan_en tree: 10373 enable pins, 0 off the tree, 0 on the port's net, 23 levels, widest net drives 67 loads

Its timing was already met at that point (setup +10.9 ps, hold +9.9 ps). The
grade's stage settings now split every net of the tree above 64 loads after
each repair. In f02 that split 100 nets in two, and the tree ended at 32
levels with no net above 64.

f02, the flow's own timing at the slow corner (setup) and the fast one (hold)
in the functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - clock tree
     - +10.9
     - +9.9
   * - global route
     - +32.6
     - -1.3
   * - global route, repaired
     - +14.4
     - +10.0
   * - routed, extracted
     - +18.0
     - +9.5

No router DRC marker, no antenna violation. Threshold mix of the routed
netlist (project check): LVT 88.2%, SLVT 3.0%, RVT 8.8% (hold delay cells,
taps and the RTL's region clock gates), against 26.5%, 1.4% and 72.1% in 1.1.

Clock arrival at the port registers
-----------------------------------

Mean of the clk arrival at the registers on port paths, functional mode, SS,
from the project check against the 1.1 layout (whose tree is the 1.0 tree):

.. list-table::
   :header-rows: 1

   * - Where
     - 1.1
     - fld_fast
     - Shift
   * - after the clock tree
     - 312.0 ps
     - 313.2 ps
     - +1.2 ps
   * - routed layout, flow extraction
     - 294.9 ps
     - 300.1 ps
     - +5.2 ps
   * - sign-off (1.1 from r13)
     - 300.1 ps
     - 304.4 ps
     - +4.4 ps

The grade uses the released tree settings (LVT buffers, root buffer and
region gates at the sink centre, M5 clock wires), so the insertion stays
that of 1.1 and no trunk change was needed.

Sign-off of f02
---------------

``signoff run signoff/fld_fast.toml -j 12`` passed every check but
``record``, which wants a row in ``runs/signoff.csv`` from a run with
``--record`` (r15)::

    SIGNOFF FAIL fld_fast (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

Worst paths by class, functional mode, SS, setup slack in ps (1.1 at its
1.0 GHz clock from r13, the grade at 1.1 GHz):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - 1.1 at 1.0 ns
     - fld_fast at 0.909 ns
   * - ``u_core_regs.rsp_count``
     - above +77
     - +27.9
   * - ``gen_bank[*].u_bank.res_entry`` (from ``r_tag``)
     - +51.3
     - +32.4
   * - ``gen_bank[*].u_bank.skid_write`` (from the response queue head)
     - +68.3
     - +32.5
   * - region clock gates (from ``e_snp_ready``)
     - +73.1
     - +37.8
   * - ``gen_bank[*].u_bank.skid_count`` (from the response queue head)
     - +44.3
     - +46.1
   * - ``u_err_report.err_count``
     - +45.7
     - +56.4

At placement (``make fast-path-classes``: functional mode at SS with scan
held, ideal clocks and wires estimated from placement, before the repair of
the later stages), the worst classes were the allocation FIFO count
(-65.2 ps, from ``u_alloc.read_ptr``), the bank result entries (-17.3 ps)
and the skid counts (-8.6 ps); the flit and error counters followed at
+0.9 and +1.0 ps. Repair after the clock tree closed all of them, which
f01 showed already, so no change to placement was made for f02.

The two classes that the plan expected to miss by 40 and 47 ps at 0.909 ns
(the bank's tag compare and the skid count) pass by 32 and 46 ps with LVT.
Port slack by interface at SS, in ps: West in +60.9, West credits out
+173.5, South in +179.9, ``s_alloc_ready`` +236.3, East ready in +37.8, East
out +134.0, North error out +104.9, ring in and out above +2,600.

Other figures: hold +6.5 ps (``scan_in[6]`` to a bank's ``wb_tag``, FF),
shift +375.9 / +6.5 ps, clock skew 36.0 ps, port skew 18.1 ps, power
152.6 mW, static drop VDD 0.83% and VSS 2.79% (limit 3%, at the data queue
macro at the east edge, with the macros at 5.5 and 4.4 mW). The drop is the
F4 figure on the first routed layout: it passes by 0.21 points, so the wider
M5 to M7 straps over the east band were not needed.

Project checks on the routed netlist, all passed: 21 chains flushed (9,888
flops), no unknown control output after reset in the RTL or the netlist,
SLVT 3.0%, idle power 2.7% of full load (0.483 of 17.619 mW, TT, at 909 ps),
floorplan and scan check 7 of 7, and the equivalence check proved the routed
netlist equal to the 1.1 RTL (exit 0).

Not checked here
----------------

The duplicated input buffers on the East ready inputs and the placement of
the North error and East output registers at their pins were not built: the
ready inputs and the North outputs pass at SS by 37.8 and 104.9 ps without
them.
