// Merge of a flit's check results from the banks into one East response beat.
module fld_merge
  import fld_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                oq_head_valid,
  input  logic [19:0]         oq_head,
  output logic                oq_pop,

  input  logic [7:0][2:0]     res_count,
  input  logic [7:0][119:0]   res_data,
  output logic [7:0][1:0]     res_pop,

  output logic                e_rsp_valid,
  input  logic                e_rsp_ready,
  output logic [127:0]        e_rsp_msg,

  output logic [2:0]          m_err_valid,
  output logic [3*EV_W-1:0]   m_err_event,
  output logic [1:0]          m_rsp_checked
);

  logic gated_clk;
  logic busy;

  // HEAD RECORD FIELDS
  logic [2:0]       head_mask;
  logic [2:0][2:0]  head_bank;
  logic [7:0]       head_dnum;
  logic [2:0][7:0]  head_bank_hit;
  logic [1:0]       head_lane_slot1;
  logic [2:0]       head_lane_slot2;
  logic [7:0][1:0]  head_need;
  logic [1:0]       head_count;

  // CURRENT FLIT
  logic                   current_valid;
  logic [7:0]             current_dnum;
  logic [7:0][1:0]        current_need;
  logic [1:0]             current_count;
  logic [2:0][7:0]        current_bank_hit;
  logic [1:0]             current_lane_slot1;   // lane of slot 1 on its bank
  logic [2:0]             current_lane_slot2;

  logic [7:0]       bank_ready;
  logic             fire;
  logic [2:0][39:0] lane;
  logic [127:0]     beat;

  logic             out_full;

  logic [2:0][3:0]  event_opcode;
  logic [2:0][7:0]  event_tag;
  logic [2:0][2:0]  event_node;
  logic [2:0][2:0]  event_result;

  // REGION CLOCK GATE
  fld_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | oq_head_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = current_valid | e_rsp_valid;

  // RECORD DECODE
  // The record is decoded into per-bank counts and one-hot lane selects
  // before it becomes current, so that only an AND-OR stands between the
  // result queues and the East buffer.
  assign head_mask = oq_head[2:0];
  assign head_bank[0] = oq_head[5:3];
  assign head_bank[1] = oq_head[8:6];
  assign head_bank[2] = oq_head[11:9];
  assign head_dnum = oq_head[19:12];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 8; b++) begin
        head_bank_hit[k][b] = head_mask[k] & (head_bank[k] == 3'(b));
      end
    end
  end

  // A slot takes the lane after those of earlier slots on its bank, and slot 0
  // always takes lane 0.
  always_comb begin
    if (head_mask[0] & (head_bank[0] == head_bank[1])) begin
      head_lane_slot1 = 2'b10;
    end else begin
      head_lane_slot1 = 2'b01;
    end
    case ({head_mask[1] & (head_bank[1] == head_bank[2]),
           head_mask[0] & (head_bank[0] == head_bank[2])})
      2'b00: head_lane_slot2 = 3'b001;
      2'b11: head_lane_slot2 = 3'b100;
      default: head_lane_slot2 = 3'b010;
    endcase
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      head_need[b] = {1'b0, head_bank_hit[0][b]} + {1'b0, head_bank_hit[1][b]} + {1'b0, head_bank_hit[2][b]};
    end
  end

  assign head_count = {1'b0, head_mask[0]} + {1'b0, head_mask[1]} + {1'b0, head_mask[2]};

  // MERGE DECISION
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_ready[b] = res_count[b] >= {1'b0, current_need[b]};
    end
  end

  assign fire = current_valid & ~out_full & (&bank_ready);
  assign oq_pop = oq_head_valid & (~current_valid | fire);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      res_pop[b] = fire ? current_need[b] : 2'd0;
    end
  end

  // CURRENT FLIT REGISTER
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (oq_pop) begin
      current_valid <= 1'b1;
    end else if (fire) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (oq_pop) begin
      current_dnum <= head_dnum;
      current_need <= head_need;
      current_count <= head_count;
      current_bank_hit <= head_bank_hit;
      current_lane_slot1 <= head_lane_slot1;
      current_lane_slot2 <= head_lane_slot2;
    end
  end

  // LANE GATHER
  always_comb begin
    lane = '0;
    for (int b = 0; b < 8; b++) begin
      lane[0] = lane[0] | (res_data[b][0 +: 40] & {40{current_bank_hit[0][b]}});
      for (int j = 0; j < 2; j++) begin
        lane[1] = lane[1] | (res_data[b][40*j +: 40] & {40{current_bank_hit[1][b] & current_lane_slot1[j]}});
      end
      for (int j = 0; j < 3; j++) begin
        lane[2] = lane[2] | (res_data[b][40*j +: 40] & {40{current_bank_hit[2][b] & current_lane_slot2[j]}});
      end
    end
  end

  assign beat = {current_dnum, lane[2], lane[1], lane[0]};

  // EAST OUTPUT BUFFER
  fld_out_buffer #(
    .WIDTH (128)
  ) u_out_buffer (
    .clk      (gated_clk),
    .reset    (reset),
    .push     (fire),
    .push_msg (beat),
    .full     (out_full),
    .valid    (e_rsp_valid),
    .ready    (e_rsp_ready),
    .msg      (e_rsp_msg),
    .pop      ()
  );

  // ERROR EVENTS AND COUNT
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      m_err_valid <= 3'b000;
      m_rsp_checked <= 2'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        m_err_valid[k] <= fire & (lane[k][C_CHECK_LSB +: 3] != CHECK_OK);
      end
      m_rsp_checked <= fire ? current_count : 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fire) begin
      for (int k = 0; k < 3; k++) begin
        event_opcode[k] <= lane[k][C_OPCODE_LSB +: 4];
        event_tag[k] <= lane[k][C_TAG_LSB +: 8];
        event_node[k] <= lane[k][C_NODE_LSB +: 3];
        event_result[k] <= lane[k][C_CHECK_LSB +: 3];
      end
    end
  end

  // Class, slot and the top bit of the code are constant for a lane and are
  // not registered. A failed check reports code 8 plus its result.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      m_err_event[EV_W*k + EV_OPCODE_LSB +: 4] = event_opcode[k];
      m_err_event[EV_W*k + EV_TAG_LSB +: 8] = event_tag[k];
      m_err_event[EV_W*k + EV_NODE_LSB +: 3] = event_node[k];
      m_err_event[EV_W*k + EV_CLASS_LSB +: 2] = MC_RSP;
      m_err_event[EV_W*k + EV_SLOT_LSB +: 2] = 2'(k);
      m_err_event[EV_W*k + EV_CODE_LSB +: 4] = {1'b1, event_result[k]};
    end
  end

endmodule
