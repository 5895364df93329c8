module match_collect
  import tse_pkg::*;
#(
  localparam int ID_W = SECTOR_W + TAG_W + 1,
  localparam int DIST_W = MAT_QUAL_LSB - MAT_DIST_LSB
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Only MB2 records carry a position that is used and only MB3 records an
  // inner prediction, and MB1's inner and MB4's outer records are always
  // empty, so the rest of these bits is left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MAT_W-1:0]      mat_out [4][4],
  input  logic [SEED_W-1:0]     seed_out [4][2],
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  seed_valid [8],
  output logic [SECTOR_W-1:0]   seed_sector [8],
  output logic [TAG_W-1:0]      seed_tag [8],
  output logic [QUAL_W-1:0]     seed_quality [8],
  output logic [ANG_W-1:0]      seed_angle [8],
  output logic [POS_W-1:0]      mb2_seed_position [2],
  output logic [PRED_POS_W-1:0] mb3_seed_estimate [2],

  output logic                  inner_valid [8],
  output logic [ID_W-1:0]       inner_segment_id [8],
  output logic [QUAL_W-1:0]     inner_quality [8],
  output logic [DIST_W-1:0]     inner_distance [8],
  output logic                  outer_valid [8],
  output logic [ID_W-1:0]       outer_segment_id [8],
  output logic [QUAL_W-1:0]     outer_quality [8],
  output logic [DIST_W-1:0]     outer_distance [8],

  output logic [PRED_POS_W-1:0] mb2_record_position [4],
  output logic [PRED_POS_W-1:0] mb3_record_estimate [4],
  output logic [1:0]            mb3_record_offset [4]
);

  function automatic logic [ID_W-1:0] match_segment_id(input logic [MAT_W-1:0] record);
    return {record[MAT_SECTOR_LSB +: SECTOR_W], record[MAT_TAG_LSB +: TAG_W], record[MAT_LANE]};
  endfunction

  // seed records
  for (genvar i = 0; i < 8; i++) begin : g_seed
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seed_valid[i] <= 1'b0;
        seed_sector[i] <= '0;
        seed_tag[i] <= '0;
        seed_quality[i] <= '0;
        seed_angle[i] <= '0;
      end else begin
        seed_valid[i] <= seed_out[i / 2][i % 2][SEED_VALID];
        seed_sector[i] <= seed_out[i / 2][i % 2][SEED_SECTOR_LSB +: SECTOR_W];
        seed_tag[i] <= seed_out[i / 2][i % 2][SEED_TAG_LSB +: TAG_W];
        seed_quality[i] <= seed_out[i / 2][i % 2][SEED_QUAL_LSB +: QUAL_W];
        seed_angle[i] <= seed_out[i / 2][i % 2][SEED_ANG_LSB +: ANG_W];
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_seed_position
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mb2_seed_position[l] <= '0;
        mb3_seed_estimate[l] <= '0;
      end else begin
        mb2_seed_position[l] <= seed_out[1][l][SEED_POS_LSB +: POS_W];
        mb3_seed_estimate[l] <= seed_out[2][l][SEED_INNER_LSB +: PRED_POS_W];
      end
    end
  end

  // inner match of seed (s, l) from station s-1, outer match from station s+1
  for (genvar i = 0; i < 8; i++) begin : g_match
    localparam int STATION = i / 2;
    localparam int LANE = i % 2;

    if (STATION > 0) begin : g_inner
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          inner_valid[i] <= 1'b0;
          inner_segment_id[i] <= '0;
          inner_quality[i] <= '0;
          inner_distance[i] <= '0;
        end else begin
          inner_valid[i] <= mat_out[STATION - 1][2 + LANE][MAT_VALID];
          inner_segment_id[i] <= match_segment_id(mat_out[STATION - 1][2 + LANE]);
          inner_quality[i] <= mat_out[STATION - 1][2 + LANE][MAT_QUAL_LSB +: QUAL_W];
          inner_distance[i] <= mat_out[STATION - 1][2 + LANE][MAT_DIST_LSB +: DIST_W];
        end
      end
    end else begin : g_no_inner
      always_comb begin
        inner_valid[i] = 1'b0;
        inner_segment_id[i] = '0;
        inner_quality[i] = '0;
        inner_distance[i] = '0;
      end
    end

    if (STATION < 3) begin : g_outer
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          outer_valid[i] <= 1'b0;
          outer_segment_id[i] <= '0;
          outer_quality[i] <= '0;
          outer_distance[i] <= '0;
        end else begin
          outer_valid[i] <= mat_out[STATION + 1][LANE][MAT_VALID];
          outer_segment_id[i] <= match_segment_id(mat_out[STATION + 1][LANE]);
          outer_quality[i] <= mat_out[STATION + 1][LANE][MAT_QUAL_LSB +: QUAL_W];
          outer_distance[i] <= mat_out[STATION + 1][LANE][MAT_DIST_LSB +: DIST_W];
        end
      end
    end else begin : g_no_outer
      always_comb begin
        outer_valid[i] = 1'b0;
        outer_segment_id[i] = '0;
        outer_quality[i] = '0;
        outer_distance[i] = '0;
      end
    end
  end

  // MB2 positions and MB3 estimates of the matched candidates
  for (genvar k = 0; k < 4; k++) begin : g_record_position
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mb2_record_position[k] <= '0;
        mb3_record_estimate[k] <= '0;
        mb3_record_offset[k] <= '0;
      end else begin
        mb2_record_position[k] <= mat_out[1][k][MAT_POS_LSB +: PRED_POS_W];
        mb3_record_estimate[k] <= mat_out[2][k][MAT_INNER_LSB +: PRED_POS_W];
        mb3_record_offset[k] <= mat_out[2][k][MAT_OFFSET_LSB +: 2];
      end
    end
  end

endmodule
