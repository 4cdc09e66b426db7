r03: first routed layout and the first whole sign-off run
=========================================================

The placement of run r02, with gated scan outputs, went through the clock
tree, routing, fill and the GDS merge in about two minutes, then through a
whole sign-off run.

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
     - Cells (area um2)
   * - clock tree, before repair
     - -26.4
     - -45.5
     -
     -
     -
   * - clock tree, after repair
     - +19.6
     - +10.0
     -
     -
     - 46,944 (7,351)
   * - global route, repaired
     - +28.1
     - +10.0
     - 0
     -
     -
   * - routed, extracted (flow)
     - +41.2
     - +8.5
     - 0
     - 0
     - 48,302 (7,433)

Repair added about 4,900 hold buffers (mostly at the macro inputs, which
need about 50 ps of hold) and 506 clock buffers.

Four faults of the first routing attempts were found and fixed before this
run:

- The router left 624 markers at the response queue's macro pin columns,
  where an M5 track runs exactly over each pin column and neighbouring pins
  shorted on it. An M5 blockage over each pin column during detailed
  routing gave 0 markers.
- The final report showed hold misses of -43 ps that came from estimated
  wires. Writing and reading the extracted SPEF removed them.
- Hold repair left weak delay cells driving macro pins over long wires (436
  ps of slew against 320). Slew repair after hold repair, then a second
  hold pass, cleared them.
- Shift-mode removal from ``rst_n`` into the reset synchronizers missed by
  47 to 55 ps, because only the shift mode times that path. The flow now
  times both modes at both corners from the clock tree on.

Sign-off
--------

The whole run passed 20 checks, among them slack (setup +52.1 ps at SS,
hold +8.8 ps at FF), clocks (port skew 25.6 ps, clock slew 33.7 ps), the
router and DRC checks, LVS, the grid, coverage (100% of lines and
branches) and mutants (28 of 30, 17 of 20 in control logic).

::

    FAIL  gatesim      0 of 13 items passed
            fail synth/test=latency: ... no quiescence after 400 cycles: home 1 ...
    ERROR rtl          yosys exited with 1: ... Cannot add cell `\clock_root' because a
                       signal with the same name was already created
    FAIL  parasitics   1 of 49675 loaded nets have no or partial parasitics: clock_root
    ERROR record       runs/signoff.csv has no row for fld

- The clock tree's root buffer and its net had the same name, which the
  sign-off's netlist reader refused, so every check that reads the final
  netlist failed to run. The buffer is now named apart from its net; a
  re-run of those checks then passed structure, equiv, crossings and
  parasitics.
- The gate-level simulation failed every run on both netlists. A traced
  rebuild showed that the West inputs never changed inside the netlist: the
  bench drives its pins from class code through a virtual interface, and
  the simulator does not carry such writes into the continuous assignments
  of the flattened netlist. The same netlist passes the same runs in the
  four-state simulator. The bench is changed to drive the pins from
  procedural code of its own.

Not run here: the project's idle-power check on the routed netlist ran
separately (2.6% at TT).

The timing and drop reports of this run were not kept, so its worst paths
are not recorded here beyond the slack figures above. Run r04 and later
records list them.
