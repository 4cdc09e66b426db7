// Credit return counters and the in-order data credit retirement.
module fld_credit
  import fld_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clear,

  // immediate returns from the decoder
  input  logic [1:0]   d_return_home,
  input  logic [1:0]   d_return_snp,
  input  logic         d_return_rsp,
  input  logic         d_return_dat,

  // returns when a message leaves its queue
  input  logic         home_pop,
  input  logic         snp_pop,
  input  logic         rsp_credit_return,

  // East handshakes for the data retirement
  input  logic         e_home_valid,
  input  logic         e_home_ready,
  input  logic [127:0] e_home_msg,
  input  logic         e_rsp_valid,
  input  logic         e_rsp_ready,
  input  logic [127:0] e_rsp_msg,
  input  logic         e_dat_valid,
  input  logic         e_dat_ready,

  output logic         w_crd_home,
  output logic         w_crd_snp,
  output logic         w_crd_rsp,
  output logic         w_crd_dat
);

  localparam int HOME_DNUM_LSB = 88;

  // RUNS OF DATA NUMBERS
  function automatic logic [255:0] number_run(input logic [7:0] first, input logic [3:0] length);
    logic [511:0] run;
    run = {503'b0, ~(9'h1FF << length)};
    run = run << first;
    return run[255:0] | run[511:256];
  endfunction

  // INPUT STAGE
  // Returns and East handshakes are registered before any arithmetic
  // because the East ready inputs arrive late in the cycle. These flops
  // sit ahead of the region gate.
  logic [2:0] home_returns;
  logic [2:0] snp_returns;
  logic [1:0] rsp_returns;
  logic       dat_return;
  logic [7:0] home_first;
  logic [1:0] home_length;     // data numbers of a home write that left
  logic [7:0] rsp_first;
  logic [3:0] rsp_length;      // data numbers of a response beat that left
  logic       dat_left;

  logic       home_has_data;
  logic [3:0] beat_data;

  assign home_has_data = (e_home_msg[F_OPCODE_LSB +: 4] == OP_WR_BACK) ||
                         (e_home_msg[F_OPCODE_LSB +: 4] == OP_WR_PARTIAL);

  always_comb begin
    beat_data = '0;
    for (int lane = 0; lane < 3; lane++) begin
      if (e_rsp_msg[RSP_W*lane + C_VALID] &&
          (e_rsp_msg[RSP_W*lane + C_OPCODE_LSB +: 4] == OP_DATA_SHARED ||
           e_rsp_msg[RSP_W*lane + C_OPCODE_LSB +: 4] == OP_DATA_UNIQUE)) begin
        beat_data = beat_data + {2'b00, e_rsp_msg[RSP_W*lane + C_DFLITS_LSB +: 2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      home_returns <= '0;
      snp_returns <= '0;
      rsp_returns <= '0;
      dat_return <= 1'b0;
      home_length <= '0;
      rsp_length <= '0;
      dat_left <= 1'b0;
    end else begin
      home_returns <= {1'b0, d_return_home} + {2'b00, home_pop};
      snp_returns <= {1'b0, d_return_snp} + {2'b00, snp_pop};
      rsp_returns <= {1'b0, d_return_rsp} + {1'b0, rsp_credit_return};
      dat_return <= d_return_dat;
      home_length <= (e_home_valid && e_home_ready && home_has_data) ?
                     e_home_msg[F_DFLITS_LSB +: 2] : 2'd0;
      rsp_length <= (e_rsp_valid && e_rsp_ready) ? beat_data : 4'd0;
      dat_left <= e_dat_valid && e_dat_ready;
    end
  end

  // The first numbers are taken only under valid, so that an unknown
  // message never reaches the bitmap shifters in a four-state simulation.
  always_ff @(posedge clk) begin
    if (reset) begin
      home_first <= '0;
      rsp_first <= '0;
    end else begin
      if (e_home_valid) begin
        home_first <= e_home_msg[HOME_DNUM_LSB +: DNUM_W];
      end
      if (e_rsp_valid) begin
        rsp_first <= e_rsp_msg[E_RSP_DNUM_LSB +: DNUM_W];
      end
    end
  end

  // REGION GATE
  logic       gated_clk;
  logic       enable;
  logic [7:0] count_home;
  logic [7:0] count_snp;
  logic [7:0] count_rsp;
  logic [7:0] count_dat;
  logic       clear_seen;
  logic       retire_pulse;
  logic [7:0] retired;
  logic [7:0] dat_count;

  assign enable = reset || clear || clear_seen ||
                  (|home_returns) || (|snp_returns) || (|rsp_returns) || dat_return ||
                  (|home_length) || (|rsp_length) || dat_left || retire_pulse ||
                  (retired != dat_count) ||
                  (|count_home) || (|count_snp) || (|count_rsp) || (|count_dat) ||
                  w_crd_home || w_crd_snp || w_crd_rsp || w_crd_dat;

  fld_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // DATA RETIREMENT
  logic [255:0] header_left;   // indexed by data number
  logic [255:0] retire_slot;   // one-hot copy of retired
  logic [255:0] left_now;
  logic         retire;

  assign left_now = number_run(home_first, {2'b00, home_length}) |
                    number_run(rsp_first, rsp_length);
  assign retire = (|(header_left & retire_slot)) && (retired != dat_count);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      header_left <= '0;
      retire_slot <= 256'd1;
      retired <= '0;
      dat_count <= '0;
      retire_pulse <= 1'b0;
    end else begin
      header_left <= (header_left & ~(retire ? retire_slot : '0)) | left_now;
      if (retire) begin
        retire_slot <= {retire_slot[254:0], retire_slot[255]};
      end
      retired <= retired + {7'd0, retire};
      dat_count <= dat_count + {7'd0, dat_left};
      retire_pulse <= retire;
    end
  end

  // RETURN COUNTERS
  logic load;

  assign load = clear_seen && !clear;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clear_seen <= 1'b0;
      count_home <= '0;
      count_snp <= '0;
      count_rsp <= '0;
      count_dat <= '0;
      w_crd_home <= 1'b0;
      w_crd_snp <= 1'b0;
      w_crd_rsp <= 1'b0;
      w_crd_dat <= 1'b0;
    end else begin
      clear_seen <= clear;
      count_home <= count_home - {7'd0, |count_home} + {5'd0, home_returns} + {load, 7'd0};
      count_snp <= count_snp - {7'd0, |count_snp} + {5'd0, snp_returns} + {load, 7'd0};
      count_rsp <= count_rsp - {7'd0, |count_rsp} + {6'd0, rsp_returns} + {load, 7'd0};
      count_dat <= count_dat - {7'd0, |count_dat} + {7'd0, dat_return} + {7'd0, retire_pulse} +
                   {load, 7'd0};
      w_crd_home <= |count_home;
      w_crd_snp <= |count_snp;
      w_crd_rsp <= |count_rsp;
      w_crd_dat <= |count_dat;
    end
  end

endmodule
