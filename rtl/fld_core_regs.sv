// Core side of the register handshake and the core registers.
module fld_core_regs
  import fld_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,

  // handshake from the ring unit
  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [7:0]  hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,

  output logic [3:0]  check_en,
  output logic        core_active,

  input  logic        d_flit_taken,
  input  logic [1:0]  m_rsp_checked,

  // error registers
  input  logic [31:0] err_status,
  input  logic [31:0] err_first,
  input  logic [31:0] err_count,
  input  logic [31:0] err_lost,
  output logic [12:1] err_status_clear,
  output logic        err_first_clear,
  output logic        err_count_clear,
  output logic        err_lost_clear
);

  // REQUEST SYNCHRONIZER
  logic request_seen;

  fld_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (hs_req),
    .q     (request_seen)
  );

  // INPUT REGISTERS AND CORE STATE
  logic       flit_taken;
  logic [1:0] rsp_checked;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_taken <= 1'b0;
      rsp_checked <= '0;
      core_active <= 1'b0;
    end else begin
      flit_taken <= d_flit_taken;
      rsp_checked <= m_rsp_checked;
      core_active <= !clear;
    end
  end

  // REGION GATE
  logic gated_clk;
  logic enable;

  assign enable = reset || flit_taken || (|rsp_checked) || request_seen || hs_ack;

  fld_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ACCESS
  // Writes of CHECK_EN are taken whenever the core is out of reset, so that
  // the copy sent during the bank clear lands. Other writes wait for
  // core_active, because the ring side has already answered them as lost.
  logic        access;
  logic        core_write;
  logic [31:0] flit_count;
  logic [31:0] rsp_count;
  logic [31:0] read_value;

  assign access = request_seen && !hs_ack;
  assign core_write = access && hs_write && core_active;

  always_comb begin
    case (hs_addr)
      REG_CHECK_EN:   read_value = {28'd0, check_en};
      REG_ERR_STATUS: read_value = err_status;
      REG_ERR_FIRST:  read_value = err_first;
      REG_ERR_COUNT:  read_value = err_count;
      REG_ERR_LOST:   read_value = err_lost;
      REG_FLIT_COUNT: read_value = flit_count;
      REG_RSP_COUNT:  read_value = rsp_count;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hs_ack <= 1'b0;
      check_en <= CHECK_EN_RESET;
      err_status_clear <= '0;
      err_first_clear <= 1'b0;
      err_count_clear <= 1'b0;
      err_lost_clear <= 1'b0;
    end else begin
      hs_ack <= request_seen;
      if (access && hs_write && hs_addr == REG_CHECK_EN) begin
        check_en <= hs_wdata[3:0];
      end
      err_status_clear <= (core_write && hs_addr == REG_ERR_STATUS) ? hs_wdata[12:1] : 12'd0;
      err_first_clear <= core_write && hs_addr == REG_ERR_FIRST;
      err_count_clear <= core_write && hs_addr == REG_ERR_COUNT;
      err_lost_clear <= core_write && hs_addr == REG_ERR_LOST;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access) begin
      hs_rdata <= read_value;
    end
  end

  // COUNTERS
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      flit_count <= '0;
      rsp_count <= '0;
    end else begin
      flit_count <= flit_count + {31'd0, flit_taken};
      rsp_count <= rsp_count + {30'd0, rsp_checked};
    end
  end

endmodule
