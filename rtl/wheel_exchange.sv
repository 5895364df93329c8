module wheel_exchange
  import tse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0]          best_valid,
  input  logic [TRK_W-1:0]    best_track [2],

  // the neighbours' station masks are not used by cancellation
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [XCH_W-1:0]    xch_w_in,
  input  logic [XCH_W-1:0]    xch_e_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [XCH_W-1:0]    xch_w_out,
  output logic [XCH_W-1:0]    xch_e_out,

  input  logic                cancel_write,
  input  logic [CANCEL_W-1:0] cancel_write_data,
  output logic [CANCEL_W-1:0] cancel_distance,

  output logic [1:0]          kept_valid,
  output logic [TRK_W-1:0]    kept_track [2]
);

  localparam int BOUND_W = PRED_POS_W + 2;

  logic                  cancel_clk;
  logic [1:0]            own_valid;
  logic [TRK_W-1:0]      own_track [2];
  logic [XCH_HALF_W-1:0] own_half [2];
  logic [1:0]            late_valid;
  logic [TRK_W-1:0]      late_track [2];
  logic [BOUND_W-1:0]    low_bound [2];
  logic [BOUND_W-1:0]    high_bound [2];
  logic                  neighbour_valid [4];
  logic [SECTOR_W-1:0]   neighbour_sector [4];
  logic [PRED_POS_W-1:0] neighbour_mb2 [4];
  logic [QCODE_W-1:0]    neighbour_qcode [4];
  logic [XCH_HALF_W-1:0] neighbour_half [4];
  logic [3:0]            cancel [2];

  // cancellation distance
  clock_gate u_cancel_gate (
    .clk       (clk),
    .enable    (cancel_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cancel_clk)
  );

  always_ff @(posedge cancel_clk) begin
    if (!rst_n) begin
      cancel_distance <= CANCEL_RESET;
    end else begin
      cancel_distance <= cancel_write_data;
    end
  end

  // exchange output register, edge 20
  always_ff @(posedge clk) begin
    own_valid <= rst_n ? best_valid : '0;
    for (int k = 0; k < 2; k++) begin
      own_track[k] <= rst_n ? best_track[k] : '0;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_own_half
    always_comb begin
      own_half[k] = '0;
      own_half[k][XCH_VALID] = own_valid[k];
      own_half[k][XCH_SECTOR_LSB +: SECTOR_W] = own_track[k][TRK_SECTOR_LSB +: SECTOR_W];
      own_half[k][XCH_MB2_LSB +: PRED_POS_W] = own_track[k][TRK_MB2_LSB +: PRED_POS_W];
      own_half[k][XCH_QCODE_LSB +: QCODE_W] = own_track[k][TRK_QCODE_LSB +: QCODE_W];
      own_half[k][XCH_MASK_LSB +: 4] = own_track[k][TRK_MASK_LSB +: 4];
    end
  end

  // both directions carry the same word, straight from the registers
  assign xch_w_out = {own_half[1], own_half[0]};
  assign xch_e_out = {own_half[1], own_half[0]};

  // exchange input register and own bounds, edge 21
  assign neighbour_half[0] = xch_w_in[0 +: XCH_HALF_W];
  assign neighbour_half[1] = xch_w_in[XCH_HALF_W +: XCH_HALF_W];
  assign neighbour_half[2] = xch_e_in[0 +: XCH_HALF_W];
  assign neighbour_half[3] = xch_e_in[XCH_HALF_W +: XCH_HALF_W];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        neighbour_valid[n] <= 1'b0;
        neighbour_sector[n] <= '0;
        neighbour_mb2[n] <= '0;
        neighbour_qcode[n] <= '0;
      end else begin
        neighbour_valid[n] <= neighbour_half[n][XCH_VALID];
        neighbour_sector[n] <= neighbour_half[n][XCH_SECTOR_LSB +: SECTOR_W];
        neighbour_mb2[n] <= neighbour_half[n][XCH_MB2_LSB +: PRED_POS_W];
        neighbour_qcode[n] <= neighbour_half[n][XCH_QCODE_LSB +: QCODE_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    late_valid <= rst_n ? own_valid : '0;
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        late_track[k] <= '0;
        low_bound[k] <= '0;
        high_bound[k] <= '0;
      end else begin
        late_track[k] <= own_track[k];
        low_bound[k] <= BOUND_W'($signed(own_track[k][TRK_MB2_LSB +: PRED_POS_W])) - BOUND_W'(cancel_distance);
        high_bound[k] <= BOUND_W'($signed(own_track[k][TRK_MB2_LSB +: PRED_POS_W])) + BOUND_W'(cancel_distance);
      end
    end
  end

  // cancellation: a neighbour candidate in the same sector, near in MB2
  // position, with a higher quality code, or an equal one from the west
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int n = 0; n < 4; n++) begin
        logic signed [BOUND_W-1:0] position;
        logic near;
        logic stronger;
        position = BOUND_W'($signed(neighbour_mb2[n]));
        near = position >= $signed(low_bound[k]) && position <= $signed(high_bound[k]);
        if (n < 2) begin
          stronger = neighbour_qcode[n] >= late_track[k][TRK_QCODE_LSB +: QCODE_W];
        end else begin
          stronger = neighbour_qcode[n] > late_track[k][TRK_QCODE_LSB +: QCODE_W];
        end
        cancel[k][n] = neighbour_valid[n]
                       && neighbour_sector[n] == late_track[k][TRK_SECTOR_LSB +: SECTOR_W]
                       && near
                       && stronger;
      end
    end
  end

  // edge 22; the output register clears the data of a cancelled track
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        kept_valid[k] <= 1'b0;
        kept_track[k] <= '0;
      end else begin
        kept_valid[k] <= late_valid[k] && !(|cancel[k]);
        kept_track[k] <= late_track[k];
      end
    end
  end

endmodule
