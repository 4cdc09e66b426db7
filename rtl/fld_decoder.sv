// Slot checks, credit copies and data pairing at stage D.
module fld_decoder
  import fld_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              u_valid,
  input  logic              u_header,
  input  logic              u_data,
  input  logic              u_reserved,
  input  logic [FLIT_W-1:0] u_flit,
  input  logic [2:0]        u_home,
  input  logic [2:0]        u_snoop,
  input  logic [2:0]        u_response,
  input  logic [2:0]        u_bad,
  input  logic [11:0]       u_code,
  input  logic [5:0]        u_class,
  input  logic [5:0]        u_home_rank,
  input  logic [5:0]        u_snoop_rank,
  input  logic [2:0]        u_response_first,
  input  logic              u_response_good,
  input  logic [3:0]        u_data_sum,
  input  logic [26:0]       u_keep,
  input  logic [1:0]        u_home_data,
  input  logic [3:0]        crd_pulse,         // registered w_crd_*, by class
  output logic              d_home_valid,
  output logic [95:0]       d_home_msg,
  output logic              d_snp_valid,
  output logic [SNP_W-1:0]  d_snp_msg,
  output logic              d_rsp_valid,
  output logic [73:0]       d_rsp_entry,
  output logic              d_dat_valid,
  output logic [FLIT_W-1:0] d_dat_payload,
  output logic [1:0]        d_return_home,
  output logic [1:0]        d_return_snp,
  output logic              d_return_rsp,
  output logic              d_return_dat,
  output logic [2:0]        d_err_valid,
  output logic [3*EV_W-1:0] d_err_event,
  output logic              d_flit_taken
);

  localparam int SLOTS = 3;
  localparam int OWED_W = 9;
  localparam int COPY_W = 8;
  localparam int LANE_W = 22;
  localparam int HEAD_W = F_STATUS_LSB + 4;   // opcode to status
  localparam int NAME_W = F_TAG_LSB + 8;      // opcode, node and tag

  function automatic int slot_base(int slot);
    case (slot)
      0: return SLOT0_LSB;
      1: return SLOT1_LSB;
      default: return SLOT2_LSB;
    endcase
  endfunction

  function automatic logic [EV_W-1:0] error_event(logic [3:0] code, logic [1:0] slot,
                                                  logic [1:0] message_class, logic [NAME_W-1:0] name);
    logic [EV_W-1:0] result;
    result = '0;
    result[EV_CODE_LSB +: 4] = code;
    result[EV_SLOT_LSB +: 2] = slot;
    result[EV_CLASS_LSB +: 2] = message_class;
    result[EV_NODE_LSB +: 3] = name[F_NODE_LSB +: 3];
    result[EV_TAG_LSB +: 8] = name[F_TAG_LSB +: 8];
    result[EV_OPCODE_LSB +: 4] = name[F_OPCODE_LSB +: 4];
    return result;
  endfunction

  function automatic logic enough(logic [1:0] rank, logic one, logic two, logic three);
    case (rank)
      2'd0: return one;
      2'd1: return two;
      default: return three;
    endcase
  endfunction

  // REGION CLOCK GATE
  logic decoder_clk;

  fld_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset || u_valid || d_flit_taken || (crd_pulse != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (decoder_clk)
  );

  // LOOP STATE
  logic [COPY_W-1:0] credit_copy [4];   // by class, MC_*
  logic [3:0]        pending;
  logic [OWED_W-1:0] keep_mask;         // bit 0 is the next owed flit
  logic [DNUM_W-1:0] data_number;

  // CREDIT CHECK
  logic [3:0]       has_one;
  logic [3:0]       has_two;
  logic [3:0]       has_three;
  logic [SLOTS-1:0] home_ok;
  logic [SLOTS-1:0] snoop_ok;
  logic [SLOTS-1:0] credit_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      has_one[c] = credit_copy[c] != '0;
      has_two[c] = credit_copy[c] > COPY_W'(1);
      has_three[c] = credit_copy[c] > COPY_W'(2);
    end

    for (int k = 0; k < SLOTS; k++) begin
      home_ok[k] = enough(u_home_rank[2*k +: 2],
                          has_one[MC_HOME], has_two[MC_HOME], has_three[MC_HOME]);
      snoop_ok[k] = enough(u_snoop_rank[2*k +: 2],
                           has_one[MC_SNP], has_two[MC_SNP], has_three[MC_SNP]);
      if (u_home[k])
        credit_ok[k] = home_ok[k];
      else if (u_snoop[k])
        credit_ok[k] = snoop_ok[k];
      else if (u_response[k])
        credit_ok[k] = has_one[MC_RSP];
      else
        credit_ok[k] = 1'b1;
    end
  end

  // SLOT DECISIONS
  logic             pending_zero;
  logic             header_checked;   // arrives with no data owed
  logic             header_dropped;   // arrives while data is owed
  logic [SLOTS-1:0] message;
  logic [SLOTS-1:0] accepted;
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0] home_back;
  logic [SLOTS-1:0] snoop_back;
  logic             response_taken;
  logic             response_back;
  logic             response_accepted;

  always_comb begin
    pending_zero = pending == 4'd0;
    header_checked = u_header && pending_zero;
    header_dropped = u_header && !pending_zero;

    for (int k = 0; k < SLOTS; k++) begin
      message[k] = u_home[k] || u_snoop[k] || u_response[k];
      accepted[k] = header_checked && message[k] && credit_ok[k] && !u_bad[k];
      // Only the first response slot reports a missing response credit.
      slot_error[k] = header_checked
                      && ((!credit_ok[k] && (!u_response[k] || u_response_first[k]))
                          || (credit_ok[k] && u_bad[k]));
      home_back[k] = u_header && u_home[k] && home_ok[k] && (header_dropped || u_bad[k]);
      snoop_back[k] = u_header && u_snoop[k] && snoop_ok[k] && (header_dropped || u_bad[k]);
    end

    response_taken = u_header && (u_response != 3'd0) && has_one[MC_RSP];
    response_accepted = response_taken && header_checked && u_response_good;
    response_back = response_taken && (header_dropped || !u_response_good);
  end

  // DATA FLIT DECISIONS
  logic data_credit;
  logic data_owed;
  logic data_kept;
  logic data_back;

  always_comb begin
    data_credit = u_data && has_one[MC_DATA];
    data_owed = u_data && !pending_zero;
    data_kept = data_credit && !pending_zero && keep_mask[0];
    data_back = data_credit && !data_kept;
  end

  // WHOLE FLIT ERRORS
  logic       whole_error;
  logic [3:0] whole_code;

  always_comb begin
    whole_error = header_dropped || u_reserved || (u_data && (!has_one[MC_DATA] || pending_zero));
    if (header_dropped)
      whole_code = ERR_HEADER_OWED;
    else if (u_reserved)
      whole_code = ERR_TYPE_RESERVED;
    else if (!has_one[MC_DATA])
      whole_code = ERR_CREDIT;
    else
      whole_code = ERR_ORPHAN_DATA;
  end

  // CREDIT COPIES
  // The four possible results are formed from the copy alone, and the late take count only
  // selects one, to keep the loop short.
  logic [1:0]        taken [4];
  logic [COPY_W-1:0] copy_next [4];

  always_comb begin
    taken[MC_HOME] = 2'd0;
    taken[MC_SNP] = 2'd0;
    if (u_header) begin
      for (int k = 0; k < SLOTS; k++) begin
        taken[MC_HOME] = taken[MC_HOME] + {1'b0, u_home[k] && home_ok[k]};
        taken[MC_SNP] = taken[MC_SNP] + {1'b0, u_snoop[k] && snoop_ok[k]};
      end
    end
    taken[MC_RSP] = {1'b0, response_taken};
    taken[MC_DATA] = {1'b0, data_credit};

    for (int c = 0; c < 4; c++) begin
      case (taken[c])
        2'd0: copy_next[c] = credit_copy[c] + COPY_W'(crd_pulse[c]);
        2'd1: copy_next[c] = credit_copy[c] + COPY_W'(crd_pulse[c]) - COPY_W'(1);
        2'd2: copy_next[c] = credit_copy[c] + COPY_W'(crd_pulse[c]) - COPY_W'(2);
        default: copy_next[c] = credit_copy[c] + COPY_W'(crd_pulse[c]) - COPY_W'(3);
      endcase
    end
  end

  always_ff @(posedge decoder_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (reset)
        credit_copy[c] <= '0;
      else
        credit_copy[c] <= copy_next[c];
    end
  end

  // PENDING COUNT, KEEP MASK AND DATA NUMBER
  logic [OWED_W-1:0] keep_new;

  always_comb begin
    keep_new = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (accepted[k])
        keep_new = keep_new | u_keep[OWED_W*k +: OWED_W];
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (reset) begin
      pending <= 4'd0;
      keep_mask <= '0;
    end else if (header_checked) begin
      pending <= u_data_sum;
      keep_mask <= keep_new;
    end else if (data_owed) begin
      pending <= pending - 4'd1;
      keep_mask <= keep_mask >> 1;
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (reset)
      data_number <= '0;
    else if (data_kept)
      data_number <= data_number + DNUM_W'(1);
  end

  // ERROR EVENTS
  logic [3:0]      slot_code [SLOTS];
  logic [EV_W-1:0] first_event;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_code[k] = credit_ok[k] ? u_code[4*k +: 4] : ERR_CREDIT;
    end

    if (header_checked)
      first_event = error_event(slot_code[0], 2'd0, u_class[1:0], u_flit[SLOT0_LSB +: NAME_W]);
    else
      first_event = error_event(whole_code, 2'd3, u_header ? MC_HOME : MC_DATA, '0);
  end

  // OUTPUT REGISTERS
  // One register holds the flit for the home, response, data and error outputs. The data number
  // is read straight from its counter, which a header does not move.
  logic [FLIT_W-1:0] flit;
  logic [SLOTS-1:0]  lane_valid;
  logic [DNUM_W-1:0] beat_number;
  logic [EV_W-1:0]   lane0_event;
  logic [3:0]        lane_code [1:2];
  logic [1:0]        lane_class [1:2];

  assign d_dat_payload = flit;
  assign d_home_msg = {data_number, flit[SLOT0_LSB +: HOME_W]};

  always_comb begin
    d_rsp_entry[3*LANE_W +: DNUM_W] = beat_number;
    for (int k = 0; k < SLOTS; k++) begin
      d_rsp_entry[LANE_W*k +: LANE_W] = {flit[slot_base(k) +: HEAD_W], lane_valid[k]};
    end

    d_err_event[0 +: EV_W] = lane0_event;
    for (int k = 1; k < SLOTS; k++) begin
      d_err_event[EV_W*k +: EV_W] = error_event(lane_code[k], 2'(k), lane_class[k],
                                                flit[slot_base(k) +: NAME_W]);
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (reset) begin
      d_home_valid <= 1'b0;
      d_snp_valid <= 1'b0;
      d_rsp_valid <= 1'b0;
      d_dat_valid <= 1'b0;
      d_return_home <= 2'd0;
      d_return_snp <= 2'd0;
      d_return_rsp <= 1'b0;
      d_return_dat <= 1'b0;
      d_err_valid <= 3'd0;
      d_flit_taken <= 1'b0;
    end else begin
      d_home_valid <= accepted[0] && u_home[0];
      d_snp_valid <= (accepted[0] && u_snoop[0]) || (accepted[1] && u_snoop[1]);
      d_rsp_valid <= response_accepted;
      d_dat_valid <= data_kept;
      d_return_home <= {1'b0, home_back[0]} + {1'b0, home_back[1]} + {1'b0, home_back[2]};
      d_return_snp <= {1'b0, snoop_back[0]} + {1'b0, snoop_back[1]} + {1'b0, snoop_back[2]};
      d_return_rsp <= response_back;
      d_return_dat <= data_back;
      d_err_valid <= {slot_error[2], slot_error[1], slot_error[0] || whole_error};
      d_flit_taken <= u_valid;
    end
  end

  always_ff @(posedge decoder_clk) begin
    flit <= u_flit;
    d_snp_msg <= u_snoop[0] ? u_flit[SLOT0_LSB +: SNP_W] : u_flit[SLOT1_LSB +: SNP_W];
    lane_valid <= accepted & u_response;
    if (accepted[0] && u_home[0])
      beat_number <= data_number + DNUM_W'(u_home_data);
    else
      beat_number <= data_number;
    lane0_event <= first_event;
    for (int k = 1; k < SLOTS; k++) begin
      lane_code[k] <= slot_code[k];
      lane_class[k] <= u_class[2*k +: 2];
    end
  end

endmodule
