# SYNTHESIS SETTINGS OF THE 1.1 GHZ GRADE (fld_fast)
# Read by synth.tcl after the released settings.

# The grade's functional constraints, at a 0.909 ns core clock.
set sdc_file constraints/fld_fast/fld_fast_func.sdc

# LVT gives the flops and clock gates and most logic, SLVT serves where a path
# needs it. RVT is read only for the region clock gates that the RTL
# instantiates, and is barred for everything else.
set vt_list {L SL R}
set vt_unused {R}

# The bypass gates stay as written, but the reset tree behind them may be
# buffered: with the net held, the core reset fanned out to 476 pins unbuffered,
# and the estimate of that one net set the period of the whole netlist.
set reset_keep cells

# The North error outputs leave their registers through one inverter, which
# synthesis cannot shorten. Its estimate of the buffer and wire from there to
# the pin takes about 280 ps, so at the full 550 ps budget these paths alone
# set the period that the whole netlist is built for (973 ps). Layout places
# the registers at their pins, and the real budget is timed from then on.
proc grade_constraints {} {
  set_output_delay -clock clk -max 350 [get_ports n_err_report*]
}
