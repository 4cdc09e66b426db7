`timescale 1ns/1ps

// The main bench's pins, classes and model are reused here. Its own top
// module comes along and stays unused.
`include "tb/fld_tb.sv"

module fld_depth_tb;
  real period_ns = 1.0;
  int  period_ps;
  int  high_ps;

  fld_tb_pins pins_depth2 ();
  fld_tb_pins pins_depth6 ();
  fld_bench   bench_depth2;
  fld_bench   bench_depth6;

  // CLOCKS
  // Whole picoseconds per phase, as in the main bench.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      pins_depth2.clk = 1'b1;
      pins_depth6.clk = 1'b1;
      #(high_ps / 1000.0);
      pins_depth2.clk = 1'b0;
      pins_depth6.clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever begin
      #2.5;
      pins_depth2.ring_clk = ~pins_depth2.ring_clk;
      pins_depth6.ring_clk = ~pins_depth6.ring_clk;
    end
  end

  // DESIGNS
  fld_top #(.SKID_DEPTH(2)) dut_depth2 (
    .clk           (pins_depth2.clk),
    .rst_n         (pins_depth2.rst_n),
    .ring_clk      (pins_depth2.ring_clk),
    .ring_rst_n    (pins_depth2.ring_rst_n),
    .test_mode     (pins_depth2.test_mode),
    .scan_en       (pins_depth2.scan_en),
    .scan_in       (pins_depth2.scan_in),
    .scan_out      (pins_depth2.scan_out),
    .scan_ring_in  (pins_depth2.scan_ring_in),
    .scan_ring_out (pins_depth2.scan_ring_out),
    .w_valid       (pins_depth2.w_valid),
    .w_type        (pins_depth2.w_type),
    .w_flit        (pins_depth2.w_flit),
    .w_crd_home    (pins_depth2.w_crd_home),
    .w_crd_snp     (pins_depth2.w_crd_snp),
    .w_crd_rsp     (pins_depth2.w_crd_rsp),
    .w_crd_dat     (pins_depth2.w_crd_dat),
    .e_home_valid  (pins_depth2.e_home_valid),
    .e_home_ready  (pins_depth2.e_home_ready),
    .e_home_msg    (pins_depth2.e_home_msg),
    .e_snp_valid   (pins_depth2.e_snp_valid),
    .e_snp_ready   (pins_depth2.e_snp_ready),
    .e_snp_msg     (pins_depth2.e_snp_msg),
    .e_rsp_valid   (pins_depth2.e_rsp_valid),
    .e_rsp_ready   (pins_depth2.e_rsp_ready),
    .e_rsp_msg     (pins_depth2.e_rsp_msg),
    .e_dat_valid   (pins_depth2.e_dat_valid),
    .e_dat_ready   (pins_depth2.e_dat_ready),
    .e_dat_msg     (pins_depth2.e_dat_msg),
    .s_alloc_valid (pins_depth2.s_alloc_valid),
    .s_alloc_index (pins_depth2.s_alloc_index),
    .s_alloc_entry (pins_depth2.s_alloc_entry),
    .s_alloc_ready (pins_depth2.s_alloc_ready),
    .n_err_report  (pins_depth2.n_err_report),
    .n_ring_in     (pins_depth2.n_ring_in),
    .n_ring_out    (pins_depth2.n_ring_out)
  );

  fld_top #(.SKID_DEPTH(6)) dut_depth6 (
    .clk           (pins_depth6.clk),
    .rst_n         (pins_depth6.rst_n),
    .ring_clk      (pins_depth6.ring_clk),
    .ring_rst_n    (pins_depth6.ring_rst_n),
    .test_mode     (pins_depth6.test_mode),
    .scan_en       (pins_depth6.scan_en),
    .scan_in       (pins_depth6.scan_in),
    .scan_out      (pins_depth6.scan_out),
    .scan_ring_in  (pins_depth6.scan_ring_in),
    .scan_ring_out (pins_depth6.scan_ring_out),
    .w_valid       (pins_depth6.w_valid),
    .w_type        (pins_depth6.w_type),
    .w_flit        (pins_depth6.w_flit),
    .w_crd_home    (pins_depth6.w_crd_home),
    .w_crd_snp     (pins_depth6.w_crd_snp),
    .w_crd_rsp     (pins_depth6.w_crd_rsp),
    .w_crd_dat     (pins_depth6.w_crd_dat),
    .e_home_valid  (pins_depth6.e_home_valid),
    .e_home_ready  (pins_depth6.e_home_ready),
    .e_home_msg    (pins_depth6.e_home_msg),
    .e_snp_valid   (pins_depth6.e_snp_valid),
    .e_snp_ready   (pins_depth6.e_snp_ready),
    .e_snp_msg     (pins_depth6.e_snp_msg),
    .e_rsp_valid   (pins_depth6.e_rsp_valid),
    .e_rsp_ready   (pins_depth6.e_rsp_ready),
    .e_rsp_msg     (pins_depth6.e_rsp_msg),
    .e_dat_valid   (pins_depth6.e_dat_valid),
    .e_dat_ready   (pins_depth6.e_dat_ready),
    .e_dat_msg     (pins_depth6.e_dat_msg),
    .s_alloc_valid (pins_depth6.s_alloc_valid),
    .s_alloc_index (pins_depth6.s_alloc_index),
    .s_alloc_entry (pins_depth6.s_alloc_entry),
    .s_alloc_ready (pins_depth6.s_alloc_ready),
    .n_err_report  (pins_depth6.n_err_report),
    .n_ring_in     (pins_depth6.n_ring_in),
    .n_ring_out    (pins_depth6.n_ring_out)
  );

  // BENCHES
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "depth";
    bench_depth2 = new(pins_depth2, "depth2", 2, 0);
    bench_depth6 = new(pins_depth6, "depth6", 6, 0);
    fork
      bench_depth2.run_skid(test);
      bench_depth6.run_skid(test);
    join
    bench_depth2.end_simulation(bench_depth2.model.errors + bench_depth6.model.errors);
  end

  always @(posedge pins_depth2.clk)
    if (bench_depth2 != null) begin
      bench_depth2.core_edge();
      bench_depth6.core_edge();
    end

  always @(posedge pins_depth2.ring_clk)
    if (bench_depth2 != null) begin
      bench_depth2.ring_edge();
      bench_depth6.ring_edge();
    end

  // Watchdog on simulated time, for a bench that stops its clock.
  initial begin
    #(period_ns * 100000.0);
    bench_depth2.fail_now($sformatf("watchdog at %0.0f ns", $realtime));
  end
endmodule
