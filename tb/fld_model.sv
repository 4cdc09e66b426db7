`ifndef FLD_MODEL_SV
`define FLD_MODEL_SV

package fld_model;

  // SIZES AND LIMITS
  localparam int CREDITS = 128;
  localparam int NODES = 8;
  localparam int TAGS = 256;
  localparam int REPORT_QUEUE = 16;
  localparam int NUMBERS = 256;

  // An allocation this many cycles older than a response on the West port
  // is taken as written before the response reads its entry. Closer ones
  // may land on either side of it.
  localparam int ALLOC_SETTLE = 32;
  localparam int ALLOC_BOUND = 17;     // cycles from transfer to write

  // MESSAGE CLASSES
  localparam int CLASS_HOME = 0;
  localparam int CLASS_SNOOP = 1;
  localparam int CLASS_RSP = 2;
  localparam int CLASS_DATA = 3;
  localparam int CLASS_NONE = 4;

  // FLIT TYPES
  localparam bit [1:0] FLIT_NULL = 2'd0;
  localparam bit [1:0] FLIT_HEADER = 2'd1;
  localparam bit [1:0] FLIT_DATA = 2'd2;
  localparam bit [1:0] FLIT_RESERVED = 2'd3;

  // OPCODES
  localparam bit [3:0] OP_EMPTY = 4'd0;
  localparam bit [3:0] OP_RD_SHARED = 4'd1;
  localparam bit [3:0] OP_RD_UNIQUE = 4'd2;
  localparam bit [3:0] OP_RD_CUR = 4'd3;
  localparam bit [3:0] OP_CLEAN_EVICT = 4'd4;
  localparam bit [3:0] OP_WR_BACK = 4'd5;
  localparam bit [3:0] OP_WR_PARTIAL = 4'd6;
  localparam bit [3:0] OP_SNP_SHARED = 4'd7;
  localparam bit [3:0] OP_SNP_INV = 4'd8;
  localparam bit [3:0] OP_SNP_CUR = 4'd9;
  localparam bit [3:0] OP_CMP = 4'd10;
  localparam bit [3:0] OP_DATA_SHARED = 4'd11;
  localparam bit [3:0] OP_DATA_UNIQUE = 4'd12;
  localparam bit [3:0] OP_SNP_RSP_I = 4'd13;
  localparam bit [3:0] OP_SNP_RSP_S = 4'd14;
  localparam bit [3:0] OP_RESERVED = 4'd15;

  // ERROR CODES
  localparam int ERR_RESERVED = 1;
  localparam int ERR_SLOT_FIT = 2;
  localparam int ERR_SLOT_GAP = 3;
  localparam int ERR_SECOND_REQUEST = 4;
  localparam int ERR_HEADER_OWED = 5;
  localparam int ERR_ORPHAN = 6;
  localparam int ERR_TYPE = 7;
  localparam int ERR_CREDIT = 8;

  // CHECK RESULTS
  localparam int CHECK_PASS = 0;
  localparam int CHECK_PARITY = 1;
  localparam int CHECK_INVALID = 2;
  localparam int CHECK_CLASS = 3;
  localparam int CHECK_FLITS = 4;

  // REGISTER MAP
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CHECK_EN = 8'h01;
  localparam bit [7:0] REG_SCRATCH = 8'h02;
  localparam bit [7:0] REG_ERR_STATUS = 8'h10;
  localparam bit [7:0] REG_ERR_FIRST = 8'h11;
  localparam bit [7:0] REG_ERR_COUNT = 8'h12;
  localparam bit [7:0] REG_ERR_LOST = 8'h13;
  localparam bit [7:0] REG_FLIT_COUNT = 8'h14;
  localparam bit [7:0] REG_RSP_COUNT = 8'h15;
  localparam bit [31:0] ID_VALUE = 32'h464C4401;
  localparam bit [31:0] CHECK_EN_RESET = 32'hF;

  // RING FRAME KINDS
  localparam bit [2:0] KIND_READ = 3'd1;
  localparam bit [2:0] KIND_WRITE = 3'd2;
  localparam bit [2:0] KIND_READ_DATA = 3'd4;
  localparam bit [2:0] KIND_WRITE_DONE = 3'd5;
  localparam bit [2:0] KIND_CORE_RESET = 3'd6;
  localparam bit [2:0] KIND_NO_REGISTER = 3'd7;

  // RING ANSWER TIMES
  // Ring cycles from the last byte of a request to the first of its answer.
  localparam int ANSWER_RING = 4;       // ring registers and missing addresses
  localparam int ANSWER_CORE = 9;       // through the handshake with the core
  localparam int ANSWER_RESEND = 6;     // more, behind a CHECK_EN transfer
  localparam int RESEND_WINDOW = 20;    // around a clear end or a ring reset release

  // MESSAGE HELPERS
  function automatic int opcode_class(bit [3:0] opcode);
    if (opcode >= 4'd1 && opcode <= 4'd6)
      return CLASS_HOME;
    if (opcode >= 4'd7 && opcode <= 4'd9)
      return CLASS_SNOOP;
    if (opcode >= 4'd10 && opcode <= 4'd14)
      return CLASS_RSP;
    return CLASS_NONE;
  endfunction

  function automatic bit opcode_fits(bit [3:0] opcode, int slot);
    case (opcode_class(opcode))
      CLASS_HOME: return slot == 0;
      CLASS_SNOOP: return slot <= 1;
      CLASS_RSP: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit announces_data(bit [3:0] opcode);
    return opcode inside {OP_WR_BACK, OP_WR_PARTIAL, OP_DATA_SHARED, OP_DATA_UNIQUE};
  endfunction

  function automatic bit [1:0] response_class(bit [3:0] opcode);
    if (opcode == OP_CMP)
      return 2'd0;
    if (opcode == OP_DATA_SHARED || opcode == OP_DATA_UNIQUE)
      return 2'd1;
    return 2'd2;
  endfunction

  function automatic int answer_limit(bit [2:0] kind, bit [7:0] addr, bit near_reset);
    if ((addr < REG_ERR_STATUS || addr > REG_RSP_COUNT) && !(kind == KIND_WRITE && addr == REG_CHECK_EN))
      return ANSWER_RING;
    return near_reset ? ANSWER_CORE + ANSWER_RESEND : ANSWER_CORE;
  endfunction

  function automatic bit [87:0] slot_bits(bit [191:0] flit, int slot);
    if (slot == 0)
      return flit[87:0];
    if (slot == 1)
      return {32'b0, flit[143:88]};
    return {40'b0, flit[191:144]};
  endfunction

  function automatic bit [63:0] with_parity(bit [63:0] entry);
    entry[63] = ^entry[62:0];
    return entry;
  endfunction

  function automatic bit [63:0] make_entry(bit valid, bit [1:0] expect_class, bit [1:0] remaining,
                                           bit [2:0] request_type, bit [11:0] agent, bit [42:0] reserved);
    bit [63:0] entry;
    entry = {1'b0, reserved, agent, request_type, remaining, expect_class, valid};
    return with_parity(entry);
  endfunction

  // Report bits 30:8 as one field: code, slot, class, node, tag, opcode.
  function automatic bit [22:0] report_fields(int code, int slot, int msg_class, bit [2:0] node,
                                              bit [7:0] tag, bit [3:0] opcode);
    bit [22:0] fields;
    fields[22:19] = 4'(code);
    fields[18:17] = 2'(slot);
    fields[16:15] = 2'(msg_class);
    fields[14:12] = node;
    fields[11:4] = tag;
    fields[3:0] = opcode;
    return fields;
  endfunction

  function automatic int check_group(int code);
    if (code <= 4)
      return 0;
    if (code <= 7)
      return 1;
    if (code == 8)
      return 2;
    return 3;
  endfunction

  // Result of one response against one entry, and the entry it leaves.
  function automatic void check_entry(bit [63:0] entry, bit [3:0] opcode, bit [1:0] flits,
                                      output int result, output bit [63:0] next);
    bit [1:0] remaining;
    next = entry;
    if (^entry)
      result = CHECK_PARITY;
    else if (!entry[0])
      result = CHECK_INVALID;
    else if (entry[2:1] != response_class(opcode))
      result = CHECK_CLASS;
    else if (flits > entry[4:3])
      result = CHECK_FLITS;
    else begin
      result = CHECK_PASS;
      remaining = entry[4:3] - flits;
      if (remaining == 0)
        next = '0;
      else begin
        next[4:3] = remaining;
        next = with_parity(next);
      end
    end
  endfunction

  // Lane bits 39:22: check result, request type and agent field.
  function automatic bit [17:0] lane_check_bits(int result, bit [63:0] entry);
    if (result == CHECK_PARITY || result == CHECK_INVALID)
      return {15'b0, 3'(result)};
    return {entry[19:8], entry[7:5], 3'(result)};
  endfunction

  // EXPECTED ITEMS
  class report_item;
    bit [22:0] fields;
    bit [22:0] mask;
    longint    west_cycle;
  endclass

  class east_item;
    bit [191:0] msg;
    longint     west_cycle;
    int         owner;         // message id, or the owner of a payload
    longint     data_index;    // payload number since reset, or first claimed number
    int         data_count;
    int         latency;
  endclass

  class beat_item;
    bit [2:0]  lane_valid;
    bit [21:0] lane_fixed [3];
    bit [10:0] key [3];
    bit [3:0]  opcode [3];
    bit [1:0]  flits [3];
    bit [7:0]  number;
    longint    first_data [3];
    longint    west_cycle;
    int        owner;
    int        data_count;
    int        latency;
    bit [3:0]  check_enable;
  endclass

  class owed_flit;
    bit keep;
    int owner;
  endclass

  // Candidate states of one tracking entry, with the allocations that may
  // or may not have been written before the next response reads it.
  class entry_track;
    bit [63:0] state [$];
    int        applied [$];
    bit [63:0] alloc_entry [$];
    longint    alloc_cycle [$];

    function new();
      state.push_back('0);
      applied.push_back(0);
    endfunction
  endclass

  // THE MODEL
  class fld_predictor;
    string name;
    int    skid_depth;
    int    errors;
    int    printed;

    // decoder state
    int       copy [4];
    int       pending;
    owed_flit owed [$];
    longint   data_next;
    bit [3:0] check_enable;
    int       next_id;

    // credit accounting
    longint pulses [4];
    longint due [4];
    int     violations [4];
    longint last_violation [4];

    // expected East traffic
    east_item home_q [$];
    east_item snoop_q [$];
    beat_item rsp_q [$];
    east_item data_q [$];

    // data numbering and credit retirement
    int     data_owner [longint];
    bit     payload_left [longint];
    bit     number_carried [NUMBERS];   // a message carrying it has left since it last retired
    bit     numbers_open;               // data credit error since the core reset
    longint data_seen;
    longint retired;
    longint agent_payload [int];

    // expected and seen error reports, decoder and beat streams
    report_item decoder_q [$];
    report_item beat_q [$];
    bit [22:0]  seen_beat_q [$];
    bit         allow_loss;
    longint     reports_lost;

    // error registers as the reports seen imply them
    longint     err_count;
    bit [31:0]  err_status;
    bit [31:0]  err_first;
    longint     last_report;

    // counters
    longint flit_count;
    longint rsp_count;

    // tracking entries, key {node, tag}
    entry_track entries [int];
    longint     alloc_settle;

    // latency
    bit     latency_mode;
    int     latency_max;
    int     latency_checked;

    // traffic seen
    longint seen [4];
    longint reports_seen;

    function new(string name, int skid_depth);
      this.name = name;
      this.skid_depth = skid_depth;
      errors = 0;
      printed = 0;
      latency_mode = 0;
      latency_max = 0;
      latency_checked = 0;
      allow_loss = 0;
      alloc_settle = ALLOC_SETTLE;
      next_id = 1;
      check_enable = 4'hF;
      for (int c = 0; c < 4; c++) begin
        pulses[c] = 0;
        due[c] = 0;
        violations[c] = 0;
        last_violation[c] = -1000;
        seen[c] = 0;
      end
      reports_seen = 0;
      reset_core(4'hF);
    endfunction

    function void fail(string text, longint cycle);
      errors++;
      if (printed < 40) begin
        $display("FAIL %s cycle %0d: %s", name, cycle, text);
        printed++;
      end
    endfunction

    // RESET
    // A core reset drops every expectation in flight. Report expectations go
    // as well, with the reports of beats already seen.
    function void reset_core(bit [3:0] ring_check_enable);
      for (int c = 0; c < 4; c++) begin
        copy[c] = 0;
        pulses[c] = 0;
        due[c] = 0;
        violations[c] = 0;
      end
      pending = 0;
      owed.delete();
      data_next = 0;
      data_seen = 0;
      retired = 0;
      data_owner.delete();
      payload_left.delete();
      foreach (number_carried[n])
        number_carried[n] = 0;
      numbers_open = 0;
      agent_payload.delete();
      home_q.delete();
      snoop_q.delete();
      rsp_q.delete();
      data_q.delete();
      decoder_q.delete();
      beat_q.delete();
      seen_beat_q.delete();
      reports_lost = 0;
      err_count = 0;
      err_status = 0;
      err_first = 0;
      last_report = 0;
      flit_count = 0;
      rsp_count = 0;
      entries.delete();
      check_enable = ring_check_enable;
    endfunction

    // CREDITS
    function void credit_pulse(int cls, longint cycle);
      pulses[cls]++;
      copy[cls]++;
      if (pulses[cls] > CREDITS + due[cls])
        fail($sformatf("credit class %0d returned early: %0d pulses, %0d may be returned",
                       cls, pulses[cls], CREDITS + due[cls]), cycle);
      if (copy[cls] > CREDITS)
        fail($sformatf("credit class %0d over %0d", cls, CREDITS), cycle);
    endfunction

    // The link layer's own count, short by what it spent without a credit.
    function int link_credits(int cls);
      return copy[cls] - violations[cls];
    endfunction

    // A violating message is only decided when no return of its class
    // is close to it, or the decoder's copy could differ from ours.
    function void spend(int cls, longint cycle, output bit found);
      if (copy[cls] > 0) begin
        copy[cls]--;
        found = 1;
      end else begin
        found = 0;
        violations[cls]++;
        last_violation[cls] = cycle;
      end
    endfunction

    function void add_report(int code, int slot, int msg_class, bit [2:0] node, bit [7:0] tag,
                             bit [3:0] opcode, longint cycle);
      report_item item;
      if (!check_enable[check_group(code)])
        return;
      item = new();
      item.fields = report_fields(code, slot, msg_class, node, tag, opcode);
      item.mask = '1;
      if (code == ERR_RESERVED)
        item.mask[16:15] = 2'b00;
      item.west_cycle = cycle;
      decoder_q.push_back(item);
    endfunction

    function void add_flit_report(int code, int msg_class, longint cycle);
      add_report(code, 3, msg_class, 3'd0, 8'd0, 4'd0, cycle);
    endfunction

    // WEST PORT
    function void take_flit(bit [1:0] flit_type, bit [191:0] flit, longint cycle);
      if (flit_type == FLIT_NULL)
        return;
      flit_count++;
      case (flit_type)
        FLIT_RESERVED:
          add_flit_report(ERR_TYPE, CLASS_DATA, cycle);
        FLIT_DATA:
          take_data(flit, cycle);
        default:
          if (pending > 0)
            take_header_owed(flit, cycle);
          else
            take_header(flit, cycle);
      endcase
    endfunction

    function void take_data(bit [191:0] flit, longint cycle);
      bit found;
      owed_flit slot_owner;
      east_item item;
      if (pending == 0) begin
        if (copy[CLASS_DATA] == 0)
          fail("bench: orphan data flit sent without a data credit (code 6 or 8 undecided)", cycle);
        spend(CLASS_DATA, cycle, found);
        if (found)
          due[CLASS_DATA]++;
        add_flit_report(ERR_ORPHAN, CLASS_DATA, cycle);
        return;
      end
      pending--;
      slot_owner = owed.pop_front();
      if (copy[CLASS_DATA] == 0 && !slot_owner.keep)
        fail("bench: data flit of a dropped message sent without a data credit (report undecided)", cycle);
      spend(CLASS_DATA, cycle, found);
      if (!found) begin
        add_flit_report(ERR_CREDIT, CLASS_DATA, cycle);
        numbers_open = 1;
        return;
      end
      if (!slot_owner.keep) begin
        due[CLASS_DATA]++;
        return;
      end
      item = new();
      item.msg = flit;
      item.west_cycle = cycle;
      item.owner = slot_owner.owner;
      item.data_index = data_next;
      item.data_count = 1;
      item.latency = 5;
      data_owner[data_next] = slot_owner.owner;
      data_next++;
      data_q.push_back(item);
    endfunction

    // A header flit while data is owed takes the credits it finds and
    // gives them back at once.
    function void take_header_owed(bit [191:0] flit, longint cycle);
      bit found;
      bit has_response;
      has_response = 0;
      for (int slot = 0; slot < 3; slot++) begin
        bit [3:0] opcode;
        int cls;
        opcode = slot_bits(flit, slot)[3:0];
        cls = opcode_class(opcode);
        if (cls == CLASS_HOME || cls == CLASS_SNOOP) begin
          spend(cls, cycle, found);
          if (found)
            due[cls]++;
        end
        if (cls == CLASS_RSP)
          has_response = 1;
      end
      if (has_response) begin
        spend(CLASS_RSP, cycle, found);
        if (found)
          due[CLASS_RSP]++;
      end
      add_flit_report(ERR_HEADER_OWED, CLASS_HOME, cycle);
    endfunction

    function void take_header(bit [191:0] flit, longint cycle);
      bit        has_response;
      bit        response_credit;
      bit        response_reported;
      bit        earlier_empty;
      bit        earlier_request;
      bit        accepted [3];
      int        announced [3];
      int        home_id;
      int        beat_id;
      int        home_write_flits;
      int        bank_load [NODES];
      longint    start;
      longint    next_number;
      beat_item  beat;
      east_item  item;
      owed_flit  owed_item;

      start = data_next;
      home_id = next_id++;
      beat_id = next_id++;
      home_write_flits = 0;
      has_response = 0;
      for (int slot = 0; slot < 3; slot++)
        if (opcode_class(slot_bits(flit, slot)[3:0]) == CLASS_RSP)
          has_response = 1;
      response_credit = 0;
      if (has_response)
        spend(CLASS_RSP, cycle, response_credit);

      // SLOT RULES
      response_reported = 0;
      earlier_empty = 0;
      earlier_request = 0;
      for (int slot = 0; slot < 3; slot++) begin
        bit [87:0] bits;
        bit [3:0]  opcode;
        int        cls;
        int        code;
        bit        took;
        bits = slot_bits(flit, slot);
        opcode = bits[3:0];
        cls = opcode_class(opcode);
        accepted[slot] = 0;
        announced[slot] = 0;
        if (opcode == OP_EMPTY) begin
          earlier_empty = 1;
          continue;
        end
        code = 0;
        took = 0;
        if (cls == CLASS_RSP) begin
          if (!response_credit)
            code = ERR_CREDIT;
        end else if (cls == CLASS_HOME || cls == CLASS_SNOOP) begin
          spend(cls, cycle, took);
          if (!took)
            code = ERR_CREDIT;
        end
        if (code == 0) begin
          if (opcode == OP_RESERVED)
            code = ERR_RESERVED;
          else if (!opcode_fits(opcode, slot))
            code = ERR_SLOT_FIT;
          else if (earlier_empty)
            code = ERR_SLOT_GAP;
          else if ((cls == CLASS_HOME || cls == CLASS_SNOOP) && earlier_request)
            code = ERR_SECOND_REQUEST;
        end
        if (cls == CLASS_HOME || cls == CLASS_SNOOP)
          earlier_request = 1;
        if (code != 0 && took)
          due[cls]++;
        if (code == ERR_CREDIT && cls == CLASS_RSP) begin
          if (!response_reported)
            add_report(code, slot, cls, bits[6:4], bits[14:7], opcode, cycle);
          response_reported = 1;
        end else if (code != 0)
          add_report(code, slot, cls, bits[6:4], bits[14:7], opcode, cycle);
        accepted[slot] = code == 0;
        if (announces_data(opcode))
          announced[slot] = int'(bits[16:15]);
      end

      // MESSAGES
      if (accepted[0] && opcode_class(slot_bits(flit, 0)[3:0]) == CLASS_HOME) begin
        item = new();
        item.msg = '0;
        item.msg[87:0] = flit[87:0];
        item.msg[95:88] = start[7:0];
        item.west_cycle = cycle;
        item.owner = home_id;
        item.data_index = start;
        item.data_count = announced[0];
        item.latency = 5;
        home_q.push_back(item);
        home_write_flits = announced[0];
      end
      for (int slot = 0; slot < 2; slot++)
        if (accepted[slot] && opcode_class(slot_bits(flit, slot)[3:0]) == CLASS_SNOOP) begin
          item = new();
          item.msg = '0;
          item.msg[55:0] = slot_bits(flit, slot)[55:0];
          item.west_cycle = cycle;
          item.owner = 0;
          item.latency = 5;
          snoop_q.push_back(item);
        end

      beat = new();
      beat.lane_valid = '0;
      next_number = start + home_write_flits;
      beat.number = next_number[7:0];
      beat.west_cycle = cycle;
      beat.owner = beat_id;
      beat.data_count = 0;
      beat.check_enable = check_enable;
      for (int node = 0; node < NODES; node++)
        bank_load[node] = 0;
      for (int slot = 0; slot < 3; slot++) begin
        bit [87:0] bits;
        bits = slot_bits(flit, slot);
        beat.lane_fixed[slot] = '0;
        beat.first_data[slot] = -1;
        beat.key[slot] = {bits[6:4], bits[14:7]};
        beat.opcode[slot] = bits[3:0];
        beat.flits[slot] = bits[16:15];
        if (accepted[slot] && opcode_class(bits[3:0]) == CLASS_RSP) begin
          beat.lane_valid[slot] = 1;
          beat.lane_fixed[slot] = {bits[20:17], bits[16:15], bits[14:7], bits[6:4], bits[3:0], 1'b1};
          bank_load[bits[6:4]]++;
          if (announced[slot] > 0) begin
            beat.first_data[slot] = next_number;
            next_number += announced[slot];
            beat.data_count += announced[slot];
          end
        end
      end
      if (beat.lane_valid != 0) begin
        int most;
        most = 0;
        for (int node = 0; node < NODES; node++)
          if (bank_load[node] > most)
            most = bank_load[node];
        beat.latency = 6 + most;
        rsp_q.push_back(beat);
      end
      if (has_response && response_credit)
        due[CLASS_RSP]++;

      // OWED DATA
      pending = 0;
      for (int slot = 0; slot < 3; slot++)
        for (int flit_number = 0; flit_number < announced[slot]; flit_number++) begin
          owed_item = new();
          owed_item.keep = accepted[slot];
          owed_item.owner = opcode_class(slot_bits(flit, slot)[3:0]) == CLASS_HOME ? home_id : beat_id;
          owed.push_back(owed_item);
          pending++;
        end
    endfunction

    // TRACKING ENTRIES
    function entry_track track(bit [10:0] key);
      if (!entries.exists(int'(key)))
        entries[int'(key)] = new();
      return entries[int'(key)];
    endfunction

    function void observe_alloc(bit [10:0] index, bit [63:0] entry, longint cycle);
      entry_track item;
      item = track(index);
      item.alloc_entry.push_back(entry);
      item.alloc_cycle.push_back(cycle);
    endfunction

    // Check one response against every order of the allocations still in
    // doubt, keep the orders that give the lane that was seen.
    function bit resolve(bit [10:0] key, bit [3:0] opcode, bit [1:0] flits, longint west_cycle,
                         bit [17:0] seen_bits, output bit [17:0] expect_bits, output int result);
      entry_track item;
      bit [63:0]  next_state [$];
      int         next_applied [$];
      int         forced;
      bit         first;
      int         least;
      item = track(key);
      forced = 0;
      foreach (item.alloc_cycle[i])
        if (item.alloc_cycle[i] < west_cycle - alloc_settle)
          forced = i + 1;
      first = 1;
      expect_bits = '0;
      result = 0;
      foreach (item.state[c]) begin
        int low;
        low = item.applied[c] > forced ? item.applied[c] : forced;
        for (int count = low; count <= item.alloc_entry.size(); count++) begin
          bit [63:0] entry;
          bit [63:0] next;
          bit [17:0] bits;
          int        check;
          bit        known;
          entry = count > item.applied[c] ? item.alloc_entry[count - 1] : item.state[c];
          check_entry(entry, opcode, flits, check, next);
          bits = lane_check_bits(check, entry);
          if (first) begin
            expect_bits = bits;
            result = check;
            first = 0;
          end
          if (bits != seen_bits)
            continue;
          result = check;
          known = 0;
          foreach (next_state[k])
            if (next_state[k] == next && next_applied[k] == count)
              known = 1;
          if (!known) begin
            next_state.push_back(next);
            next_applied.push_back(count);
          end
        end
      end
      if (next_state.size() == 0)
        return 0;
      least = next_applied[0];
      foreach (next_applied[k])
        if (next_applied[k] < least)
          least = next_applied[k];
      for (int k = 0; k < least; k++) begin
        void'(item.alloc_entry.pop_front());
        void'(item.alloc_cycle.pop_front());
      end
      foreach (next_applied[k])
        next_applied[k] -= least;
      item.state = next_state;
      item.applied = next_applied;
      return 1;
    endfunction

    // EAST PORT
    function void check_latency(string channel, int expected, longint west_cycle, longint cycle);
      int latency;
      if (!latency_mode)
        return;
      latency = int'(cycle - 1 - west_cycle);
      latency_checked++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != expected)
        fail($sformatf("%s latency %0d cycles, the specification gives %0d", channel, latency, expected),
             cycle);
    endfunction

    function void numbers_left(longint first, int count, longint cycle);
      for (int k = 0; k < count; k++)
        number_carried[(first + k) % NUMBERS] = 1;
      retire(cycle);
    endfunction

    // A number retires once its payload has left and a message carrying it
    // has left since the number last retired. Until a data credit error that
    // message is the payload's own. After one, a message whose data found no
    // credit carries numbers that later payloads take as well.
    function void retire(longint cycle);
      while (payload_left.exists(retired) && number_carried[retired % NUMBERS]) begin
        number_carried[retired % NUMBERS] = 0;
        payload_left.delete(retired);
        data_owner.delete(retired);
        retired++;
        due[CLASS_DATA]++;
      end
    endfunction

    // An agent pairs a header with the payloads that carry its numbers. The
    // number of a payload is the count of e_dat beats before it, modulo 256.
    // The pairing is open from a data credit error to the next core reset.
    function void agent_pair(longint first, int count, bit [7:0] number, longint cycle);
      if (numbers_open)
        return;
      for (int k = 0; k < count; k++) begin
        bit [7:0] agent_number;
        longint   index;
        agent_number = number + 8'(k);
        index = first + k;
        if (agent_payload.exists(int'(agent_number))) begin
          if (agent_payload[int'(agent_number)] != index && agent_payload[int'(agent_number)] + NUMBERS != index)
            fail($sformatf("data number %0d pairs with payload %0d, the link layer sent payload %0d",
                           agent_number, agent_payload[int'(agent_number)], index), cycle);
        end else if (index >= NUMBERS)
          fail($sformatf("data number %0d has no payload", agent_number), cycle);
      end
    endfunction

    function void observe_home(bit [127:0] msg, longint cycle);
      east_item item;
      seen[CLASS_HOME]++;
      if (home_q.size() == 0) begin
        fail($sformatf("e_home message not expected: %h", msg), cycle);
        return;
      end
      item = home_q.pop_front();
      if (msg != item.msg[127:0])
        fail($sformatf("e_home message %h, expected %h", msg, item.msg[127:0]), cycle);
      check_latency("home", item.latency, item.west_cycle, cycle);
      agent_pair(item.data_index, item.data_count, msg[95:88], cycle);
      due[CLASS_HOME]++;
      numbers_left(item.data_index, item.data_count, cycle);
    endfunction

    function void observe_snoop(bit [127:0] msg, longint cycle);
      east_item item;
      seen[CLASS_SNOOP]++;
      if (snoop_q.size() == 0) begin
        fail($sformatf("e_snp message not expected: %h", msg), cycle);
        return;
      end
      item = snoop_q.pop_front();
      if (msg != item.msg[127:0])
        fail($sformatf("e_snp message %h, expected %h", msg, item.msg[127:0]), cycle);
      check_latency("snoop", item.latency, item.west_cycle, cycle);
      due[CLASS_SNOOP]++;
    endfunction

    function void observe_data(bit [191:0] msg, longint cycle);
      east_item item;
      longint index;
      seen[CLASS_DATA]++;
      index = data_seen;
      data_seen++;
      agent_payload[int'(index % NUMBERS)] = index;
      if (data_q.size() == 0) begin
        fail($sformatf("e_dat payload %0d not expected: %h", index, msg), cycle);
        return;
      end
      item = data_q.pop_front();
      if (item.data_index != index)
        fail($sformatf("e_dat payload %0d, the model numbered it %0d", index, item.data_index), cycle);
      if (msg != item.msg)
        fail($sformatf("e_dat payload %0d is %h, expected %h", index, msg, item.msg), cycle);
      // Credits retire in number order, so at most 128 numbers are held.
      if (index >= CREDITS && data_owner.exists(index - CREDITS))
        fail($sformatf("payload %0d queued while payload %0d is not retired", index, index - CREDITS), cycle);
      check_latency("data", item.latency, item.west_cycle, cycle);
      payload_left[item.data_index] = 1;
      retire(cycle);
    endfunction

    function void observe_rsp(bit [127:0] msg, longint cycle);
      beat_item beat;
      seen[CLASS_RSP]++;
      if (rsp_q.size() == 0) begin
        fail($sformatf("e_rsp beat not expected: %h", msg), cycle);
        return;
      end
      beat = rsp_q.pop_front();
      if (msg[127:120] != beat.number)
        fail($sformatf("e_rsp number field %h, expected %h", msg[127:120], beat.number), cycle);
      for (int lane = 0; lane < 3; lane++) begin
        bit [39:0] seen_lane;
        bit [17:0] expect_bits;
        int        result;
        seen_lane = msg[40 * lane +: 40];
        if (!beat.lane_valid[lane]) begin
          if (seen_lane != 0)
            fail($sformatf("e_rsp lane %0d is %h, expected zero", lane, seen_lane), cycle);
          continue;
        end
        if (seen_lane[21:0] != beat.lane_fixed[lane])
          fail($sformatf("e_rsp lane %0d fields %h, expected %h", lane, seen_lane[21:0],
                         beat.lane_fixed[lane]), cycle);
        if (!resolve(beat.key[lane], beat.opcode[lane], beat.flits[lane], beat.west_cycle,
                     seen_lane[39:22], expect_bits, result))
          fail($sformatf("e_rsp lane %0d node %0d tag %0d check bits %h, expected %h", lane,
                         beat.key[lane][10:8], beat.key[lane][7:0], seen_lane[39:22], expect_bits), cycle);
        rsp_count++;
        if (result != CHECK_PASS && beat.check_enable[3]) begin
          report_item item;
          item = new();
          item.fields = report_fields(8 + result, lane, CLASS_RSP, beat.key[lane][10:8],
                                      beat.key[lane][7:0], beat.opcode[lane]);
          item.mask = '1;
          item.west_cycle = beat.west_cycle;
          beat_q.push_back(item);
        end
      end
      check_latency("response", beat.latency, beat.west_cycle, cycle);
      begin
        bit [7:0] number;
        number = msg[127:120];
        for (int lane = 0; lane < 3; lane++)
          if (beat.first_data[lane] >= 0) begin
            agent_pair(beat.first_data[lane], int'(beat.flits[lane]), number, cycle);
            number += 8'(beat.flits[lane]);
          end
      end
      numbers_left(longint'(beat.number), beat.data_count, cycle);
      match_beat_reports(cycle);
    endfunction

    // ERROR REPORTS
    function void observe_report(bit [31:0] report, longint cycle);
      bit [22:0] fields;
      int code;
      fields = report[30:8];
      code = int'(report[30:27]);
      last_report = cycle;
      reports_seen++;
      err_count++;
      if (report[7:0] != err_count[7:0])
        fail($sformatf("report count field %0d, expected %0d", report[7:0], err_count[7:0]), cycle);
      err_status[code] = 1;
      if (!err_first[31])
        err_first = {9'b100000000, fields};
      if (code >= 1 && code <= 8)
        match_decoder_report(fields, cycle);
      else if (code >= 9 && code <= 12) begin
        seen_beat_q.push_back(fields);
        match_beat_reports(cycle);
      end else
        fail($sformatf("report with code %0d: %h", code, report), cycle);
    endfunction

    function string report_text(bit [22:0] fields);
      return $sformatf("code %0d slot %0d class %0d node %0d tag %0d opcode %0d", fields[22:19], fields[18:17],
                       fields[16:15], fields[14:12], fields[11:4], fields[3:0]);
    endfunction

    function void match_decoder_report(bit [22:0] fields, longint cycle);
      report_item item;
      if (allow_loss)
        while (decoder_q.size() > 1 && (fields & decoder_q[0].mask) != (decoder_q[0].fields & decoder_q[0].mask)) begin
          void'(decoder_q.pop_front());
          reports_lost++;
        end
      if (decoder_q.size() == 0) begin
        fail($sformatf("report not expected: %s", report_text(fields)), cycle);
        return;
      end
      item = decoder_q.pop_front();
      if ((fields & item.mask) != (item.fields & item.mask))
        fail($sformatf("report %s, expected %s", report_text(fields), report_text(item.fields)), cycle);
    endfunction

    // A report may be seen before its beat leaves e_rsp, so both sides wait
    // here until they meet.
    function void match_beat_reports(longint cycle);
      while (seen_beat_q.size() > 0 && beat_q.size() > 0) begin
        bit [22:0] fields;
        report_item item;
        if (allow_loss && seen_beat_q[0] != beat_q[0].fields) begin
          void'(beat_q.pop_front());
          reports_lost++;
          continue;
        end
        fields = seen_beat_q.pop_front();
        item = beat_q.pop_front();
        if (fields != item.fields)
          fail($sformatf("report %s, expected %s", report_text(fields), report_text(item.fields)), cycle);
      end
    endfunction

    // Reports still expected at quiescence were lost to a full queue.
    function void settle_losses();
      reports_lost += decoder_q.size() + beat_q.size();
      decoder_q.delete();
      beat_q.delete();
    endfunction

    function void clear_err_count();
      err_count = 0;
    endfunction

    // QUIESCENCE
    function bit east_empty();
      return home_q.size() == 0 && snoop_q.size() == 0 && rsp_q.size() == 0 && data_q.size() == 0;
    endfunction

    function bit reports_empty();
      return decoder_q.size() == 0 && beat_q.size() == 0 && seen_beat_q.size() == 0;
    endfunction

    function bit credits_home();
      for (int c = 0; c < 4; c++)
        if (pulses[c] != CREDITS + due[c])
          return 0;
      return 1;
    endfunction

    function string pending_text();
      return {$sformatf("home %0d snoop %0d response %0d data %0d, reports %0d/%0d/%0d, ", home_q.size(),
                        snoop_q.size(), rsp_q.size(), data_q.size(), decoder_q.size(), beat_q.size(),
                        seen_beat_q.size()),
              $sformatf("credits %0d %0d %0d %0d of %0d %0d %0d %0d", pulses[0], pulses[1], pulses[2],
                        pulses[3], CREDITS + due[0], CREDITS + due[1], CREDITS + due[2], CREDITS + due[3])};
    endfunction

    // At quiescence every class is back at its full count, less what the
    // link layer spent without a credit.
    function void check_quiet(longint cycle);
      if (!east_empty())
        fail($sformatf("East messages missing: %s", pending_text()), cycle);
      if (!reports_empty())
        fail($sformatf("reports missing: %s", pending_text()), cycle);
      for (int c = 0; c < 4; c++)
        if (copy[c] != CREDITS || pulses[c] != CREDITS + due[c])
          fail($sformatf("credit class %0d: link layer holds %0d, expected %0d (%0d returns of %0d)",
                         c, link_credits(c), CREDITS - violations[c], pulses[c], CREDITS + due[c]), cycle);
      if (retired != data_next && data_q.size() == 0)
        fail($sformatf("data numbers retired %0d of %0d", retired, data_next), cycle);

      // the link layer takes the block's count as its own again
      for (int c = 0; c < 4; c++)
        violations[c] = 0;
    endfunction
  endclass

endpackage

`endif
