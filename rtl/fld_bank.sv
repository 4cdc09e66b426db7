// Tracking bank of one node, from the skid buffer to the result queue.
module fld_bank
  import fld_pkg::*;
#(
  parameter int BANK = 0,
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,

  input  logic [3:0]   x_write,
  input  logic [71:0]  x_resp,
  output logic         skid_pop,
  output logic         read_next_ok,

  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  input  logic [63:0]  alloc_entry,
  output logic         alloc_take,

  input  logic         clear,
  input  logic [7:0]   clear_addr,

  output logic [2:0]   res_count,
  output logic [119:0] res_data,
  input  logic [1:0]   res_pop,

  output logic         busy
);

  localparam int COUNT_W = $clog2(SKID_DEPTH + 1);
  localparam int SLOT_W = 18;
  localparam int LANE_W = 40;
  localparam int RES_DEPTH = 5;   // result queue entries
  localparam logic [2:0] NODE = 3'(BANK);

  // SLOT PAYLOAD FIELDS
  localparam int P_OPCODE_LSB = 0;
  localparam int P_TAG_LSB = 4;
  localparam int P_DFLITS_LSB = 12;
  localparam int P_STATUS_LSB = 14;

  // SKID BUFFER
  // Ring of entries with one-hot pointers.
  logic [SKID_DEPTH-1:0][SLOT_W-1:0] skid_entry;
  logic [SKID_DEPTH-1:0]             skid_read;
  logic [SKID_DEPTH-1:0]             skid_write;
  logic [3:0][SKID_DEPTH-1:0]        skid_write_step;   // write pointer advanced by 0 to 3
  logic [SKID_DEPTH-1:0]             skid_read_step;
  logic [SKID_DEPTH-1:0][3:0]        slot_take;         // entry i takes lane k
  logic [1:0]                        slot_total;
  logic [COUNT_W-1:0]                skid_count;
  logic [SLOT_W-1:0]                 skid_head;

  // PORT ARBITRATION
  logic        alloc_hazard;
  logic        read_promised;   // dispatch counts on a read this cycle
  logic        alloc_waited;    // the allocation at the head waited last cycle
  logic        read_room;
  logic        read_possible;
  logic        alloc_go;
  logic        read_go;
  logic        write_back_go;
  logic        early_write;
  logic [7:0]  early_addr;
  logic [63:0] early_data;

  // STAGE R
  logic       r_valid;
  logic [7:0] r_tag;
  logic [3:0] r_opcode;
  logic [3:0] r_status;
  logic [1:0] r_data_flits;   // as received
  logic [1:0] r_data_count;   // zero for opcodes without data
  logic [1:0] r_class;

  // STAGE C
  logic        c_valid;
  logic [7:0]  c_tag;
  logic [63:0] c_entry;       // entry as read
  logic        c_update;      // passed with a remainder left
  logic        c_zero;        // passed and used the remainder up
  logic        c_write;       // the entry changed and is written back
  logic [1:0]  c_remain;
  logic [63:0] c_result_entry;

  // WRITE-BACK BUFFER
  // Ring of three entries with one-hot pointers.
  logic [2:0][7:0]  wb_tag;
  logic [2:0][63:0] wb_entry;
  logic [2:0]       wb_valid;
  logic [2:0]       wb_push;
  logic [2:0]       wb_valid_next;
  logic [2:0]       wb_read;
  logic [2:0]       wb_write;
  logic [2:0][2:0]  wb_age;     // newest, second and oldest entry, one hot
  logic             wb_any;
  logic             wb_full;
  logic [7:0]       wb_head_tag;
  logic [63:0]      wb_head_entry;

  // SRAM
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  // FORWARDING AND CHECKS
  logic        hit_c;
  logic [2:0]  hit_wb;        // by age, newest first
  logic [2:0]  forward_select;
  logic        forward;
  logic [63:0] forward_entry;
  logic [63:0] entry_read;
  logic        parity_odd;
  logic        bad_valid;
  logic        bad_class;
  logic        bad_count;
  logic [2:0]  check;
  logic        pass;
  logic [1:0]  remain;
  logic        keep_fields;
  logic [LANE_W-1:0] lane;

  // RESULT QUEUE
  logic [RES_DEPTH-1:0][LANE_W-1:0] res_entry;   // head at entry 0
  logic [RES_DEPTH-1:0][LANE_W-1:0] res_shifted;
  logic [RES_DEPTH-1:0]             res_fill;    // entry takes the new result

  // SKID WRITE AND POP
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_write_step[n][(i + n) % SKID_DEPTH] = skid_write[i];
      end
    end
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_read_step[(i + 1) % SKID_DEPTH] = skid_read[i];
    end
    slot_total = 2'(x_write[0]) + 2'(x_write[1]) + 2'(x_write[2]) + 2'(x_write[3]);
  end

  // Each entry's place after the write pointer comes from registers, so the
  // late x_write only has to pick the slot.
  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      slot_take[i][0] = x_write[0] && skid_write_step[0][i];
      slot_take[i][1] = x_write[1] && ((skid_write_step[0][i] && !x_write[0])
                                       || (skid_write_step[1][i] && x_write[0]));
      slot_take[i][2] = x_write[2] && ((skid_write_step[0][i] && x_write[1:0] == 2'b00)
                                       || (skid_write_step[1][i] && (x_write[0] ^ x_write[1]))
                                       || (skid_write_step[2][i] && x_write[1:0] == 2'b11));
      // The retry lane never shares a cycle with another lane to its bank.
      slot_take[i][3] = x_write[3] && skid_write_step[0][i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (slot_take[i][0]) begin
        skid_entry[i] <= x_resp[0 +: SLOT_W];
      end else if (slot_take[i][1]) begin
        skid_entry[i] <= x_resp[SLOT_W +: SLOT_W];
      end else if (slot_take[i][2]) begin
        skid_entry[i] <= x_resp[2*SLOT_W +: SLOT_W];
      end else if (slot_take[i][3]) begin
        skid_entry[i] <= x_resp[3*SLOT_W +: SLOT_W];
      end
    end
  end

  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_head = skid_head | (skid_entry[i] & {SLOT_W{skid_read[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_read <= SKID_DEPTH'(1);
      skid_write <= SKID_DEPTH'(1);
    end else begin
      skid_count <= skid_count - COUNT_W'(read_go) + COUNT_W'(slot_total);
      skid_read <= read_go ? skid_read_step : skid_read;
      skid_write <= skid_write_step[slot_total];
    end
  end

  // Dispatch frees the entry in the cycle of the read.
  assign skid_pop = read_go;

  // PORT ARBITRATION
  // An allocation must not pass a response to its entry that has read but not
  // written back, or the write-back would overwrite the new entry.
  always_comb begin
    alloc_hazard = (r_valid && r_tag == alloc_tag) || (c_valid && c_tag == alloc_tag);
    for (int j = 0; j < 3; j++) begin
      if (wb_valid[j] && wb_tag[j] == alloc_tag) begin
        alloc_hazard = 1'b1;
      end
    end
  end

  assign wb_any = wb_valid != 3'b000;
  assign wb_full = wb_valid == 3'b111;
  assign read_room = ({1'b0, res_count} + {3'b000, r_valid}) < 4'(RES_DEPTH);
  // Responses that leave their entries as they were refill no write-back
  // buffer, so a stream of them would hold off a write-back, and with it an
  // allocation to that entry, for as long as it lasts. Once an allocation has
  // waited a cycle, the buffer goes ahead of reads.
  assign read_possible = skid_count != '0 && read_room && !wb_full && !clear && !(alloc_waited && wb_any);
  assign alloc_go = alloc_valid && !alloc_hazard && !wb_full && !clear && !read_promised;
  assign read_go = read_possible && !alloc_go;
  assign write_back_go = wb_any && (wb_full || !(clear || read_possible || alloc_go));
  assign alloc_take = alloc_go;

  // READ PROMISE
  // Dispatch may send one slot more than the free entries when the bank is
  // sure to read in that cycle. The bank is sure when an entry will wait, the
  // result queue has room even without a pop, the write-back buffer will not
  // be full, the clear is over and no allocation is waiting. A promised read
  // then goes ahead of an allocation that arrives in its cycle, which waits
  // one cycle. Dispatch keeps the same register from read_next_ok.
  assign read_next_ok = ({1'b0, res_count} + {3'b000, r_valid} + {3'b000, read_go}) < (4'(RES_DEPTH) + {2'b00, res_pop})
                        && wb_valid_next != 3'b111 && !clear && !alloc_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_waited <= 1'b0;
    end else begin
      alloc_waited <= alloc_valid && !alloc_go;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_promised <= 1'b0;
    end else begin
      read_promised <= read_next_ok && (skid_count - COUNT_W'(read_go) + COUNT_W'(slot_total)) != '0;
    end
  end

  // SRAM PORT
  // All but the allocation is settled from registers. The allocation compare
  // comes late, so it only picks between its own word and that choice.
  always_comb begin
    wb_head_tag = '0;
    wb_head_entry = '0;
    for (int j = 0; j < 3; j++) begin
      wb_head_tag = wb_head_tag | (wb_tag[j] & {8{wb_read[j]}});
      wb_head_entry = wb_head_entry | (wb_entry[j] & {64{wb_read[j]}});
    end

    if (wb_full) begin
      early_write = 1'b1;
      early_addr = wb_head_tag;
      early_data = wb_head_entry;
    end else if (clear) begin
      early_write = 1'b1;
      early_addr = clear_addr;
      early_data = '0;
    end else if (read_possible) begin
      early_write = 1'b0;
      early_addr = skid_head[P_TAG_LSB +: 8];
      early_data = wb_head_entry;
    end else begin
      early_write = 1'b1;
      early_addr = wb_head_tag;
      early_data = wb_head_entry;
    end
  end

  assign sram_enable = alloc_go || wb_any || clear || read_possible;
  assign sram_write = alloc_go || early_write;
  assign sram_addr = alloc_go ? alloc_tag : early_addr;
  assign sram_write_data = alloc_go ? alloc_entry : early_data;

  fld_sram_sp256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // STAGE R
  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= read_go;
    end
  end

  // Class and data count are decoded here to keep them off the read data path.
  always_ff @(posedge clk) begin
    if (read_go) begin
      r_tag <= skid_head[P_TAG_LSB +: 8];
      r_opcode <= skid_head[P_OPCODE_LSB +: 4];
      r_status <= skid_head[P_STATUS_LSB +: 4];
      r_data_flits <= skid_head[P_DFLITS_LSB +: 2];
      case (skid_head[P_OPCODE_LSB +: 4])
        OP_CMP: begin
          r_class <= CLASS_CMP;
          r_data_count <= 2'd0;
        end
        OP_DATA_SHARED, OP_DATA_UNIQUE: begin
          r_class <= CLASS_DATA;
          r_data_count <= skid_head[P_DFLITS_LSB +: 2];
        end
        default: begin
          r_class <= CLASS_SNP_RSP;
          r_data_count <= 2'd0;
        end
      endcase
    end
  end

  // FORWARDING
  // The newest pending update of the entry replaces the SRAM word. The select
  // comes from registers only, so it settles before the read data arrive.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      wb_age[0][j] = wb_write[(j + 1) % 3];
      wb_age[1][j] = wb_write[(j + 2) % 3];
      wb_age[2][j] = wb_write[j];
    end
    hit_c = c_valid && c_tag == r_tag;
    for (int a = 0; a < 3; a++) begin
      hit_wb[a] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        hit_wb[a] = hit_wb[a] || (wb_age[a][j] && wb_valid[j] && wb_tag[j] == r_tag);
      end
    end
    forward = hit_c || hit_wb != 3'b000;

    if (hit_wb[0]) begin
      forward_select = wb_age[0];
    end else if (hit_wb[1]) begin
      forward_select = wb_age[1];
    end else begin
      forward_select = wb_age[2];
    end
    forward_entry = '0;
    for (int j = 0; j < 3; j++) begin
      forward_entry = forward_entry | (wb_entry[j] & {64{forward_select[j]}});
    end
    if (hit_c) begin
      forward_entry = c_result_entry;
    end
  end

  assign entry_read = forward ? forward_entry : sram_read_data;

  // CHECKS
  // Parity is taken on each source before the select to shorten the read path.
  assign parity_odd = forward ? ^forward_entry : ^sram_read_data;
  assign bad_valid = !entry_read[E_VALID];
  assign bad_class = entry_read[E_CLASS_LSB +: 2] != r_class;
  assign bad_count = r_data_count > entry_read[E_REMAIN_LSB +: 2];
  assign remain = entry_read[E_REMAIN_LSB +: 2] - r_data_count;

  always_comb begin
    if (parity_odd) begin
      check = CHECK_PARITY;
    end else if (bad_valid) begin
      check = CHECK_NOT_VALID;
    end else if (bad_class) begin
      check = CHECK_CLASS;
    end else if (bad_count) begin
      check = CHECK_DFLITS;
    end else begin
      check = CHECK_OK;
    end
  end

  assign pass = !(parity_odd || bad_valid || bad_class || bad_count);
  assign keep_fields = !(parity_odd || bad_valid);

  // CHECKED RESPONSE
  always_comb begin
    lane = '0;
    lane[C_VALID] = 1'b1;
    lane[C_OPCODE_LSB +: 4] = r_opcode;
    lane[C_NODE_LSB +: 3] = NODE;
    lane[C_TAG_LSB +: 8] = r_tag;
    lane[C_DFLITS_LSB +: 2] = r_data_flits;
    lane[C_STATUS_LSB +: 4] = r_status;
    lane[C_CHECK_LSB +: 3] = check;
    lane[C_RTYPE_LSB +: 3] = keep_fields ? entry_read[E_RTYPE_LSB +: 3] : 3'd0;
    lane[C_AGENT_LSB +: 12] = keep_fields ? entry_read[E_AGENT_LSB +: 12] : 12'd0;
  end

  // STAGE C
  // The new entry is formed from registered flags one cycle later, which
  // keeps the 64-bit select out of the path from the SRAM.
  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      c_tag <= r_tag;
      c_entry <= entry_read;
      c_update <= pass && remain != 2'd0;
      c_zero <= pass && remain == 2'd0;
      c_write <= pass && (remain == 2'd0 || r_data_count != 2'd0);
      c_remain <= remain;
    end
  end

  // Only bits 4:3 change, so the new parity follows from the old one.
  always_comb begin
    if (c_zero) begin
      c_result_entry = '0;
    end else if (c_update) begin
      c_result_entry = c_entry;
      c_result_entry[E_REMAIN_LSB +: 2] = c_remain;
      c_result_entry[E_PARITY] = c_entry[E_PARITY] ^ c_entry[E_REMAIN_LSB] ^ c_entry[E_REMAIN_LSB + 1]
                                 ^ c_remain[0] ^ c_remain[1];
    end else begin
      c_result_entry = c_entry;
    end
  end

  // WRITE-BACK BUFFER
  // Only an entry that changed is written back, so a response that fails or
  // leaves the remainder as it was takes one cycle of the port.
  assign wb_push = (c_valid && c_write) ? wb_write : 3'b000;
  assign wb_valid_next = (wb_valid & ~(write_back_go ? wb_read : 3'b000)) | wb_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 3'b000;
      wb_read <= 3'b001;
      wb_write <= 3'b001;
    end else begin
      wb_valid <= wb_valid_next;
      if (c_valid && c_write) begin
        wb_write <= {wb_write[1:0], wb_write[2]};
      end
      if (write_back_go) begin
        wb_read <= {wb_read[1:0], wb_read[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (wb_push[j]) begin
        wb_tag[j] <= c_tag;
        wb_entry[j] <= c_result_entry;
      end
    end
  end

  // RESULT QUEUE
  // Five entries let the banks read far enough ahead of the merge that one
  // bank which fell behind does not stop the others, so the merge finds each
  // flit's results ready. The merge's pop arrives late. The place of the new
  // result is decoded from the count for every pop value in advance, and the
  // pop only selects.
  assign res_shifted = res_entry >> (LANE_W * res_pop);

  always_comb begin
    for (int i = 0; i < RES_DEPTH; i++) begin
      res_fill[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (res_pop == 2'(p) && res_count == 3'(i + p)) begin
          res_fill[i] = r_valid;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RES_DEPTH; i++) begin
      if (res_fill[i]) begin
        res_entry[i] <= lane;
      end else begin
        res_entry[i] <= res_shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_count <= 3'd0;
    end else begin
      res_count <= res_count - {1'b0, res_pop} + {2'b00, r_valid};
    end
  end

  assign res_data = res_entry[2:0];

  // CLOCK GATE REQUEST
  assign busy = skid_count != '0 || r_valid || c_valid || wb_any || res_count != 3'd0;

endmodule
