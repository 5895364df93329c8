module predictor
  import tse_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  extrap_valid,
  input  logic [POS_W-1:0]      extrap_position,
  input  logic [ANG_W-1:0]      extrap_angle,
  input  logic [QUAL_W-1:0]     extrap_quality,
  input  logic [EXTRAP_W-1:0]   extrap_word,
  input  logic [SECTOR_W-1:0]   segment_sector,
  input  logic [TAG_W-1:0]      segment_tag,
  output logic [PRED_POS_W-1:0] inner_prediction,
  output logic [EXT_W-1:0]      ext_inner,
  output logic [EXT_W-1:0]      ext_outer,
  output logic [SEED_W-1:0]     seed
);

  localparam int HALF_W = EXTRAP_W / 2;

  logic [HALF_W-1:0]               inner_half;
  logic [HALF_W-1:0]               outer_half;
  logic signed [PRED_POS_W-1:0]    inner_position;
  logic signed [PRED_POS_W-1:0]    outer_position;
  logic signed [PRED_ANG_W-1:0]    inner_angle;
  logic signed [PRED_ANG_W-1:0]    outer_angle;
  logic [EXT_W-1:0]                inner_record;
  logic [EXT_W-1:0]                outer_record;
  logic [SEED_W-1:0]               seed_record;
  logic [12:8]                     seed_valid_pipe;
  logic [12:8][SEED_W-1:0]         seed_data_pipe;

  // predictions
  assign inner_half = extrap_word[EXTRAP_W-1 -: HALF_W];
  assign outer_half = extrap_word[HALF_W-1:0];

  assign inner_position = PRED_POS_W'($signed(extrap_position))
                        + PRED_POS_W'($signed(inner_half[HALF_STEP_LSB +: STEP_W]));
  assign outer_position = PRED_POS_W'($signed(extrap_position))
                        + PRED_POS_W'($signed(outer_half[HALF_STEP_LSB +: STEP_W]));
  assign inner_angle = PRED_ANG_W'($signed(extrap_angle))
                     + PRED_ANG_W'($signed(inner_half[HALF_ASTEP_LSB +: ASTEP_W]));
  assign outer_angle = PRED_ANG_W'($signed(extrap_angle))
                     + PRED_ANG_W'($signed(outer_half[HALF_ASTEP_LSB +: ASTEP_W]));

  // the store takes zero where no segment was accepted
  assign inner_prediction = extrap_valid ? inner_position : '0;

  // extrapolation records, edge 8
  assign inner_record[EXT_VALID] = 1'b1;
  assign inner_record[EXT_TAG_LSB +: TAG_W] = segment_tag;
  assign inner_record[EXT_SECTOR_LSB +: SECTOR_W] = segment_sector;
  assign inner_record[EXT_POS_LSB +: PRED_POS_W] = inner_position;
  assign inner_record[EXT_WINDOW_LSB +: WINDOW_W] = inner_half[HALF_WINDOW_LSB +: WINDOW_W];
  assign inner_record[EXT_ANG_LSB +: PRED_ANG_W] = inner_angle;

  assign outer_record[EXT_VALID] = 1'b1;
  assign outer_record[EXT_TAG_LSB +: TAG_W] = segment_tag;
  assign outer_record[EXT_SECTOR_LSB +: SECTOR_W] = segment_sector;
  assign outer_record[EXT_POS_LSB +: PRED_POS_W] = outer_position;
  assign outer_record[EXT_WINDOW_LSB +: WINDOW_W] = outer_half[HALF_WINDOW_LSB +: WINDOW_W];
  assign outer_record[EXT_ANG_LSB +: PRED_ANG_W] = outer_angle;

  always_ff @(posedge clk) begin
    if (!reset_n || !extrap_valid) begin
      ext_inner <= '0;
      ext_outer <= '0;
    end else begin
      ext_inner <= inner_record;
      ext_outer <= outer_record;
    end
  end

  // seed record, edges 8 to 13
  assign seed_record[SEED_VALID] = 1'b1;
  assign seed_record[SEED_TAG_LSB +: TAG_W] = segment_tag;
  assign seed_record[SEED_SECTOR_LSB +: SECTOR_W] = segment_sector;
  assign seed_record[SEED_POS_LSB +: POS_W] = extrap_position;
  assign seed_record[SEED_ANG_LSB +: ANG_W] = extrap_angle;
  assign seed_record[SEED_QUAL_LSB +: QUAL_W] = extrap_quality;
  assign seed_record[SEED_INNER_LSB +: PRED_POS_W] = inner_position;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_valid_pipe <= '0;
    end else begin
      seed_valid_pipe <= {seed_valid_pipe[11:8], extrap_valid};
    end
  end

  always_ff @(posedge clk) begin
    seed_data_pipe <= {seed_data_pipe[11:8], seed_record};
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !seed_valid_pipe[12]) begin
      seed <= '0;
    end else begin
      seed <= seed_data_pipe[12];
    end
  end

endmodule
