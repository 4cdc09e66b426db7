// Register ring unit with the ring registers and the requesting side of the handshake.
module fld_ring
  import fld_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic [7:0]  n_ring_in,
  output logic [7:0]  n_ring_out,

  // handshake to the core
  output logic        hs_req,
  output logic        hs_write,
  output logic [7:0]  hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        core_active
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic active_seen;

  fld_sync #(.WIDTH(2)) u_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     ({hs_ack, core_active}),
    .q     ({ack_seen, active_seen})
  );

  // PIN REGISTER AND FRAME PARSING
  logic [7:0] ring_in;
  logic [2:0] position;        // byte of the current frame, 0 between frames
  logic       taking;
  logic       header;
  logic       request;
  logic       take;
  logic [7:0] passed;

  assign header = (position == 3'd0) && ring_in[7];
  assign request = (ring_in[6:4] == RING_READ) || (ring_in[6:4] == RING_WRITE);
  assign take = header && request && (ring_in[3:0] == 4'd0);

  always_comb begin
    if (header) begin
      if (take) begin
        passed = 8'd0;
      end else if (request) begin
        passed = {ring_in[7:4], ring_in[3:0] - 4'd1};
      end else begin
        passed = ring_in;
      end
    end else if (position != 3'd0 && !taking) begin
      passed = ring_in;
    end else begin
      passed = 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_in <= '0;
      position <= '0;
      taking <= 1'b0;
    end else begin
      ring_in <= n_ring_in;
      if (header) begin
        position <= 3'd1;
        taking <= take;
      end else if (position == 3'd5) begin
        position <= 3'd0;
        taking <= 1'b0;
      end else if (position != 3'd0) begin
        position <= position + 3'd1;
      end
    end
  end

  // TAKEN REQUEST
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        request_done;

  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write <= (ring_in[6:4] == RING_WRITE);
    end
    if (taking) begin
      case (position)
        3'd1: request_addr <= ring_in;
        3'd2: request_data[7:0] <= ring_in;
        3'd3: request_data[15:8] <= ring_in;
        3'd4: request_data[23:16] <= ring_in;
        default: request_data[31:24] <= ring_in;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_done <= 1'b0;
    end else begin
      request_done <= taking && (position == 3'd5);
    end
  end

  // RING REGISTERS AND LOCAL ANSWERS
  logic [3:0]  check_en;
  logic [31:0] scratch;
  logic        core_register;
  logic        needs_core;
  logic        local_answer;
  logic [2:0]  local_kind;
  logic [31:0] local_data;

  assign core_register = (request_addr >= REG_ERR_STATUS) && (request_addr <= REG_RSP_COUNT);
  assign needs_core = core_register || (request_write && request_addr == REG_CHECK_EN);
  assign local_answer = request_done && !needs_core;

  always_comb begin
    local_kind = request_write ? RING_WRITE_DONE : RING_READ_DATA;
    local_data = 32'd0;
    case (request_addr)
      REG_ID:       local_data = request_write ? 32'd0 : ID_VALUE;
      REG_CHECK_EN: local_data = {28'd0, check_en};
      REG_SCRATCH:  local_data = request_write ? 32'd0 : scratch;
      default:      local_kind = RING_NO_REGISTER;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      check_en <= CHECK_EN_RESET;
      scratch <= '0;
    end else if (request_done && request_write) begin
      if (request_addr == REG_CHECK_EN) begin
        check_en <= request_data[3:0];
      end
      if (request_addr == REG_SCRATCH) begin
        scratch <= request_data;
      end
    end
  end

  // HANDSHAKE
  // The request stays up until the core acknowledges it, even when the core
  // goes into reset meanwhile and software has already been answered. A
  // request dropped early could still be acknowledged late, and that
  // acknowledge would be taken for the next request's.
  typedef enum logic [1:0] {
    HS_IDLE,
    HS_WAIT_ACK,
    HS_WAIT_RELEASE
  } hs_state_t;

  hs_state_t hs_state;
  logic      software_pending;   // a taken request waits for the handshake
  logic      serving_software;
  logic      answered;
  logic      resend_pending;     // CHECK_EN owed to the core
  logic      start_software;
  logic      start_resend;
  logic      drop_software;
  logic      core_answer;
  logic      lost_answer;

  assign start_software = (hs_state == HS_IDLE) && !ack_seen && software_pending && active_seen;
  assign start_resend = (hs_state == HS_IDLE) && !ack_seen && !start_software && resend_pending;
  assign drop_software = software_pending && !active_seen;
  assign core_answer = (hs_state == HS_WAIT_ACK) && serving_software && !answered &&
                       (ack_seen || !active_seen);
  assign lost_answer = drop_software || (core_answer && !active_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hs_state <= HS_IDLE;
      hs_req <= 1'b0;
      software_pending <= 1'b0;
      serving_software <= 1'b0;
      answered <= 1'b0;
      resend_pending <= 1'b1;
    end else begin
      if (request_done && needs_core) begin
        software_pending <= 1'b1;
      end else if (start_software || drop_software) begin
        software_pending <= 1'b0;
      end

      if (!active_seen) begin
        resend_pending <= 1'b1;
      end else if (start_resend) begin
        resend_pending <= 1'b0;
      end

      if (core_answer) begin
        answered <= 1'b1;
      end

      case (hs_state)
        HS_IDLE: begin
          if (start_software || start_resend) begin
            hs_req <= 1'b1;
            serving_software <= start_software;
            answered <= 1'b0;
            hs_state <= HS_WAIT_ACK;
          end
        end
        HS_WAIT_ACK: begin
          if (ack_seen) begin
            hs_req <= 1'b0;
            hs_state <= HS_WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            hs_state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_software) begin
      hs_write <= request_write;
      hs_addr <= request_addr;
      hs_wdata <= request_data;
    end else if (start_resend) begin
      hs_write <= 1'b1;
      hs_addr <= REG_CHECK_EN;
      hs_wdata <= {28'd0, check_en};
    end
  end

  // RESPONSE FRAME
  // A CHECK_EN write has already reached the ring copy, so it is answered
  // as done even when the core copy has to wait for the resend.
  logic        response_pending;
  logic        sending;
  logic [2:0]  send_byte;
  logic [2:0]  response_kind;
  logic [7:0]  response_addr;
  logic [31:0] response_data;
  logic        send_start;
  logic [7:0]  response_out;

  assign send_start = response_pending && !sending && (position == 3'd0) && !ring_in[7];

  always_ff @(posedge ring_clk) begin
    if (local_answer) begin
      response_kind <= local_kind;
      response_addr <= request_addr;
      response_data <= local_data;
    end else if (lost_answer) begin
      response_kind <= (request_addr == REG_CHECK_EN) ? RING_WRITE_DONE : RING_CORE_RESET;
      response_addr <= request_addr;
      response_data <= 32'd0;
    end else if (core_answer) begin
      response_kind <= hs_write ? RING_WRITE_DONE : RING_READ_DATA;
      response_addr <= request_addr;
      response_data <= hs_write ? 32'd0 : hs_rdata;
    end
  end

  always_comb begin
    case (send_byte)
      3'd0:    response_out = {1'b1, response_kind, 4'd0};
      3'd1:    response_out = response_addr;
      3'd2:    response_out = response_data[7:0];
      3'd3:    response_out = response_data[15:8];
      3'd4:    response_out = response_data[23:16];
      default: response_out = response_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      response_pending <= 1'b0;
      sending <= 1'b0;
      send_byte <= '0;
      n_ring_out <= '0;
    end else begin
      if (local_answer || lost_answer || core_answer) begin
        response_pending <= 1'b1;
      end else if (sending && send_byte == 3'd5) begin
        response_pending <= 1'b0;
      end

      if (send_start) begin
        sending <= 1'b1;
      end else if (send_byte == 3'd5) begin
        sending <= 1'b0;
      end

      if (send_start) begin
        send_byte <= 3'd1;
      end else if (sending && send_byte != 3'd5) begin
        send_byte <= send_byte + 3'd1;
      end else begin
        send_byte <= '0;
      end

      n_ring_out <= (send_start || sending) ? response_out : passed;
    end
  end

endmodule
