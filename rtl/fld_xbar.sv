// Response slot to bank write decode.
module fld_xbar
  import fld_pkg::*;
(
  input  logic [3:0]  x_valid,
  input  logic [11:0] x_bank,
  output logic [31:0] x_write    // bank b at 4b+3:4b, one bit per lane
);

  always_comb begin
    for (int b = 0; b < NODES; b++) begin
      for (int k = 0; k < 4; k++) begin
        x_write[4*b + k] = x_valid[k] && (x_bank[3*k +: 3] == 3'(b));
      end
    end
  end

endmodule
