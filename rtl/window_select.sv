module window_select
  import tse_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2,
  parameter int COPIES = 4,
  localparam int CANDIDATES = 6 * WINDOW_DEPTH
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          frame_live,
  input  logic [SECTOR_W-1:0]           frame_sector,
  input  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0]                  entry_valid,
  input  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][TAG_W-1:0]       entry_tag,
  input  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][POS_W-1:0]       entry_position,
  input  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][ANG_W-1:0]       entry_angle,
  input  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][QUAL_W-1:0]      entry_quality,
  input  logic [1:0][WINDOW_DEPTH-1:0][SECTORS-1:0][PRED_POS_W-1:0]  entry_inner,
  output logic                          select_live,
  output logic [SECTOR_W-1:0]           select_sector,
  output logic [CANDIDATES-1:0]                                 selected_valid,
  output logic [CANDIDATES-1:0][TAG_W-1:0]                      selected_tag,
  output logic [COPIES-1:0][CANDIDATES-1:0][POS_W-1:0]          candidate_position,
  output logic [COPIES-1:0][CANDIDATES-1:0][ANG_W-1:0]          candidate_angle,
  output logic [COPIES-1:0][CANDIDATES-1:0][TAG_W-1:0]          candidate_tag,
  output logic [COPIES-1:0][CANDIDATES-1:0][QUAL_W-1:0]         candidate_quality,
  output logic [COPIES-1:0][CANDIDATES-1:0][PRED_POS_W-1:0]     candidate_inner
);

  localparam int GROUP = 2 * WINDOW_DEPTH;
  localparam logic [SECTOR_W-1:0] LAST_SECTOR = SECTOR_W'(SECTORS - 1);

  function automatic logic [SECTOR_W-1:0] previous_sector(input logic [SECTOR_W-1:0] sector);
    previous_sector = (sector == '0) ? LAST_SECTOR : sector - 1'b1;
  endfunction

  function automatic logic [SECTOR_W-1:0] next_sector(input logic [SECTOR_W-1:0] sector);
    next_sector = (sector == LAST_SECTOR) ? '0 : sector + 1'b1;
  endfunction

  logic                                  key_live;
  logic [SECTOR_W-1:0]                   key_sector;
  logic [2:0][SECTORS-1:0]               order_select;
  logic [CANDIDATES-1:0][POS_W-1:0]      selected_position;
  logic [CANDIDATES-1:0][ANG_W-1:0]      selected_angle;
  logic [CANDIDATES-1:0][QUAL_W-1:0]     selected_quality;
  logic [CANDIDATES-1:0][PRED_POS_W-1:0] selected_inner;

  // The key is the frame count of the input sample, carried with the seed
  // from edge 7 to edge 9, so that it arrives with the extrapolations in the
  // matchers' port registers. A count taken again from the frame counter
  // would part from them after a frame error.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_live <= 1'b0;
      select_live <= 1'b0;
    end else begin
      key_live <= frame_live;
      select_live <= key_live;
    end
  end

  always_ff @(posedge clk) begin
    key_sector <= frame_sector;
    select_sector <= key_sector;
  end

  // decode: order 0 is sector k, 1 is k-1, 2 is k+1
  // Frame cycles without segments select nothing, so that the window
  // registers hold still while no extrapolation can be valid.
  for (genvar sector = 0; sector < SECTORS; sector++) begin : decode
    assign order_select[0][sector] = select_live & (select_sector == SECTOR_W'(sector));
    assign order_select[1][sector] = select_live & (previous_sector(select_sector) == SECTOR_W'(sector));
    assign order_select[2][sector] = select_live & (next_sector(select_sector) == SECTOR_W'(sector));
  end

  for (genvar order = 0; order < 3; order++) begin : select_order
    for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : select_entry
      for (genvar lane = 0; lane < 2; lane++) begin : select_lane

        localparam int INDEX = order * GROUP + entry * 2 + lane;

        always_comb begin
          selected_valid[INDEX] = 1'b0;
          selected_tag[INDEX] = '0;
          selected_position[INDEX] = '0;
          selected_angle[INDEX] = '0;
          selected_quality[INDEX] = '0;
          selected_inner[INDEX] = '0;
          for (int sector = 0; sector < SECTORS; sector++) begin
            selected_valid[INDEX] |= order_select[order][sector] & entry_valid[lane][entry][sector];
            selected_tag[INDEX] |= {TAG_W{order_select[order][sector]}} & entry_tag[lane][entry][sector];
            selected_position[INDEX] |= {POS_W{order_select[order][sector]}} & entry_position[lane][entry][sector];
            selected_angle[INDEX] |= {ANG_W{order_select[order][sector]}} & entry_angle[lane][entry][sector];
            selected_quality[INDEX] |= {QUAL_W{order_select[order][sector]}} & entry_quality[lane][entry][sector];
            selected_inner[INDEX] |= {PRED_POS_W{order_select[order][sector]}} & entry_inner[lane][entry][sector];
          end
        end

      end
    end
  end

  // selected candidates, edge 10
  // Each copy drives its own matchers. The copies are marked to be kept,
  // because synthesis would otherwise merge registers that share an input.
  for (genvar copy = 0; copy < COPIES; copy++) begin : window_copy

    (* keep *)
    always_ff @(posedge clk) begin
      candidate_position[copy] <= selected_position;
      candidate_angle[copy] <= selected_angle;
      candidate_tag[copy] <= selected_tag;
      candidate_quality[copy] <= selected_quality;
      candidate_inner[copy] <= selected_inner;
    end

  end

endmodule
