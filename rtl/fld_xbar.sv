// Response slot to bank write decode.
module fld_xbar
  import fld_pkg::*;
(
  input  logic [2:0]  x_valid,
  input  logic [8:0]  x_bank,
  output logic [23:0] x_write    // bank b at 3b+2:3b, one bit per slot
);

  always_comb begin
    for (int b = 0; b < NODES; b++) begin
      for (int k = 0; k < 3; k++) begin
        x_write[3*b + k] = x_valid[k] && (x_bank[3*k +: 3] == 3'(b));
      end
    end
  end

endmodule
