// Error event queue, North error report and the error registers.
module fld_err_report
  import fld_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  check_en,

  input  logic [2:0]  d_err_valid,
  input  logic [68:0] d_err_event,
  input  logic [2:0]  m_err_valid,
  input  logic [68:0] m_err_event,

  // register writes from the handshake
  input  logic [12:1] err_status_clear,
  input  logic        err_first_clear,
  input  logic        err_count_clear,
  input  logic        err_lost_clear,

  output logic [31:0] err_status,
  output logic [31:0] err_first,
  output logic [31:0] err_count,
  output logic [31:0] err_lost,
  output logic [31:0] n_err_report
);

  localparam int DEPTH = 16;
  localparam int LANES = 6;

  // CHECK GROUP OF A CODE
  function automatic logic code_enabled(input logic [3:0] code, input logic [3:0] enables);
    logic [3:0] group;
    group[0] = (code >= ERR_OPCODE_RESERVED) && (code <= ERR_SECOND_REQUEST);
    group[1] = (code >= ERR_HEADER_OWED) && (code <= ERR_TYPE_RESERVED);
    group[2] = (code == ERR_CREDIT);
    group[3] = (code >= ERR_CHECK_PARITY) && (code <= ERR_CHECK_DFLITS);
    return |(group & enables);
  endfunction

  // REGION GATE
  logic       gated_clk;
  logic       enable;
  logic [2:0] packed_count;
  logic [4:0] free;
  logic       clearing;

  assign clearing = (|err_status_clear) || err_first_clear || err_count_clear || err_lost_clear;
  assign enable = reset || (|d_err_valid) || (|m_err_valid) || (|packed_count) ||
                  (free != 5'(DEPTH)) || n_err_report[31] || clearing;

  fld_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PACKING STAGE
  // Disabled events are dropped here, before they can be counted. Slot s
  // takes the s-th remaining lane, decoder lanes before merge lanes.
  logic [EV_W-1:0]  lane_event   [LANES];
  logic [LANES-1:0] lane_valid;
  logic [EV_W-1:0]  packed_event [LANES];
  logic [EV_W-1:0]  next_packed  [LANES];
  logic [2:0]       next_count;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_event[lane] = d_err_event[EV_W*lane +: EV_W];
      lane_event[lane + 3] = m_err_event[EV_W*lane +: EV_W];
      lane_valid[lane] = d_err_valid[lane] &&
                         code_enabled(lane_event[lane][EV_CODE_LSB +: 4], check_en);
      lane_valid[lane + 3] = m_err_valid[lane] &&
                             code_enabled(lane_event[lane + 3][EV_CODE_LSB +: 4], check_en);
    end
  end

  always_comb begin
    logic [2:0] position;
    position = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      next_packed[slot] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot <= lane; slot++) begin
        if (lane_valid[lane] && position == 3'(slot)) begin
          next_packed[slot] = lane_event[lane];
        end
      end
      position = position + {2'b00, lane_valid[lane]};
    end
    next_count = position;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      packed_count <= '0;
    end else begin
      packed_count <= next_count;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      packed_event[slot] <= next_packed[slot];
    end
  end

  // QUEUE WRITE AND COUNTING
  // Room is what the queue has before this cycle's report leaves. Each
  // entry keeps the low byte of ERR_COUNT as it stood after the event was
  // counted, which the report carries.
  logic [EV_W+7:0] entry [DEPTH];
  logic [3:0]      head;
  logic [3:0]      tail;
  logic [2:0]      accepted;
  logic [2:0]      lost;
  logic            pop;
  logic [31:0]     count_base;
  logic [31:0]     lost_base;
  logic [32:0]     count_sum;
  logic [32:0]     lost_sum;
  logic            count_high_full;
  logic [7:0]      stamp [LANES];
  logic [12:1]     codes_counted;

  assign accepted = (free < {2'b00, packed_count}) ? free[2:0] : packed_count;
  assign lost = packed_count - accepted;
  assign pop = (free != 5'(DEPTH));

  assign count_base = err_count_clear ? 32'd0 : err_count;
  assign lost_base = err_lost_clear ? 32'd0 : err_lost;
  assign count_sum = {1'b0, count_base} + {30'd0, accepted};
  assign lost_sum = {1'b0, lost_base} + {30'd0, lost};
  assign count_high_full = &count_base[31:8];

  // A stamp past the saturation point reads all ones, like ERR_COUNT.
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic [8:0] low_sum;
      low_sum = {1'b0, count_base[7:0]} + 9'(slot + 1);
      stamp[slot] = low_sum[7:0] | {8{count_high_full && low_sum[8]}};
    end
  end

  always_comb begin
    codes_counted = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      if (3'(slot) < accepted) begin
        for (int code = 1; code <= 12; code++) begin
          if (packed_event[slot][EV_CODE_LSB +: 4] == 4'(code)) begin
            codes_counted[code] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [3:0] offset;
      offset = 4'(index) - tail;
      for (int slot = 0; slot < LANES; slot++) begin
        if (offset == 4'(slot) && 3'(slot) < accepted) begin
          entry[index] <= {packed_event[slot], stamp[slot]};
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      free <= 5'(DEPTH);
      n_err_report <= '0;
    end else begin
      tail <= tail + {1'b0, accepted};
      head <= head + {3'd0, pop};
      free <= free - {2'b00, accepted} + {4'd0, pop};
      n_err_report <= pop ? {1'b1, entry[head]} : 32'd0;
    end
  end

  // ERROR REGISTERS
  logic [12:1] status;
  logic        first_valid;
  logic [EV_W-1:0] first_event;

  assign err_status = {19'd0, status, 1'b0};
  assign err_first = {first_valid, 8'd0, first_event};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      status <= '0;
      first_valid <= 1'b0;
      first_event <= '0;
      err_count <= '0;
      err_lost <= '0;
    end else begin
      status <= (status & ~err_status_clear) | codes_counted;
      if ((!first_valid || err_first_clear) && accepted != 3'd0) begin
        first_valid <= 1'b1;
        first_event <= packed_event[0];
      end else if (err_first_clear) begin
        first_valid <= 1'b0;
        first_event <= '0;
      end
      err_count <= count_sum[31:0] | {32{count_sum[32]}};
      err_lost <= lost_sum[31:0] | {32{lost_sum[32]}};
    end
  end

endmodule
