# PROJECT CHECKS

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_NETLIST ?= $(LAYOUT_DIR)/3_place.v
CHECK_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
CHECK_SPEF ?=
CHECK_RESET_SOURCES ?= $(RTL_FILES)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv
CHECK_BENCH ?= tb/fld_model.sv tb/fld_tb.sv
CHECK_SDC ?= constraints/fld_func.sdc
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN_FILE)"))["clocks"] if c["port"] == "clk"))')

# The scripts fill in the file list, the top and the plusargs. The kit's cell
# models carry only zero delays and limits, so their specify blocks are left out.
CHECK_SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top} {args}
POWER_SIMULATE = poppy sim -nospecify --threads 2 -f {files} --top {top} {args}
CHECK_OPENROAD = openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit

# Power is taken at the typical corner, the one the sign-off power check uses.
POWER_LIBS := $(foreach vt,$(VT_NAMES),$(foreach group,$(PACKED_GROUPS),$(KIT_LIB_DIR)/asap7sc7p5t_$(subst _SS_,_TT_,$(subst %,$(vt),$(group))).lib.gz)) \
  $(foreach vt,$(VT_NAMES),$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) $(MACRO_LIBS)
POWER_DESIGN = --lefs $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS) \
  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--def $(CHECK_DEF) --rc $(PLATFORM_DIR)/setRC.tcl)

.PHONY: scan-shift reset-x reset-x-netlist vt-mix idle-power own-checks own-checks-bad \
  bad-scan-shift bad-reset-x bad-vt-mix bad-idle-power bad-power-groups bad-floorplan-density bad-floorplan-density-limit

own-checks: scan-shift reset-x reset-x-netlist vt-mix idle-power

# SCAN SHIFT
scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	mkdir -p $(CHECKS_DIR)
	python3 -B checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --cells $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --simulate '$(CHECK_SIMULATE)' --work $(CHECKS_DIR)/scan_shift \
	  | tee $(CHECKS_DIR)/scan_shift.txt

# RESET X
# CHECK_RESET_SOURCES can name a netlist in place of the RTL.
reset-x: $(CHECK_RESET_SOURCES)
	mkdir -p $(CHECKS_DIR)
	python3 -B checks/reset_x.py --sources $(CHECK_RESET_SOURCES) $(MACRO_MODELS) --cells $(CELL_MODELS) \
	  --simulate '$(CHECK_SIMULATE)' --work $(CHECKS_DIR)/reset_x | tee $(CHECKS_DIR)/reset_x.txt

# The same bench on the netlist that the other checks read.
reset-x-netlist: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)
	python3 -B checks/reset_x.py --sources $(CHECK_NETLIST) $(MACRO_MODELS) --cells $(CELL_MODELS) \
	  --simulate '$(CHECK_SIMULATE)' --work $(CHECKS_DIR)/reset_x_netlist | tee $(CHECKS_DIR)/reset_x_netlist.txt

# VT MIX
vt-mix: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)
	python3 -B checks/vt_mix.py $(CHECK_NETLIST) | tee $(CHECKS_DIR)/vt_mix.txt

# IDLE POWER
# FLD_SCAN_FREE must stay unset, so that the constraints hold scan_en and test_mode at 0.
idle-power: $(CHECK_NETLIST) $(if $(CHECK_SPEF),$(CHECK_SPEF),$(CHECK_DEF))
	mkdir -p $(CHECKS_DIR)
	env -u FLD_SCAN_FREE python3 -B checks/idle_power.py run --netlist $(CHECK_NETLIST) $(POWER_DESIGN) \
	  --libs $(POWER_LIBS) --sdc $(CHECK_SDC) --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --bench $(CHECK_BENCH) --period-ns $(CLK_PERIOD_NS) --simulate '$(POWER_SIMULATE)' \
	  --power '$(CHECK_OPENROAD)' --work $(CHECKS_DIR)/idle_power | tee $(CHECKS_DIR)/idle_power.txt

# BAD CASES
# Each check must fail on its case, with the message named here.
BAD_LOG = $(CHECKS_DIR)/$@.txt

own-checks-bad: bad-scan-shift bad-reset-x bad-vt-mix bad-idle-power bad-power-groups bad-floorplan-density bad-floorplan-density-limit

bad-scan-shift:
	mkdir -p $(CHECKS_DIR)
	! python3 -B checks/scan_shift.py --netlist tests/cases/scan_short_chain.v --chains tests/cases/scan_short_chain.txt \
	  --cells $(CELL_MODELS) --macros $(MACRO_MODELS) --simulate '$(CHECK_SIMULATE)' \
	  --work $(CHECKS_DIR)/$@ > $(BAD_LOG) 2>&1 || { cat $(BAD_LOG); exit 1; }
	grep -F 'core_5: scan_out[5] is known after 3 edges, the chain file gives 2 flops' $(BAD_LOG)

bad-reset-x:
	mkdir -p $(CHECKS_DIR)
	! python3 -B checks/reset_x.py --sources tests/cases/reset_x_stub.sv --simulate '$(CHECK_SIMULATE)' \
	  --work $(CHECKS_DIR)/$@ > $(BAD_LOG) 2>&1 || { cat $(BAD_LOG); exit 1; }
	grep -F 'both: w_crd_snp is unknown' $(BAD_LOG)

bad-vt-mix:
	mkdir -p $(CHECKS_DIR)
	! python3 -B checks/vt_mix.py tests/cases/vt_slvt_heavy.v > $(BAD_LOG) 2>&1 || { cat $(BAD_LOG); exit 1; }
	grep -F 'SLVT is 40.0% of the standard cells, above 35%' $(BAD_LOG)

bad-idle-power:
	mkdir -p $(CHECKS_DIR)
	! python3 -B checks/idle_power.py judge --load tests/cases/power_load.rpt --idle tests/cases/power_idle_over.rpt \
	  > $(BAD_LOG) 2>&1 || { cat $(BAD_LOG); exit 1; }
	grep -F 'idle power is 22.3% of full-load power, above 15%' $(BAD_LOG)

# The split of the idle power by group, with instance rows from another run.
bad-power-groups:
	mkdir -p $(CHECKS_DIR)
	! python3 -B checks/idle_power.py --max-pct 100 judge --load tests/cases/power_load.rpt \
	  --idle tests/cases/power_idle_over.rpt --cell-list tests/cases/power_groups_cells.txt \
	  --netlist tests/cases/power_groups.v --lefs $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_MACRO_LEFS) \
	  --load-instances tests/cases/power_groups_load.rpt --idle-instances tests/cases/power_groups_idle.rpt \
	  > $(BAD_LOG) 2>&1 || { cat $(BAD_LOG); exit 1; }
	grep -F 'the idle instances add up to 0.8960 mW, the design report gives 2.6385 mW' $(BAD_LOG)

# The channel density of the floorplan check, with no rows left in one pair channel.
bad-floorplan-density:
	mkdir -p $(CHECKS_DIR)
	! $(LAYOUT_CHECK) --only density --pin-order flow/pin_order.txt --def tests/cases/density_no_rows.def \
	  > $(BAD_LOG) 2>&1 || { cat $(BAD_LOG); exit 1; }
	grep -F 'pair 0,1: no free rows in 31.18 x 42.00 um' $(BAD_LOG)

# The density limit of the compact derivative, with one pair channel packed.
bad-floorplan-density-limit:
	mkdir -p $(CHECKS_DIR)
	! $(LAYOUT_CHECK) --level fld_compact --only density --pin-order flow/pin_order.txt \
	  --def tests/cases/density_full_channel.def > $(BAD_LOG) 2>&1 || { cat $(BAD_LOG); exit 1; }
	grep -F 'pair 4,5: density 79.7%, above 66%' $(BAD_LOG)
