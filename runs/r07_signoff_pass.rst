r07: whole sign-off from a clean checkout, SIGNOFF PASS
=======================================================

The layout was built from a clean clone of commit 477999c, with an empty
``build/`` linked to a folder under ``/var/cache``, by ``make signoff
SIGNOFF_FLAGS="--record -j 12"``. That builds synthesis, floorplan,
placement, clock tree, routing and the GDS, runs the project checks on the
routed netlist and then the whole sign-off run. It took 24 minutes, of
which the sign-off run was about 15. The run carries the grid of r06, the
East output buffer in one module (proved equal to the frozen netlist) and
the scan stitch that renames a left-over tie net.

::

    PASS  slack        45 of 45 items passed, 207 s
    PASS  rtl          7 of 7 items passed, 604 s
    PASS  gatesim      24 of 24 items passed, 698 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  ir           2 of 2 items passed, 815 s
    PASS  goals        (flit rate 100%, latency 9, die area 28,705 um2)
    SIGNOFF PASS fld: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The figures are in ``runs/signoff.csv``.

Worst paths
-----------

From the sign-off timing reports (``python3 runs/excerpt.py``).

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack
     - Start
     - End
   * - func, setup at SS
     - +51.3 ps
     - ``gen_bank[5].u_bank.r_tag[5]``
     - ``gen_bank[5].u_bank.res_entry[153]``
   * - func, hold at FF
     - +6.5 ps
     - ``u_alloc.fifo_entry[214]``
     - ``u_alloc.fifo_entry[160]`` (SI)
   * - shift, setup at SS
     - +422.0 ps
     - ``u_ring.hs_addr[4]``
     - ``u_core_regs.hs_rdata[2]`` (1 ns max delay)
   * - shift, hold at FF
     - +6.5 ps
     - ``u_alloc.fifo_entry[214]``
     - ``u_alloc.fifo_entry[160]`` (SI)

The setup path is the bank's tag compare at stage R into the result entry:
the tag flop's output (0.414 ns arrival including 0.30 ns of clock
latency) runs through the compare and the forwarding select and arrives at
1.211 ns against 1.262 ns required. The hold path is a scan shift hop
between two neighbouring allocation FIFO flops on the same leaf buffer
(arrival 195.2 ps, required 188.7 ps), and is the same in both modes
because scan_en is free in the functional constraints during repair.

::

    func SS setup: +51.3 ps, gen_bank[5].u_bank.r_tag[5]$_DFFE_PP_ -> gen_bank[5].u_bank.res_entry[153]$_DFF_P_
        4    3.6039    0.0507    0.0794    0.4142 v gen_bank[5].u_bank.r_tag[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    2.7898    0.0513    0.0624    0.8423 ^ _45082_/Y (OA331x1_ASAP7_75t_R)
        1    0.5960    0.0217    0.0584    1.2106 ^ remap11777/Y (AO32x1_ASAP7_75t_R)
    func FF hold: +6.5 ps, u_alloc.fifo_entry[214]$_DFFE_PP_ -> u_alloc.fifo_entry[160]$_DFFE_PP_
        3    1.7991    0.0170    0.0317    0.1950 v u_alloc.fifo_entry[214]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        0.0067    0.1887   library hold time

Static drop
-----------

::

    ir drop/VDD: pass, 0.76286 % (at most 3), 5.34 mV at gen_bank[7].u_bank.u_sram.u_macro (139.688, 34.872)
    ir drop/VSS: pass, 2.5363 % (at most 3), 17.8 mV at u_dat_queue.gen_sram[2].u_sram.u_macro (179.518, 20.88)

Workload power 138.0 mW at TT, with the bumps on the plan's checkerboard.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (recorded)
     - r07 (recorded)
   * - setup WNS, SS
     - +64.3 ps
     - +51.3 ps
   * - hold WNS, FF
     - +9.4 ps
     - +6.5 ps
   * - static drop VDD / VSS
     - 3.21% / 2.20% (r05)
     - 0.76% / 2.54%
   * - logic cells at synthesis
     - 38,414
     - 38,638
   * - placed cells
     - 48,357
     - 49,035
   * - placed utilization
     - 57.8%
     - 57.9%
   * - clock skew, port skew
     - 29.1, 14.5 ps
     - 49.2, 26.0 ps (18.9 ps in the functional mode)
   * - mutants
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20

Setup and hold lost a few picoseconds against r04. The new netlist maps the
banks' compare differently (synthesis reports +107 ps at ideal clocks, the
frozen netlist -5 ps), and global routing met more first-pass overflow
(2,295 tracks against 2,346 before the grid change and 1,875 with it on
the old netlist), which detailed routing cleared with 0 violations. Both
stay positive at every corner, so no ECO was needed.

Project checks
--------------

On the routed netlist (``make final-checks``): 21 chains flushed (9,838
scan flops), 0 unknown control outputs after reset on the RTL and on the
routed netlist, SLVT 1.0% of cells (LVT 26.6%), idle power 2.7% of full
load (0.403 of 14.991 mW of standard cells at TT, with parasitics), every
bad case failing as expected, and the floorplan check on the routed layout
(7 passed; pair channels 47.4 to 53.4%, central channel 56.3%, east
channel 50.4%, no limit set).

Not checked
-----------

- The drc check ran its deck on 61 of the die's 304 windows, as sign-off
  draws them. 62,794 markers lie in 14 rules that stock blocks break too and
  are not judged.
- The rtl check compares 592 of 32,073 points by 20,000 random cycles, not
  by proof (all in the banks' stage C registers).
- Timing and power that rest on the SRAM macros are estimates, since their
  views are typical only.
