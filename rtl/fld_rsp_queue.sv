// Response queue and slot-by-slot dispatch to the bank skid buffers.
module fld_rsp_queue
  import fld_pkg::*;
#(
  parameter int SKID_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        d_rsp_valid,
  input  logic [73:0] d_rsp_entry,
  input  logic [7:0]  skid_pop,
  input  logic [7:0]  read_next_ok,
  input  logic        oq_ready,
  output logic [3:0]  x_valid,
  output logic [11:0] x_bank,
  output logic [71:0] x_resp,
  output logic        oq_write,
  output logic [19:0] oq_record,
  output logic        rsp_credit_return,
  output logic        busy
);

  localparam int SLOTS = 3;
  localparam int LANE_W = 22;
  localparam int QENTRY_W = 3 * LANE_W + DNUM_W;
  localparam int DEPTH = 128;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int ROOM_W = $clog2(SKID_DEPTH + 1);
  localparam int WORD_W = 64;                      // one macro word

  // QUEUE STATE
  logic                head_valid;
  logic [QENTRY_W-1:0] head_entry;
  logic [SLOTS-1:0]    head_sent;
  logic                second_valid;
  logic [QENTRY_W-1:0] second_entry;
  logic [SLOTS-1:0]    second_sent;
  logic                read_pending;
  logic [ADDR_W:0]     stored;             // entries in the macros, not yet read
  logic [ADDR_W-1:0]   write_pointer;
  logic [ADDR_W-1:0]   read_pointer;
  logic [ROOM_W-1:0]   room [NODES];        // free skid entries per bank
  logic [NODES-1:0]    avail_one;           // room with a promised read, none on the retry's bank
  logic [NODES-1:0]    avail_two;
  logic [NODES-1:0]    avail_three;
  logic [NODES-1:0]    room_one;            // room with a promised read, for the retry register
  logic                retry_valid;         // a slot that left its flit for the retry lane
  logic [2:0]          retry_bank;
  logic [17:0]         retry_resp;
  logic [QENTRY_W-1:0] read_entry;

  assign busy = head_valid || read_pending || (stored != '0) || retry_valid;

  // REGION CLOCK GATE
  logic queue_clk;

  fld_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset || d_rsp_valid || busy || (skid_pop != 8'd0) || rsp_credit_return),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  // DISPATCH SOURCE
  // With the queue empty the D register is dispatched directly, so its responses reach the skid
  // buffers one edge after D.
  logic                empty;
  logic                source_valid;
  logic [QENTRY_W-1:0] source_entry;
  logic [SLOTS-1:0]    source_sent;
  logic [SLOTS-1:0]    lane_valid;
  logic [2:0]          bank [SLOTS];

  always_comb begin
    empty = !head_valid && !read_pending && (stored == '0);
    source_valid = head_valid || (empty && d_rsp_valid);
    source_entry = head_valid ? head_entry : d_rsp_entry;
    source_sent = head_valid ? head_sent : 3'b000;
    for (int k = 0; k < SLOTS; k++) begin
      lane_valid[k] = source_entry[LANE_W*k];
      bank[k] = source_entry[LANE_W*k + 5 +: 3];
    end
  end

  // SLOT DISPATCH
  // A slot goes when its bank has room for it and for the remaining slots
  // before it on the same bank, whatever the other banks hold. The three
  // grants are formed side by side rather than slot after slot, to keep the
  // path to the skid buffers short.
  logic             starting;
  logic             allowed;
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] fits;
  logic [SLOTS-1:0] go;
  logic [SLOTS-1:0] stuck;
  logic             retry_go;
  logic             retry_free;
  logic             move;
  logic             finished;

  // RETRY LANE
  // A head with one slot left that finds no room leaves that slot in the
  // retry register and goes, so that one full bank does not cost a cycle of
  // every lane. The retry register goes on a fourth lane as soon as its bank
  // has room, and while it holds a slot, no other slot goes to its bank,
  // which keeps each bank's order. The hold is folded into the avail
  // registers, so the grants below are unchanged.
  assign retry_go = retry_valid && room_one[retry_bank];
  assign retry_free = !retry_valid || retry_go;

  always_comb begin
    starting = source_sent == 3'b000;
    allowed = source_valid && (!starting || oq_ready);
    remaining = lane_valid & ~source_sent;

    fits[0] = !remaining[0] || avail_one[bank[0]];
    if (remaining[0] && (bank[0] == bank[1]))
      fits[1] = !remaining[1] || avail_two[bank[1]];
    else
      fits[1] = !remaining[1] || avail_one[bank[1]];
    case ({remaining[0] && (bank[0] == bank[2]), remaining[1] && (bank[1] == bank[2])})
      2'b00: fits[2] = !remaining[2] || avail_one[bank[2]];
      2'b11: fits[2] = !remaining[2] || avail_three[bank[2]];
      default: fits[2] = !remaining[2] || avail_two[bank[2]];
    endcase

    go = {SLOTS{allowed}} & remaining & fits;
    stuck = remaining & ~fits;
    move = allowed && retry_free && ((stuck == 3'b001) || (stuck == 3'b010) || (stuck == 3'b100));
    finished = allowed && ((fits == 3'b111) || move);
  end

  // SECOND FLIT
  // Once the head has started, the flit behind it may use the lanes of the
  // head's sent slots, on banks where the head has nothing left to send, so
  // that a slot waiting for one bank does not hold the others. Its order
  // record follows the head's.
  logic [SLOTS-1:0] second_lane_valid;
  logic [2:0]       second_bank [SLOTS];
  logic             second_starting;
  logic             second_allowed;
  logic [SLOTS-1:0] second_remaining;
  logic [SLOTS-1:0] second_blocked;     // the head has a slot left on its bank
  logic [SLOTS-1:0] second_fits;
  logic [SLOTS-1:0] second_go;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      second_lane_valid[k] = second_entry[LANE_W*k];
      second_bank[k] = second_entry[LANE_W*k + 5 +: 3];
    end

    second_starting = second_sent == 3'b000;
    second_allowed = head_valid && second_valid && (head_sent != 3'b000) && (!second_starting || oq_ready);
    second_remaining = second_lane_valid & ~second_sent;

    for (int k = 0; k < SLOTS; k++) begin
      second_blocked[k] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        second_blocked[k] = second_blocked[k] || (remaining[j] && (bank[j] == second_bank[k]));
      end
    end

    second_fits[0] = avail_one[second_bank[0]];
    if (second_remaining[0] && (second_bank[0] == second_bank[1]))
      second_fits[1] = avail_two[second_bank[1]] && !remaining[0];
    else
      second_fits[1] = avail_one[second_bank[1]];
    case ({second_remaining[0] && (second_bank[0] == second_bank[2]),
           second_remaining[1] && (second_bank[1] == second_bank[2])})
      2'b00: second_fits[2] = avail_one[second_bank[2]];
      2'b11: second_fits[2] = avail_three[second_bank[2]] && !remaining[0] && !remaining[1];
      2'b01: second_fits[2] = avail_two[second_bank[2]] && !remaining[1];
      default: second_fits[2] = avail_two[second_bank[2]] && !remaining[0];
    endcase

    second_go = {SLOTS{second_allowed}} & second_remaining & ~remaining & ~second_blocked & second_fits;
  end

  // LANES
  // Lane k carries slot k of the head while that slot remains, and else slot k
  // of the second flit. The selects come from registers. Lane 3 carries the
  // retry register.
  always_comb begin
    x_valid = {retry_go, go | second_go};
    x_bank[9 +: 3] = retry_bank;
    x_resp[54 +: 18] = retry_resp;
    for (int k = 0; k < SLOTS; k++) begin
      if (remaining[k]) begin
        x_bank[3*k +: 3] = bank[k];
        x_resp[18*k +: 18] = {source_entry[LANE_W*k + 8 +: 14], source_entry[LANE_W*k + 1 +: 4]};
      end else begin
        x_bank[3*k +: 3] = second_bank[k];
        x_resp[18*k +: 18] = {second_entry[LANE_W*k + 8 +: 14], second_entry[LANE_W*k + 1 +: 4]};
      end
    end
  end

  // ORDER RECORD
  // The head and the second flit never start in one cycle.
  assign oq_write = (starting && ((go != 3'b000) || move)) || (second_starting && (second_go != 3'b000));
  assign oq_record = starting ? {source_entry[3*LANE_W +: DNUM_W], bank[2], bank[1], bank[0], lane_valid}
                              : {second_entry[3*LANE_W +: DNUM_W], second_bank[2], second_bank[1], second_bank[0],
                                 second_lane_valid};

  // ROOM COUNTERS
  // room follows the bank's skid count exactly, since the bank reports each
  // read in its cycle. The promise is formed as the bank forms its own, so
  // both sides agree on the extra slot.
  logic [2:0] sent_to [NODES];

  always_comb begin
    for (int b = 0; b < NODES; b++) begin
      sent_to[b] = 3'd0;
      for (int k = 0; k < SLOTS + 1; k++) begin
        sent_to[b] = sent_to[b] + {2'b00, x_valid[k] && (x_bank[3*k +: 3] == 3'(b))};
      end
    end
  end

  // The dispatch count arrives late, so it only selects among results formed from the counter.
  logic [ROOM_W-1:0] room_next [NODES];
  logic [NODES-1:0]  promised_next;
  logic [ROOM_W:0]   avail_next [NODES];

  always_comb begin
    for (int b = 0; b < NODES; b++) begin
      case (sent_to[b])
        3'd0: room_next[b] = room[b] + ROOM_W'(skid_pop[b]);
        3'd1: room_next[b] = room[b] + ROOM_W'(skid_pop[b]) - ROOM_W'(1);
        3'd2: room_next[b] = room[b] + ROOM_W'(skid_pop[b]) - ROOM_W'(2);
        default: room_next[b] = room[b] + ROOM_W'(skid_pop[b]) - ROOM_W'(3);
      endcase
      promised_next[b] = read_next_ok[b] && (room_next[b] != ROOM_W'(SKID_DEPTH));
      avail_next[b] = {1'b0, room_next[b]} + {{ROOM_W{1'b0}}, promised_next[b]};
    end
  end

  // RETRY REGISTER
  // It takes the one stuck slot of a head that moves, and the bank it will
  // hold in the next cycle is taken out of the avail registers.
  logic             retry_valid_next;
  logic [2:0]       stuck_bank;
  logic [17:0]      stuck_resp;
  logic [NODES-1:0] retry_hold_next;

  always_comb begin
    stuck_bank = '0;
    stuck_resp = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (stuck[k]) begin
        stuck_bank = bank[k];
        stuck_resp = {source_entry[LANE_W*k + 8 +: 14], source_entry[LANE_W*k + 1 +: 4]};
      end
    end
    retry_valid_next = move || (retry_valid && !retry_go);
    for (int b = 0; b < NODES; b++) begin
      retry_hold_next[b] = retry_valid_next && ((move ? stuck_bank : retry_bank) == 3'(b));
    end
  end

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= retry_valid_next;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (move) begin
      retry_bank <= stuck_bank;
      retry_resp <= stuck_resp;
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int b = 0; b < NODES; b++) begin
      if (reset) begin
        room[b] <= ROOM_W'(SKID_DEPTH);
        room_one[b] <= 1'b1;
        avail_one[b] <= 1'b1;
        avail_two[b] <= 1'b1;
        avail_three[b] <= SKID_DEPTH >= 3;
      end else begin
        room[b] <= room_next[b];
        room_one[b] <= avail_next[b] >= (ROOM_W+1)'(1);
        avail_one[b] <= avail_next[b] >= (ROOM_W+1)'(1) && !retry_hold_next[b];
        avail_two[b] <= avail_next[b] >= (ROOM_W+1)'(2) && !retry_hold_next[b];
        avail_three[b] <= avail_next[b] >= (ROOM_W+1)'(3) && !retry_hold_next[b];
      end
    end
  end

  // QUEUE MOVES
  // The head and second registers form a two-entry buffer after the macros. An entry from D
  // enters it only when nothing older waits in the macros, and a read is issued only when its
  // data will find room one cycle later.
  logic                head_pop;
  logic                to_registers;
  logic                to_macros;
  logic                arrival_valid;
  logic [QENTRY_W-1:0] arrival_entry;
  logic [SLOTS-1:0]    arrival_sent;
  logic [1:0]          held;
  logic                read_issue;

  always_comb begin
    head_pop = head_valid && finished;
    to_registers = d_rsp_valid && !read_pending && (stored == '0)
                   && (!head_valid || !second_valid || head_pop)
                   && !(empty && finished);
    to_macros = d_rsp_valid && !empty && ((stored != '0) || read_pending || (second_valid && !head_pop));

    arrival_valid = read_pending || to_registers;
    arrival_entry = read_pending ? read_entry : d_rsp_entry;
    arrival_sent = head_valid ? 3'b000 : go;

    held = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, read_pending};
    read_issue = (stored != '0) && ((held < 2'd2) || ((held == 2'd2) && head_pop));
  end

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_sent <= 3'b000;
      second_valid <= 1'b0;
      second_sent <= 3'b000;
    end else if (head_valid && !head_pop) begin
      head_sent <= head_sent | go;
      second_sent <= second_valid ? (second_sent | second_go) : 3'b000;
      if (!second_valid)
        second_valid <= arrival_valid;
    end else if (head_valid && second_valid) begin
      head_sent <= second_sent | second_go;
      second_valid <= arrival_valid;
      second_sent <= 3'b000;
    end else begin
      head_valid <= arrival_valid;
      head_sent <= arrival_sent;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (head_valid && !head_pop) begin
      if (!second_valid)
        second_entry <= arrival_entry;
    end else if (head_valid && second_valid) begin
      head_entry <= second_entry;
      second_entry <= arrival_entry;
    end else begin
      head_entry <= arrival_entry;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      rsp_credit_return <= 1'b0;
    end else begin
      read_pending <= read_issue;
      rsp_credit_return <= finished;
      if (to_macros && !read_issue)
        stored <= stored + (ADDR_W+1)'(1);
      else if (read_issue && !to_macros)
        stored <= stored - (ADDR_W+1)'(1);
      if (to_macros)
        write_pointer <= write_pointer + ADDR_W'(1);
      if (read_issue)
        read_pointer <= read_pointer + ADDR_W'(1);
    end
  end

  // MACROS
  // Every entry from D that is not dispatched directly is written at the write pointer, so the
  // write enable does not wait for dispatch, and the pointer moves only for entries kept in the
  // macros. The word at the pointer is always free because the response credits hold the entries
  // in flight to 128.
  logic [2*WORD_W-1:0] write_word;
  // The top 55 bits of the second macro are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*WORD_W-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {{(2*WORD_W-QENTRY_W){1'b0}}, d_rsp_entry};
  assign read_entry = read_word[QENTRY_W-1:0];

  for (genvar i = 0; i < 2; i++) begin : gen_sram
    fld_sram_tp128x64 u_sram (
      .clk         (queue_clk),
      .write_enable(d_rsp_valid && !empty),
      .write_addr  (write_pointer),
      .write_data  (write_word[WORD_W*i +: WORD_W]),
      .read_enable (read_issue),
      .read_addr   (read_pointer),
      .read_data   (read_word[WORD_W*i +: WORD_W])
    );
  end

endmodule
