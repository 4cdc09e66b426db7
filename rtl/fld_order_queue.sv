// Order queue of response flits between dispatch and the merge.
module fld_order_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        oq_write,
  input  logic [19:0] oq_record,
  output logic        oq_ready,

  output logic        oq_head_valid,
  output logic [19:0] oq_head,
  input  logic        oq_pop
);

  localparam int DEPTH = 16;

  logic        gated_clk;
  logic [19:0] records [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic        busy;

  // REGION CLOCK GATE
  fld_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | oq_write | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = count != 5'd0;
  assign oq_ready = count < 5'(DEPTH);

  // POINTERS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
    end else begin
      if (oq_write) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (oq_pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count <= count + {4'd0, oq_write} - {4'd0, oq_pop};
    end
  end

  // RECORDS
  always_ff @(posedge gated_clk) begin
    if (oq_write) begin
      records[write_ptr] <= oq_record;
    end
  end

  assign oq_head_valid = busy;
  assign oq_head = records[read_ptr];

endmodule
