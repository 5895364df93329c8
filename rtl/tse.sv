module tse
  import tse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   seg_frame,
  input  logic [SEG_W-1:0]       seg_mb1_0,
  input  logic [SEG_W-1:0]       seg_mb1_1,
  input  logic [SEG_W-1:0]       seg_mb2_0,
  input  logic [SEG_W-1:0]       seg_mb2_1,
  input  logic [SEG_W-1:0]       seg_mb3_0,
  input  logic [SEG_W-1:0]       seg_mb3_1,
  input  logic [SEG_W-1:0]       seg_mb4_0,
  input  logic [SEG_W-1:0]       seg_mb4_1,
  input  logic [15:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  // protection attributes are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic [1:0]             trk_valid,
  output logic [TRK_W-1:0]       trk_data0,
  output logic [TRK_W-1:0]       trk_data1,
  input  logic [XCH_W-1:0]       xch_w_in,
  output logic [XCH_W-1:0]       xch_w_out,
  input  logic [XCH_W-1:0]       xch_e_in,
  output logic [XCH_W-1:0]       xch_e_out,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // the spine chains 8 and 9 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ID_W = SECTOR_W + TAG_W + 1;
  localparam int DIST_W = MAT_QUAL_LSB - MAT_DIST_LSB;

  logic                  core_rst_n;
  logic                  apb_rst_n;

  logic [SEG_W-1:0]      segment_port [8];
  logic [SEG_W-1:0]      segment [8];
  logic                  frame;
  logic                  frame_start;

  logic [EXT_W-1:0]      ext_inner_out [4][2];
  logic [EXT_W-1:0]      ext_outer_out [4][2];
  logic [MAT_W-1:0]      mat_out [4][4];
  logic [SEED_W-1:0]     seed_out [4][2];

  logic [3:0]            cfg_req;
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic [3:0]            cfg_ack;
  logic [CFG_DATA_W-1:0] cfg_rdata [4];

  logic                  seed_valid [8];
  logic [SECTOR_W-1:0]   seed_sector [8];
  logic [TAG_W-1:0]      seed_tag [8];
  logic [QUAL_W-1:0]     seed_quality [8];
  logic [ANG_W-1:0]      seed_angle [8];
  logic [POS_W-1:0]      mb2_seed_position [2];
  logic [PRED_POS_W-1:0] mb3_seed_estimate [2];
  logic                  inner_valid [8];
  logic [ID_W-1:0]       inner_segment_id [8];
  logic [QUAL_W-1:0]     inner_quality [8];
  logic [DIST_W-1:0]     inner_distance [8];
  logic                  outer_valid [8];
  logic [ID_W-1:0]       outer_segment_id [8];
  logic [QUAL_W-1:0]     outer_quality [8];
  logic [DIST_W-1:0]     outer_distance [8];
  logic [PRED_POS_W-1:0] mb2_record_position [4];
  logic [PRED_POS_W-1:0] mb3_record_estimate [4];
  logic [1:0]            mb3_record_offset [4];


  logic                  track_valid [8];
  logic [TRK_W-1:0]      track [8];
  logic [1:0]            best_valid;
  logic [TRK_W-1:0]      best_track [2];
  logic [1:0]            kept_valid;
  logic [TRK_W-1:0]      kept_track [2];

  logic                  cancel_write;
  logic [CANCEL_W-1:0]   cancel_write_data;
  logic [CANCEL_W-1:0]   cancel_distance;
  logic [PITCH_W-1:0]    mb2_pitch;

  logic                  core_in_reset;
  logic                  apb_in_reset;
  logic                  op_request;
  logic                  op_done;
  logic                  op_write;
  logic [15:2]           op_address;
  logic [CFG_DATA_W-1:0] op_write_data;
  logic                  core_request;
  logic                  core_ack;
  logic [31:0]           core_read_data;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // segment input registers
  assign segment_port[0] = seg_mb1_0;
  assign segment_port[1] = seg_mb1_1;
  assign segment_port[2] = seg_mb2_0;
  assign segment_port[3] = seg_mb2_1;
  assign segment_port[4] = seg_mb3_0;
  assign segment_port[5] = seg_mb3_1;
  assign segment_port[6] = seg_mb4_0;
  assign segment_port[7] = seg_mb4_1;

  seg_input u_seg_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .seg_frame     (seg_frame),
    .segment_in    (segment_port),
    .segment_out   (segment),
    .frame_out     (frame),
    .frame_start   (frame_start)
  );

  // station partitions; each registers its reset once more, one edge after the spine
  tse_station u_mb1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seg_in0         (segment[0]),
    .seg_in1         (segment[1]),
    .seg_frame       (frame),
    // MB1 has no inner neighbour
    /* verilator lint_off PINCONNECTEMPTY */
    .ext_inner_out0  (),
    .ext_inner_out1  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ext_outer_out0  (ext_outer_out[0][0]),
    .ext_outer_out1  (ext_outer_out[0][1]),
    .ext_from_inner0 ('0),
    .ext_from_inner1 ('0),
    .ext_from_outer0 (ext_inner_out[1][0]),
    .ext_from_outer1 (ext_inner_out[1][1]),
    .mat_out0        (mat_out[0][0]),
    .mat_out1        (mat_out[0][1]),
    .mat_out2        (mat_out[0][2]),
    .mat_out3        (mat_out[0][3]),
    .seed_out0       (seed_out[0][0]),
    .seed_out1       (seed_out[0][1]),
    .cfg_req         (cfg_req[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  tse_station u_mb2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seg_in0         (segment[2]),
    .seg_in1         (segment[3]),
    .seg_frame       (frame),
    .ext_inner_out0  (ext_inner_out[1][0]),
    .ext_inner_out1  (ext_inner_out[1][1]),
    .ext_outer_out0  (ext_outer_out[1][0]),
    .ext_outer_out1  (ext_outer_out[1][1]),
    .ext_from_inner0 (ext_outer_out[0][0]),
    .ext_from_inner1 (ext_outer_out[0][1]),
    .ext_from_outer0 (ext_inner_out[2][0]),
    .ext_from_outer1 (ext_inner_out[2][1]),
    .mat_out0        (mat_out[1][0]),
    .mat_out1        (mat_out[1][1]),
    .mat_out2        (mat_out[1][2]),
    .mat_out3        (mat_out[1][3]),
    .seed_out0       (seed_out[1][0]),
    .seed_out1       (seed_out[1][1]),
    .cfg_req         (cfg_req[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  tse_station u_mb3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seg_in0         (segment[4]),
    .seg_in1         (segment[5]),
    .seg_frame       (frame),
    .ext_inner_out0  (ext_inner_out[2][0]),
    .ext_inner_out1  (ext_inner_out[2][1]),
    .ext_outer_out0  (ext_outer_out[2][0]),
    .ext_outer_out1  (ext_outer_out[2][1]),
    .ext_from_inner0 (ext_outer_out[1][0]),
    .ext_from_inner1 (ext_outer_out[1][1]),
    .ext_from_outer0 (ext_inner_out[3][0]),
    .ext_from_outer1 (ext_inner_out[3][1]),
    .mat_out0        (mat_out[2][0]),
    .mat_out1        (mat_out[2][1]),
    .mat_out2        (mat_out[2][2]),
    .mat_out3        (mat_out[2][3]),
    .seed_out0       (seed_out[2][0]),
    .seed_out1       (seed_out[2][1]),
    .cfg_req         (cfg_req[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  tse_station u_mb4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seg_in0         (segment[6]),
    .seg_in1         (segment[7]),
    .seg_frame       (frame),
    .ext_inner_out0  (ext_inner_out[3][0]),
    .ext_inner_out1  (ext_inner_out[3][1]),
    // MB4 has no outer neighbour
    /* verilator lint_off PINCONNECTEMPTY */
    .ext_outer_out0  (),
    .ext_outer_out1  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ext_from_inner0 (ext_outer_out[2][0]),
    .ext_from_inner1 (ext_outer_out[2][1]),
    .ext_from_outer0 ('0),
    .ext_from_outer1 ('0),
    .mat_out0        (mat_out[3][0]),
    .mat_out1        (mat_out[3][1]),
    .mat_out2        (mat_out[3][2]),
    .mat_out3        (mat_out[3][3]),
    .seed_out0       (seed_out[3][0]),
    .seed_out1       (seed_out[3][1]),
    .cfg_req         (cfg_req[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  assign scan_out[9:8] = '0;

  // track building
  match_collect u_match_collect (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .mat_out             (mat_out),
    .seed_out            (seed_out),
    .seed_valid          (seed_valid),
    .seed_sector         (seed_sector),
    .seed_tag            (seed_tag),
    .seed_quality        (seed_quality),
    .seed_angle          (seed_angle),
    .mb2_seed_position   (mb2_seed_position),
    .mb3_seed_estimate   (mb3_seed_estimate),
    .inner_valid         (inner_valid),
    .inner_segment_id     (inner_segment_id),
    .inner_quality       (inner_quality),
    .inner_distance      (inner_distance),
    .outer_valid         (outer_valid),
    .outer_segment_id     (outer_segment_id),
    .outer_quality       (outer_quality),
    .outer_distance      (outer_distance),
    .mb2_record_position (mb2_record_position),
    .mb3_record_estimate (mb3_record_estimate),
    .mb3_record_offset   (mb3_record_offset)
  );

  track_builder u_track_builder (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .mb2_pitch           (mb2_pitch),
    .frame_start         (frame_start),
    .seed_valid          (seed_valid),
    .seed_sector         (seed_sector),
    .seed_tag            (seed_tag),
    .seed_quality        (seed_quality),
    .seed_angle          (seed_angle),
    .mb2_seed_position   (mb2_seed_position),
    .mb3_seed_estimate   (mb3_seed_estimate),
    .inner_valid         (inner_valid),
    .inner_segment_id     (inner_segment_id),
    .inner_quality       (inner_quality),
    .inner_distance      (inner_distance),
    .outer_valid         (outer_valid),
    .outer_segment_id     (outer_segment_id),
    .outer_quality       (outer_quality),
    .outer_distance      (outer_distance),
    .mb2_record_position (mb2_record_position),
    .mb3_record_estimate (mb3_record_estimate),
    .mb3_record_offset   (mb3_record_offset),
    .track_valid         (track_valid),
    .track               (track)
  );

  track_ranker u_track_ranker (
    .track_valid (track_valid),
    .track       (track),
    .best_valid  (best_valid),
    .best_track  (best_track)
  );

  wheel_exchange u_wheel_exchange (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .best_valid        (best_valid),
    .best_track        (best_track),
    .xch_w_in          (xch_w_in),
    .xch_e_in          (xch_e_in),
    .xch_w_out         (xch_w_out),
    .xch_e_out         (xch_e_out),
    .cancel_write      (cancel_write),
    .cancel_write_data (cancel_write_data),
    .cancel_distance   (cancel_distance),
    .kept_valid        (kept_valid),
    .kept_track        (kept_track)
  );

  track_output u_track_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .kept_valid (kept_valid),
    .kept_track (kept_track),
    .trk_valid  (trk_valid),
    .trk_data0  (trk_data0),
    .trk_data1  (trk_data1)
  );

  // configuration
  apb_slave u_apb_slave (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_in_reset  (core_in_reset),
    .op_done        (op_done),
    .core_read_data (core_read_data),
    .op_request     (op_request),
    .op_write       (op_write),
    .op_address     (op_address),
    .op_write_data  (op_write_data)
  );

  cfg_bridge u_cfg_bridge (
    .pclk          (pclk),
    .prst_n        (apb_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .apb_request   (op_request),
    .apb_done      (op_done),
    .core_in_reset (core_in_reset),
    .core_request  (core_request),
    .core_ack      (core_ack),
    .apb_in_reset  (apb_in_reset)
  );

  cfg_sequencer u_cfg_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_request      (core_request),
    .apb_in_reset      (apb_in_reset),
    .core_ack          (core_ack),
    .op_write          (op_write),
    .op_address        (op_address),
    .op_write_data     (op_write_data),
    .core_read_data    (core_read_data),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cancel_write      (cancel_write),
    .cancel_write_data (cancel_write_data),
    .cancel_distance   (cancel_distance),
    .mb2_pitch         (mb2_pitch)
  );

endmodule
