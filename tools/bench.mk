# DEPTH BENCH
# The depth bench instantiates the design at skid depths 2 and 6, which the
# sign-off bench rules do not allow, so it runs here in the simulator.
BENCH_DIR := $(BUILD)/bench
BENCH_CELL_MODELS := $(BENCH_DIR)/cells_lvt.v
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv $(RTL_FILES) tb/fld_depth_tb.sv

# Models of the LVT cells that the RTL instantiates, from their Liberty.
$(BENCH_CELL_MODELS): $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib
	mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$^) -o $@

.PHONY: depth-bench

depth-bench: $(BENCH_CELL_MODELS) $(BENCH_FILES) tb/fld_tb.sv tb/fld_model.sv
	poppy sim -nospecify -v $(KIT_SEQ_MODEL) -v $(BENCH_CELL_MODELS) $(BENCH_FILES) \
	  --top fld_depth_tb +test=depth +period_ns=1.0 2>&1 | tee $(BENCH_DIR)/depth.log
	test "$$(tail -n 1 $(BENCH_DIR)/depth.log)" = "BENCH PASS"

# RATE BENCH
# Three-response flits to random nodes at skid depths 2 and 6, one simulation
# a run. Without --timescale Poppy rounds the delays inside the bench's
# classes to whole nanoseconds.
RATE_RUNS := spread_clear spread_keep spread_write spread_long
RATE_TARGETS := $(addprefix rate-bench-,$(RATE_RUNS))

.PHONY: rate-bench $(RATE_TARGETS)

rate-bench: $(RATE_TARGETS)

$(RATE_TARGETS): rate-bench-%: $(BENCH_CELL_MODELS) $(BENCH_FILES) tb/fld_tb.sv tb/fld_model.sv
	poppy sim -nospecify --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  -v $(KIT_SEQ_MODEL) -v $(BENCH_CELL_MODELS) $(BENCH_FILES) --top fld_depth_tb --seed $(BENCH_SEED) \
	  +test=$* +period_ns=$(CLK_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$*.log
	test "$$(tail -n 1 $(BENCH_DIR)/$*.log)" = "BENCH PASS"

# FOUR-STATE BENCH
# The sign-off bench runs in two states, where an unknown read word of a macro
# becomes a value. Here every run of design.json runs in the simulator, so that
# unknown read data reach the outputs and the checks of the bench.
# A run of two tests, such as "+test=latency +then=data_count", is named
# latency,then=data_count here.
BENCH_RUNS := $(shell python3 -c 'import json, re; runs = json.load(open("design.json"))["bench"]["plusargs"]; assert all(re.fullmatch(r"\+test=\w+( \+\w+=\w+)*", run) for run in runs); print(" ".join(run[6:].replace(" +", ",") for run in runs))')
BENCH_MODELS ?= tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
FOUR_STATE_DIR ?= $(BENCH_DIR)/four_state

.PHONY: four-state-bench read-hold-bench four-state-bench-bad

four-state-bench: $(BENCH_CELL_MODELS) $(BENCH_MODELS) $(RTL_FILES) tb/fld_model.sv tb/fld_tb.sv
	test -n "$(BENCH_RUNS)"
	mkdir -p $(FOUR_STATE_DIR)
	rm -f $(FOUR_STATE_DIR)/*.log $(FOUR_STATE_DIR)/summary.txt
	for run in $(BENCH_RUNS); do \
	  log=$(FOUR_STATE_DIR)/$$run.log; \
	  poppy sim -nospecify --threads $(BENCH_THREADS) -v $(KIT_SEQ_MODEL) -v $(BENCH_CELL_MODELS) \
	    $(BENCH_MODELS) $(RTL_FILES) tb/fld_model.sv tb/fld_tb.sv --top fld_tb --seed $(BENCH_SEED) \
	    +test=$$(echo $$run | sed 's/,/ +/g') +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1 && status=0 || status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run" >> $(FOUR_STATE_DIR)/summary.txt; \
	  else \
	    echo "FAIL $$run: $$(grep -m 1 -E '^FAIL |BENCH FAIL|[Ee]rror' $$log || tail -n 1 $$log)" >> $(FOUR_STATE_DIR)/summary.txt; \
	  fi; \
	done
	cat $(FOUR_STATE_DIR)/summary.txt
	echo "$$(grep -c '^PASS' $(FOUR_STATE_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(FOUR_STATE_DIR)/summary.txt) failed"
	! grep -q '^FAIL' $(FOUR_STATE_DIR)/summary.txt

# READ HOLD
# The two-port model with its read data unknown after an edge with ren_in low,
# made from the committed model. The message queues of the 1.0 RTL take their
# middle entry from a macro that holds its read word, so this run fails there.
READ_HOLD_DIR := $(BENCH_DIR)/read_hold
READ_HOLD_MODEL := $(READ_HOLD_DIR)/fakeregfile_128x64.sv

$(READ_HOLD_MODEL): tb/macros/fakeregfile_128x64.sv
	mkdir -p $(@D)
	sed "s/^\( *\)if (ren_in) begin/\1rdata_out <= 'x;\n&/" $< > $@
	test "$$(grep -c "rdata_out <= 'x;" $@)" = 1

read-hold-bench: $(READ_HOLD_MODEL)
	$(MAKE) four-state-bench BENCH_MODELS="tb/macros/fakeram_256x64.sv $(READ_HOLD_MODEL)" \
	  FOUR_STATE_DIR=$(READ_HOLD_DIR)

# The four-state bench must fail on the two-port model without the read hold.
four-state-bench-bad: $(READ_HOLD_MODEL)
	! $(MAKE) read-hold-bench > $(READ_HOLD_DIR)/bad.log 2>&1 || { cat $(READ_HOLD_DIR)/bad.log; exit 1; }
	grep -E '^FAIL (legal|credit|reset_core|reset_ring|datanum|stall): ' $(READ_HOLD_DIR)/summary.txt
