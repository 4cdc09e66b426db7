// Stub whose snoop credit comes from a flop that no reset reaches.
module fld_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out,
  input  logic         w_valid,
  input  logic [1:0]   w_type,
  input  logic [191:0] w_flit,
  output logic         w_crd_home,
  output logic         w_crd_snp,
  output logic         w_crd_rsp,
  output logic         w_crd_dat,
  output logic         e_home_valid,
  input  logic         e_home_ready,
  output logic [127:0] e_home_msg,
  output logic         e_snp_valid,
  input  logic         e_snp_ready,
  output logic [127:0] e_snp_msg,
  output logic         e_rsp_valid,
  input  logic         e_rsp_ready,
  output logic [127:0] e_rsp_msg,
  output logic         e_dat_valid,
  input  logic         e_dat_ready,
  output logic [191:0] e_dat_msg,
  input  logic         s_alloc_valid,
  input  logic [10:0]  s_alloc_index,
  input  logic [63:0]  s_alloc_entry,
  output logic         s_alloc_ready,
  output logic [31:0]  n_err_report,
  input  logic [7:0]   n_ring_in,
  output logic [7:0]   n_ring_out
);

  logic [8:0] count;
  logic       snoop_credit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (count != 9'd300)
      count <= count + 9'd1;
  end

  always_ff @(posedge clk)
    snoop_credit <= snoop_credit;

  assign w_crd_home = count == 9'd260;
  assign w_crd_snp = snoop_credit;
  assign {w_crd_rsp, w_crd_dat, s_alloc_ready} = '0;
  assign {e_home_valid, e_snp_valid, e_rsp_valid, e_dat_valid} = '0;
  assign {e_home_msg, e_snp_msg, e_rsp_msg, e_dat_msg} = '0;
  assign n_err_report = '0;
  assign n_ring_out = '0;
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
