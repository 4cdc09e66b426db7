// West port registers in front of the slot decoder.
module fld_ingress
  import fld_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              block,      // core reset or bank clear
  input  logic              w_valid,
  input  logic [1:0]        w_type,
  input  logic [FLIT_W-1:0] w_flit,
  output logic              w0_valid,
  output logic [1:0]        w0_type,
  output logic [FLIT_W-1:0] w0_flit
);

  logic present;
  logic flit_clk;

  assign present = w_valid && (w_type != TYPE_NULL) && !block;

  // VALID
  always_ff @(posedge clk) begin
    if (reset)
      w0_valid <= 1'b0;
    else
      w0_valid <= present;
  end

  // FLIT REGISTER
  fld_clock_gate u_flit_gate (
    .clk        (clk),
    .enable     (present || reset),
    .test_enable(scan_en),
    .gated_clk  (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (reset)
      w0_type <= TYPE_NULL;
    else
      w0_type <= w_type;
  end

  always_ff @(posedge flit_clk) begin
    w0_flit <= w_flit;
  end

endmodule
