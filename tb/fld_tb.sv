`timescale 1ns/1ps

`ifndef FLD_MODEL_SV
`include "tb/fld_model.sv"
`endif

import fld_model::*;

interface fld_tb_pins;
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;

  // INPUT DRIVES
  // The bench class writes the drives, and a process per input copies each
  // one onto its pin. In Verilator a write through a virtual interface, above
  // all a blocking one after a delay, need not wake continuous assigns, so a
  // netlist that reads its inputs through assigns would miss it. An event
  // control on the value itself is woken.
  logic         rst_n_drive = 1'b0;
  logic         ring_rst_n_drive = 1'b0;
  logic         test_mode_drive = 1'b0;
  logic         scan_en_drive = 1'b0;
  logic [19:0]  scan_in_drive = '0;
  logic         scan_ring_in_drive = 1'b0;
  logic         w_valid_drive = 1'b0;
  logic [1:0]   w_type_drive = '0;
  logic [191:0] w_flit_drive = '0;
  logic         e_home_ready_drive = 1'b0;
  logic         e_snp_ready_drive = 1'b0;
  logic         e_rsp_ready_drive = 1'b0;
  logic         e_dat_ready_drive = 1'b0;
  logic         s_alloc_valid_drive = 1'b0;
  logic [10:0]  s_alloc_index_drive = '0;
  logic [63:0]  s_alloc_entry_drive = '0;
  logic [7:0]   n_ring_in_drive = '0;

  // DESIGN INPUTS
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic         scan_ring_in = 1'b0;
  logic         w_valid = 1'b0;
  logic [1:0]   w_type = '0;
  logic [191:0] w_flit = '0;
  logic         e_home_ready = 1'b0;
  logic         e_snp_ready = 1'b0;
  logic         e_rsp_ready = 1'b0;
  logic         e_dat_ready = 1'b0;
  logic         s_alloc_valid = 1'b0;
  logic [10:0]  s_alloc_index = '0;
  logic [63:0]  s_alloc_entry = '0;
  logic [7:0]   n_ring_in = '0;

  initial forever @(rst_n_drive) rst_n = rst_n_drive;
  initial forever @(ring_rst_n_drive) ring_rst_n = ring_rst_n_drive;
  initial forever @(test_mode_drive) test_mode = test_mode_drive;
  initial forever @(scan_en_drive) scan_en = scan_en_drive;
  initial forever @(scan_in_drive) scan_in = scan_in_drive;
  initial forever @(scan_ring_in_drive) scan_ring_in = scan_ring_in_drive;
  initial forever @(w_valid_drive) w_valid = w_valid_drive;
  initial forever @(w_type_drive) w_type = w_type_drive;
  initial forever @(w_flit_drive) w_flit = w_flit_drive;
  initial forever @(e_home_ready_drive) e_home_ready = e_home_ready_drive;
  initial forever @(e_snp_ready_drive) e_snp_ready = e_snp_ready_drive;
  initial forever @(e_rsp_ready_drive) e_rsp_ready = e_rsp_ready_drive;
  initial forever @(e_dat_ready_drive) e_dat_ready = e_dat_ready_drive;
  initial forever @(s_alloc_valid_drive) s_alloc_valid = s_alloc_valid_drive;
  initial forever @(s_alloc_index_drive) s_alloc_index = s_alloc_index_drive;
  initial forever @(s_alloc_entry_drive) s_alloc_entry = s_alloc_entry_drive;
  initial forever @(n_ring_in_drive) n_ring_in = n_ring_in_drive;

  // Delays under a nanosecond for the bench class. Some simulators give a
  // class in the compilation unit a time precision of 1 ns, and would round
  // them to whole nanoseconds there.
  task automatic delay(realtime ns);
    #(ns);
  endtask

  // DESIGN OUTPUTS
  logic [19:0]  scan_out;
  logic         scan_ring_out;
  logic         w_crd_home;
  logic         w_crd_snp;
  logic         w_crd_rsp;
  logic         w_crd_dat;
  logic         e_home_valid;
  logic [127:0] e_home_msg;
  logic         e_snp_valid;
  logic [127:0] e_snp_msg;
  logic         e_rsp_valid;
  logic [127:0] e_rsp_msg;
  logic         e_dat_valid;
  logic [191:0] e_dat_msg;
  logic         s_alloc_ready;
  logic [31:0]  n_err_report;
  logic [7:0]   n_ring_out;
endinterface

class fld_bench;
  virtual fld_tb_pins pins;

  // BENCH STATE
  fld_predictor model;
  string  test;
  string  then_test = "";
  longint cycle = 0;
  longint ring_cycle = 0;
  bit     finished = 0;
  bit     standalone = 1;
  bit     trace = 0;
  longint watchdog_cycles = 100000;

  // core state as the ports show it
  bit     core_up = 0;
  longint release_cycle = 0;
  int     reset_edges = 0;
  bit     outputs_live = 0;

  // West queue
  localparam int SEND_LEGAL = 0;       // waits for credits
  localparam int SEND_FORCE = 1;       // sent without credits
  localparam int SEND_IGNORED = 2;     // sent into reset or the clear
  localparam int SEND_NULL = 3;
  localparam int SEND_VALID_LOW = 4;   // w_valid low with a flit on the pins
  bit [1:0]   west_type_q [$];
  bit [191:0] west_flit_q [$];
  int         west_mode_q [$];
  bit         null_noise = 0;
  longint     flits_sent = 0;
  bit         rate_window = 0;
  longint     rate_cycles = 0;
  longint     rate_flits = 0;
  longint     rate_first = -1;     // cycles of the first and last flit in the window
  longint     rate_last = -1;

  // South queue
  bit [10:0]  alloc_index_q [$];
  bit [63:0]  alloc_entry_q [$];
  int         alloc_gap_pct = 0;
  longint     allocs_done = 0;
  longint     alloc_last_cycle = -1;

  // East readiness
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;
  int ready_mode [4];
  int ready_pct [4];
  bit         hold_valid [4];
  bit [191:0] hold_msg [4];

  // transmit side: live transactions by key {node, tag}
  localparam int TXN_TAGS = 200;
  localparam int JUNK_FIRST = 200;
  localparam int PERSISTENT_FIRST = 240;
  localparam int RESPONSE_DELAY = 100;
  bit [63:0] txn_entry [int];
  int        txn_left [int];
  longint    txn_ready [int];
  int        txn_inflight [int];
  bit        txn_opened [int];
  int        txn_open [$];
  bit        alloc_auto = 0;
  bit        traffic_stop = 0;
  bit        background_done = 1;
  bit        ring_done = 1;
  bit [47:0] ring_frame;
  bit        ring_got;
  int        alloc_live_max = 300;
  int        txn_pct = 60;

  // ring master
  byte        ring_tx_q [$];
  bit [47:0]  ring_rx_q [$];
  longint     ring_rx_cycle_q [$];
  longint     ring_tx_start = 0;
  int         ring_rx_count = 0;
  bit [47:0]  ring_rx_frame = '0;
  longint     ring_rx_start = 0;
  int         ring_reset_edges = 0;
  bit         ring_live = 0;
  bit         ring_idle_noise = 0;
  bit [31:0]  ring_check_en = 32'hF;
  bit [31:0]  ring_scratch = 32'h0;
  longint     clear_end_ring_cycle = -1000;
  longint     ring_release_cycle = -1000;

  // outputs sampled from the fall of a reset
  int         reset_samples [2];       // 20 ps after the fall of rst_n, first clk edge
  int         reset_high [2][3];       // s_alloc_ready, an East valid, a credit
  bit         ring_fell = 0;
  int         ring_falls = 0;
  int         ring_falls_busy = 0;     // n_ring_out not idle while ring_rst_n was low

  // credit proximity check for violations
  longint last_pulse [4];
  longint first_pulse [4];

  // MESSAGE HELPERS
  function bit [191:0] random_flit();
    bit [191:0] value;
    for (int k = 0; k < 6; k++)
      value[32 * k +: 32] = $urandom;
    return value;
  endfunction

  function bit [87:0] home_request(bit [3:0] opcode, bit [2:0] node, bit [7:0] tag, bit [1:0] flits);
    bit [191:0] noise;
    bit [87:0]  msg;
    noise = random_flit();
    msg = noise[87:0];
    msg[3:0] = opcode;
    msg[6:4] = node;
    msg[14:7] = tag;
    if (announces_data(opcode))
      msg[16:15] = flits;
    return msg;
  endfunction

  function bit [87:0] snoop_request(bit [3:0] opcode, bit [2:0] node, bit [7:0] tag);
    return home_request(opcode, node, tag, 2'd0);
  endfunction

  // Non-data responses carry zero data flits, whose meaning the
  // specification leaves open otherwise.
  function bit [87:0] response(bit [3:0] opcode, bit [2:0] node, bit [7:0] tag, bit [1:0] flits);
    bit [87:0] msg;
    msg = home_request(opcode, node, tag, 2'd0);
    msg[16:15] = announces_data(opcode) ? flits : 2'd0;
    return msg;
  endfunction

  function bit [87:0] empty_slot();
    bit [87:0] msg;
    msg = home_request(OP_EMPTY, 3'd0, 8'd0, 2'd0);
    return msg;
  endfunction

  function bit [191:0] header(bit [87:0] slot0, bit [87:0] slot1, bit [87:0] slot2);
    return {slot2[47:0], slot1[55:0], slot0};
  endfunction

  function int announced(bit [191:0] flit);
    int total;
    total = 0;
    for (int slot = 0; slot < 3; slot++)
      if (announces_data(slot_bits(flit, slot)[3:0]))
        total += int'(slot_bits(flit, slot)[16:15]);
    return total;
  endfunction

  function bit [3:0] response_opcode(bit [1:0] expect_class);
    if (expect_class == 0)
      return OP_CMP;
    if (expect_class == 1)
      return $urandom_range(1) ? OP_DATA_SHARED : OP_DATA_UNIQUE;
    return $urandom_range(1) ? OP_SNP_RSP_I : OP_SNP_RSP_S;
  endfunction

  // Credits the link layer spends on a flit: home, snoop, response, data.
  function bit [31:0] flit_need(bit [1:0] flit_type, bit [191:0] flit);
    bit [7:0] need [4];
    for (int c = 0; c < 4; c++)
      need[c] = 0;
    if (flit_type == FLIT_DATA)
      need[CLASS_DATA] = 1;
    if (flit_type == FLIT_HEADER)
      for (int slot = 0; slot < 3; slot++) begin
        int cls;
        cls = opcode_class(slot_bits(flit, slot)[3:0]);
        if (cls == CLASS_HOME || cls == CLASS_SNOOP)
          need[cls]++;
        if (cls == CLASS_RSP)
          need[CLASS_RSP] = 1;
      end
    return {need[3], need[2], need[1], need[0]};
  endfunction

  // END OF RUN
  // A bench that shares the simulation with another one leaves the verdict
  // to its module, unless it has to stop the run.
  function void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%s messages: home %0d snoop %0d response %0d data %0d, reports %0d, flits %0d, allocations %0d",
             model.name, model.seen[CLASS_HOME], model.seen[CLASS_SNOOP], model.seen[CLASS_RSP],
             model.seen[CLASS_DATA], model.reports_seen, flits_sent, allocs_done);
    if (model.errors > 0)
      $display("%s: %0d checks failed", model.name, model.errors);
    if (standalone)
      end_simulation(model.errors);
  endfunction

  function void end_simulation(int errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function void fail(string text);
    model.fail(text, cycle);
  endfunction

  function void fail_now(string text);
    fail(text);
    finish_run();
    end_simulation(model.errors);
  endfunction

  // CORE CLOCK DOMAIN
  function void core_edge();
    cycle++;
    if (cycle > watchdog_cycles)
      fail_now($sformatf("watchdog after %0d cycles", cycle));
    detect_core_up();
    monitor_east();
    monitor_credits();
    monitor_reports();
    monitor_south();
    monitor_reset();
    drive_west();
    drive_south();
    drive_east();
  endfunction

  function bit any_credit();
    return pins.w_crd_home || pins.w_crd_snp || pins.w_crd_rsp || pins.w_crd_dat;
  endfunction

  // The clear has ended when the first credit or s_alloc_ready rises.
  function void detect_core_up();
    if (pins.rst_n && !core_up && outputs_live && (pins.s_alloc_ready || any_credit())) begin
      if (cycle - release_cycle < 256)
        fail($sformatf("clear ended %0d cycles after the reset, under the 256 of the bank clear",
                       cycle - release_cycle));
      core_up = 1;
      clear_end_ring_cycle = ring_cycle;
      model.check_enable = ring_check_en[3:0];
    end
  endfunction

  // No port transfers at the first edge of a reset, which finds rst_n already
  // low, so the model takes nothing there and drops every expectation.
  function void monitor_reset();
    if (!pins.rst_n) begin
      if (reset_edges == 0) begin
        if (outputs_live)
          check_reset_outputs(1, "at the first clk edge after rst_n fell");
        model.reset_core(ring_check_en[3:0]);
        clear_transmit_side();
        core_up = 0;
        for (int c = 0; c < 4; c++)
          hold_valid[c] = 0;
      end
      reset_edges++;
      release_cycle = cycle;
    end else
      reset_edges = 0;

    // From the second edge of a reset until the clear ends every valid,
    // ready and credit output is low.
    if (outputs_live && (reset_edges >= 2 || (pins.rst_n && !core_up))) begin
      if (pins.e_home_valid || pins.e_snp_valid || pins.e_rsp_valid || pins.e_dat_valid)
        fail("East valid during reset or the bank clear");
      if (pins.n_err_report[31])
        fail("error report during reset or the bank clear");
    end
    if (outputs_live && reset_edges >= 2 && (pins.s_alloc_ready || any_credit()))
      fail("s_alloc_ready or a credit high during reset");
    if (outputs_live && pins.rst_n && core_up && pins.scan_out != 0)
      fail("scan_out high in operation");
    if (outputs_live && $isunknown({pins.e_home_valid, pins.e_snp_valid, pins.e_rsp_valid, pins.e_dat_valid,
                                    pins.s_alloc_ready, pins.w_crd_home, pins.w_crd_snp, pins.w_crd_rsp,
                                    pins.w_crd_dat, pins.n_err_report[31]}))
      fail("control output unknown after reset");
  endfunction

  // No port may transfer from the fall of rst_n on, so s_alloc_ready, every
  // East valid and every credit output must be low.
  function void check_reset_outputs(int sample, string when);
    string high;
    bit    seen [3];
    high = "";
    if (pins.s_alloc_ready)
      high = {high, " s_alloc_ready"};
    if (pins.e_home_valid)
      high = {high, " e_home_valid"};
    if (pins.e_snp_valid)
      high = {high, " e_snp_valid"};
    if (pins.e_rsp_valid)
      high = {high, " e_rsp_valid"};
    if (pins.e_dat_valid)
      high = {high, " e_dat_valid"};
    if (pins.w_crd_home)
      high = {high, " w_crd_home"};
    if (pins.w_crd_snp)
      high = {high, " w_crd_snp"};
    if (pins.w_crd_rsp)
      high = {high, " w_crd_rsp"};
    if (pins.w_crd_dat)
      high = {high, " w_crd_dat"};
    seen[0] = pins.s_alloc_ready;
    seen[1] = pins.e_home_valid || pins.e_snp_valid || pins.e_rsp_valid || pins.e_dat_valid;
    seen[2] = any_credit();
    reset_samples[sample]++;
    for (int k = 0; k < 3; k++)
      if (seen[k])
        reset_high[sample][k]++;
    if (high != "")
      fail($sformatf("%s high %s", high.substr(1, high.len() - 1), when));
  endfunction

  // RESET WATCH
  // A reset can fall anywhere in a cycle, so the outputs are also sampled
  // between edges. A ring reset shorter than a ring cycle may hold no edge at
  // all, and it resets the ring master's own frame state as well.
  task watch_resets();
    fork
      forever begin
        @(negedge pins.rst_n);
        pins.delay(0.02);
        if (outputs_live && !pins.rst_n)
          check_reset_outputs(0, "20 ps after rst_n fell");
      end
      forever begin
        realtime fall;
        bit      busy;
        @(negedge pins.ring_rst_n);
        fall = $realtime;
        ring_fell = 1;
        ring_rx_count = 0;
        ring_tx_q.delete();
        busy = 0;
        pins.delay(0.02);
        while (!pins.ring_rst_n) begin
          if (ring_live && pins.n_ring_out != 0 && !busy) begin
            busy = 1;
            fail($sformatf("n_ring_out %h %0.2f ns after ring_rst_n fell, idle bytes during the ring reset",
                           pins.n_ring_out, $realtime - fall));
          end
          @(pins.n_ring_out or pins.ring_rst_n);
        end
        if (ring_live) begin
          ring_falls++;
          if (busy)
            ring_falls_busy++;
        end
      end
    join_none
  endtask

  function void monitor_east();
    bit         valid [4];
    bit         ready [4];
    bit [191:0] msg [4];
    if (!outputs_live)
      return;
    valid[CLASS_HOME] = pins.e_home_valid;
    valid[CLASS_SNOOP] = pins.e_snp_valid;
    valid[CLASS_RSP] = pins.e_rsp_valid;
    valid[CLASS_DATA] = pins.e_dat_valid;
    ready[CLASS_HOME] = pins.e_home_ready;
    ready[CLASS_SNOOP] = pins.e_snp_ready;
    ready[CLASS_RSP] = pins.e_rsp_ready;
    ready[CLASS_DATA] = pins.e_dat_ready;
    msg[CLASS_HOME] = {64'b0, pins.e_home_msg};
    msg[CLASS_SNOOP] = {64'b0, pins.e_snp_msg};
    msg[CLASS_RSP] = {64'b0, pins.e_rsp_msg};
    msg[CLASS_DATA] = pins.e_dat_msg;
    for (int c = 0; c < 4; c++) begin
      if (hold_valid[c] && pins.rst_n && (!valid[c] || msg[c] != hold_msg[c]))
        fail($sformatf("East channel %0d changed its message while ready was low", c));
      hold_valid[c] = valid[c] && !ready[c] && pins.rst_n;
      hold_msg[c] = msg[c];
    end
    if (trace)
      for (int c = 0; c < 4; c++)
        if (valid[c] && ready[c])
          $display("%0d east %0d %h", cycle, c, msg[c]);
    if (trace && pins.n_err_report[31])
      $display("%0d report %h", cycle, pins.n_err_report);
    if (!pins.rst_n)
      return;
    if (valid[CLASS_HOME] && ready[CLASS_HOME])
      model.observe_home(pins.e_home_msg, cycle);
    if (valid[CLASS_SNOOP] && ready[CLASS_SNOOP])
      model.observe_snoop(pins.e_snp_msg, cycle);
    if (valid[CLASS_DATA] && ready[CLASS_DATA])
      model.observe_data(pins.e_dat_msg, cycle);
    if (valid[CLASS_RSP] && ready[CLASS_RSP]) begin
      model.observe_rsp(pins.e_rsp_msg, cycle);
      for (int lane = 0; lane < 3; lane++)
        if (pins.e_rsp_msg[40 * lane])
          response_seen({pins.e_rsp_msg[40 * lane + 5 +: 3], pins.e_rsp_msg[40 * lane + 8 +: 8]});
    end
  endfunction

  function void monitor_credits();
    bit pulse [4];
    pulse[CLASS_HOME] = pins.w_crd_home;
    pulse[CLASS_SNOOP] = pins.w_crd_snp;
    pulse[CLASS_RSP] = pins.w_crd_rsp;
    pulse[CLASS_DATA] = pins.w_crd_dat;
    if (!pins.rst_n || !outputs_live)
      return;
    for (int c = 0; c < 4; c++)
      if (pulse[c]) begin
        if (trace)
          $display("%0d credit %0d", cycle, c);
        model.credit_pulse(c, cycle);
        last_pulse[c] = cycle;
        if (model.pulses[c] == 1)
          first_pulse[c] = cycle;
        if (model.pulses[c] == CREDITS && model.due[c] == 0 && cycle - first_pulse[c] != CREDITS - 1)
          fail($sformatf("initial credits of class %0d took %0d cycles, not one a cycle", c,
                         cycle - first_pulse[c] + 1));
        if (cycle - model.last_violation[c] < 10)
          fail($sformatf("bench: credit of class %0d returned next to a violation", c));
      end
  endfunction

  function void monitor_reports();
    if (outputs_live && pins.n_err_report[31])
      model.observe_report(pins.n_err_report, cycle);
  endfunction

  function void monitor_south();
    if (!outputs_live || !pins.rst_n || !core_up)
      return;
    if (pins.s_alloc_valid && pins.s_alloc_ready) begin
      model.observe_alloc(pins.s_alloc_index, pins.s_alloc_entry, cycle);
      allocs_done++;
      alloc_last_cycle = cycle;
      alloc_accepted(int'(pins.s_alloc_index), cycle);
      if (alloc_index_q.size() > 0) begin
        void'(alloc_index_q.pop_front());
        void'(alloc_entry_q.pop_front());
      end
    end
  endfunction

  // WEST DRIVER
  function void drive_west();
    bit         send;
    bit [1:0]   flit_type;
    bit [191:0] flit;
    int         mode;
    bit [31:0]  need;
    bit [191:0] noise;

    noise = null_noise ? random_flit() : '0;
    if (null_noise && noise[0]) begin
      pins.w_valid_drive <= 1'b0;
      pins.w_type_drive <= noise[2:1];
      pins.w_flit_drive <= noise;
    end else begin
      pins.w_valid_drive <= 1'b1;
      pins.w_type_drive <= FLIT_NULL;
      pins.w_flit_drive <= noise;
    end
    if (rate_window)
      rate_cycles++;
    if (west_mode_q.size() == 0)
      return;

    mode = west_mode_q[0];
    flit_type = west_type_q[0];
    flit = west_flit_q[0];
    send = 0;
    case (mode)
      SEND_LEGAL: begin
        need = flit_need(flit_type, flit);
        send = pins.rst_n && core_up;
        for (int c = 0; c < 4; c++)
          if (need[8 * c +: 8] != 0 && model.link_credits(c) < int'(need[8 * c +: 8]))
            send = 0;
      end
      SEND_FORCE:
        send = pins.rst_n && core_up;
      SEND_IGNORED: begin
        pins.w_valid_drive <= 1'b1;
        pins.w_type_drive <= flit_type;
        pins.w_flit_drive <= flit;
        pop_west();
      end
      SEND_VALID_LOW: begin
        pins.w_valid_drive <= 1'b0;
        pins.w_type_drive <= flit_type;
        pins.w_flit_drive <= flit;
        pop_west();
      end
      default:
        pop_west();
    endcase
    if (!send)
      return;
    pins.w_valid_drive <= 1'b1;
    pins.w_type_drive <= flit_type;
    pins.w_flit_drive <= flit;
    model.take_flit(flit_type, flit, cycle);
    if (trace)
      $display("%0d west type %0d mode %0d flit %h", cycle, flit_type, mode, flit);
    pop_west();
    flits_sent++;
    if (rate_window && flit_type != FLIT_NULL) begin
      rate_flits++;
      if (rate_first < 0)
        rate_first = cycle;
      rate_last = cycle;
    end
  endfunction

  function void pop_west();
    void'(west_mode_q.pop_front());
    void'(west_type_q.pop_front());
    void'(west_flit_q.pop_front());
  endfunction

  function void drive_south();
    bit [191:0] noise;
    if (alloc_index_q.size() > 0 && pins.rst_n && (pins.s_alloc_valid || $urandom_range(99) >= alloc_gap_pct)) begin
      pins.s_alloc_valid_drive <= 1'b1;
      pins.s_alloc_index_drive <= alloc_index_q[0];
      pins.s_alloc_entry_drive <= alloc_entry_q[0];
    end else begin
      noise = random_flit();
      pins.s_alloc_valid_drive <= 1'b0;
      pins.s_alloc_index_drive <= noise[10:0];
      pins.s_alloc_entry_drive <= noise[127:64];
    end
    if (alloc_auto)
      alloc_generate();
  endfunction

  function void drive_east();
    bit ready [4];
    for (int c = 0; c < 4; c++)
      case (ready_mode[c])
        READY_HIGH: ready[c] = 1;
        READY_LOW: ready[c] = 0;
        READY_TOGGLE: ready[c] = cycle[0];
        default: ready[c] = $urandom_range(99) < ready_pct[c];
      endcase
    pins.e_home_ready_drive <= ready[CLASS_HOME];
    pins.e_snp_ready_drive <= ready[CLASS_SNOOP];
    pins.e_rsp_ready_drive <= ready[CLASS_RSP];
    pins.e_dat_ready_drive <= ready[CLASS_DATA];
  endfunction

  function void set_ready(int mode, int pct = 70);
    for (int c = 0; c < 4; c++) begin
      ready_mode[c] = mode;
      ready_pct[c] = pct;
    end
  endfunction

  // RING CLOCK DOMAIN
  function void ring_edge();
    ring_cycle++;
    monitor_ring();
    drive_ring();
  endfunction

  function void monitor_ring();
    if (!pins.ring_rst_n) begin
      ring_reset_edges++;
      ring_rx_count = 0;
    end else begin
      if (ring_reset_edges > 0 || ring_fell)
        ring_release_cycle = ring_cycle;
      ring_reset_edges = 0;
      ring_fell = 0;
    end
    if (!ring_live)
      return;
    if (ring_reset_edges >= 2 && pins.n_ring_out != 0)
      fail($sformatf("n_ring_out %h during the ring reset", pins.n_ring_out));
    if (!pins.ring_rst_n)
      return;
    if (ring_rx_count == 0) begin
      if (pins.n_ring_out[7]) begin
        ring_rx_frame = '0;
        ring_rx_frame[7:0] = pins.n_ring_out;
        ring_rx_count = 1;
        ring_rx_start = ring_cycle;
      end else if (pins.n_ring_out != 0)
        fail($sformatf("idle byte %h on n_ring_out, idle bytes are zero", pins.n_ring_out));
    end else begin
      ring_rx_frame[8 * ring_rx_count +: 8] = pins.n_ring_out;
      ring_rx_count++;
      if (ring_rx_count == 6) begin
        ring_rx_q.push_back(ring_rx_frame);
        ring_rx_cycle_q.push_back(ring_rx_start);
        ring_rx_count = 0;
      end
    end
  endfunction

  function void drive_ring();
    if (!pins.ring_rst_n) begin
      ring_tx_q.delete();
      pins.n_ring_in_drive <= 8'h00;
      return;
    end
    if (ring_tx_q.size() > 0) begin
      if (ring_tx_q.size() % 6 == 0)
        ring_tx_start = ring_cycle;
      pins.n_ring_in_drive <= ring_tx_q.pop_front();
    end else
      pins.n_ring_in_drive <= ring_idle_noise ? {1'b0, 7'($urandom)} : 8'h00;
  endfunction

  // One request at a time: the frame, then idle bytes until a frame returns.
  task ring_transfer(bit [2:0] kind, bit [3:0] hop, bit [7:0] addr, bit [31:0] data,
                               output bit [47:0] frame, output bit got, input int limit = 400);
    int waited;
    while (ring_tx_q.size() > 0)
      @(posedge pins.ring_clk);
    ring_rx_q.delete();
    ring_rx_cycle_q.delete();
    ring_tx_q.push_back({1'b1, kind, hop});
    ring_tx_q.push_back(addr);
    for (int k = 0; k < 4; k++)
      ring_tx_q.push_back(data[8 * k +: 8]);
    waited = 0;
    got = 0;
    frame = '0;
    while (waited < limit && ring_rx_q.size() == 0) begin
      @(posedge pins.ring_clk);
      waited++;
    end
    if (ring_rx_q.size() > 0) begin
      frame = ring_rx_q.pop_front();
      got = 1;
      if (hop == 0 && (kind == KIND_READ || kind == KIND_WRITE))
        check_answer_time(kind, addr);
    end
  endtask

  // A request cut by a ring reset has no answer time.
  function void check_answer_time(bit [2:0] kind, bit [7:0] addr);
    longint last_byte;
    longint taken;
    bit     near_reset;
    int     limit;
    if (ring_release_cycle >= ring_tx_start)
      return;
    last_byte = ring_tx_start + 5;
    taken = ring_rx_cycle_q[0] - 1 - last_byte;
    near_reset = last_byte - ring_release_cycle <= RESEND_WINDOW ||
                 (last_byte - clear_end_ring_cycle <= RESEND_WINDOW &&
                  clear_end_ring_cycle - last_byte <= RESEND_WINDOW);
    limit = answer_limit(kind, addr, near_reset);
    if (trace)
      $display("%0d ring kind %0d at %h answered in %0d ring cycles", cycle, kind, addr, taken);
    if (taken > limit)
      fail($sformatf("ring: kind %0d at %h answered %0d ring cycles after its last byte, over %0d", kind, addr,
                     taken, limit));
  endfunction

  task ring_expect(bit [2:0] kind, bit [7:0] addr, bit [31:0] data, bit [2:0] expect_kind,
                             bit check_data, bit [31:0] expect_data, output bit [31:0] seen_data);
    bit [47:0] frame;
    bit        got;
    ring_transfer(kind, 4'd0, addr, data, frame, got);
    seen_data = frame[47:16];
    if (!got) begin
      fail_now($sformatf("ring: no answer to kind %0d at %h", kind, addr));
      return;
    end
    if (frame[7:0] != {1'b1, expect_kind, 4'd0} || frame[15:8] != addr)
      fail($sformatf("ring: kind %0d at %h answered %h %h, expected kind %0d", kind, addr, frame[7:0],
                     frame[15:8], expect_kind));
    if (check_data && frame[47:16] != expect_data)
      fail($sformatf("ring: register %h reads %h, expected %h", addr, frame[47:16], expect_data));
  endtask

  task ring_read(bit [7:0] addr, bit [31:0] expect_data);
    bit [31:0] seen;
    ring_expect(KIND_READ, addr, 32'h0, KIND_READ_DATA, 1, expect_data, seen);
  endtask

  task ring_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] seen;
    ring_expect(KIND_WRITE, addr, data, KIND_WRITE_DONE, 0, 32'h0, seen);
    if (addr == REG_CHECK_EN)
      ring_check_en = data & 32'hF;
    if (addr == REG_SCRATCH)
      ring_scratch = data;
  endtask

  // The core copy of CHECK_EN follows a write through the handshake, so
  // traffic waits a few ring cycles before it relies on the new value.
  task set_check_enable(bit [3:0] value);
    ring_write(REG_CHECK_EN, {28'b0, value});
    repeat (20)
      @(posedge pins.ring_clk);
    model.check_enable = value;
  endtask

  task check_core_registers();
    ring_read(REG_ERR_STATUS, model.err_status);
    ring_read(REG_ERR_FIRST, model.err_first);
    ring_read(REG_ERR_COUNT, model.err_count[31:0]);
    ring_read(REG_ERR_LOST, model.reports_lost[31:0]);
    ring_read(REG_FLIT_COUNT, model.flit_count[31:0]);
    ring_read(REG_RSP_COUNT, model.rsp_count[31:0]);
  endtask

  // TRANSMIT SIDE
  function void clear_transmit_side();
    txn_entry.delete();
    txn_left.delete();
    txn_ready.delete();
    txn_inflight.delete();
    txn_opened.delete();
    txn_open.delete();
    alloc_index_q.delete();
    alloc_entry_q.delete();
  endfunction

  function void alloc_push(bit [10:0] index, bit [63:0] entry);
    alloc_index_q.push_back(index);
    alloc_entry_q.push_back(entry);
  endfunction

  function bit [63:0] random_entry(bit [1:0] expect_class, bit [1:0] remaining);
    bit [191:0] noise;
    noise = random_flit();
    return make_entry(1'b1, expect_class, remaining, noise[2:0], noise[14:3], noise[57:15]);
  endfunction

  // A new transaction on a free tag below JUNK_FIRST.
  function bit alloc_new(int node);
    int        key;
    int        expect_class;
    int        remaining;
    bit [63:0] entry;
    for (int attempt = 0; attempt < 8; attempt++) begin
      key = ((node < 0 ? $urandom_range(7) : node) << 8) | $urandom_range(TXN_TAGS - 1);
      if (txn_entry.exists(key))
        continue;
      expect_class = $urandom_range(9) < 5 ? 1 : $urandom_range(9) < 6 ? 0 : 2;
      remaining = expect_class == 1 ? $urandom_range(3, 1) : 0;
      entry = random_entry(2'(expect_class), 2'(remaining));
      txn_entry[key] = entry;
      txn_left[key] = expect_class == 1 ? remaining : 1;
      txn_inflight[key] = 0;
      txn_ready[key] = 64'h7FFFFFFFFFFFFFFF;
      alloc_push(11'(key), entry);
      return 1;
    end
    return 0;
  endfunction

  function void alloc_generate();
    if (alloc_index_q.size() < 2 && txn_entry.size() < alloc_live_max)
      void'(alloc_new(-1));
  endfunction

  function void alloc_accepted(int key, longint when);
    if (txn_entry.exists(key) && !txn_opened.exists(key) && txn_entry[key] == pins.s_alloc_entry) begin
      txn_opened[key] = 1;
      txn_ready[key] = when + RESPONSE_DELAY;
      txn_open.push_back(key);
    end
  endfunction

  function void response_seen(int key);
    if (!txn_inflight.exists(key))
      return;
    txn_inflight[key]--;
    if (txn_inflight[key] <= 0 && txn_left[key] == 0) begin
      txn_entry.delete(key);
      txn_left.delete(key);
      txn_ready.delete(key);
      txn_inflight.delete(key);
      txn_opened.delete(key);
    end
  endfunction

  // Persistent entries expect three data flits and get only responses that
  // carry none, so they pass and never change.
  function bit [87:0] persistent_response(int node, int tag);
    bit [1:0] expect_class;
    expect_class = 2'(tag % 3);
    return response(response_opcode(expect_class), 3'(node), 8'(tag), 2'd0);
  endfunction

  function bit [87:0] pick_response(int node, output int flits);
    int        index;
    int        key;
    bit [63:0] entry;
    flits = 0;
    if (txn_open.size() > 0 && $urandom_range(99) < txn_pct)
      for (int attempt = 0; attempt < 4; attempt++) begin
        index = $urandom_range(txn_open.size() - 1);
        key = txn_open[index];
        if (txn_ready[key] > cycle || (node >= 0 && (key >> 8) != node))
          continue;
        entry = txn_entry[key];
        if (entry[2:1] == 1) begin
          flits = $urandom_range(txn_left[key], 1);
          txn_left[key] -= flits;
        end else
          txn_left[key] = 0;
        if (txn_left[key] == 0)
          txn_open.delete(index);
        txn_inflight[key]++;
        return response(response_opcode(entry[2:1]), 3'(key >> 8), 8'(key), 2'(flits));
      end
    return persistent_response(node >= 0 ? node : $urandom_range(7), $urandom_range(255, PERSISTENT_FIRST));
  endfunction

  task setup_persistent();
    for (int node = 0; node < NODES; node++)
      for (int tag = PERSISTENT_FIRST; tag < TAGS; tag++)
        alloc_push(11'((node << 8) | tag), random_entry(2'(tag % 3), 2'd3));
    wait_allocs();
  endtask

  task wait_allocs();
    int waited;
    waited = 0;
    while (alloc_index_q.size() > 0) begin
      @(posedge pins.clk);
      if (++waited > 5000)
        fail_now("allocations not accepted");
    end
    repeat (ALLOC_SETTLE + 8)
      @(posedge pins.clk);
  endtask

  // TRAFFIC
  function void west_push(int mode, bit [1:0] flit_type, bit [191:0] flit);
    west_mode_q.push_back(mode);
    west_type_q.push_back(flit_type);
    west_flit_q.push_back(flit);
  endfunction

  function void push_nulls(int count);
    for (int k = 0; k < count; k++)
      west_push(SEND_NULL, FLIT_NULL, '0);
  endfunction

  function void push_data(int count, int mode = SEND_LEGAL, int gap_pct = 0);
    for (int k = 0; k < count; k++) begin
      if (gap_pct > 0 && $urandom_range(99) < gap_pct)
        push_nulls(1);
      west_push(mode, FLIT_DATA, random_flit());
    end
  endfunction

  // Header and its data flits.
  function void push_message(bit [191:0] flit, int mode = SEND_LEGAL, int gap_pct = 0);
    west_push(mode, FLIT_HEADER, flit);
    push_data(announced(flit), mode, gap_pct);
  endfunction

  task west_wait(int depth);
    while (west_mode_q.size() > depth)
      @(posedge pins.clk);
  endtask

  // A legal header flit. The mask selects the kinds it may carry: bit 0
  // home reads, 1 home writes, 2 snoops, 3 responses without data, 4 data
  // responses.
  function bit [191:0] legal_header(int home_pct, int snoop_pct, int more_pct, int mask = 5'h1F);
    bit [87:0] slots [3];
    int        used;
    int        choice;
    bit        requested;
    used = 0;
    requested = 0;
    for (int slot = 0; slot < 3; slot++)
      slots[slot] = empty_slot();
    choice = $urandom_range(99);
    if (choice < home_pct && (mask & 3) != 0) begin
      bit write;
      write = (mask & 2) != 0 && ((mask & 1) == 0 || $urandom_range(1));
      if (write)
        slots[0] = home_request($urandom_range(1) ? OP_WR_BACK : OP_WR_PARTIAL, 3'($urandom), 8'($urandom),
                                2'($urandom_range(9) == 0 ? 0 : $urandom_range(3, 1)));
      else
        slots[0] = home_request(4'($urandom_range(4, 1)), 3'($urandom), 8'($urandom), 2'($urandom));
      used = 1;
      requested = 1;
    end else if (choice < home_pct + snoop_pct && (mask & 4) != 0) begin
      slots[0] = snoop_request(4'($urandom_range(9, 7)), 3'($urandom), 8'($urandom));
      used = 1;
      requested = 1;
    end else if (choice < 99 && (mask & 24) != 0) begin
      slots[0] = legal_response(mask);
      used = 1;
    end
    if (used == 1) begin
      if (!requested && (mask & 4) != 0 && $urandom_range(99) < 10) begin
        slots[1] = snoop_request(4'($urandom_range(9, 7)), 3'($urandom), 8'($urandom));
        used = 2;
      end else if ((mask & 24) != 0 && $urandom_range(99) < more_pct) begin
        slots[1] = legal_response(mask);
        used = 2;
      end
    end
    if (used == 2 && (mask & 24) != 0 && $urandom_range(99) < more_pct)
      slots[2] = legal_response(mask);
    return header(slots[0], slots[1], slots[2]);
  endfunction

  function bit [87:0] legal_response(int mask);
    int flits;
    bit [87:0] msg;
    if ((mask & 16) == 0)
      return persistent_response($urandom_range(7), PERSISTENT_FIRST + 3 * $urandom_range(4));
    msg = pick_response(-1, flits);
    return msg;
  endfunction

  task push_legal(int count, int null_pct, int home_pct = 30, int snoop_pct = 25, int more_pct = 50,
                            int mask = 5'h1F, int depth = 6);
    for (int k = 0; k < count && !traffic_stop; k++) begin
      west_wait(depth);
      if (traffic_stop)
        break;
      if (null_pct > 0 && $urandom_range(99) < null_pct)
        push_nulls($urandom_range(3, 1));
      push_message(legal_header(home_pct, snoop_pct, more_pct, mask), SEND_LEGAL, null_pct / 2);
    end
  endtask

  // Responses until every open transaction has had its last one.
  function bit txn_waiting();
    foreach (txn_open[k])
      if (txn_ready[txn_open[k]] <= cycle)
        return 1;
    return 0;
  endfunction

  task drain_transactions();
    int waited;
    int flits;
    alloc_auto = 0;
    wait_allocs();
    waited = 0;
    txn_pct = 100;
    while (txn_open.size() > 0) begin
      if (txn_waiting()) begin
        west_wait(4);
        push_message(header(pick_response(-1, flits), empty_slot(), empty_slot()));
      end else
        @(posedge pins.clk);
      if (++waited > 20000)
        fail_now("transactions not drained");
    end
    txn_pct = 60;
  endtask

  // QUIESCENCE
  task wait_quiet(int limit = 6000, bit loss = 0);
    int waited;
    int stable;
    set_ready(READY_HIGH);
    waited = 0;
    stable = 0;
    while (stable < 24) begin
      @(posedge pins.clk);
      if (west_mode_q.size() == 0 && alloc_index_q.size() == 0 && model.east_empty() && model.credits_home()
          && (model.reports_empty() || (loss && model.seen_beat_q.size() == 0 && cycle - model.last_report > 40)))
        stable++;
      else
        stable = 0;
      if (++waited > limit)
        fail_now($sformatf("no quiescence after %0d cycles: %s", limit, model.pending_text()));
    end
    if (loss)
      model.settle_losses();
    model.check_quiet(cycle);
  endtask

  // RESETS
  task start_up();
    watch_resets();
    pins.rst_n_drive = 1'b0;
    pins.ring_rst_n_drive = 1'b0;
    repeat (4)
      @(posedge pins.ring_clk);
    #0.3;
    pins.ring_rst_n_drive = 1'b1;
    ring_live = 1;
    repeat (6)
      @(posedge pins.clk);
    outputs_live = 1;
    #0.21;
    pins.rst_n_drive = 1'b1;
    wait_core_up();
  endtask

  task wait_core_up();
    int waited;
    waited = 0;
    while (!core_up) begin
      @(posedge pins.clk);
      if (++waited > 2000)
        fail_now("the core did not leave the bank clear");
    end
    while (model.pulses[0] < CREDITS || model.pulses[1] < CREDITS || model.pulses[2] < CREDITS ||
           model.pulses[3] < CREDITS) begin
      @(posedge pins.clk);
      if (++waited > 3000)
        fail_now($sformatf("initial credits not returned: %s", model.pending_text()));
    end
  endtask

  task core_reset(int hold_cycles = 12);
    #0.37;
    pins.rst_n_drive = 1'b0;
    repeat (hold_cycles)
      @(posedge pins.clk);
    #0.29;
    pins.rst_n_drive = 1'b1;
  endtask

  // RUNS
  task main();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace = $test$plusargs("trace");
    case (test)
      "latency": watchdog_cycles = 10000;
      "credit", "rsp_heavy", "reset_core", "reset_ring", "datanum", "illegal": watchdog_cycles = 20000;
      "data_count": watchdog_cycles = 30000;
      default: watchdog_cycles = 40000;
    endcase
    if ($value$plusargs("then=%s", then_test))
      watchdog_cycles += 30000;
    start_up();
    case (test)
      "legal": run_legal();
      "illegal": run_illegal();
      "credit": run_credit();
      "alloc": run_alloc();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "latency": run_latency();
      "rsp_heavy": run_rsp_heavy();
      "datanum": run_datanum();
      "stall": run_stall();
      "ring": run_ring();
      "workload": run_workload();
      "data_count": run_data_count();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (then_test != "")
      run_then();
    repeat (20)
      @(posedge pins.clk);
    finish_run();
  endtask

  // LEGAL TRAFFIC
  task run_legal();
    setup_persistent();
    alloc_auto = 1;
    null_noise = 1;
    alloc_gap_pct = 30;
    push_legal(1200, 20);

    set_ready(READY_RANDOM, 75);
    push_legal(1200, 10, 35, 30, 60);

    // empty headers and data opcodes that announce nothing
    for (int k = 0; k < 8; k++) begin
      push_message(header(empty_slot(), empty_slot(), empty_slot()));
      push_message(header(home_request(OP_WR_BACK, 3'(k), 8'(k), 2'd0),
                          response(OP_DATA_SHARED, 3'(k), 8'(PERSISTENT_FIRST + 1), 2'd0), empty_slot()));
    end
    drain_transactions();
    null_noise = 0;
    wait_quiet();
    check_core_registers();
  endtask

  // ILLEGAL TRAFFIC
  // Each flit is followed by a null per possible report, so the report
  // queue never fills.
  task push_paced(bit [191:0] flit, int extra_data = 0, int mode = SEND_LEGAL);
    int reports;
    west_push(mode, FLIT_HEADER, flit);
    push_data(announced(flit) + extra_data, mode);
    reports = extra_data;
    for (int slot = 0; slot < 3; slot++) begin
      bit [3:0] opcode;
      opcode = slot_bits(flit, slot)[3:0];
      if (opcode != OP_EMPTY)
        reports++;
      if (opcode_class(opcode) == CLASS_RSP)
        reports++;
    end
    push_nulls(reports + 1);
    west_wait(8);
  endtask

  function bit [87:0] junk_response(bit [3:0] opcode);
    return response(opcode, 3'($urandom), 8'($urandom_range(PERSISTENT_FIRST - 1, JUNK_FIRST)), 2'($urandom));
  endfunction

  function bit [87:0] pass_response(int node);
    return persistent_response(node, PERSISTENT_FIRST + 3 * $urandom_range(4));
  endfunction

  task setup_junk();
    for (int node = 0; node < NODES; node++)
      for (int tag = JUNK_FIRST; tag < PERSISTENT_FIRST; tag += 4) begin
        bit [63:0] entry;
        entry = random_entry(2'($urandom_range(2)), 2'($urandom));
        alloc_push(11'((node << 8) | tag), entry);
        entry[63] = ~entry[63];
        alloc_push(11'((node << 8) | tag + 1), entry);
        entry = make_entry(1'b0, 2'($urandom_range(2)), 2'($urandom), 3'($urandom), 12'($urandom), 43'(0));
        alloc_push(11'((node << 8) | tag + 2), entry);
      end
    wait_allocs();
  endtask

  task run_illegal();
    bit [87:0] write3;
    setup_persistent();
    setup_junk();

    // code 1, reserved opcode in each slot
    push_paced(header(home_request(OP_RESERVED, 3'd1, 8'd2, 2'd3), empty_slot(), empty_slot()));
    push_paced(header(pass_response(2), home_request(OP_RESERVED, 3'd3, 8'd4, 2'd0), empty_slot()));
    push_paced(header(pass_response(3), pass_response(4), home_request(OP_RESERVED, 3'd5, 8'd6, 2'd0)));
    push_paced(header(pass_response(1), empty_slot(), home_request(OP_RESERVED, 3'd7, 8'd8, 2'd0)));

    // code 2, request outside its slots, with the data of a misplaced write dropped
    push_paced(header(pass_response(5), home_request(OP_RD_SHARED, 3'd2, 8'd9, 2'd0), empty_slot()));
    push_paced(header(pass_response(6), pass_response(7), home_request(OP_RD_UNIQUE, 3'd3, 8'd10, 2'd0)));
    push_paced(header(pass_response(0), pass_response(1), snoop_request(OP_SNP_INV, 3'd4, 8'd11)));
    push_paced(header(pass_response(2), home_request(OP_WR_BACK, 3'd5, 8'd12, 2'd2), empty_slot()));
    push_paced(header(home_request(OP_RD_CUR, 3'd1, 8'd13, 2'd0), home_request(OP_WR_PARTIAL, 3'd6, 8'd14, 2'd3),
                      empty_slot()));

    // code 3, a gap before a message
    push_paced(header(empty_slot(), pass_response(3), empty_slot()));
    push_paced(header(pass_response(4), empty_slot(), pass_response(5)));
    push_paced(header(empty_slot(), snoop_request(OP_SNP_SHARED, 3'd1, 8'd15), response(OP_DATA_SHARED, 3'd2,
                      8'(PERSISTENT_FIRST + 1), 2'd2)));
    push_paced(header(snoop_request(OP_SNP_CUR, 3'd3, 8'd16), empty_slot(),
                      response(OP_DATA_UNIQUE, 3'd4, 8'(PERSISTENT_FIRST + 4), 2'd3)));
    push_paced(header(home_request(OP_WR_BACK, 3'd1, 8'd17, 2'd2), empty_slot(),
                      response(OP_DATA_SHARED, 3'd5, 8'(PERSISTENT_FIRST + 7), 2'd3)));
    push_paced(header(empty_slot(), home_request(OP_WR_BACK, 3'd1, 8'd18, 2'd1), home_request(OP_RESERVED, 3'd0,
                      8'd19, 2'd0)));

    // code 4, a second request
    push_paced(header(snoop_request(OP_SNP_SHARED, 3'd6, 8'd20), snoop_request(OP_SNP_INV, 3'd7, 8'd21),
                      pass_response(6)));
    push_paced(header(home_request(OP_RD_SHARED, 3'd0, 8'd22, 2'd0), snoop_request(OP_SNP_CUR, 3'd1, 8'd23),
                      empty_slot()));
    push_paced(header(home_request(OP_WR_BACK, 3'd2, 8'd24, 2'd2), snoop_request(OP_SNP_CUR, 3'd3, 8'd25),
                      pass_response(7)));

    // a reserved slot 0 is no request, so a snoop after it passes
    push_paced(header(home_request(OP_RESERVED, 3'd4, 8'd26, 2'd0), snoop_request(OP_SNP_SHARED, 3'd5, 8'd27),
                      pass_response(0)));

    // kept data after dropped data in one flit
    push_paced(header(pass_response(1), home_request(OP_WR_BACK, 3'd2, 8'd28, 2'd2),
                      response(OP_DATA_SHARED, 3'd3, 8'(JUNK_FIRST + 1), 2'd2)));
    push_paced(header(home_request(OP_RESERVED, 3'd0, 8'd29, 2'd0), response(OP_DATA_UNIQUE, 3'd4,
                      8'(JUNK_FIRST + 1), 2'd2), home_request(OP_WR_PARTIAL, 3'd5, 8'd30, 2'd3)));

    // code 5, a header while data is owed, then the owed data
    write3 = home_request(OP_WR_BACK, 3'd6, 8'd31, 2'd3);
    west_push(SEND_LEGAL, FLIT_HEADER, header(write3, pass_response(2), empty_slot()));
    push_data(1);
    push_nulls(2);
    west_push(SEND_LEGAL, FLIT_HEADER, header(snoop_request(OP_SNP_INV, 3'd1, 8'd32), pass_response(3),
                                              response(OP_DATA_SHARED, 3'd4, 8'(PERSISTENT_FIRST + 1), 2'd3)));
    push_nulls(2);
    west_push(SEND_LEGAL, FLIT_HEADER, header(empty_slot(), empty_slot(), empty_slot()));
    push_nulls(2);
    west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
    push_nulls(2);
    push_data(2);
    push_nulls(4);

    // code 6 and 7, orphan data and type 3, then a legal write
    west_push(SEND_LEGAL, FLIT_DATA, random_flit());
    push_nulls(2);
    west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
    push_nulls(2);
    push_paced(header(home_request(OP_WR_PARTIAL, 3'd7, 8'd33, 2'd2), empty_slot(), empty_slot()));

    // null flits with content and flits under w_valid low
    for (int k = 0; k < 6; k++) begin
      west_push(SEND_VALID_LOW, 2'(k % 4), random_flit());
      west_push(SEND_NULL, FLIT_NULL, '0);
    end
    run_r9();
    run_random_illegal(1500);
    wait_quiet();
    check_core_registers();
  endtask

  // R9: a header announcing nine flits while nine are owed adds nothing, and
  // its nine flits are orphans. Later data still pairs.
  task run_r9();
    bit [191:0] nine;
    alloc_push(11'((2 << 8) | (JUNK_FIRST + 3)), random_entry(2'd1, 2'd3));
    alloc_push(11'((3 << 8) | (JUNK_FIRST + 7)), random_entry(2'd1, 2'd3));
    wait_allocs();
    nine = header(home_request(OP_WR_BACK, 3'd1, 8'd40, 2'd3),
                  response(OP_DATA_SHARED, 3'd2, 8'(JUNK_FIRST + 3), 2'd3),
                  response(OP_DATA_UNIQUE, 3'd3, 8'(JUNK_FIRST + 7), 2'd3));
    west_push(SEND_LEGAL, FLIT_HEADER, nine);
    push_nulls(1);
    west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_WR_PARTIAL, 3'd4, 8'd41, 2'd3),
                                              response(OP_DATA_SHARED, 3'd5, 8'(PERSISTENT_FIRST + 1), 2'd3),
                                              response(OP_DATA_UNIQUE, 3'd6, 8'(PERSISTENT_FIRST + 4), 2'd3)));
    push_nulls(2);
    push_data(9, SEND_LEGAL, 30);
    for (int k = 0; k < 9; k++) begin
      west_push(SEND_LEGAL, FLIT_DATA, random_flit());
      push_nulls(2);
    end
    alloc_auto = 1;
    push_legal(200, 10, 40, 20, 50);
    drain_transactions();
  endtask

  // Random opcodes in every slot, data flits short or long of the count.
  task run_random_illegal(int count);
    for (int k = 0; k < count; k++) begin
      bit [87:0]  slots [3];
      bit [191:0] flit;
      int         extra;
      int         choice;
      choice = $urandom_range(99);
      if (choice < 6) begin
        west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
        push_nulls(2);
        continue;
      end
      if (choice < 12) begin
        west_push(SEND_LEGAL, FLIT_DATA, random_flit());
        push_nulls(2);
        continue;
      end
      for (int slot = 0; slot < 3; slot++) begin
        bit [3:0] opcode;
        opcode = $urandom_range(3) == 0 ? OP_EMPTY : 4'($urandom);
        if (opcode_class(opcode) == CLASS_RSP)
          slots[slot] = $urandom_range(1) ? junk_response(opcode) : response(opcode, 3'($urandom),
                                                                           8'($urandom_range(255, PERSISTENT_FIRST)),
                                                                           2'($urandom));
        else
          slots[slot] = home_request(opcode, 3'($urandom), 8'($urandom), 2'($urandom));
      end
      flit = header(slots[0], slots[1], slots[2]);
      extra = 0;
      if ($urandom_range(9) == 0)
        extra = announced(flit) > 0 ? -1 : 1;
      push_paced(flit, extra);
    end
  endtask

  // CREDIT VIOLATIONS (R8)
  task wait_no_pulse(int cls, int quiet_cycles);
    int waited;
    waited = 0;
    while (cycle - last_pulse[cls] < quiet_cycles || cycle - model.last_violation[cls] < quiet_cycles ||
           west_mode_q.size() > 0) begin
      @(posedge pins.clk);
      if (++waited > 8000)
        fail_now($sformatf("credits of class %0d never stopped", cls));
    end
  endtask

  task run_credit();
    int sent;
    setup_persistent();

    // home: 128 held, three more without credit
    ready_mode[CLASS_HOME] = READY_LOW;
    for (int k = 0; k < CREDITS; k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(4'($urandom_range(4, 1)), 3'($urandom), 8'(k), 2'd0),
                                                empty_slot(), empty_slot()));
    wait_no_pulse(CLASS_HOME, 40);
    if (model.link_credits(CLASS_HOME) != 0)
      fail($sformatf("home credits left after 128 held messages: %0d", model.link_credits(CLASS_HOME)));
    for (int k = 0; k < 3; k++) begin
      west_push(SEND_FORCE, FLIT_HEADER, header(home_request(OP_WR_BACK, 3'(k), 8'(200 + k), 2'd1), empty_slot(),
                                                empty_slot()));
      west_push(SEND_LEGAL, FLIT_DATA, random_flit());
      push_nulls(2);
    end
    west_push(SEND_FORCE, FLIT_HEADER, header(home_request(OP_RD_SHARED, 3'd3, 8'd210, 2'd0),
                                              pass_response(4), empty_slot()));

    // a header dropped whole while data is owed takes only the credits it
    // finds: none for its home request, one for its snoop
    push_nulls(4);
    west_push(SEND_LEGAL, FLIT_HEADER, header(response(OP_DATA_SHARED, 3'd5, 8'(PERSISTENT_FIRST + 1), 2'd1),
                                              snoop_request(OP_SNP_CUR, 3'd1, 8'd1), empty_slot()));
    push_nulls(2);
    west_push(SEND_FORCE, FLIT_HEADER, header(home_request(OP_RD_CUR, 3'd3, 8'd212, 2'd0),
                                              snoop_request(OP_SNP_INV, 3'd4, 8'd213), empty_slot()));
    push_nulls(2);
    push_data(1);
    push_nulls(2);
    wait_no_pulse(CLASS_HOME, 60);
    wait_quiet();

    // snoop
    ready_mode[CLASS_SNOOP] = READY_LOW;
    for (int k = 0; k < CREDITS; k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(k % 2 ? snoop_request(4'($urandom_range(9, 7)), 3'($urandom), 8'(k))
                                                      : pass_response(k % 8),
                                                k % 2 ? pass_response(k % 8)
                                                      : snoop_request(4'($urandom_range(9, 7)), 3'($urandom), 8'(k)),
                                                empty_slot()));
    wait_no_pulse(CLASS_SNOOP, 40);
    for (int k = 0; k < 3; k++) begin
      west_push(SEND_FORCE, FLIT_HEADER, header(snoop_request(OP_SNP_SHARED, 3'(k), 8'(220 + k)),
                                                snoop_request(OP_SNP_INV, 3'(k), 8'(230 + k)), empty_slot()));
      push_nulls(3);
    end
    wait_no_pulse(CLASS_SNOOP, 60);
    wait_quiet();

    // response: the credit returns at dispatch, so the banks fill first
    ready_mode[CLASS_RSP] = READY_LOW;
    sent = 0;
    while (cycle - last_pulse[CLASS_RSP] < 64 || model.link_credits(CLASS_RSP) > 0 || west_mode_q.size() > 0) begin
      if (west_mode_q.size() == 0 && model.link_credits(CLASS_RSP) > 0) begin
        west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response(sent % 8), pass_response((sent + 3) % 8),
                                                  pass_response((sent + 6) % 8)));
        sent++;
      end
      @(posedge pins.clk);
      if (sent > 6000)
        fail_now("response credits never stopped with e_rsp_ready low");
    end
    wait_no_pulse(CLASS_RSP, 40);
    west_push(SEND_FORCE, FLIT_HEADER, header(pass_response(1), pass_response(2), pass_response(3)));
    push_nulls(3);
    west_push(SEND_FORCE, FLIT_HEADER, header(snoop_request(OP_SNP_CUR, 3'd2, 8'd9), pass_response(5),
                                              junk_response(OP_CMP)));
    push_nulls(3);
    west_push(SEND_FORCE, FLIT_HEADER, header(home_request(OP_WR_BACK, 3'd4, 8'd77, 2'd2),
                                              response(OP_DATA_SHARED, 3'd6, 8'(PERSISTENT_FIRST + 1), 2'd2),
                                              empty_slot()));
    push_data(4);
    push_nulls(3);
    wait_no_pulse(CLASS_RSP, 60);
    wait_quiet(12000);

    // data: 128 payloads held, then a write whose flits find no credit,
    // held on e_home
    alloc_push(11'((6 << 8) | 150), random_entry(2'd1, 2'd3));
    wait_allocs();
    ready_mode[CLASS_DATA] = READY_LOW;
    for (int k = 0; k < 43; k++)
      push_message(header(home_request(OP_WR_BACK, 3'($urandom), 8'(k), 2'(k == 42 ? 2 : 3)), empty_slot(),
                          empty_slot()));
    wait_no_pulse(CLASS_DATA, 40);
    if (model.link_credits(CLASS_DATA) != 0)
      fail($sformatf("data credits left after 128 held payloads: %0d", model.link_credits(CLASS_DATA)));
    while (model.home_q.size() > 0)
      @(posedge pins.clk);
    ready_mode[CLASS_HOME] = READY_LOW;
    west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_WR_PARTIAL, 3'd5, 8'd99, 2'd3), empty_slot(),
                                              empty_slot()));
    for (int k = 0; k < 3; k++) begin
      west_push(SEND_FORCE, FLIT_DATA, random_flit());
      push_nulls(2);
    end
    wait_no_pulse(CLASS_DATA, 60);

    // the payloads of a data response take the write's numbers and retire,
    // then the write leaves and carries those numbers once more
    ready_mode[CLASS_DATA] = READY_HIGH;
    push_message(header(response(OP_DATA_SHARED, 3'd6, 8'd150, 2'd3), empty_slot(), empty_slot()));
    wait_no_pulse(CLASS_DATA, 60);
    ready_mode[CLASS_HOME] = READY_HIGH;
    while (model.home_q.size() > 0)
      @(posedge pins.clk);
    if (!model.number_carried[(model.retired - 1) % NUMBERS])
      fail("bench: no number carried twice after the held write left");
    held_payloads(128);
    wait_quiet();
    check_core_registers();

    // numbering is only sure again after a core reset
    core_reset();
    wait_core_up();
    set_ready(READY_RANDOM, 60);
    push_legal(200, 10, 40, 20, 40, 5'h0F);
    wait_quiet();
  endtask

  // One-flit writes, each held on e_home until its payload has left, so that
  // its credit must wait for it. The numbers step past every distance from
  // the numbers carried twice.
  task held_payloads(int count);
    longint payloads;
    longint homes;
    for (int k = 0; k < count; k++) begin
      payloads = model.seen[CLASS_DATA];
      homes = model.seen[CLASS_HOME];
      ready_mode[CLASS_HOME] = READY_LOW;
      push_message(header(home_request(OP_WR_BACK, 3'(k), 8'(k), 2'd1), empty_slot(), empty_slot()));
      while (model.seen[CLASS_DATA] == payloads)
        @(posedge pins.clk);
      repeat (12)
        @(posedge pins.clk);
      ready_mode[CLASS_HOME] = READY_HIGH;
      while (model.seen[CLASS_HOME] == homes)
        @(posedge pins.clk);
    end
  endtask

  // ALLOCATION MEETS RESPONSE (R6)
  task run_alloc();
    setup_persistent();
    alloc_meetings();
    alloc_during_rmw();
    alloc_behind_busy_entry();
    same_entry_responses();
    alloc_during_read_stream();
    wait_quiet();
    check_core_registers();
  endtask

  // A response and a new allocation on one entry, with the allocation offset
  // from the response by -6 to +12 cycles. Either order is accepted, then a
  // completion shows that the allocation was written once.
  task alloc_meetings();
    for (int offset = -6; offset <= 12; offset++)
      for (int node = 0; node < NODES; node += 3) begin
        bit [10:0] key;
        key = 11'((node << 8) | (150 + offset + 6));
        alloc_push(key, random_entry(2'd1, 2'd3));
        wait_allocs();
        west_wait(0);
        if (offset < 0) begin
          alloc_push(key, random_entry(2'd0, 2'd0));
          repeat (-offset)
            @(posedge pins.clk);
          push_message(header(response(OP_DATA_SHARED, 3'(node), key[7:0], 2'd1), pass_response((node + 1) % 8),
                              empty_slot()));
        end else begin
          push_message(header(response(OP_DATA_SHARED, 3'(node), key[7:0], 2'd1), pass_response((node + 1) % 8),
                              empty_slot()));
          repeat (offset)
            @(posedge pins.clk);
          alloc_push(key, random_entry(2'd0, 2'd0));
        end
        wait_allocs();
        push_message(header(response(OP_CMP, 3'(node), key[7:0], 2'd0), empty_slot(), empty_slot()));
        wait_quiet();
      end

    // the allocation between two back-to-back responses on one entry
    for (int offset = 0; offset < 8; offset++) begin
      bit [10:0] key;
      key = 11'((5 << 8) | (170 + offset));
      alloc_push(key, random_entry(2'd1, 2'd3));
      wait_allocs();
      push_message(header(response(OP_DATA_SHARED, 3'd5, key[7:0], 2'd1), empty_slot(), empty_slot()));
      push_message(header(response(OP_DATA_UNIQUE, 3'd5, key[7:0], 2'd1), pass_response(5), empty_slot()));
      repeat (offset)
        @(posedge pins.clk);
      alloc_push(key, random_entry(2'd1, 2'd2));
      wait_allocs();
      push_message(header(response(OP_DATA_SHARED, 3'd5, key[7:0], 2'd2), empty_slot(), empty_slot()));
      wait_quiet();
    end
  endtask

  // Back-to-back allocations to one bank while read-modify-writes keep its
  // port busy, then a response to every allocated entry.
  task alloc_during_rmw();
    for (int node = 0; node < NODES; node += 3) begin
      for (int k = 0; k < 40; k++)
        void'(alloc_new(node));
      alloc_gap_pct = 0;
      for (int k = 0; k < 60; k++) begin
        west_wait(2);
        west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response(node), pass_response(node), pass_response(node)));
      end
      wait_allocs();
      while (txn_open.size() > 0) begin
        bit [87:0] slots [3];
        int flits;
        for (int slot = 0; slot < 3; slot++)
          slots[slot] = pick_response(node, flits);
        west_wait(4);
        push_message(header(slots[0], slots[1], slots[2]));
        @(posedge pins.clk);
      end
      wait_quiet();
    end
  endtask

  // An allocation to an entry under back-to-back responses may wait for
  // them, with later allocations behind it in the FIFO. Its place among the
  // responses is free, so the model takes any, and none may be lost.
  task alloc_behind_busy_entry();
    bit [10:0] key;
    key = 11'((4 << 8) | 180);
    alloc_push(key, random_entry(2'd0, 2'd3));
    wait_allocs();
    set_check_enable(4'h7);
    model.alloc_settle = 1000000;
    for (int k = 0; k < 40; k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(response(OP_CMP, 3'd4, 8'd180, 2'd0),
                                                response(OP_CMP, 3'd4, 8'd180, 2'd0),
                                                response(OP_CMP, 3'd4, 8'd180, 2'd0)));
    repeat (20)
      @(posedge pins.clk);
    alloc_push(key, random_entry(2'd2, 2'd0));
    for (int k = 0; k < 12; k++)
      void'(alloc_new(k % 8));
    wait_allocs();
    wait_quiet();
    model.alloc_settle = ALLOC_SETTLE;
    repeat (ALLOC_SETTLE + 8)
      @(posedge pins.clk);
    push_message(header(response(OP_SNP_RSP_S, 3'd4, 8'd180, 2'd0), empty_slot(), empty_slot()));
    drain_transactions();
    wait_quiet();
    set_check_enable(4'hF);
  endtask

  // Back-to-back responses to one entry, in one flit and in following flits.
  task same_entry_responses();
    for (int node = 0; node < NODES; node++) begin
      bit [10:0] key;
      bit [63:0] entry;
      key = 11'((node << 8) | 190);

      alloc_push(key, random_entry(2'd1, 2'd3));
      wait_allocs();
      push_message(header(response(OP_DATA_SHARED, 3'(node), 8'd190, 2'd1),
                          response(OP_DATA_UNIQUE, 3'(node), 8'd190, 2'd1),
                          response(OP_DATA_SHARED, 3'(node), 8'd190, 2'd1)));
      push_message(header(response(OP_CMP, 3'(node), 8'd190, 2'd0), empty_slot(), empty_slot()));

      alloc_push(key, random_entry(2'd1, 2'd3));
      wait_allocs();
      push_message(header(response(OP_DATA_SHARED, 3'(node), 8'd190, 2'd2), empty_slot(), empty_slot()));
      push_message(header(response(OP_DATA_SHARED, 3'(node), 8'd190, 2'd2), empty_slot(), empty_slot()));
      push_message(header(response(OP_DATA_SHARED, 3'(node), 8'd190, 2'd1), empty_slot(), empty_slot()));
      push_message(header(response(OP_DATA_SHARED, 3'(node), 8'd190, 2'd1), empty_slot(), empty_slot()));

      alloc_push(key, random_entry(2'd2, 2'd0));
      wait_allocs();
      push_message(header(response(OP_CMP, 3'(node), 8'd190, 2'd0), response(OP_SNP_RSP_I, 3'(node), 8'd190, 2'd0),
                          response(OP_SNP_RSP_S, 3'(node), 8'd190, 2'd0)));

      entry = random_entry(2'd0, 2'd0);
      entry[63] = ~entry[63];
      alloc_push(key, entry);
      wait_allocs();
      push_message(header(response(OP_CMP, 3'(node), 8'd190, 2'd0), empty_slot(), empty_slot()));

      alloc_push(key, random_entry(2'd0, 2'd3));
      wait_allocs();
      for (int k = 0; k < 3; k++)
        push_message(header(response(OP_CMP, 3'(node), 8'd190, 2'd0), response(OP_CMP, 3'(node), 8'd190, 2'd0),
                            response(OP_CMP, 3'(node), 8'd190, 2'd0)));
      wait_quiet();
    end
  endtask

  // An entry cleared at the head of a long stream of reads on its bank, and
  // allocated again while the stream runs. Only the clear is written back,
  // and that write-back must not wait for the stream, or the allocation
  // behind it misses the bound.
  task alloc_during_read_stream();
    bit [10:0] key;
    longint    allocs_before;
    longint    stream_end;
    bit        answered;

    key = 11'((3 << 8) | 196);
    alloc_push(key, random_entry(2'd0, 2'd0));
    wait_allocs();
    west_wait(0);
    model.alloc_settle = ALLOC_BOUND;

    // Two responses a flit, so the bank reads in every cycle. A flit of
    // three to one bank leaves an idle cycle in which the write-back fits.
    west_push(SEND_LEGAL, FLIT_HEADER, header(response(OP_CMP, 3'd3, key[7:0], 2'd0), pass_response(3),
                                              empty_slot()));
    stream_end = cycle + 64;
    allocs_before = allocs_done;
    answered = 0;
    for (int step = 0; cycle < stream_end || !answered; step++) begin
      if (step == 3)
        alloc_push(key, random_entry(2'd2, 2'd0));
      if (!answered && allocs_done > allocs_before && cycle - alloc_last_cycle >= ALLOC_BOUND) begin
        west_push(SEND_LEGAL, FLIT_HEADER, header(response(OP_SNP_RSP_I, 3'd3, key[7:0], 2'd0), pass_response(3),
                                                  empty_slot()));
        answered = 1;
      end else
        west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response(3), pass_response(3), empty_slot()));
      west_wait(1);
      if (step > 400)
        fail_now("read stream: the allocation was not accepted");
    end
    wait_quiet();
    model.alloc_settle = ALLOC_SETTLE;
  endtask

  // CORE RESET
  task run_reset_core();
    bit [31:0] seen;
    bit [47:0] frame;
    bit        got;
    setup_persistent();
    ring_write(REG_SCRATCH, 32'h5A5AA5A5);
    set_check_enable(4'hA);
    push_paced(header(pass_response(1), home_request(OP_RD_SHARED, 3'd2, 8'd3, 2'd0), empty_slot()));
    west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
    push_nulls(4);
    wait_quiet();

    // reset in mid-traffic
    alloc_auto = 1;
    set_ready(READY_RANDOM, 70);
    push_legal(300, 5);
    background_done = 0;
    fork
      begin
        push_legal(200, 5);
        background_done = 1;
      end
    join_none
    repeat (150)
      @(posedge pins.clk);
    ring_start(REG_ERR_LOST);
    repeat (8)
      @(posedge pins.ring_clk);
    #0.37;
    pins.rst_n_drive = 1'b0;
    traffic_stop = 1;
    alloc_auto = 0;
    west_mode_q.delete();
    west_type_q.delete();
    west_flit_q.delete();
    wait (background_done);
    traffic_stop = 0;
    west_mode_q.delete();
    west_type_q.delete();
    west_flit_q.delete();
    wait (ring_done);
    if (!ring_got || ring_frame[15:8] != REG_ERR_LOST || ring_frame[47:16] != 0 ||
        (ring_frame[7:0] != {1'b1, KIND_READ_DATA, 4'd0} && ring_frame[7:0] != {1'b1, KIND_CORE_RESET, 4'd0}))
      fail($sformatf("ring read across the core reset answered %h", ring_frame));
    for (int k = 0; k < 10; k++)
      west_push(SEND_IGNORED, FLIT_HEADER, header(snoop_request(OP_SNP_INV, 3'(k), 8'(k)), junk_response(OP_CMP),
                                                  empty_slot()));
    repeat (12)
      @(posedge pins.ring_clk);
    ring_expect(KIND_READ, REG_ERR_COUNT, 32'h0, KIND_CORE_RESET, 1, 32'h0, seen);
    ring_expect(KIND_WRITE, REG_ERR_COUNT, 32'h0, KIND_CORE_RESET, 1, 32'h0, seen);
    ring_read(REG_SCRATCH, 32'h5A5AA5A5);
    ring_write(REG_CHECK_EN, 32'h9);
    ring_read(REG_CHECK_EN, 32'h9);
    #0.29;
    pins.rst_n_drive = 1'b1;

    // flits into the clear are ignored, then a header and an allocation in
    // the first cycle the link layer and the port allow
    repeat (20)
      @(posedge pins.clk);
    for (int k = 0; k < 30; k++)
      west_push(SEND_IGNORED, k % 3 == 0 ? FLIT_DATA : FLIT_HEADER,
                header(home_request(OP_WR_BACK, 3'd1, 8'(k), 2'd2), junk_response(OP_CMP), junk_response(OP_CMP)));
    background_done = 0;
    fork
      begin
        ring_expect(KIND_READ, REG_FLIT_COUNT, 32'h0, KIND_CORE_RESET, 1, 32'h0, seen);
        background_done = 1;
      end
    join_none
    repeat (40)
      @(posedge pins.clk);
    set_ready(READY_HIGH);
    west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_WR_BACK, 3'd2, 8'd5, 2'd1), pass_response(3),
                                              empty_slot()));
    push_data(1);
    alloc_push(11'((3 << 8) | 77), random_entry(2'd0, 2'd0));
    while (!core_up)
      @(posedge pins.clk);
    wait (background_done);
    access_after_core_reset();
    while (west_mode_q.size() > 0)
      @(posedge pins.clk);

    // every bank came out of the clear with zero entries
    for (int node = 0; node < NODES; node++)
      push_paced(header(pass_response(node), pass_response(node), pass_response((node + 4) % 8)));

    // the core now runs with the CHECK_EN written during the reset: slot
    // rules on, flit rules off
    push_paced(header(pass_response(1), home_request(OP_RD_SHARED, 3'd2, 8'd3, 2'd0), empty_slot()));
    west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
    push_nulls(4);
    wait_quiet();
    check_core_registers();
    setup_persistent();

    // R7: reset while data is owed and the link idle, then a header at once.
    // CHECK_EN is set before the reset and not written again, so the core
    // must get it from the ring once more.
    set_check_enable(4'h5);
    push_message(header(home_request(OP_WR_BACK, 3'd4, 8'd6, 2'd3), empty_slot(), empty_slot()));
    west_pop_last(2);
    repeat (30)
      @(posedge pins.clk);
    core_reset();
    west_push(SEND_LEGAL, FLIT_HEADER, header(snoop_request(OP_SNP_SHARED, 3'd1, 8'd2), pass_response(3),
                                              empty_slot()));
    push_message(header(home_request(OP_WR_PARTIAL, 3'd4, 8'd7, 2'd2), empty_slot(), empty_slot()));
    while (!core_up)
      @(posedge pins.clk);
    access_after_core_reset();
    while (west_mode_q.size() > 0)
      @(posedge pins.clk);
    push_paced(header(pass_response(2), home_request(OP_RD_UNIQUE, 3'd2, 8'd3, 2'd0), pass_response(6)));
    west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
    push_nulls(4);
    wait_quiet();
    set_check_enable(4'hF);
    watchdog_cycles += 30000;
    resets_in_traffic(20);
    setup_persistent();
    alloc_auto = 1;
    push_legal(300, 5);
    drain_transactions();
    wait_quiet();
    check_core_registers();
  endtask

  task west_pop_last(int count);
    for (int k = 0; k < count; k++) begin
      void'(west_mode_q.pop_back());
      void'(west_type_q.pop_back());
      void'(west_flit_q.pop_back());
    end
  endtask

  // A ring read of a core register right after the clear may still meet
  // the synchronized reset, so kind 6 is accepted once. The next read must
  // be answered by the core.
  task access_after_core_reset();
    bit [47:0] frame;
    bit        got;
    ring_transfer(KIND_READ, 4'd0, REG_ERR_LOST, 32'h0, frame, got);
    if (!got || frame[15:8] != REG_ERR_LOST ||
        !(frame[7:0] == {1'b1, KIND_CORE_RESET, 4'd0} || frame[7:0] == {1'b1, KIND_READ_DATA, 4'd0}) ||
        frame[47:16] != 0)
      fail($sformatf("ring read right after the clear answered %h", frame));
    ring_read(REG_ERR_LOST, 32'h0);
  endtask

  // A ring read left running while the test goes on.
  task ring_start(bit [7:0] addr);
    ring_done = 0;
    fork
      begin
        ring_transfer(KIND_READ, 4'd0, addr, 32'h0, ring_frame, ring_got, 120);
        ring_done = 1;
      end
    join_none
  endtask

  // RESETS AT RANDOM POINTS OF TRAFFIC
  // rst_n falls inside a cycle while an allocation is offered and every
  // channel flows. Half of the resets fall 300 ps after an edge, the others
  // anywhere at least 60 ps from an edge. The watch and monitor_reset sample
  // the outputs 20 ps after the fall and at the next edge.
  task resets_in_traffic(int count);
    realtime period;
    realtime start;
    int      samples [2];
    int      high [2][3];
    string   text;
    string   names [3] = '{"s_alloc_ready", "an East valid", "a credit"};
    samples = reset_samples;
    high = reset_high;
    @(posedge pins.clk);
    start = $realtime;
    @(posedge pins.clk);
    period = $realtime - start;
    for (int k = 0; k < count; k++) begin
      realtime offset;
      int      waited;
      offset = k % 2 == 0 ? 0.3 : $urandom_range(int'(period * 1000.0) - 60, 60) / 1000.0;
      setup_persistent();
      alloc_auto = 1;
      alloc_gap_pct = 0;
      set_ready(READY_HIGH);
      background_done = 0;
      fork
        begin
          push_legal(100000, 0);
          background_done = 1;
        end
      join_none
      repeat ($urandom_range(400, 40))
        @(posedge pins.clk);

      // the fall, in a cycle that starts with an allocation on the South port
      waited = 0;
      do begin
        @(posedge pins.clk);
        pins.delay(offset);
        if (++waited > 2000)
          fail_now("bench: no allocation offered for a reset in traffic");
      end while (!pins.s_alloc_valid);
      pins.rst_n_drive = 1'b0;
      traffic_stop = 1;
      alloc_auto = 0;
      west_mode_q.delete();
      west_type_q.delete();
      west_flit_q.delete();
      wait (background_done);
      traffic_stop = 0;
      west_mode_q.delete();
      west_type_q.delete();
      west_flit_q.delete();
      repeat ($urandom_range(12, 2))
        @(posedge pins.clk);
      pins.delay($urandom_range(int'(period * 1000.0) - 60, 60) / 1000.0);
      pins.rst_n_drive = 1'b1;
      wait_core_up();
    end
    text = $sformatf("reset_core: %0d resets in traffic, high 20 ps after the fall / at the first edge:",
                     reset_samples[1] - samples[1]);
    foreach (names[k]) begin
      if (k > 0)
        text = {text, ","};
      text = {text, $sformatf(" %s in %0d / %0d", names[k], reset_high[0][k] - high[0][k],
                              reset_high[1][k] - high[1][k])};
    end
    $display("%s", text);
    if (reset_samples[0] - samples[0] != count || reset_samples[1] - samples[1] != count)
      fail($sformatf("bench: %0d resets in traffic but %0d and %0d samples", count, reset_samples[0] - samples[0],
                     reset_samples[1] - samples[1]));
  endtask

  // RING RESET
  task run_reset_ring();
    bit [31:0] seen;
    setup_persistent();
    ring_write(REG_SCRATCH, 32'h12345678);
    set_check_enable(4'h3);
    alloc_auto = 1;
    set_ready(READY_RANDOM, 70);
    background_done = 0;
    fork
      begin
        push_legal(1500, 5);
        background_done = 1;
      end
    join_none
    repeat (200)
      @(posedge pins.clk);
    for (int k = 0; k < 4; k++)
      ring_read(REG_ID, ID_VALUE);

    // a frame cut by the reset is lost, and the ring is idle during it
    @(posedge pins.ring_clk);
    ring_tx_q.push_back({1'b1, KIND_READ, 4'd0});
    ring_tx_q.push_back(REG_SCRATCH);
    ring_tx_q.push_back(8'h00);
    repeat (2)
      @(posedge pins.ring_clk);
    #1.1;
    pins.ring_rst_n_drive = 1'b0;
    repeat (10)
      @(posedge pins.ring_clk);
    #0.7;
    pins.ring_rst_n_drive = 1'b1;
    ring_check_en = CHECK_EN_RESET;
    ring_scratch = 0;
    ring_rx_q.delete();

    // The first byte is driven after the second edge that follows the
    // release, so that the unit samples it in its first cycle out of reset.
    @(posedge pins.ring_clk);
    #1.0;
    ring_read(REG_SCRATCH, 32'h0);
    ring_read(REG_CHECK_EN, CHECK_EN_RESET);
    ring_read(REG_ID, ID_VALUE);
    ring_write(REG_SCRATCH, 32'hCAFE0001);
    ring_read(REG_SCRATCH, 32'hCAFE0001);

    // a core register read cut by the reset is lost, or answered whole
    for (int delay = 6; delay < 12; delay += 2) begin
      ring_start(REG_ERR_LOST);
      repeat (delay)
        @(posedge pins.ring_clk);
      #1.1;
      pins.ring_rst_n_drive = 1'b0;
      repeat (4)
        @(posedge pins.ring_clk);
      #0.7;
      pins.ring_rst_n_drive = 1'b1;
      wait (ring_done);
      @(posedge pins.ring_clk);
      #1.0;
      if (ring_got && ring_frame != {32'h0, REG_ERR_LOST, 1'b1, KIND_READ_DATA, 4'd0})
        fail($sformatf("ring read across the ring reset answered %h", ring_frame));
      ring_read(REG_ERR_LOST, 32'h0);
      ring_read(REG_SCRATCH, 32'h0);
    end
    wait (background_done);
    ring_cuts();
    drain_transactions();
    wait_quiet();
    model.check_enable = 4'hF;

    // after the ring reset the core checks everything again
    setup_junk();
    for (int k = 0; k < 20; k++)
      push_paced(header(junk_response(OP_CMP), junk_response(OP_DATA_SHARED), home_request(OP_RESERVED, 3'd1,
                        8'(k), 2'd0)));
    west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
    push_nulls(3);
    wait_quiet();
    check_core_registers();
  endtask

  // RESPONSE FRAMES CUT BY A RING RESET
  // ring_rst_n falls inside the ring cycle of each byte of a response frame,
  // once for less than a ring cycle and once for three ring cycles, while the
  // core carries traffic. The watch checks n_ring_out from the fall on.
  task ring_cuts();
    int falls;
    int busy;
    falls = ring_falls;
    busy = ring_falls_busy;
    background_done = 0;
    fork
      begin
        push_legal(100000, 5);
        background_done = 1;
      end
    join_none
    for (int index = 0; index < 6; index++) begin
      ring_cut(REG_ID, index, 0.8 + 0.6 * index);
      ring_cut(REG_ID, index, 15.0);
    end

    // Byte 1 of the ID response is its address, zero like an idle byte, so
    // that cut is made once more in a SCRATCH response.
    ring_cut(REG_SCRATCH, 1, 1.9);
    ring_cut(REG_SCRATCH, 1, 15.0);
    traffic_stop = 1;
    wait (background_done);
    traffic_stop = 0;
    $display("reset_ring: %0d response frames cut, n_ring_out not idle during the ring reset in %0d",
             ring_falls - falls, ring_falls_busy - busy);
    if (ring_falls - falls != 14)
      fail($sformatf("bench: %0d ring resets watched, 14 made", ring_falls - falls));
  endtask

  task ring_cut(bit [7:0] addr, int index, realtime hold);
    bit [47:0] frame;
    realtime   offset;
    int        waited;
    ring_write(REG_SCRATCH, 32'h3CA50000 | index);
    ring_write(REG_CHECK_EN, 32'h5);
    frame = {addr == REG_ID ? ID_VALUE : ring_scratch, addr, 1'b1, KIND_READ_DATA, 4'd0};
    ring_tx_q.push_back({1'b1, KIND_READ, 4'd0});
    ring_tx_q.push_back(addr);
    for (int k = 0; k < 4; k++)
      ring_tx_q.push_back(8'h00);

    // the ring cycle of the byte, sampled 0.5 ns after its edge
    waited = 0;
    do begin
      @(posedge pins.ring_clk);
      pins.delay(0.5);
      if (++waited > 40)
        fail_now($sformatf("ring: no response from %h to cut", addr));
    end while (pins.n_ring_out != frame[7:0]);
    repeat (index) begin
      @(posedge pins.ring_clk);
      pins.delay(0.5);
    end
    if (pins.n_ring_out != frame[8 * index +: 8])
      fail($sformatf("ring: byte %0d of the response from %h is %h, expected %h", index, addr, pins.n_ring_out,
                     frame[8 * index +: 8]));
    offset = 0.6 + 0.7 * index + (hold > 5.0 ? 0.3 : 0.0);
    pins.delay(offset - 0.5);
    pins.ring_rst_n_drive = 1'b0;
    pins.delay(hold);
    pins.ring_rst_n_drive = 1'b1;
    ring_check_en = CHECK_EN_RESET;
    ring_scratch = 0;

    // six idle bytes and more from the ring master, then the reset values
    repeat (8)
      @(posedge pins.ring_clk);
    ring_rx_q.delete();
    ring_read(REG_SCRATCH, 32'h0);
    ring_read(REG_CHECK_EN, CHECK_EN_RESET);
    ring_read(REG_ID, ID_VALUE);
  endtask

  // LATENCY (R4)
  task run_latency();
    setup_persistent();
    model.latency_mode = 1;
    send_alone(header(home_request(OP_RD_SHARED, 3'd1, 8'd1, 2'd0), empty_slot(), empty_slot()));
    send_alone(header(home_request(OP_WR_BACK, 3'd2, 8'd2, 2'd3), empty_slot(), empty_slot()));
    send_alone(header(snoop_request(OP_SNP_INV, 3'd3, 8'd3), empty_slot(), empty_slot()));
    send_alone(header(pass_response(4), snoop_request(OP_SNP_CUR, 3'd4, 8'd4), empty_slot()));
    for (int node = 0; node < NODES; node++) begin
      send_alone(header(pass_response(node), empty_slot(), empty_slot()));
      send_alone(header(pass_response(node), pass_response((node + 1) % 8), empty_slot()));
      send_alone(header(pass_response(node), pass_response((node + 1) % 8), pass_response((node + 2) % 8)));
      send_alone(header(pass_response(node), pass_response(node), empty_slot()));
      send_alone(header(pass_response(node), pass_response((node + 1) % 8), pass_response(node)));
      send_alone(header(pass_response((node + 4) % 8), pass_response(node), pass_response(node)));
      send_alone(header(pass_response(node), pass_response(node), pass_response(node)));
    end
    if (model.latency_checked < 8 * 6)
      fail($sformatf("only %0d latencies measured", model.latency_checked));
    $display("FIGURE latency_cycles %0d", model.latency_max);
    model.latency_mode = 0;
  endtask

  task send_alone(bit [191:0] flit);
    west_push(SEND_LEGAL, FLIT_HEADER, flit);
    for (int k = 0; k < announced(flit); k++) begin
      push_nulls(8);
      west_push(SEND_LEGAL, FLIT_DATA, random_flit());
    end
    wait_quiet(400);
    repeat (8)
      @(posedge pins.clk);
  endtask

  // DATA COUNT
  // Entries of the data_count run as each of its responses should find them,
  // and what was sent against them.
  localparam int CHAIN_NEAR = 0;
  localparam int CHAIN_FAR = 1;
  bit [63:0] count_entry [int];
  int        count_keys [$];
  int        count_tags [NODES];
  int        pair_sent [NODES][4][4];     // bank, remainder (0 when cleared), data flits
  int        chain_result [2][NODES][5];  // near or far, bank, result of the second response

  task run_data_count();
    null_noise = 0;
    alloc_auto = 0;
    alloc_gap_pct = 0;
    set_ready(READY_HIGH);
    setup_persistent();
    count_alone();
    count_far();
    count_near();
    count_summary();
    check_core_registers();
  endtask

  // A second test after the first one has ended, from a core reset.
  task run_then();
    wait_quiet();
    core_reset();
    wait_core_up();
    case (then_test)
      "data_count": run_data_count();
      default: fail($sformatf("unknown test %s", then_test));
    endcase
  endtask

  function void count_phase();
    foreach (count_tags[node])
      count_tags[node] = 0;
    count_keys.delete();
  endfunction

  // A data entry on the next free tag of a bank, below the persistent ones.
  function int count_alloc(int node, int remaining);
    int key;
    if (count_tags[node] >= PERSISTENT_FIRST)
      fail_now($sformatf("bench: bank %0d has no free tag left", node));
    key = (node << 8) | count_tags[node];
    count_tags[node]++;
    count_entry[key] = random_entry(2'd1, 2'(remaining));
    count_keys.push_back(key);
    alloc_push(11'(key), count_entry[key]);
    return key;
  endfunction

  function bit [3:0] data_opcode(int choice);
    return choice % 2 ? OP_DATA_UNIQUE : OP_DATA_SHARED;
  endfunction

  // Responses to one entry must be built in the order they are sent.
  function bit [87:0] count_response(int key, int flits, bit [3:0] opcode, int chain = -1);
    bit [63:0] next;
    int        result;
    pair_sent[key >> 8][count_entry[key][4:3]][flits]++;
    check_entry(count_entry[key], opcode, 2'(flits), result, next);
    count_entry[key] = next;
    if (chain >= 0)
      chain_result[chain][key >> 8][result]++;
    return response(opcode, 3'(key >> 8), 8'(key), 2'(flits));
  endfunction

  // Responses to different entries, three to a flit, each flit followed by
  // its data.
  task push_packed(bit [87:0] slots [$]);
    while (slots.size() > 0) begin
      bit [87:0] flit_slots [3];
      for (int slot = 0; slot < 3; slot++)
        flit_slots[slot] = slots.size() > 0 ? slots.pop_front() : empty_slot();
      west_wait(8);
      push_message(header(flit_slots[0], flit_slots[1], flit_slots[2]));
    end
  endtask

  // Every remainder against every data flits field with both opcodes, one
  // response to each entry.
  task count_alone();
    bit [87:0] slots [$];
    count_phase();
    for (int remaining = 1; remaining <= 3; remaining++)
      for (int flits = 0; flits <= 3; flits++)
        for (int shared = 0; shared < 2; shared++)
          for (int node = 0; node < NODES; node++)
            slots.push_back(count_response(count_alloc(node, remaining), flits, data_opcode(shared)));
    wait_allocs();
    push_packed(slots);
    wait_quiet();
    count_settled();
  endtask

  // A partial response, then a second one after the new remainder has been
  // written back into the entry.
  task count_far();
    bit [87:0] first [$];
    bit [87:0] second [$];
    int        key;
    count_phase();
    for (int remaining = 1; remaining <= 3; remaining++)
      for (int first_flits = 0; first_flits <= remaining; first_flits++)
        for (int second_flits = 0; second_flits <= 3; second_flits++)
          for (int node = 0; node < NODES; node++) begin
            key = count_alloc(node, remaining);
            first.push_back(count_response(key, first_flits, data_opcode(node + second_flits)));
            second.push_back(count_response(key, second_flits, data_opcode(node + first_flits), CHAIN_FAR));
          end
    wait_allocs();
    push_packed(first);
    wait_quiet();
    push_packed(second);
    wait_quiet();
    count_settled();
  endtask

  // A partial response and a second one close behind it, so that the second
  // uses a remainder still on its way to the entry. Shapes: adjacent slots,
  // the last two slots behind a completion to the bank, consecutive flits,
  // consecutive flits behind six completions queued at the bank, and
  // consecutive flits 1 to 8 null flits apart.
  task count_near();
    bit [191:0] flits [$];
    int         nulls [$];
    bit [87:0]  first;
    bit [87:0]  second;
    int         key;
    int         gap;
    count_phase();
    gap = 0;
    for (int shape = 0; shape < 5; shape++)
      for (int remaining = 1; remaining <= 3; remaining++)
        for (int first_flits = 0; first_flits <= remaining; first_flits++)
          for (int second_flits = 0; second_flits <= 3; second_flits++)
            for (int node = 0; node < NODES; node++) begin
              key = count_alloc(node, remaining);
              first = count_response(key, first_flits, data_opcode(node + second_flits + shape));
              second = count_response(key, second_flits, data_opcode(node + first_flits), CHAIN_NEAR);
              case (shape)
                0: begin
                  flits.push_back(header(first, second, empty_slot()));
                  nulls.push_back(0);
                end
                1: begin
                  flits.push_back(header(pass_response(node), first, second));
                  nulls.push_back(0);
                end
                default: begin
                  if (shape == 3)
                    for (int k = 0; k < 2; k++) begin
                      flits.push_back(header(pass_response(node), pass_response(node), pass_response(node)));
                      nulls.push_back(0);
                    end
                  gap = shape == 4 ? gap % 8 + 1 : 0;
                  flits.push_back(header(first, empty_slot(), empty_slot()));
                  nulls.push_back(gap);
                  flits.push_back(header(second, empty_slot(), empty_slot()));
                  nulls.push_back(0);
                end
              endcase
            end
    wait_allocs();
    foreach (flits[k]) begin
      west_wait(8);
      push_message(flits[k]);
      push_nulls(nulls[k]);
    end
    wait_quiet();
    count_settled();
  endtask

  // The model must hold every entry of the phase as the run built it.
  function void count_settled();
    foreach (count_keys[k]) begin
      int key;
      key = count_keys[k];
      if (model.errors == 0 && (!model.entries.exists(key) || model.entries[key].state.size() != 1 ||
                                model.entries[key].state[0] != count_entry[key]))
        fail($sformatf("bench: entry of node %0d tag %0d differs from the one the run built", key >> 8,
                       key & 255));
    end
  endfunction

  // Every bank must have had every pair, and second responses that pass,
  // fail on the count (4) and find the entry cleared (2).
  function void count_summary();
    int wanted [3] = '{CHECK_PASS, CHECK_INVALID, CHECK_FLITS};
    for (int node = 0; node < NODES; node++) begin
      string text;
      text = "";
      for (int remaining = 0; remaining < 4; remaining++)
        for (int flits = 0; flits < 4; flits++) begin
          text = {text, $sformatf(" %0d", pair_sent[node][remaining][flits])};
          if (remaining > 0 && pair_sent[node][remaining][flits] < 2)
            fail($sformatf("bench: bank %0d had %0d responses of %0d data flits on a remainder of %0d", node,
                           pair_sent[node][remaining][flits], flits, remaining));
        end
      $display("data_count bank %0d, responses by remainder 0 to 3 and data flits 0 to 3:%s", node, text);
      foreach (wanted[k]) begin
        if (chain_result[CHAIN_NEAR][node][wanted[k]] == 0)
          fail($sformatf("bench: bank %0d had no near second response with result %0d", node, wanted[k]));
        if (chain_result[CHAIN_FAR][node][wanted[k]] == 0)
          fail($sformatf("bench: bank %0d had no far second response with result %0d", node, wanted[k]));
      end
    end
  endfunction

  // THREE RESPONSES A FLIT AT ONE FLIT A CYCLE (R2)
  task run_rsp_heavy();
    real rate;
    longint start;
    setup_persistent();
    for (int k = 0; k < 3000; k++) begin
      west_wait(8);
      west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response((3 * k) % 8), pass_response((3 * k + 1) % 8),
                                                pass_response((3 * k + 2) % 8)));
      if (k == 400) begin
        rate_cycles = 0;
        rate_flits = 0;
        rate_window = 1;
      end
      if (k == 2800)
        rate_window = 0;
    end
    wait_quiet();
    rate = 100.0 * rate_flits / (rate_cycles > 0 ? rate_cycles : 1);
    $display("FIGURE rsp_flit_rate_pct %0.2f", rate);
    if (rate < 99.0)
      fail($sformatf("three-response flits ran at %0.2f%% of cycles, under 99%%", rate));
  endtask

  // DATA NUMBERING (R5)
  task run_datanum();
    bit [10:0] key;
    bit        stopped;
    setup_persistent();

    // a data response held behind e_rsp_ready while home writes pass
    key = 11'((2 << 8) | 7);
    alloc_push(key, random_entry(2'd1, 2'd3));
    wait_allocs();
    ready_mode[CLASS_RSP] = READY_LOW;
    push_message(header(response(OP_DATA_SHARED, 3'd2, 8'd7, 2'd3), empty_slot(), empty_slot()));
    for (int k = 0; k < 70; k++)
      push_message(header(home_request(OP_WR_BACK, 3'($urandom), 8'(k), 2'd2), empty_slot(), empty_slot()), SEND_LEGAL,
                   10);
    stopped = 0;
    for (int k = 0; k < 260; k++) begin
      @(posedge pins.clk);
      if (model.link_credits(CLASS_DATA) == 0 && west_mode_q.size() > 0)
        stopped = 1;
    end
    if (!stopped)
      fail("data credits never ran out while a data response was held");
    wait_quiet();

    // the same behind a bank busy with a burst
    key = 11'((5 << 8) | 8);
    alloc_push(key, random_entry(2'd1, 2'd2));
    wait_allocs();
    for (int k = 0; k < 12; k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response(5), pass_response(5), pass_response(5)));
    push_message(header(response(OP_DATA_UNIQUE, 3'd5, 8'd8, 2'd2), empty_slot(), empty_slot()));
    for (int k = 0; k < 10; k++)
      push_message(header(home_request(OP_WR_PARTIAL, 3'($urandom), 8'(k), 2'd1), empty_slot(), empty_slot()));
    wait_quiet();

    // a home write and data responses in one flit
    key = 11'((1 << 8) | 9);
    alloc_push(key, random_entry(2'd1, 2'd3));
    wait_allocs();
    push_message(header(home_request(OP_WR_BACK, 3'd1, 8'd9, 2'd2), response(OP_DATA_SHARED, 3'd1, 8'd9, 2'd1),
                        response(OP_DATA_UNIQUE, 3'd1, 8'd9, 2'd2)), SEND_LEGAL, 30);

    // orphan data then a legal write, and kept data behind dropped data
    west_push(SEND_LEGAL, FLIT_DATA, random_flit());
    push_nulls(2);
    push_message(header(home_request(OP_WR_BACK, 3'd3, 8'd10, 2'd1), empty_slot(), empty_slot()));
    push_message(header(pass_response(2), home_request(OP_WR_BACK, 3'd3, 8'd11, 2'd2),
                        response(OP_DATA_SHARED, 3'd6, 8'(PERSISTENT_FIRST + 1), 2'd0)));
    wait_quiet();

    // numbers wrap several times under mixed traffic with random stalls
    alloc_auto = 1;
    set_ready(READY_RANDOM, 60);
    push_legal(900, 5, 45, 10, 50, 5'h1B);
    drain_transactions();
    wait_quiet();
    if (model.data_next < 2 * NUMBERS)
      fail($sformatf("only %0d data numbers used", model.data_next));
    check_core_registers();
  endtask

  // EAST STALLS
  task run_stall();
    int stalled_masks [4];
    setup_persistent();
    alloc_auto = 1;

    // random ready on every channel
    set_ready(READY_RANDOM, 50);
    push_legal(800, 5);

    // one channel held for 400 cycles, the others go on
    stalled_masks[CLASS_HOME] = 5'h0C;
    stalled_masks[CLASS_SNOOP] = 5'h1B;
    stalled_masks[CLASS_RSP] = 5'h07;
    stalled_masks[CLASS_DATA] = 5'h0D;
    for (int c = 0; c < 4; c++) begin
      longint seen_before [4];
      west_wait(0);
      set_ready(READY_HIGH);
      ready_mode[c] = READY_LOW;
      repeat (2)
        @(posedge pins.clk);
      for (int k = 0; k < 4; k++)
        seen_before[k] = model.seen[k];
      background_done = 0;
      fork
        begin
          push_legal(100000, 0, 30, 30, 50, stalled_masks[c], 4);
          background_done = 1;
        end
      join_none
      repeat (400)
        @(posedge pins.clk);
      traffic_stop = 1;
      wait (background_done);
      traffic_stop = 0;
      west_wait(0);
      for (int k = 0; k < 4; k++)
        if (k != c && k != CLASS_DATA && model.seen[k] - seen_before[k] < 20)
          fail($sformatf("channel %0d moved %0d messages while channel %0d was stalled", k,
                         model.seen[k] - seen_before[k], c));
      if (model.seen[c] != seen_before[c])
        fail($sformatf("channel %0d moved with its ready low", c));
      set_ready(READY_HIGH);
      west_wait(0);
    end

    skid_fill_pairs();

    // ready toggling every cycle
    set_ready(READY_TOGGLE);
    push_legal(600, 0, 30, 25, 60);
    drain_transactions();
    wait_quiet();
    check_core_registers();
  endtask

  // A skid buffer filled behind a stalled e_rsp, with a flit of two
  // responses for its bank arriving at each fill level, and more single
  // responses queued behind it than the buffer holds. Every round starts
  // with such a flit into the empty buffer.
  task skid_fill_pairs();
    bit [191:0] pair;
    bit [191:0] single;
    wait_quiet();
    for (int node = 0; node < NODES; node++)
      for (int ahead = 0; ahead < 12; ahead++) begin
        pair = header(pass_response(node), pass_response(node), empty_slot());
        single = header(pass_response(node), empty_slot(), empty_slot());
        ready_mode[CLASS_RSP] = READY_LOW;
        west_push(SEND_LEGAL, FLIT_HEADER, pair);
        for (int k = 0; k < ahead; k++)
          west_push(SEND_LEGAL, FLIT_HEADER, single);
        west_push(SEND_LEGAL, FLIT_HEADER, pair);
        for (int k = 0; k < 14; k++)
          west_push(SEND_LEGAL, FLIT_HEADER, single);
        west_wait(0);
        repeat (40)
          @(posedge pins.clk);
        wait_quiet();
      end
  endtask

  // REGISTER RING
  task run_ring();
    longint    delivered;
    bit [31:0] seen;
    bit [47:0] frame;
    bit        got;
    bit [7:0]  missing [5] = '{8'h03, 8'h0F, 8'h16, 8'h80, 8'hFF};
    bit [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h80808080, 32'h00000080, 32'hA5A55A5A};

    // idle bytes with bit 7 low but other bits set, which the unit sends on
    // as zero
    ring_idle_noise = 1;

    // reset values
    ring_read(REG_ID, ID_VALUE);
    ring_read(REG_CHECK_EN, CHECK_EN_RESET);
    ring_read(REG_SCRATCH, 32'h0);
    check_core_registers();

    // Idle gaps of 0 to 6 ring cycles put the requests at every offset from
    // a handshake that the unit may have started on its own.
    for (int gap = 0; gap < 7; gap++) begin
      repeat (gap)
        @(posedge pins.ring_clk);
      ring_read(REG_RSP_COUNT, 32'h0);
      repeat (gap)
        @(posedge pins.ring_clk);
      ring_write(REG_CHECK_EN, 32'hF);
    end

    // addresses without a register
    foreach (missing[k]) begin
      ring_expect(KIND_READ, missing[k], 32'h0, KIND_NO_REGISTER, 1, 32'h0, seen);
      ring_expect(KIND_WRITE, missing[k], 32'hFFFFFFFF, KIND_NO_REGISTER, 1, 32'h0, seen);
    end

    // read-write and read-only registers
    foreach (patterns[k]) begin
      ring_write(REG_SCRATCH, patterns[k]);
      ring_read(REG_SCRATCH, patterns[k]);
    end
    ring_write(REG_CHECK_EN, 32'hFFFFFFF0);
    ring_read(REG_CHECK_EN, 32'h0);
    ring_write(REG_CHECK_EN, 32'hFFFFFFFF);
    ring_read(REG_CHECK_EN, 32'hF);
    ring_expect(KIND_WRITE, REG_ID, 32'h0, KIND_WRITE_DONE, 0, 32'h0, seen);
    ring_read(REG_ID, ID_VALUE);
    ring_expect(KIND_WRITE, REG_FLIT_COUNT, 32'h1234, KIND_WRITE_DONE, 0, 32'h0, seen);
    ring_expect(KIND_WRITE, REG_RSP_COUNT, 32'h1234, KIND_WRITE_DONE, 0, 32'h0, seen);
    check_core_registers();

    // frames that pass: requests with a hop count, and responses
    ring_pass({1'b1, KIND_READ, 4'd1}, {1'b1, KIND_READ, 4'd0});
    ring_pass({1'b1, KIND_WRITE, 4'd15}, {1'b1, KIND_WRITE, 4'd14});
    ring_pass({1'b1, KIND_READ_DATA, 4'd0}, {1'b1, KIND_READ_DATA, 4'd0});
    ring_pass({1'b1, KIND_WRITE_DONE, 4'd3}, {1'b1, KIND_WRITE_DONE, 4'd3});
    ring_pass({1'b1, KIND_CORE_RESET, 4'd1}, {1'b1, KIND_CORE_RESET, 4'd1});
    ring_pass({1'b1, KIND_NO_REGISTER, 4'd0}, {1'b1, KIND_NO_REGISTER, 4'd0});

    // every report code with its registers
    setup_persistent();
    setup_junk();
    every_code();
    wait_quiet();
    check_core_registers();
    if (model.err_status[12:1] != 12'hF7F)
      fail($sformatf("not every code reported: ERR_STATUS %h", model.err_status));

    // clearing
    ring_write(REG_ERR_STATUS, 32'h00000106);
    model.err_status &= ~32'h00000106;
    ring_read(REG_ERR_STATUS, model.err_status);
    ring_write(REG_ERR_STATUS, 32'h0);
    ring_read(REG_ERR_STATUS, model.err_status);
    ring_write(REG_ERR_FIRST, 32'h0);
    model.err_first = 0;
    ring_read(REG_ERR_FIRST, 32'h0);
    ring_write(REG_ERR_COUNT, 32'h5);
    model.clear_err_count();
    ring_read(REG_ERR_COUNT, 32'h0);
    push_paced(header(home_request(OP_RESERVED, 3'd2, 8'd66, 2'd0), empty_slot(), empty_slot()));
    wait_quiet();
    check_core_registers();

    // each check group disabled in turn
    for (int group = 0; group < 4; group++) begin
      set_check_enable(4'hF & ~(4'b1 << group));
      if (group != 2)
        every_code();
      else
        credit_errors();
      wait_quiet();
      check_core_registers();
    end
    set_check_enable(4'hF);
    credit_errors();
    wait_quiet();
    if (!model.err_status[ERR_CREDIT])
      fail("no credit error reported");

    // beat reports and decoder reports written in the same cycles
    for (int spacing = 0; spacing < 9; spacing++) begin
      west_push(SEND_LEGAL, FLIT_HEADER, header(invalid_response(0), invalid_response(1), invalid_response(2)));
      push_nulls(spacing);
      west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RESERVED, 3'd1, 8'(spacing), 2'd0),
                                                home_request(OP_RESERVED, 3'd2, 8'(spacing), 2'd0),
                                                home_request(OP_RESERVED, 3'd3, 8'(spacing), 2'd0)));
      push_nulls(24);
    end
    wait_quiet();
    check_core_registers();

    // the same with five reports a cycle and none of code 1, so that bit 1
    // of ERR_STATUS stays clear
    ring_write(REG_ERR_STATUS, 32'h00001FFE);
    model.err_status &= ~32'h00001FFE;
    for (int spacing = 0; spacing < 9; spacing++) begin
      west_push(SEND_LEGAL, FLIT_HEADER, header(invalid_response(0), invalid_response(1), invalid_response(2)));
      push_nulls(spacing);
      west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RD_SHARED, 3'd1, 8'(spacing), 2'd0),
                                                snoop_request(OP_SNP_SHARED, 3'd2, 8'(spacing)),
                                                home_request(OP_RD_CUR, 3'd3, 8'(spacing), 2'd0)));
      push_nulls(24);
    end
    wait_quiet();
    check_core_registers();

    // a flood of reports overflows the queue
    for (int k = 0; k < 40; k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
                                                home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
                                                home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0)));
    model.allow_loss = 1;
    delivered = model.reports_seen;
    wait_quiet(6000, 1);
    model.allow_loss = 0;
    delivered = model.reports_seen - delivered;
    if (delivered < 40 + REPORT_QUEUE - 4 || delivered > 40 + REPORT_QUEUE + 4)
      fail($sformatf("%0d of 120 flooded reports delivered, a %0d-entry queue passes about %0d", delivered,
                     REPORT_QUEUE, 40 + REPORT_QUEUE));
    check_core_registers();

    // the same with both streams
    for (int k = 0; k < 40; k++)
      if (k % 2 == 0)
        west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
                                                  home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0),
                                                  home_request(OP_RESERVED, 3'($urandom), 8'($urandom), 2'd0)));
      else
        west_push(SEND_LEGAL, FLIT_HEADER, header(invalid_response(k), invalid_response(k + 3),
                                                  invalid_response(k + 5)));
    model.allow_loss = 1;
    wait_quiet(6000, 1);
    model.allow_loss = 0;
    check_core_registers();
    ring_write(REG_ERR_LOST, 32'h0);
    model.reports_lost = 0;
    ring_read(REG_ERR_LOST, 32'h0);
  endtask

  // A completion to an entry written with the valid bit low (result 2).
  function bit [87:0] invalid_response(int node);
    return response(OP_CMP, 3'(node % 8), 8'(JUNK_FIRST + 2 + 4 * $urandom_range(9)), 2'd0);
  endfunction

  task ring_pass(bit [7:0] first, bit [7:0] expect_first);
    bit [47:0] frame;
    bit        got;
    bit [31:0] data;
    data = $urandom;
    ring_transfer(first[6:4], first[3:0], 8'h5C, data, frame, got);
    if (!got)
      fail_now($sformatf("ring: frame %h not passed on", first));
    if (frame != {data, 8'h5C, expect_first})
      fail($sformatf("ring: frame %h passed on as %h, expected %h", first, frame, {data, 8'h5C, expect_first}));
    if (ring_rx_cycle_q.size() > 0 && ring_rx_cycle_q[0] - ring_tx_start != 3)
      fail($sformatf("ring: frame passed in %0d cycles, expected 2", ring_rx_cycle_q[0] - ring_tx_start - 1));
    ring_rx_cycle_q.delete();
  endtask

  // One error of every code: slot rules, flit rules, tracking results.
  // Credit errors are made by credit_errors.
  task every_code();
    push_paced(header(pass_response(1), home_request(OP_RESERVED, 3'd1, 8'd1, 2'd0), empty_slot()));
    push_paced(header(pass_response(2), home_request(OP_RD_SHARED, 3'd2, 8'd2, 2'd0), empty_slot()));
    push_paced(header(empty_slot(), pass_response(3), empty_slot()));
    push_paced(header(snoop_request(OP_SNP_SHARED, 3'd4, 8'd4), snoop_request(OP_SNP_INV, 3'd5, 8'd5), empty_slot()));
    west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_WR_BACK, 3'd6, 8'd6, 2'd1), empty_slot(), empty_slot()));
    push_nulls(1);
    west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response(7), empty_slot(), empty_slot()));
    push_data(1);
    push_nulls(2);
    west_push(SEND_LEGAL, FLIT_DATA, random_flit());
    push_nulls(2);
    west_push(SEND_LEGAL, FLIT_RESERVED, random_flit());
    push_nulls(2);
    for (int node = 0; node < NODES; node += 2) begin
      push_paced(header(response(OP_CMP, 3'(node), 8'(JUNK_FIRST + 1), 2'd0), empty_slot(), empty_slot()));
      push_paced(header(response(OP_CMP, 3'(node), 8'(JUNK_FIRST + 2), 2'd0), empty_slot(), empty_slot()));
      push_paced(header(response(OP_SNP_RSP_I, 3'(node), 8'(PERSISTENT_FIRST), 2'd0), empty_slot(), empty_slot()));
      push_paced(header(response(OP_DATA_SHARED, 3'(node), 8'(PERSISTENT_FIRST + 1), 2'd0), empty_slot(),
                        empty_slot()));
    end
    alloc_push(11'((3 << 8) | 195), random_entry(2'd1, 2'd1));
    wait_allocs();
    push_paced(header(response(OP_DATA_UNIQUE, 3'd3, 8'd195, 2'd3), empty_slot(), empty_slot()));
  endtask

  // Code 8 on the home class: the queue is filled with East held off, then
  // one request goes without a credit.
  task credit_errors();
    ready_mode[CLASS_HOME] = READY_LOW;
    for (int k = 0; k < model.link_credits(CLASS_HOME); k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(home_request(OP_RD_CUR, 3'($urandom), 8'(k), 2'd0), empty_slot(),
                                                empty_slot()));
    wait_no_pulse(CLASS_HOME, 40);
    west_push(SEND_FORCE, FLIT_HEADER, header(home_request(OP_CLEAN_EVICT, 3'd6, 8'd200, 2'd0), empty_slot(),
                                              empty_slot()));
    push_nulls(2);
    wait_no_pulse(CLASS_HOME, 40);
    ready_mode[CLASS_HOME] = READY_HIGH;
  endtask

  // SUSTAINED WORKLOAD
  task run_workload();
    real    rate;
    real    load_start;
    real    load_end;
    real    idle_start;
    real    idle_end;
    longint stop;
    setup_persistent();
    alloc_auto = 1;
    alloc_live_max = 400;
    txn_pct = 70;
    alloc_gap_pct = 0;
    push_legal(600, 0, 30, 25, 60, 5'h1F, 8);

    rate_cycles = 0;
    rate_flits = 0;
    rate_window = 1;
    load_start = $realtime;
    stop = cycle + 4000;
    while (cycle < stop)
      push_legal(1, 0, 30, 25, 60, 5'h1F, 8);
    rate_window = 0;
    load_end = $realtime;
    rate = 100.0 * rate_flits / (rate_cycles > 0 ? rate_cycles : 1);
    drain_transactions();
    wait_quiet(8000);

    idle_start = $realtime;
    repeat (2000)
      @(posedge pins.clk);
    idle_end = $realtime;
    wait_quiet();
    check_core_registers();
    $display("FIGURE flit_rate_pct %0.2f", rate);
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", load_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
  endtask

  // SKID DEPTHS (R3)
  // Three responses of a flit on one bank, alone and flit after flit, then
  // three-response flits spread over the nodes at one flit a cycle.
  task run_depth();
    real rate;
    trace = $test$plusargs("trace");
    start_up();
    setup_persistent();
    model.latency_mode = 1;
    for (int node = 0; node < NODES; node++) begin
      send_alone(header(pass_response(node), empty_slot(), empty_slot()));
      send_alone(header(pass_response(node), pass_response(node), empty_slot()));
      send_alone(header(pass_response(node), pass_response(node), pass_response(node)));
    end
    $display("FIGURE depth%0d_latency_cycles %0d", model.skid_depth, model.latency_max);
    model.latency_mode = 0;

    for (int k = 0; k < 80; k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response(3), pass_response(3), pass_response(3)));
    wait_quiet();

    for (int k = 0; k < 1500; k++) begin
      west_wait(8);
      west_push(SEND_LEGAL, FLIT_HEADER, header(pass_response((3 * k) % 8), pass_response((3 * k + 1) % 8),
                                                pass_response((3 * k + 2) % 8)));
      if (k == 200) begin
        rate_cycles = 0;
        rate_flits = 0;
        rate_window = 1;
      end
      if (k == 1400)
        rate_window = 0;
    end
    wait_quiet();
    rate = 100.0 * rate_flits / (rate_cycles > 0 ? rate_cycles : 1);
    $display("FIGURE depth%0d_rsp_flit_rate_pct %0.2f", model.skid_depth, rate);
    if (rate < 99.0)
      fail($sformatf("three-response flits ran at %0.2f%% of cycles at depth %0d", rate, model.skid_depth));
    finish_run();
  endtask

  task run_skid(string name);
    if (name == "depth")
      run_depth();
    else
      run_spread(name);
  endtask

  // RESPONSES ON RANDOM NODES
  // Every entry of every bank is allocated first. Then three-response flits
  // to random entries go out in every cycle that the credits allow, and the
  // flit rate counts from the first of them to the last.
  task run_spread(string name);
    trace = $test$plusargs("trace");
    start_up();
    alloc_gap_pct = 0;
    set_ready(READY_HIGH);
    case (name)
      "spread_clear": spread_clear();
      "spread_keep": spread_keep(name, 0, 8000);
      "spread_write": spread_keep(name, 1, 8000);
      "spread_long": spread_keep(name, 0, 40000);
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  endtask

  // Completions, each to its own entry, which it clears.
  task spread_clear();
    int keys [$];
    alloc_every_entry(2'd0);
    for (int key = 0; key < NODES * TAGS; key++)
      keys.push_back(key);
    keys.shuffle();
    rate_begin();
    for (int k = 0; k < 680; k++)
      west_push(SEND_LEGAL, FLIT_HEADER, header(completion(keys[3 * k]), completion(keys[3 * k + 1]),
                                                completion(keys[3 * k + 2])));
    west_wait(0);
    rate_end("spread_clear");
    wait_quiet();
    for (int k = 0; k < 3 * 680; k++)
      if (model.errors == 0 && (!model.entries.exists(keys[k]) || model.entries[keys[k]].state.size() != 1 ||
                                model.entries[keys[k]].state[0] != 0))
        fail($sformatf("bench: entry of node %0d tag %0d not cleared by its completion", keys[k] >> 8,
                       keys[k] & 255));
    check_core_registers();
  endtask

  // Completions to random entries with a remainder of 1, which they keep. A
  // quarter of the flits may carry a one-flit home write in slot 0 instead.
  // The link layer waits only once the 128 response credits are spent, so a
  // design that returns them slower than one a cycle can still pass 8,000
  // flits. spread_long sends 40,000 to measure the rate that it sustains.
  task spread_keep(string name, bit writes, int count);
    alloc_every_entry(2'd1);
    rate_begin();
    for (int k = 0; k < count; k++) begin
      bit [87:0] first;
      west_wait(8);
      if (writes && $urandom_range(3) == 0)
        first = home_request(OP_WR_BACK, 3'($urandom), 8'($urandom), 2'd1);
      else
        first = random_completion();
      push_message(header(first, random_completion(), random_completion()));
    end
    west_wait(0);
    rate_end(name);
    wait_quiet();
    check_core_registers();
  endtask

  function bit [87:0] completion(int key);
    return response(OP_CMP, 3'(key >> 8), 8'(key), 2'd0);
  endfunction

  function bit [87:0] random_completion();
    return completion($urandom_range(NODES * TAGS - 1));
  endfunction

  task alloc_every_entry(bit [1:0] remaining);
    for (int key = 0; key < NODES * TAGS; key++)
      alloc_push(11'(key), random_entry(2'd0, remaining));
    wait_allocs();
  endtask

  function void rate_begin();
    rate_cycles = 0;
    rate_flits = 0;
    rate_first = -1;
    rate_last = -1;
    rate_window = 1;
  endfunction

  function void rate_end(string name);
    longint cycles;
    real    rate;
    rate_window = 0;
    cycles = rate_last - rate_first + 1;
    rate = 100.0 * rate_flits / (cycles > 0 ? cycles : 1);
    $display("%s at depth %0d: %0d flits in %0d cycles", name, model.skid_depth, rate_flits, cycles);
    $display("FIGURE depth%0d_%s_flit_rate_pct %0.2f", model.skid_depth, name, rate);
    if (rate < 99.0)
      fail($sformatf("%s: %0d flits took %0d cycles at depth %0d, a flit rate of %0.2f%%, under 99%%", name,
                     rate_flits, cycles, model.skid_depth, rate));
  endfunction

  function new(virtual fld_tb_pins pins, string name = "fld", int skid_depth = 4, bit standalone = 1);
    this.pins = pins;
    this.standalone = standalone;
    model = new(name, skid_depth);
    for (int c = 0; c < 4; c++) begin
      last_pulse[c] = -1000;
      hold_valid[c] = 0;
    end
    set_ready(READY_HIGH);
  endfunction
endclass

module fld_tb;
  real period_ns = 1.0;
  int  period_ps;
  int  high_ps;

  fld_tb_pins pins ();
  fld_bench   bench;

  // CLOCKS
  // The period is split into whole picoseconds, with the odd one in the low
  // phase, because half of a period such as 0.909 ns would round at 1 ps.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) pins.clk = 1'b1;
      #(high_ps / 1000.0) pins.clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges never meet clk's.
  initial begin
    #1.37;
    forever #2.5 pins.ring_clk = ~pins.ring_clk;
  end

  // DESIGN OUTPUTS
  // The outputs reach the pins through nets and a copy process each, like the
  // inputs. Some outputs follow the reset ports at once, and Verilator does
  // not settle an assign that both reads and writes the pins interface.
  wire [19:0]  dut_scan_out;
  wire         dut_scan_ring_out;
  wire         dut_w_crd_home;
  wire         dut_w_crd_snp;
  wire         dut_w_crd_rsp;
  wire         dut_w_crd_dat;
  wire         dut_e_home_valid;
  wire [127:0] dut_e_home_msg;
  wire         dut_e_snp_valid;
  wire [127:0] dut_e_snp_msg;
  wire         dut_e_rsp_valid;
  wire [127:0] dut_e_rsp_msg;
  wire         dut_e_dat_valid;
  wire [191:0] dut_e_dat_msg;
  wire         dut_s_alloc_ready;
  wire [31:0]  dut_n_err_report;
  wire [7:0]   dut_n_ring_out;

  initial begin pins.scan_out = dut_scan_out; forever @(dut_scan_out) pins.scan_out = dut_scan_out; end
  initial begin pins.scan_ring_out = dut_scan_ring_out; forever @(dut_scan_ring_out) pins.scan_ring_out = dut_scan_ring_out; end
  initial begin pins.w_crd_home = dut_w_crd_home; forever @(dut_w_crd_home) pins.w_crd_home = dut_w_crd_home; end
  initial begin pins.w_crd_snp = dut_w_crd_snp; forever @(dut_w_crd_snp) pins.w_crd_snp = dut_w_crd_snp; end
  initial begin pins.w_crd_rsp = dut_w_crd_rsp; forever @(dut_w_crd_rsp) pins.w_crd_rsp = dut_w_crd_rsp; end
  initial begin pins.w_crd_dat = dut_w_crd_dat; forever @(dut_w_crd_dat) pins.w_crd_dat = dut_w_crd_dat; end
  initial begin pins.e_home_valid = dut_e_home_valid; forever @(dut_e_home_valid) pins.e_home_valid = dut_e_home_valid; end
  initial begin pins.e_home_msg = dut_e_home_msg; forever @(dut_e_home_msg) pins.e_home_msg = dut_e_home_msg; end
  initial begin pins.e_snp_valid = dut_e_snp_valid; forever @(dut_e_snp_valid) pins.e_snp_valid = dut_e_snp_valid; end
  initial begin pins.e_snp_msg = dut_e_snp_msg; forever @(dut_e_snp_msg) pins.e_snp_msg = dut_e_snp_msg; end
  initial begin pins.e_rsp_valid = dut_e_rsp_valid; forever @(dut_e_rsp_valid) pins.e_rsp_valid = dut_e_rsp_valid; end
  initial begin pins.e_rsp_msg = dut_e_rsp_msg; forever @(dut_e_rsp_msg) pins.e_rsp_msg = dut_e_rsp_msg; end
  initial begin pins.e_dat_valid = dut_e_dat_valid; forever @(dut_e_dat_valid) pins.e_dat_valid = dut_e_dat_valid; end
  initial begin pins.e_dat_msg = dut_e_dat_msg; forever @(dut_e_dat_msg) pins.e_dat_msg = dut_e_dat_msg; end
  initial begin pins.s_alloc_ready = dut_s_alloc_ready; forever @(dut_s_alloc_ready) pins.s_alloc_ready = dut_s_alloc_ready; end
  initial begin pins.n_err_report = dut_n_err_report; forever @(dut_n_err_report) pins.n_err_report = dut_n_err_report; end
  initial begin pins.n_ring_out = dut_n_ring_out; forever @(dut_n_ring_out) pins.n_ring_out = dut_n_ring_out; end

  fld_top dut (
    .clk           (pins.clk),
    .rst_n         (pins.rst_n),
    .ring_clk      (pins.ring_clk),
    .ring_rst_n    (pins.ring_rst_n),
    .test_mode     (pins.test_mode),
    .scan_en       (pins.scan_en),
    .scan_in       (pins.scan_in),
    .scan_out      (dut_scan_out),
    .scan_ring_in  (pins.scan_ring_in),
    .scan_ring_out (dut_scan_ring_out),
    .w_valid       (pins.w_valid),
    .w_type        (pins.w_type),
    .w_flit        (pins.w_flit),
    .w_crd_home    (dut_w_crd_home),
    .w_crd_snp     (dut_w_crd_snp),
    .w_crd_rsp     (dut_w_crd_rsp),
    .w_crd_dat     (dut_w_crd_dat),
    .e_home_valid  (dut_e_home_valid),
    .e_home_ready  (pins.e_home_ready),
    .e_home_msg    (dut_e_home_msg),
    .e_snp_valid   (dut_e_snp_valid),
    .e_snp_ready   (pins.e_snp_ready),
    .e_snp_msg     (dut_e_snp_msg),
    .e_rsp_valid   (dut_e_rsp_valid),
    .e_rsp_ready   (pins.e_rsp_ready),
    .e_rsp_msg     (dut_e_rsp_msg),
    .e_dat_valid   (dut_e_dat_valid),
    .e_dat_ready   (pins.e_dat_ready),
    .e_dat_msg     (dut_e_dat_msg),
    .s_alloc_valid (pins.s_alloc_valid),
    .s_alloc_index (pins.s_alloc_index),
    .s_alloc_entry (pins.s_alloc_entry),
    .s_alloc_ready (dut_s_alloc_ready),
    .n_err_report  (dut_n_err_report),
    .n_ring_in     (pins.n_ring_in),
    .n_ring_out    (dut_n_ring_out)
  );

  // BENCH
  initial begin
    bench = new(pins);
    bench.main();
  end

  always @(posedge pins.clk)
    if (bench != null)
      bench.core_edge();

  always @(posedge pins.ring_clk)
    if (bench != null)
      bench.ring_edge();

  // Watchdog on simulated time, for a bench that stops its clock.
  initial begin
    #(period_ns * 200000.0);
    bench.fail_now($sformatf("watchdog at %0.0f ns", $realtime));
  end
endmodule
