module candidate_store
  import tse_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          store_write,
  input  logic [SECTOR_W-1:0]           store_sector,
  input  logic [TAG_W-1:0]              store_tag,
  input  logic [1:0]                    segment_valid,
  input  logic [1:0][POS_W-1:0]         segment_position,
  input  logic [1:0][ANG_W-1:0]         segment_angle,
  input  logic [1:0][QUAL_W-1:0]        segment_quality,
  input  logic                          inner_write,
  input  logic [SECTOR_W-1:0]           inner_sector,
  input  logic [1:0][PRED_POS_W-1:0]    inner_prediction,
  output logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0]                  entry_valid,
  output logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][TAG_W-1:0]       entry_tag,
  output logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][POS_W-1:0]       entry_position,
  output logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][ANG_W-1:0]       entry_angle,
  output logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][QUAL_W-1:0]      entry_quality,
  output logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][PRED_POS_W-1:0]  entry_inner
);

  for (genvar sector = 0; sector < SECTORS; sector++) begin : slot

    logic write_enable;
    logic inner_enable;
    logic write_clock;
    logic inner_clock;

    // write groups, open during reset
    assign write_enable = ~reset_n | (store_write & (store_sector == SECTOR_W'(sector)));
    assign inner_enable = ~reset_n | (inner_write & (inner_sector == SECTOR_W'(sector)));

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (write_clock)
    );

    clock_gate u_inner_gate (
      .clk       (clk),
      .enable    (inner_enable),
      .scan_en   (scan_en),
      .gated_clk (inner_clock)
    );

    for (genvar lane = 0; lane < 2; lane++) begin : lane_entry
      for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : depth

        logic                  valid_q;
        logic [TAG_W-1:0]      tag_q;
        logic [POS_W-1:0]      position_q;
        logic [ANG_W-1:0]      angle_q;
        logic [QUAL_W-1:0]     quality_q;
        logic [PRED_POS_W-1:0] inner_q;

        if (entry == 0) begin : newest

          // newest entry, edge 6, and its inner prediction at edge 8
          always_ff @(posedge write_clock) begin
            if (!reset_n) begin
              valid_q <= 1'b0;
              tag_q <= '0;
            end else begin
              valid_q <= segment_valid[lane];
              tag_q <= store_tag;
            end
          end

          always_ff @(posedge write_clock) begin
            position_q <= segment_position[lane];
            angle_q <= segment_angle[lane];
            quality_q <= segment_quality[lane];
          end

          always_ff @(posedge inner_clock) begin
            inner_q <= inner_prediction[lane];
          end

        end else begin : older

          // older entries shift with every write
          always_ff @(posedge write_clock) begin
            if (!reset_n) begin
              valid_q <= 1'b0;
              tag_q <= '0;
            end else begin
              valid_q <= entry_valid[lane][entry-1][sector];
              tag_q <= entry_tag[lane][entry-1][sector];
            end
          end

          always_ff @(posedge write_clock) begin
            position_q <= entry_position[lane][entry-1][sector];
            angle_q <= entry_angle[lane][entry-1][sector];
            quality_q <= entry_quality[lane][entry-1][sector];
            inner_q <= entry_inner[lane][entry-1][sector];
          end

        end

        assign entry_valid[lane][entry][sector] = valid_q;
        assign entry_tag[lane][entry][sector] = tag_q;
        assign entry_position[lane][entry][sector] = position_q;
        assign entry_angle[lane][entry][sector] = angle_q;
        assign entry_quality[lane][entry][sector] = quality_q;
        assign entry_inner[lane][entry][sector] = inner_q;

      end
    end

  end

endmodule
