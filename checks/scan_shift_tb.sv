// Shifts random bits through every scan chain at once and prints each cycle.
`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         scan_ring_in = 1'b0;
  logic         scan_ring_out;
  int           core_cycles;
  int           ring_cycles;
  bit           core_done = 0;
  bit           ring_done = 0;

  // CLOCKS
  // Shift runs at 10 ns on both clocks. The ring period is stretched a little
  // so that the two clocks drift against each other as in test.
  always #5.0 clk = ~clk;

  initial begin
    #3.1;
    forever #6.5 ring_clk = ~ring_clk;
  end

  // Resets stay high: in test_mode they pass straight to the logic, and no
  // chain flop has an asynchronous reset.
  fld_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ring_in  (scan_ring_in),
    .scan_ring_out (scan_ring_out),
    .w_valid       (1'b0),
    .w_type        (2'd0),
    .w_flit        (192'd0),
    .w_crd_home    (),
    .w_crd_snp     (),
    .w_crd_rsp     (),
    .w_crd_dat     (),
    .e_home_valid  (),
    .e_home_ready  (1'b0),
    .e_home_msg    (),
    .e_snp_valid   (),
    .e_snp_ready   (1'b0),
    .e_snp_msg     (),
    .e_rsp_valid   (),
    .e_rsp_ready   (1'b0),
    .e_rsp_msg     (),
    .e_dat_valid   (),
    .e_dat_ready   (1'b0),
    .e_dat_msg     (),
    .s_alloc_valid (1'b0),
    .s_alloc_index (11'd0),
    .s_alloc_entry (64'd0),
    .s_alloc_ready (),
    .n_err_report  (),
    .n_ring_in     (8'd0),
    .n_ring_out    ()
  );

  // SHIFT
  // Each line gives the bits captured at rising edge t and the outputs just
  // before that edge, that is after t edges.
  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles)) begin
      $display("SHIFT ERROR core_cycles and ring_cycles must be given");
      $fatal(1);
    end
  end

  initial begin
    #0.1;
    for (int t = 0; t < core_cycles; t++) begin
      if (t > 0)
        @(negedge clk);
      scan_in = $urandom;
      $display("CORE %0d IN %b OUT %b", t, scan_in, scan_out);
    end
    core_done = 1;
  end

  initial begin
    #0.1;
    for (int t = 0; t < ring_cycles; t++) begin
      if (t > 0)
        @(negedge ring_clk);
      scan_ring_in = $urandom;
      $display("RING %0d IN %b OUT %b", t, scan_ring_in, scan_ring_out);
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    $display("SHIFT END");
    $finish;
  end

endmodule
