// Reset synchronizer, asserted at once and released after two clock edges.
module fld_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_rst_n        // for the port gates alone
);

  logic [1:0] stages;
  logic test_mode_n;

  // These are the only flops with an asynchronous reset in the design.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan drives the resets straight from the pin. The bypass is built from kit
  // cells, so that test_mode low cuts the pin from the reset tree in timing and
  // in the crossing check; synthesis would add a hazard term through the pin.
  INVx1_ASAP7_75t_L u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (test_mode_n),
    .B2 (stages[1]),
    .Y  (rst_n)
  );

  // The port gates take a copy of their own, so that the fall reaches the
  // pins through a short net and not through the reset tree.
  (* keep *)
  AO22x1_ASAP7_75t_L u_port_bypass (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (test_mode_n),
    .B2 (stages[1]),
    .Y  (port_rst_n)
  );

endmodule
