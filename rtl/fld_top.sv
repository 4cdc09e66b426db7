// Flit decoder and protocol checker of one coherent socket link.
module fld_top
  import fld_pkg::*;
#(
  parameter int SKID_DEPTH = 6
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_ring_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_ring_out,

  // WEST
  input  logic         w_valid,
  input  logic [1:0]   w_type,
  input  logic [191:0] w_flit,
  output logic         w_crd_home,
  output logic         w_crd_snp,
  output logic         w_crd_rsp,
  output logic         w_crd_dat,

  // EAST
  output logic         e_home_valid,
  input  logic         e_home_ready,
  output logic [127:0] e_home_msg,
  output logic         e_snp_valid,
  input  logic         e_snp_ready,
  output logic [127:0] e_snp_msg,
  output logic         e_rsp_valid,
  input  logic         e_rsp_ready,
  output logic [127:0] e_rsp_msg,
  output logic         e_dat_valid,
  input  logic         e_dat_ready,
  output logic [191:0] e_dat_msg,

  // SOUTH
  input  logic         s_alloc_valid,
  input  logic [10:0]  s_alloc_index,
  input  logic [63:0]  s_alloc_entry,
  output logic         s_alloc_ready,

  // NORTH
  output logic [31:0]  n_err_report,
  input  logic [7:0]   n_ring_in,
  output logic [7:0]   n_ring_out
);

  // SCAN
  // The chains are stitched into the netlist after placement, so the scan
  // inputs have no load in the RTL and the outputs are tied low.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

  // RESETS
  logic core_rst_n;
  logic ring_rst_n_sync;
  logic core_port_rst_n;
  logic ring_port_rst_n;
  logic reset;
  logic ring_reset;

  fld_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n)
  );

  fld_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_n_sync),
    .port_rst_n  (ring_port_rst_n)
  );

  assign reset = ~core_rst_n;
  assign ring_reset = ~ring_rst_n_sync;

  // WEST PINS AND UNPACK
  logic              clear;
  logic [7:0]        clear_addr;
  logic              w0_valid;
  logic [1:0]        w0_type;
  logic [FLIT_W-1:0] w0_flit;

  fld_ingress u_ingress (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .block    (reset | clear),
    .w_valid  (w_valid),
    .w_type   (w_type),
    .w_flit   (w_flit),
    .w0_valid (w0_valid),
    .w0_type  (w0_type),
    .w0_flit  (w0_flit)
  );

  logic              u_valid;
  logic              u_header;
  logic              u_data;
  logic              u_reserved;
  logic [FLIT_W-1:0] u_flit;
  logic [2:0]        u_home;
  logic [2:0]        u_snoop;
  logic [2:0]        u_response;
  logic [2:0]        u_bad;
  logic [11:0]       u_code;
  logic [5:0]        u_class;
  logic [5:0]        u_home_rank;
  logic [5:0]        u_snoop_rank;
  logic [2:0]        u_response_first;
  logic              u_response_good;
  logic [3:0]        u_data_sum;
  logic [26:0]       u_keep;
  logic [1:0]        u_home_data;

  fld_unpack u_unpack (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .w0_valid         (w0_valid),
    .w0_type          (w0_type),
    .w0_flit          (w0_flit),
    .u_valid          (u_valid),
    .u_header         (u_header),
    .u_data           (u_data),
    .u_reserved       (u_reserved),
    .u_flit           (u_flit),
    .u_home           (u_home),
    .u_snoop          (u_snoop),
    .u_response       (u_response),
    .u_bad            (u_bad),
    .u_code           (u_code),
    .u_class          (u_class),
    .u_home_rank      (u_home_rank),
    .u_snoop_rank     (u_snoop_rank),
    .u_response_first (u_response_first),
    .u_response_good  (u_response_good),
    .u_data_sum       (u_data_sum),
    .u_keep           (u_keep),
    .u_home_data      (u_home_data)
  );

  // DECODER
  logic              d_home_valid;
  logic [95:0]       d_home_msg;
  logic              d_snp_valid;
  logic [SNP_W-1:0]  d_snp_msg;
  logic              d_rsp_valid;
  logic [73:0]       d_rsp_entry;
  logic              d_dat_valid;
  logic [FLIT_W-1:0] d_dat_payload;
  logic [1:0]        d_return_home;
  logic [1:0]        d_return_snp;
  logic              d_return_rsp;
  logic              d_return_dat;
  logic [2:0]        d_err_valid;
  logic [3*EV_W-1:0] d_err_event;
  logic              d_flit_taken;
  logic [3:0]        crd_pulse;

  fld_decoder u_decoder (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .u_valid          (u_valid),
    .u_header         (u_header),
    .u_data           (u_data),
    .u_reserved       (u_reserved),
    .u_flit           (u_flit),
    .u_home           (u_home),
    .u_snoop          (u_snoop),
    .u_response       (u_response),
    .u_bad            (u_bad),
    .u_code           (u_code),
    .u_class          (u_class),
    .u_home_rank      (u_home_rank),
    .u_snoop_rank     (u_snoop_rank),
    .u_response_first (u_response_first),
    .u_response_good  (u_response_good),
    .u_data_sum       (u_data_sum),
    .u_keep           (u_keep),
    .u_home_data      (u_home_data),
    .crd_pulse        (crd_pulse),
    .d_home_valid     (d_home_valid),
    .d_home_msg       (d_home_msg),
    .d_snp_valid      (d_snp_valid),
    .d_snp_msg        (d_snp_msg),
    .d_rsp_valid      (d_rsp_valid),
    .d_rsp_entry      (d_rsp_entry),
    .d_dat_valid      (d_dat_valid),
    .d_dat_payload    (d_dat_payload),
    .d_return_home    (d_return_home),
    .d_return_snp     (d_return_snp),
    .d_return_rsp     (d_return_rsp),
    .d_return_dat     (d_return_dat),
    .d_err_valid      (d_err_valid),
    .d_err_event      (d_err_event),
    .d_flit_taken     (d_flit_taken)
  );

  // RESPONSE QUEUE AND CROSSBAR
  logic [7:0]  skid_pop;
  logic [7:0]  read_next_ok;
  logic        oq_ready;
  logic [3:0]  x_valid;
  logic [11:0] x_bank;
  logic [71:0] x_resp;
  logic        oq_write;
  logic [19:0] oq_record;
  logic        rsp_credit_return;
  logic [31:0] x_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rsp_queue_busy;     // no consumer, the queue gates itself
  /* verilator lint_on UNUSEDSIGNAL */

  fld_rsp_queue #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_rsp_queue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .d_rsp_valid       (d_rsp_valid),
    .d_rsp_entry       (d_rsp_entry),
    .skid_pop          (skid_pop),
    .read_next_ok      (read_next_ok),
    .oq_ready          (oq_ready),
    .x_valid           (x_valid),
    .x_bank            (x_bank),
    .x_resp            (x_resp),
    .oq_write          (oq_write),
    .oq_record         (oq_record),
    .rsp_credit_return (rsp_credit_return),
    .busy              (rsp_queue_busy)
  );

  fld_xbar u_xbar (
    .x_valid (x_valid),
    .x_bank  (x_bank),
    .x_write (x_write)
  );

  // ALLOCATION AND BANK CLEAR
  logic [7:0]  alloc_valid;
  logic [7:0]  alloc_tag;
  logic [63:0] alloc_entry;
  logic [7:0]  alloc_take;
  logic        alloc_ready;

  fld_alloc u_alloc (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .s_alloc_valid (s_alloc_valid),
    .s_alloc_index (s_alloc_index),
    .s_alloc_entry (s_alloc_entry),
    .s_alloc_ready (alloc_ready),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .alloc_entry   (alloc_entry),
    .alloc_take    (alloc_take),
    .clear         (clear),
    .clear_addr    (clear_addr)
  );

  // TRACKING BANKS
  logic [3:0]        pair_clk;
  logic [7:0]        bank_busy;
  logic [7:0][2:0]   res_count;
  logic [7:0][119:0] res_data;
  logic [7:0][1:0]   res_pop;

  // A pair runs while either bank holds or receives work, and during reset
  // and the clear so that both reach every bank flop.
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    logic enable;

    assign enable = reset | clear |
                    bank_busy[2*p] | bank_busy[2*p+1] |
                    (|x_write[8*p +: 8]) |
                    alloc_valid[2*p] | alloc_valid[2*p+1] |
                    (|res_pop[2*p]) | (|res_pop[2*p+1]);

    fld_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    fld_bank #(
      .BANK       (b),
      .SKID_DEPTH (SKID_DEPTH)
    ) u_bank (
      .clk          (pair_clk[b / 2]),
      .reset        (reset),
      .x_write      (x_write[4*b +: 4]),
      .x_resp       (x_resp),
      .skid_pop     (skid_pop[b]),
      .read_next_ok (read_next_ok[b]),
      .alloc_valid  (alloc_valid[b]),
      .alloc_tag    (alloc_tag),
      .alloc_entry  (alloc_entry),
      .alloc_take   (alloc_take[b]),
      .clear        (clear),
      .clear_addr   (clear_addr),
      .res_count    (res_count[b]),
      .res_data     (res_data[b]),
      .res_pop      (res_pop[b]),
      .busy         (bank_busy[b])
    );
  end

  // HOME, SNOOP AND DATA QUEUES
  logic [95:0]  home_msg;
  logic [55:0]  snp_msg;
  logic         home_pop;
  logic         snp_pop;
  logic         home_valid;
  logic         snp_valid;
  logic         dat_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         dat_pop;           // data credits retire from the East handshakes
  /* verilator lint_on UNUSEDSIGNAL */

  fld_msg_queue #(
    .WIDTH  (96),
    .MACROS (2)
  ) u_home_queue (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .d_valid (d_home_valid),
    .d_msg   (d_home_msg),
    .e_valid (home_valid),
    .e_ready (e_home_ready),
    .e_msg   (home_msg),
    .pop     (home_pop)
  );

  fld_msg_queue #(
    .WIDTH  (SNP_W),
    .MACROS (2)
  ) u_snp_queue (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .d_valid (d_snp_valid),
    .d_msg   (d_snp_msg),
    .e_valid (snp_valid),
    .e_ready (e_snp_ready),
    .e_msg   (snp_msg),
    .pop     (snp_pop)
  );

  fld_msg_queue #(
    .WIDTH  (FLIT_W),
    .MACROS (3)
  ) u_dat_queue (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .d_valid (d_dat_valid),
    .d_msg   (d_dat_payload),
    .e_valid (dat_valid),
    .e_ready (e_dat_ready),
    .e_msg   (e_dat_msg),
    .pop     (dat_pop)
  );

  assign e_home_msg = {32'd0, home_msg};
  assign e_snp_msg = {72'd0, snp_msg};

  // ORDER QUEUE AND MERGE
  logic              oq_head_valid;
  logic [19:0]       oq_head;
  logic              oq_pop;
  logic              rsp_valid;
  logic [2:0]        m_err_valid;
  logic [3*EV_W-1:0] m_err_event;
  logic [1:0]        m_rsp_checked;

  fld_order_queue u_order_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .oq_write      (oq_write),
    .oq_record     (oq_record),
    .oq_ready      (oq_ready),
    .oq_head_valid (oq_head_valid),
    .oq_head       (oq_head),
    .oq_pop        (oq_pop)
  );

  fld_merge u_merge (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .oq_head_valid (oq_head_valid),
    .oq_head       (oq_head),
    .oq_pop        (oq_pop),
    .res_count     (res_count),
    .res_data      (res_data),
    .res_pop       (res_pop),
    .e_rsp_valid   (rsp_valid),
    .e_rsp_ready   (e_rsp_ready),
    .e_rsp_msg     (e_rsp_msg),
    .m_err_valid   (m_err_valid),
    .m_err_event   (m_err_event),
    .m_rsp_checked (m_rsp_checked)
  );

  // CREDITS
  fld_credit u_credit (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .clear             (clear),
    .d_return_home     (d_return_home),
    .d_return_snp      (d_return_snp),
    .d_return_rsp      (d_return_rsp),
    .d_return_dat      (d_return_dat),
    .home_pop          (home_pop),
    .snp_pop           (snp_pop),
    .rsp_credit_return (rsp_credit_return),
    .e_home_valid      (home_valid),
    .e_home_ready      (e_home_ready),
    .e_home_msg        (e_home_msg),
    .e_rsp_valid       (rsp_valid),
    .e_rsp_ready       (e_rsp_ready),
    .e_rsp_msg         (e_rsp_msg),
    .e_dat_valid       (dat_valid),
    .e_dat_ready       (e_dat_ready),
    .w_crd_home        (crd_pulse[MC_HOME]),
    .w_crd_snp         (crd_pulse[MC_SNP]),
    .w_crd_rsp         (crd_pulse[MC_RSP]),
    .w_crd_dat         (crd_pulse[MC_DATA])
  );

  // ERROR REPORT AND CORE REGISTERS
  logic [3:0]  check_en;
  logic [31:0] err_status;
  logic [31:0] err_first;
  logic [31:0] err_count;
  logic [31:0] err_lost;
  logic [31:0] err_report;
  logic [12:1] err_status_clear;
  logic        err_first_clear;
  logic        err_count_clear;
  logic        err_lost_clear;

  fld_err_report u_err_report (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .check_en         (check_en),
    .d_err_valid      (d_err_valid),
    .d_err_event      (d_err_event),
    .m_err_valid      (m_err_valid),
    .m_err_event      (m_err_event),
    .err_status_clear (err_status_clear),
    .err_first_clear  (err_first_clear),
    .err_count_clear  (err_count_clear),
    .err_lost_clear   (err_lost_clear),
    .err_status       (err_status),
    .err_first        (err_first),
    .err_count        (err_count),
    .err_lost         (err_lost),
    .n_err_report     (err_report)
  );

  logic        hs_req;
  logic        hs_write;
  logic [7:0]  hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        core_active;

  fld_core_regs u_core_regs (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .clear            (clear),
    .hs_req           (hs_req),
    .hs_write         (hs_write),
    .hs_addr          (hs_addr),
    .hs_wdata         (hs_wdata),
    .hs_ack           (hs_ack),
    .hs_rdata         (hs_rdata),
    .check_en         (check_en),
    .core_active      (core_active),
    .d_flit_taken     (d_flit_taken),
    .m_rsp_checked    (m_rsp_checked),
    .err_status       (err_status),
    .err_first        (err_first),
    .err_count        (err_count),
    .err_lost         (err_lost),
    .err_status_clear (err_status_clear),
    .err_first_clear  (err_first_clear),
    .err_count_clear  (err_count_clear),
    .err_lost_clear   (err_lost_clear)
  );

  // RING UNIT
  logic [7:0] ring_out;

  fld_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_reset  (ring_reset),
    .n_ring_in   (n_ring_in),
    .n_ring_out  (ring_out),
    .hs_req      (hs_req),
    .hs_write    (hs_write),
    .hs_addr     (hs_addr),
    .hs_wdata    (hs_wdata),
    .hs_ack      (hs_ack),
    .hs_rdata    (hs_rdata),
    .core_active (core_active)
  );

  // PORT GATES
  // A reset clears the port registers only at the next edge of its clock, so
  // the pins that start a transfer or mark a report are gated by the
  // synchronizer, whose output falls with the reset port and rises only
  // after the registers are clear.
  assign s_alloc_ready = alloc_ready & core_port_rst_n;
  assign e_home_valid = home_valid & core_port_rst_n;
  assign e_snp_valid = snp_valid & core_port_rst_n;
  assign e_rsp_valid = rsp_valid & core_port_rst_n;
  assign e_dat_valid = dat_valid & core_port_rst_n;
  assign w_crd_home = crd_pulse[MC_HOME] & core_port_rst_n;
  assign w_crd_snp = crd_pulse[MC_SNP] & core_port_rst_n;
  assign w_crd_rsp = crd_pulse[MC_RSP] & core_port_rst_n;
  assign w_crd_dat = crd_pulse[MC_DATA] & core_port_rst_n;
  assign n_err_report = {err_report[31] & core_port_rst_n, err_report[30:0]};
  assign n_ring_out = ring_out & {8{ring_port_rst_n}};

endmodule
