// Message queue of one East class, 128 entries in register-file macros.
module fld_msg_queue #(
  parameter int WIDTH = 96,
  parameter int MACROS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             d_valid,
  input  logic [WIDTH-1:0] d_msg,

  output logic             e_valid,
  input  logic             e_ready,
  output logic [WIDTH-1:0] e_msg,

  output logic             pop
);

  localparam int WORD_W = 64 * MACROS;
  localparam int SLICE_W = (WIDTH + MACROS - 1) / MACROS;   // message bits held by each macro

  logic gated_clk;
  logic busy;

  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic [7:0] stored;                   // entries held in the macros
  logic       store_write;
  logic       store_read;

  logic [WORD_W-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] read_word;         // bits above each slice are padding
  logic [SLICE_W*MACROS-1:0] padded_msg;
  logic [SLICE_W*MACROS-1:0] read_msg;  // bits above WIDTH are padding
  /* verilator lint_on UNUSEDSIGNAL */

  logic             mid_valid;
  logic             mid_from_sram;
  logic             mid_load;
  logic             mid_advance;
  logic [WIDTH-1:0] bypass_msg;
  logic [WIDTH-1:0] mid_msg;

  logic             out_full;

  // REGION CLOCK GATE
  fld_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | d_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = (stored != 8'd0) | mid_valid | e_valid;

  // MIDDLE STAGE
  // The middle entry holds either the bypass register or the macro read data.
  // The macro output holds its value while no read is issued, so a stalled
  // entry read from the macros needs no copy.
  assign mid_advance = mid_valid & ~out_full;
  assign mid_load = ~mid_valid | mid_advance;
  assign store_read = mid_load & (stored != 8'd0);
  assign store_write = d_valid & ~(mid_load & (stored == 8'd0));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mid_valid <= 1'b0;
      mid_from_sram <= 1'b0;
    end else if (mid_load) begin
      mid_valid <= store_read | d_valid;
      mid_from_sram <= store_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mid_load & ~store_read & d_valid) begin
      bypass_msg <= d_msg;
    end
  end

  assign mid_msg = mid_from_sram ? read_msg[WIDTH-1:0] : bypass_msg;

  // MACRO POINTERS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      stored <= 8'd0;
    end else begin
      if (store_write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (store_read) begin
        read_ptr <= read_ptr + 7'd1;
      end
      stored <= stored + {7'd0, store_write} - {7'd0, store_read};
    end
  end

  // MACROS
  // The message is spread evenly over the macros, so that each of them holds
  // a slice of every entry and none is left unread for a narrow message.
  always_comb begin
    padded_msg = '0;
    padded_msg[WIDTH-1:0] = d_msg;
    write_word = '0;
    for (int k = 0; k < MACROS; k++) begin
      write_word[64*k +: SLICE_W] = padded_msg[SLICE_W*k +: SLICE_W];
    end
  end

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      read_msg[SLICE_W*k +: SLICE_W] = read_word[64*k +: SLICE_W];
    end
  end

  for (genvar k = 0; k < MACROS; k++) begin : gen_sram
    fld_sram_tp128x64 u_sram (
      .clk          (gated_clk),
      .write_enable (store_write),
      .write_addr   (write_ptr),
      .write_data   (write_word[64*k +: 64]),
      .read_enable  (store_read),
      .read_addr    (read_ptr),
      .read_data    (read_word[64*k +: 64])
    );
  end

  // EAST OUTPUT BUFFER
  fld_out_buffer #(
    .WIDTH (WIDTH)
  ) u_out_buffer (
    .clk      (gated_clk),
    .reset    (reset),
    .push     (mid_advance),
    .push_msg (mid_msg),
    .full     (out_full),
    .valid    (e_valid),
    .ready    (e_ready),
    .msg      (e_msg),
    .pop      (pop)
  );

endmodule
