// Slot extraction and opcode decode ahead of the slot checks.
module fld_unpack
  import fld_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              w0_valid,
  input  logic [1:0]        w0_type,
  input  logic [FLIT_W-1:0] w0_flit,
  output logic              u_valid,
  output logic              u_header,
  output logic              u_data,
  output logic              u_reserved,          // flit type 3
  output logic [FLIT_W-1:0] u_flit,
  output logic [2:0]        u_home,              // per slot, opcode class
  output logic [2:0]        u_snoop,
  output logic [2:0]        u_response,
  output logic [2:0]        u_bad,               // per slot, fails a rule other than credits
  output logic [11:0]       u_code,              // per slot, first failing rule of 1 to 4
  output logic [5:0]        u_class,             // per slot, class of the error report
  output logic [5:0]        u_home_rank,         // per slot, home opcodes in earlier slots
  output logic [5:0]        u_snoop_rank,
  output logic [2:0]        u_response_first,
  output logic              u_response_good,     // a response slot passes rules 1 to 4
  output logic [3:0]        u_data_sum,
  output logic [26:0]       u_keep,              // per slot, owed flits of that slot
  output logic [1:0]        u_home_data          // data flits of a home write in slot 0
);

  localparam int SLOTS = 3;
  localparam int OWED_W = 9;

  function automatic int slot_base(int slot);
    case (slot)
      0: return SLOT0_LSB;
      1: return SLOT1_LSB;
      default: return SLOT2_LSB;
    endcase
  endfunction

  // REGION CLOCK GATE
  logic unpack_clk;

  fld_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset || w0_valid || u_valid),
    .test_enable(scan_en),
    .gated_clk  (unpack_clk)
  );

  // OPCODE DECODE
  logic [3:0]       opcode [SLOTS];
  logic [SLOTS-1:0] is_empty;
  logic [SLOTS-1:0] is_home;
  logic [SLOTS-1:0] is_snoop;
  logic [SLOTS-1:0] is_response;
  logic [SLOTS-1:0] is_reserved;
  logic [SLOTS-1:0] is_data;
  logic [SLOTS-1:0] fits;
  logic [1:0]       announced [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      opcode[k] = w0_flit[slot_base(k) + F_OPCODE_LSB +: 4];
      is_empty[k] = opcode[k] == OP_EMPTY;
      is_home[k] = (opcode[k] >= OP_RD_SHARED) && (opcode[k] <= OP_WR_PARTIAL);
      is_snoop[k] = (opcode[k] >= OP_SNP_SHARED) && (opcode[k] <= OP_SNP_CUR);
      is_response[k] = (opcode[k] >= OP_CMP) && (opcode[k] <= OP_SNP_RSP_S);
      is_reserved[k] = opcode[k] == OP_RESERVED;
      is_data[k] = (opcode[k] == OP_WR_BACK) || (opcode[k] == OP_WR_PARTIAL)
                   || (opcode[k] == OP_DATA_SHARED) || (opcode[k] == OP_DATA_UNIQUE);
      fits[k] = !(is_home[k] && (k != 0)) && !(is_snoop[k] && (k == 2));
      announced[k] = is_data[k] ? w0_flit[slot_base(k) + F_DFLITS_LSB +: 2] : 2'd0;
    end
  end

  // SLOT RULES
  logic [SLOTS-1:0] empty_before;
  logic [SLOTS-1:0] request_before;
  logic [3:0]       code [SLOTS];
  logic [1:0]       report_class [SLOTS];

  always_comb begin
    empty_before[0] = 1'b0;
    empty_before[1] = is_empty[0];
    empty_before[2] = is_empty[0] || is_empty[1];
    request_before[0] = 1'b0;
    request_before[1] = is_home[0] || is_snoop[0];
    request_before[2] = is_home[0] || is_snoop[0] || is_home[1] || is_snoop[1];

    for (int k = 0; k < SLOTS; k++) begin
      if (is_empty[k])
        code[k] = 4'd0;
      else if (is_reserved[k])
        code[k] = ERR_OPCODE_RESERVED;
      else if (!fits[k])
        code[k] = ERR_OPCODE_SLOT;
      else if (empty_before[k])
        code[k] = ERR_AFTER_EMPTY;
      else if ((is_home[k] || is_snoop[k]) && request_before[k])
        code[k] = ERR_SECOND_REQUEST;
      else
        code[k] = 4'd0;

      if (is_snoop[k])
        report_class[k] = MC_SNP;
      else if (is_response[k])
        report_class[k] = MC_RSP;
      else
        report_class[k] = MC_HOME;
    end
  end

  // CREDIT RANKS
  logic [1:0] home_rank [SLOTS];
  logic [1:0] snoop_rank [SLOTS];

  always_comb begin
    home_rank[0] = 2'd0;
    home_rank[1] = {1'b0, is_home[0]};
    home_rank[2] = {1'b0, is_home[0]} + {1'b0, is_home[1]};
    snoop_rank[0] = 2'd0;
    snoop_rank[1] = {1'b0, is_snoop[0]};
    snoop_rank[2] = {1'b0, is_snoop[0]} + {1'b0, is_snoop[1]};
  end

  // RESPONSES
  logic [SLOTS-1:0] response_first;
  logic             response_good;

  always_comb begin
    response_first[0] = is_response[0];
    response_first[1] = is_response[1] && !is_response[0];
    response_first[2] = is_response[2] && !is_response[1] && !is_response[0];
    response_good = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      response_good = response_good || (is_response[k] && (code[k] == 4'd0));
    end
  end

  // OWED DATA
  // Each slot's owed flits sit after those of the slots before it, accepted or not.
  logic [3:0]        offset [SLOTS];
  logic [2:0]        run [SLOTS];
  logic [OWED_W-1:0] keep [SLOTS];
  logic [3:0]        data_sum;

  always_comb begin
    offset[0] = 4'd0;
    offset[1] = {2'd0, announced[0]};
    offset[2] = {2'd0, announced[0]} + {2'd0, announced[1]};
    data_sum = {2'd0, announced[0]} + {2'd0, announced[1]} + {2'd0, announced[2]};

    for (int k = 0; k < SLOTS; k++) begin
      case (announced[k])
        2'd0: run[k] = 3'b000;
        2'd1: run[k] = 3'b001;
        2'd2: run[k] = 3'b011;
        default: run[k] = 3'b111;
      endcase
      keep[k] = {6'd0, run[k]} << offset[k];
    end
  end

  // U REGISTER
  always_ff @(posedge unpack_clk) begin
    if (reset) begin
      u_valid <= 1'b0;
      u_header <= 1'b0;
      u_data <= 1'b0;
      u_reserved <= 1'b0;
    end else begin
      u_valid <= w0_valid;
      u_header <= w0_valid && (w0_type == TYPE_HEADER);
      u_data <= w0_valid && (w0_type == TYPE_DATA);
      u_reserved <= w0_valid && (w0_type == TYPE_RESERVED);
    end
  end

  always_ff @(posedge unpack_clk) begin
    u_flit <= w0_flit;
    u_home <= is_home;
    u_snoop <= is_snoop;
    u_response <= is_response;
    u_response_first <= response_first;
    u_response_good <= response_good;
    u_data_sum <= data_sum;
    u_home_data <= is_home[0] ? announced[0] : 2'd0;
    for (int k = 0; k < SLOTS; k++) begin
      u_bad[k] <= code[k] != 4'd0;
      u_code[4*k +: 4] <= code[k];
      u_class[2*k +: 2] <= report_class[k];
      u_home_rank[2*k +: 2] <= home_rank[k];
      u_snoop_rank[2*k +: 2] <= snoop_rank[k];
      u_keep[OWED_W*k +: OWED_W] <= keep[k];
    end
  end

endmodule
