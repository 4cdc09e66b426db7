// South allocation port, allocation FIFO and bank clear sequencer.
module fld_alloc
  import fld_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        s_alloc_valid,
  input  logic [10:0] s_alloc_index,
  input  logic [63:0] s_alloc_entry,
  output logic        s_alloc_ready,

  output logic [7:0]  alloc_valid,
  output logic [7:0]  alloc_tag,
  output logic [63:0] alloc_entry,
  input  logic [7:0]  alloc_take,

  output logic        clear,
  output logic [7:0]  clear_addr
);

  localparam logic [7:0] CLEAR_LAST = 8'(CLEAR_CYCLES - 1);

  // PIN REGISTERS
  logic        pin_take;
  logic        pin_valid;
  logic [10:0] pin_index;
  logic [63:0] pin_entry;

  // REGION CLOCK
  logic region_enable;
  logic region_clk;

  // ALLOCATION FIFO
  logic [3:0][7:0]  fifo_node;    // one hot
  logic [3:0][7:0]  fifo_tag;
  logic [3:0][63:0] fifo_entry;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       fifo_count;
  logic             fifo_pop;

  logic clear_stays;

  // PIN REGISTERS
  assign pin_take = s_alloc_valid && s_alloc_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_take) begin
      pin_index <= s_alloc_index;
      pin_entry <= s_alloc_entry;
    end
  end

  // REGION CLOCK
  assign region_enable = reset || clear || pin_valid || fifo_count != 3'd0;

  fld_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (region_enable),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  // ALLOCATION FIFO
  assign fifo_pop = alloc_take != 8'd0;

  always_ff @(posedge region_clk) begin
    if (pin_valid) begin
      fifo_node[write_ptr] <= 8'd1 << pin_index[10:8];
      fifo_tag[write_ptr] <= pin_index[7:0];
      fifo_entry[write_ptr] <= pin_entry;
    end
  end

  always_ff @(posedge region_clk) begin
    if (reset) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      write_ptr <= write_ptr + 2'(pin_valid);
      read_ptr <= read_ptr + 2'(fifo_pop);
      fifo_count <= fifo_count + 3'(pin_valid) - 3'(fifo_pop);
    end
  end

  assign alloc_valid = fifo_count != 3'd0 ? fifo_node[read_ptr] : 8'd0;
  assign alloc_tag = fifo_tag[read_ptr];
  assign alloc_entry = fifo_entry[read_ptr];

  // BANK CLEAR
  always_ff @(posedge region_clk) begin
    if (reset) begin
      clear <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear) begin
      clear <= clear_addr != CLEAR_LAST;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  assign clear_stays = clear && clear_addr != CLEAR_LAST;

  // READY
  // Ready follows the FIFO's own count of the cycle before. The two entries it
  // keeps free take the transfer in the pin register and the one at the next
  // edge, so all four entries can fill and none is overrun.
  always_ff @(posedge clk) begin
    if (reset) begin
      s_alloc_ready <= 1'b0;
    end else begin
      s_alloc_ready <= !clear_stays && fifo_count <= 3'd1;
    end
  end

endmodule
