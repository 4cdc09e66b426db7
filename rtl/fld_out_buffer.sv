// Two-entry output buffer that drives an East port from registers.
module fld_out_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_msg,
  output logic             full,        // both entries taken, push must stay low

  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] msg,
  output logic             pop
);

  logic [1:0]       out_valid;          // [0] drives valid, [1] the second entry
  logic [WIDTH-1:0] out_first;
  logic [WIDTH-1:0] out_second;

  // The producer pushes on the registered full flag alone. ready only steers
  // the two entries, so it reaches no further back than their muxes.
  assign pop = out_valid[0] & ready;
  assign valid = out_valid[0];
  assign full = out_valid[1];
  assign msg = out_first;

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 2'b00;
    end else begin
      case ({push, pop})
        2'b10: out_valid <= {out_valid[0], 1'b1};
        2'b01: out_valid <= {1'b0, out_valid[1]};
        default: out_valid <= out_valid;
      endcase
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (pop & out_valid[1]) begin
      out_first <= out_second;
    end else if (push & (pop | ~out_valid[0])) begin
      out_first <= push_msg;
    end
  end

  always_ff @(posedge clk) begin
    if (push & out_valid[0] & ~pop) begin
      out_second <= push_msg;
    end
  end

endmodule
