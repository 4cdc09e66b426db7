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
