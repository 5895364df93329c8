module tse_station
  import tse_pkg::*;
#(
  parameter int WINDOW_DEPTH = 1,
  parameter int SELECT_COPIES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SEG_W-1:0]      seg_in0,
  input  logic [SEG_W-1:0]      seg_in1,
  input  logic                  seg_frame,
  output logic [EXT_W-1:0]      ext_inner_out0,
  output logic [EXT_W-1:0]      ext_inner_out1,
  output logic [EXT_W-1:0]      ext_outer_out0,
  output logic [EXT_W-1:0]      ext_outer_out1,
  input  logic [EXT_W-1:0]      ext_from_inner0,
  input  logic [EXT_W-1:0]      ext_from_inner1,
  input  logic [EXT_W-1:0]      ext_from_outer0,
  input  logic [EXT_W-1:0]      ext_from_outer1,
  output logic [MAT_W-1:0]      mat_out0,
  output logic [MAT_W-1:0]      mat_out1,
  output logic [MAT_W-1:0]      mat_out2,
  output logic [MAT_W-1:0]      mat_out3,
  output logic [SEED_W-1:0]     seed_out0,
  output logic [SEED_W-1:0]     seed_out1,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,
  input  logic                  scan_en,
  // chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [STATION_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [STATION_CHAINS-1:0] scan_out
);

  localparam int CANDIDATES = 6 * WINDOW_DEPTH;

  logic                          reset_n;
  logic [FRAME_W-1:0]            frame_count;
  logic                          slot_taken;
  logic [1:0]                    accepted;
  logic [1:0][SECTOR_W-1:0]      input_sector;
  logic [1:0][POS_W-1:0]         input_position;
  logic [1:0][ANG_W-1:0]         input_angle;
  logic [1:0][QUAL_W-1:0]        input_quality;
  logic                          store_write;
  logic [SECTOR_W-1:0]           store_sector;
  logic [TAG_W-1:0]              store_tag;
  logic                          predict_write;
  logic [SECTOR_W-1:0]           predict_sector;
  logic [TAG_W-1:0]              predict_tag;
  logic [15:0]                   segment_errors;
  logic [15:0]                   frame_errors;
  logic                          clear_segment_errors;
  logic                          clear_frame_errors;
  logic [PITCH_W-1:0]            sector_pitch;
  logic [THRESHOLD_W-1:0]        angle_threshold;
  logic [1:0]                    align_access;
  logic [1:0]                    extrap_access;
  logic                          table_write;
  logic [7:0]                    table_index;
  logic [CFG_DATA_W-1:0]         table_write_data;
  logic [1:0]                    lookup_read;
  logic [1:0][ANG_W-1:0]         lookup_angle;
  logic [1:0][ALIGN_W-1:0]       read_data;
  logic [1:0]                    aligned_valid;
  logic [1:0][POS_W-1:0]         aligned_position;
  logic [1:0][ANG_W-1:0]         aligned_angle;
  logic [1:0][QUAL_W-1:0]        aligned_quality;
  logic [1:0][ALIGN_W-1:0]       align_word;
  logic [1:0]                    corrected_valid;
  logic [1:0][POS_W-1:0]         corrected_position;
  logic [1:0][ANG_W-1:0]         corrected_angle;
  logic [1:0][QUAL_W-1:0]        corrected_quality;
  logic [1:0]                    extrap_valid;
  logic [1:0][POS_W-1:0]         extrap_position;
  logic [1:0][ANG_W-1:0]         extrap_angle;
  logic [1:0][QUAL_W-1:0]        extrap_quality;
  logic [1:0][EXTRAP_W-1:0]      extrap_word;
  logic [1:0][PRED_POS_W-1:0]    inner_prediction;
  logic [1:0][EXT_W-1:0]         ext_inner;
  logic [1:0][EXT_W-1:0]         ext_outer;
  logic [1:0][SEED_W-1:0]        seed;
  logic [3:0][EXT_W-1:0]         ext_from;
  logic [3:0][MAT_W-1:0]         match;

  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0]                  entry_valid;
  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][TAG_W-1:0]       entry_tag;
  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][POS_W-1:0]       entry_position;
  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][ANG_W-1:0]       entry_angle;
  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][QUAL_W-1:0]      entry_quality;
  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][PRED_POS_W-1:0]  entry_inner;

  logic                                                       select_live;
  logic [SECTOR_W-1:0]                                        select_sector;
  logic [CANDIDATES-1:0]                                      selected_valid;
  logic [CANDIDATES-1:0][TAG_W-1:0]                           selected_tag;
  logic [SELECT_COPIES-1:0][CANDIDATES-1:0][POS_W-1:0]        candidate_position;
  logic [SELECT_COPIES-1:0][CANDIDATES-1:0][ANG_W-1:0]        candidate_angle;
  logic [SELECT_COPIES-1:0][CANDIDATES-1:0][TAG_W-1:0]        candidate_tag;
  logic [SELECT_COPIES-1:0][CANDIDATES-1:0][QUAL_W-1:0]       candidate_quality;
  logic [SELECT_COPIES-1:0][CANDIDATES-1:0][PRED_POS_W-1:0]   candidate_inner;

  // input registers, frame and checks, edge 1
  station_input u_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .seg_in0              (seg_in0),
    .seg_in1              (seg_in1),
    .seg_frame            (seg_frame),
    .slot_taken           (slot_taken),
    .clear_segment_errors (clear_segment_errors),
    .clear_frame_errors   (clear_frame_errors),
    .reset_n              (reset_n),
    .frame_count          (frame_count),
    .accepted             (accepted),
    .sector               (input_sector),
    .position             (input_position),
    .angle                (input_angle),
    .quality              (input_quality),
    .store_write          (store_write),
    .store_sector         (store_sector),
    .store_tag            (store_tag),
    .predict_write        (predict_write),
    .predict_sector       (predict_sector),
    .predict_tag          (predict_tag),
    .segment_errors       (segment_errors),
    .frame_errors         (frame_errors)
  );

  // configuration bus and table slots
  table_access u_table_access (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .frame_count          (frame_count),
    .slot_taken           (slot_taken),
    .align_access         (align_access),
    .extrap_access        (extrap_access),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_write_data     (table_write_data),
    .align_word           (align_word),
    .extrap_word          (extrap_word),
    .segment_errors       (segment_errors),
    .frame_errors         (frame_errors),
    .clear_segment_errors (clear_segment_errors),
    .clear_frame_errors   (clear_frame_errors),
    .sector_pitch         (sector_pitch),
    .angle_threshold      (angle_threshold)
  );

  // lane pipelines, edges 2 to 8 and the seed record at 13
  for (genvar lane = 0; lane < 2; lane++) begin : lane_pipe

    align_lookup u_align (
      .clk                (clk),
      .reset_n            (reset_n),
      .accepted           (accepted[lane]),
      .sector             (input_sector[lane]),
      .position           (input_position[lane]),
      .angle              (input_angle[lane]),
      .quality            (input_quality[lane]),
      .table_access       (align_access[lane]),
      .table_write        (table_write),
      .table_index        (table_index),
      .table_write_data   (table_write_data[ALIGN_W-1:0]),
      .lookup_read        (lookup_read[lane]),
      .lookup_angle       (lookup_angle[lane]),
      .read_data          (read_data[lane]),
      .aligned_valid      (aligned_valid[lane]),
      .aligned_position   (aligned_position[lane]),
      .aligned_angle      (aligned_angle[lane]),
      .aligned_quality    (aligned_quality[lane]),
      .align_word         (align_word[lane])
    );

    correction u_correction (
      .clk                (clk),
      .reset_n            (reset_n),
      .lookup_read        (lookup_read[lane]),
      .lookup_angle       (lookup_angle[lane]),
      .read_tilt          (read_data[lane][ALIGN_TILT_LSB +: TILT_W]),
      .aligned_valid      (aligned_valid[lane]),
      .aligned_position   (aligned_position[lane]),
      .aligned_angle      (aligned_angle[lane]),
      .aligned_quality    (aligned_quality[lane]),
      .position_offset    (align_word[lane][ALIGN_POS_OFF_LSB +: POS_W]),
      .angle_offset       (align_word[lane][ALIGN_ANG_OFF_LSB +: ANG_OFF_W]),
      .corrected_valid    (corrected_valid[lane]),
      .corrected_position (corrected_position[lane]),
      .corrected_angle    (corrected_angle[lane]),
      .corrected_quality  (corrected_quality[lane])
    );

    extrap_lookup u_extrap (
      .clk                (clk),
      .reset_n            (reset_n),
      .corrected_valid    (corrected_valid[lane]),
      .corrected_position (corrected_position[lane]),
      .corrected_angle    (corrected_angle[lane]),
      .corrected_quality  (corrected_quality[lane]),
      .table_access       (extrap_access[lane]),
      .table_write        (table_write),
      .table_index        (table_index),
      .table_write_data   (table_write_data),
      .extrap_valid       (extrap_valid[lane]),
      .extrap_position    (extrap_position[lane]),
      .extrap_angle       (extrap_angle[lane]),
      .extrap_quality     (extrap_quality[lane]),
      .extrap_word        (extrap_word[lane])
    );

    predictor u_predictor (
      .clk                (clk),
      .reset_n            (reset_n),
      .extrap_valid       (extrap_valid[lane]),
      .extrap_position    (extrap_position[lane]),
      .extrap_angle       (extrap_angle[lane]),
      .extrap_quality     (extrap_quality[lane]),
      .extrap_word        (extrap_word[lane]),
      .segment_sector     (predict_sector),
      .segment_tag        (predict_tag),
      .inner_prediction   (inner_prediction[lane]),
      .ext_inner          (ext_inner[lane]),
      .ext_outer          (ext_outer[lane]),
      .seed               (seed[lane])
    );

  end

  // candidate store, written at edges 6 and 8
  candidate_store #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_store (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .store_write        (store_write),
    .store_sector       (store_sector),
    .store_tag          (store_tag),
    .segment_valid      (corrected_valid),
    .segment_position   (corrected_position),
    .segment_angle      (corrected_angle),
    .segment_quality    (corrected_quality),
    .inner_write        (predict_write),
    .inner_sector       (predict_sector),
    .inner_prediction   (inner_prediction),
    .entry_valid        (entry_valid),
    .entry_tag          (entry_tag),
    .entry_position     (entry_position),
    .entry_angle        (entry_angle),
    .entry_quality      (entry_quality),
    .entry_inner        (entry_inner)
  );

  // One window select serves the four matchers, because every valid
  // extrapolation of a cycle comes from seeds of the same frame cycle.
  // SELECT_COPIES sets its edge-10 registers: 4 is one set per matcher, 2
  // one set per pair. One set per pair left the edge-10 paths of the placed
  // partition 74 ps of slack at SS, against 111 ps with one per matcher.
  window_select #(
    .WINDOW_DEPTH       (WINDOW_DEPTH),
    .COPIES             (SELECT_COPIES)
  ) u_window (
    .clk                (clk),
    .reset_n            (reset_n),
    .frame_live         (predict_write),
    .frame_sector       (predict_sector),
    .entry_valid        (entry_valid),
    .entry_tag          (entry_tag),
    .entry_position     (entry_position),
    .entry_angle        (entry_angle),
    .entry_quality      (entry_quality),
    .entry_inner        (entry_inner),
    .select_live        (select_live),
    .select_sector      (select_sector),
    .selected_valid     (selected_valid),
    .selected_tag       (selected_tag),
    .candidate_position (candidate_position),
    .candidate_angle    (candidate_angle),
    .candidate_tag      (candidate_tag),
    .candidate_quality  (candidate_quality),
    .candidate_inner    (candidate_inner)
  );

  // matchers, edges 9 to 13
  assign ext_from[0] = ext_from_inner0;
  assign ext_from[1] = ext_from_inner1;
  assign ext_from[2] = ext_from_outer0;
  assign ext_from[3] = ext_from_outer1;

  for (genvar port = 0; port < 4; port++) begin : match_port

    localparam int COPY = port * SELECT_COPIES / 4;

    matcher #(
      .WINDOW_DEPTH       (WINDOW_DEPTH)
    ) u_matcher (
      .clk                (clk),
      .reset_n            (reset_n),
      .extrapolation      (ext_from[port]),
      .sector_pitch       (sector_pitch),
      .angle_threshold    (angle_threshold),
      .select_live        (select_live),
      .select_sector      (select_sector),
      .selected_valid     (selected_valid),
      .selected_tag       (selected_tag),
      .candidate_position (candidate_position[COPY]),
      .candidate_angle    (candidate_angle[COPY]),
      .candidate_tag      (candidate_tag[COPY]),
      .candidate_quality  (candidate_quality[COPY]),
      .candidate_inner    (candidate_inner[COPY]),
      .match              (match[port])
    );

  end

  // outputs
  assign ext_inner_out0 = ext_inner[0];
  assign ext_inner_out1 = ext_inner[1];
  assign ext_outer_out0 = ext_outer[0];
  assign ext_outer_out1 = ext_outer[1];
  assign mat_out0 = match[0];
  assign mat_out1 = match[1];
  assign mat_out2 = match[2];
  assign mat_out3 = match[3];
  assign seed_out0 = seed[0];
  assign seed_out1 = seed[1];
  assign scan_out = '0;

endmodule
