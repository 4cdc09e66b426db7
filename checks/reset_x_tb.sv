// Releases the resets from an unknown start with idle inputs and reports unknown outputs.
`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [19:0]  scan_out;
  logic         scan_ring_out;
  logic         w_crd_home;
  logic         w_crd_snp;
  logic         w_crd_rsp;
  logic         w_crd_dat;
  logic         e_home_valid;
  logic [127:0] e_home_msg;
  logic         e_snp_valid;
  logic [127:0] e_snp_msg;
  logic         e_rsp_valid;
  logic [127:0] e_rsp_msg;
  logic         e_dat_valid;
  logic [191:0] e_dat_msg;
  logic         s_alloc_ready;
  logic [31:0]  n_err_report;
  logic [7:0]   n_ring_out;

  string        run;
  longint       cycle = 0;
  longint       ring_cycle = 0;
  int           core_edges = 0;               // clk edges since rst_n rose
  int           ring_edges = 0;               // ring_clk edges since ring_rst_n rose
  bit           core_checked = 0;
  bit           ring_checked = 0;
  longint       core_checked_cycles = 0;
  longint       ring_checked_cycles = 0;
  longint       release_cycle = 0;
  longint       credit_cycle = -1;
  int           unknown = 0;
  string        reported[$];

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  fld_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .scan_ring_in  (1'b0),
    .scan_ring_out (scan_ring_out),
    .w_valid       (1'b0),
    .w_type        (2'd0),
    .w_flit        (192'd0),
    .w_crd_home    (w_crd_home),
    .w_crd_snp     (w_crd_snp),
    .w_crd_rsp     (w_crd_rsp),
    .w_crd_dat     (w_crd_dat),
    .e_home_valid  (e_home_valid),
    .e_home_ready  (1'b0),
    .e_home_msg    (e_home_msg),
    .e_snp_valid   (e_snp_valid),
    .e_snp_ready   (1'b0),
    .e_snp_msg     (e_snp_msg),
    .e_rsp_valid   (e_rsp_valid),
    .e_rsp_ready   (1'b0),
    .e_rsp_msg     (e_rsp_msg),
    .e_dat_valid   (e_dat_valid),
    .e_dat_ready   (1'b0),
    .e_dat_msg     (e_dat_msg),
    .s_alloc_valid (1'b0),
    .s_alloc_index (11'd0),
    .s_alloc_entry (64'd0),
    .s_alloc_ready (s_alloc_ready),
    .n_err_report  (n_err_report),
    .n_ring_in     (8'd0),
    .n_ring_out    (n_ring_out)
  );

  // CHECKS
  // A signal is reported once, at the first cycle that it is unknown.
  function automatic void expect_known(string name, logic [191:0] value, int width, longint at);
    string shown;
    logic [191:0] bits;
    bits = value & ({192{1'b1}} >> (192 - width));
    if ($isunknown(bits) && !(name inside {reported})) begin
      reported.push_back(name);
      unknown++;
      shown = "";
      for (int index = width - 1; index >= 0; index--)
        shown = {shown, $sformatf("%b", bits[index])};
      $display("XCHECK UNKNOWN %s %s = %s at cycle %0d (%0.1f ns)", run, name, shown, at, $realtime);
    end
  endfunction

  // The synchronizer releases at the second edge after the port rises, and
  // checking goes on from then to the end, through any later reset.
  always @(posedge clk) begin
    cycle++;
    core_edges = rst_n ? core_edges + 1 : 0;
    if (core_edges == 2) begin
      core_checked = 1;
      release_cycle = cycle;
      credit_cycle = -1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edges = ring_rst_n ? ring_edges + 1 : 0;
    if (ring_edges == 2)
      ring_checked = 1;
  end

  always @(negedge clk) begin
    if (core_checked) begin
      core_checked_cycles++;
      expect_known("e_home_valid", e_home_valid, 1, cycle);
      expect_known("e_snp_valid", e_snp_valid, 1, cycle);
      expect_known("e_rsp_valid", e_rsp_valid, 1, cycle);
      expect_known("e_dat_valid", e_dat_valid, 1, cycle);
      expect_known("w_crd_home", w_crd_home, 1, cycle);
      expect_known("w_crd_snp", w_crd_snp, 1, cycle);
      expect_known("w_crd_rsp", w_crd_rsp, 1, cycle);
      expect_known("w_crd_dat", w_crd_dat, 1, cycle);
      expect_known("s_alloc_ready", s_alloc_ready, 1, cycle);
      expect_known("n_err_report[31]", n_err_report[31], 1, cycle);
      expect_known("scan_out", scan_out, 20, cycle);
      if (e_home_valid === 1'b1)
        expect_known("e_home_msg", e_home_msg, 128, cycle);
      if (e_snp_valid === 1'b1)
        expect_known("e_snp_msg", e_snp_msg, 128, cycle);
      if (e_rsp_valid === 1'b1)
        expect_known("e_rsp_msg", e_rsp_msg, 128, cycle);
      if (e_dat_valid === 1'b1)
        expect_known("e_dat_msg", e_dat_msg, 192, cycle);
      if (n_err_report[31] === 1'b1)
        expect_known("n_err_report[30:0]", n_err_report[30:0], 31, cycle);
      if (w_crd_home === 1'b1 && credit_cycle < 0)
        credit_cycle = cycle;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_checked_cycles++;
      expect_known("n_ring_out", n_ring_out, 8, ring_cycle);
      expect_known("scan_ring_out", scan_ring_out, 1, ring_cycle);
    end
  end

  // RUN
  // The first credit marks the end of the bank clear. The run goes on for
  // 200 cycles after it, so that every credit class has started.
  task automatic through_clear(string name);
    longint start;
    start = cycle;
    while (credit_cycle < 0 && cycle < start + 1000)
      @(posedge clk);
    if (credit_cycle < 0) begin
      $display("XCHECK NOCLEAR %s no credit within 1000 cycles after the core reset", run);
    end else begin
      $display("XCHECK CLEAR %s %s %0d cycles from release to the first credit", run, name,
               credit_cycle - release_cycle);
    end
    repeat (200)
      @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", run) || !(run inside {"both", "core", "ring"})) begin
      $display("XCHECK ERROR +reset=both, core or ring must be given");
      $fatal(1);
    end

    // Both resets from the start, released apart and off the clock edges.
    repeat (20)
      @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    repeat (3)
      @(posedge ring_clk);
    #0.41;
    ring_rst_n = 1'b1;
    through_clear("power-up");

    // One reset alone in the middle of the run.
    if (run == "core") begin
      #0.37;
      rst_n = 1'b0;
      repeat (12)
        @(posedge clk);
      #0.29;
      rst_n = 1'b1;
      through_clear("core reset");
    end
    if (run == "ring") begin
      #0.37;
      ring_rst_n = 1'b0;
      repeat (4)
        @(posedge ring_clk);
      #0.41;
      ring_rst_n = 1'b1;
      repeat (100)
        @(posedge ring_clk);
    end

    $display("XCHECK END %s core_cycles %0d ring_cycles %0d unknown %0d", run, core_checked_cycles,
             ring_checked_cycles, unknown);
    $finish;
  end

endmodule
