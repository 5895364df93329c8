module matcher
  import tse_pkg::*;
#(
  parameter int WINDOW_DEPTH = 2,
  localparam int CANDIDATES = 6 * WINDOW_DEPTH
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [EXT_W-1:0]              extrapolation,
  input  logic [PITCH_W-1:0]            sector_pitch,
  input  logic [THRESHOLD_W-1:0]        angle_threshold,
  input  logic                          select_live,
  input  logic [SECTOR_W-1:0]           select_sector,
  input  logic [CANDIDATES-1:0]                     selected_valid,
  input  logic [CANDIDATES-1:0][TAG_W-1:0]          selected_tag,
  input  logic [CANDIDATES-1:0][POS_W-1:0]          candidate_position,
  input  logic [CANDIDATES-1:0][ANG_W-1:0]          candidate_angle,
  input  logic [CANDIDATES-1:0][TAG_W-1:0]          candidate_tag,
  input  logic [CANDIDATES-1:0][QUAL_W-1:0]         candidate_quality,
  input  logic [CANDIDATES-1:0][PRED_POS_W-1:0]     candidate_inner,
  output logic [MAT_W-1:0]              match
);

  localparam int GROUP = 2 * WINDOW_DEPTH;
  localparam int INDEX_W = $clog2(GROUP);
  localparam int DISTANCE_W = WINDOW_W;
  localparam int BOUND_W = PRED_POS_W + 1;
  localparam int ANGLE_BOUND_W = PRED_ANG_W + 1;
  localparam logic [SECTOR_W-1:0] LAST_SECTOR = SECTOR_W'(SECTORS - 1);

  typedef struct packed {
    logic [DISTANCE_W-1:0] distance;
    logic                  below;
    logic [TAG_W-1:0]      tag;
    logic [QUAL_W-1:0]     quality;
    logic [PRED_POS_W-1:0] inner;
  } compared_t;

  typedef struct packed {
    logic                  qualify;
    logic [INDEX_W-1:0]    index;
    compared_t             result;
  } nearest_t;

  function automatic logic prefer_second(
    input logic                  first_qualify,
    input logic [DISTANCE_W-1:0] first_distance,
    input logic                  second_qualify,
    input logic [DISTANCE_W-1:0] second_distance
  );
    prefer_second = second_qualify & (~first_qualify | (second_distance < first_distance));
  endfunction

  function automatic logic [SECTOR_W-1:0] previous_sector(input logic [SECTOR_W-1:0] sector);
    previous_sector = (sector == '0) ? LAST_SECTOR : sector - 1'b1;
  endfunction

  function automatic logic [SECTOR_W-1:0] next_sector(input logic [SECTOR_W-1:0] sector);
    next_sector = (sector == LAST_SECTOR) ? '0 : sector + 1'b1;
  endfunction

  logic                         ext_valid;
  logic [TAG_W-1:0]             ext_tag;
  logic [SECTOR_W-1:0]          ext_sector;
  logic [PRED_POS_W-1:0]        ext_position;
  logic [WINDOW_W-1:0]          ext_window;
  logic [PRED_ANG_W-1:0]        ext_angle;
  logic [CANDIDATES-1:0]        take_part;
  logic [BOUND_W-1:0]           prediction;
  logic [BOUND_W-1:0]           pitch;
  logic [BOUND_W-1:0]           width;
  logic [2:0][BOUND_W-1:0]      order_low;
  logic [2:0][BOUND_W-1:0]      order_high;
  logic [2:0][DISTANCE_W:0]     order_prediction_low;
  logic [CANDIDATES-1:0]        window_take_part;
  logic [2:0][BOUND_W-1:0]      window_low;
  logic [2:0][BOUND_W-1:0]      window_high;
  logic [2:0][DISTANCE_W:0]     window_prediction_low;
  logic [ANGLE_BOUND_W-1:0]     window_angle_low;
  logic [ANGLE_BOUND_W-1:0]     window_angle_high;
  logic [PRED_POS_W-1:0]        window_position;
  logic [SECTOR_W-1:0]          window_sector;
  logic [CANDIDATES-1:0]        qualify;
  compared_t [CANDIDATES-1:0]   compared;
  logic [CANDIDATES-1:0]        compared_qualify;
  compared_t [CANDIDATES-1:0]   compared_result;
  logic [SECTOR_W-1:0]          compared_sector;
  logic [PRED_POS_W-1:0]        compared_position;
  nearest_t [2:0]               group_best;
  logic [2:0]                   group_qualify;
  logic [2:0][INDEX_W-1:0]      group_index;
  compared_t [2:0]              group_result;
  logic [SECTOR_W-1:0]          group_sector;
  logic [PRED_POS_W-1:0]        group_position;
  logic                         second_over_first;
  logic                         third_over_first;
  logic                         third_over_second;
  logic [2:0]                   pick;
  logic [2:0][PRED_POS_W-1:0]   group_moved;
  logic [INDEX_W-1:0]           best_index;
  compared_t                    best;
  logic [PRED_POS_W-1:0]        best_position;
  logic [SECTOR_W-1:0]          best_sector;
  logic                         best_valid;
  logic [MAT_W-1:0]             record;

  // port register, edge 9
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ext_valid <= 1'b0;
    end else begin
      ext_valid <= extrapolation[EXT_VALID];
    end
  end

  always_ff @(posedge clk) begin
    ext_tag <= extrapolation[EXT_TAG_LSB +: TAG_W];
    ext_sector <= extrapolation[EXT_SECTOR_LSB +: SECTOR_W];
    ext_position <= extrapolation[EXT_POS_LSB +: PRED_POS_W];
    ext_window <= extrapolation[EXT_WINDOW_LSB +: WINDOW_W];
    ext_angle <= extrapolation[EXT_ANG_LSB +: PRED_ANG_W];
  end

  // Every register is unknown until the first reset, so the check below
  // starts there. The flag starts at zero for that reason alone, and
  // synthesis removes it with the check.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // valid extrapolations carry the window key
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && ext_valid) begin
      assert (select_live && (ext_sector == select_sector));
    end
  end

  // an entry takes part when its crossing is one of the last D
  for (genvar index = 0; index < CANDIDATES; index++) begin : take_check

    logic [TAG_W-1:0] age;

    assign age = ext_tag - selected_tag[index];
    assign take_part[index] = ext_valid & selected_valid[index] & (age < TAG_W'(WINDOW_DEPTH));

  end

  // Each extrapolation's bounds are computed once, so that a candidate is
  // only compared with them: |pred - (position - pitch)| <= window holds when
  // pred + pitch - window <= position <= pred + pitch + window, and the same
  // with no pitch for sector k and with -pitch for sector k+1.
  assign prediction = BOUND_W'($signed(ext_position));
  assign pitch = BOUND_W'(sector_pitch);
  assign width = BOUND_W'(ext_window);

  assign order_low[0] = prediction - width;
  assign order_low[1] = prediction + pitch - width;
  assign order_low[2] = prediction - pitch - width;
  assign order_high[0] = prediction + width;
  assign order_high[1] = prediction + pitch + width;
  assign order_high[2] = prediction - pitch + width;
  assign order_prediction_low[0] = prediction[DISTANCE_W:0];
  assign order_prediction_low[1] = prediction[DISTANCE_W:0] + pitch[DISTANCE_W:0];
  assign order_prediction_low[2] = prediction[DISTANCE_W:0] - pitch[DISTANCE_W:0];

  // window bounds, edge 10
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_take_part <= '0;
    end else begin
      window_take_part <= take_part;
    end
  end

  always_ff @(posedge clk) begin
    window_low <= order_low;
    window_high <= order_high;
    window_prediction_low <= order_prediction_low;
    window_angle_low <= ANGLE_BOUND_W'($signed(ext_angle)) - ANGLE_BOUND_W'(angle_threshold);
    window_angle_high <= ANGLE_BOUND_W'($signed(ext_angle)) + ANGLE_BOUND_W'(angle_threshold);
    window_position <= ext_position;
    window_sector <= ext_sector;
  end

  // comparators
  for (genvar index = 0; index < CANDIDATES; index++) begin : compare

    localparam int ORDER = index / GROUP;

    logic signed [BOUND_W-1:0]       position;
    logic signed [ANGLE_BOUND_W-1:0] angle;
    logic [DISTANCE_W:0]             difference;
    logic [DISTANCE_W-1:0]           reverse;
    logic                            below;

    assign position = BOUND_W'($signed(candidate_position[index]));
    assign angle = ANGLE_BOUND_W'($signed(candidate_angle[index]));

    assign qualify[index] = window_take_part[index]
                          & (position >= $signed(window_low[ORDER]))
                          & (position <= $signed(window_high[ORDER]))
                          & (angle >= $signed(window_angle_low))
                          & (angle <= $signed(window_angle_high));

    // A qualified difference lies within 255, so its low nine bits hold it.
    // Both signs are formed at once, so the sign only selects.
    assign difference = window_prediction_low[ORDER] - position[DISTANCE_W:0];
    assign reverse = position[DISTANCE_W-1:0] - window_prediction_low[ORDER][DISTANCE_W-1:0];
    assign below = difference[DISTANCE_W];

    assign compared[index].distance = below ? reverse : difference[DISTANCE_W-1:0];
    assign compared[index].below = below;
    assign compared[index].tag = candidate_tag[index];
    assign compared[index].quality = candidate_quality[index];
    assign compared[index].inner = candidate_inner[index];

  end

  // comparator results, edge 11
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compared_qualify <= '0;
    end else begin
      compared_qualify <= qualify;
    end
  end

  always_ff @(posedge clk) begin
    compared_result <= compared;
    compared_sector <= window_sector;
    compared_position <= window_position;
  end

  // Nearest of each sector offset. Every pair is compared at once, so only
  // one comparator and one select lie between the registers: a candidate
  // wins when it beats every other one, and ties go to the lower index.
  for (genvar order = 0; order < 3; order++) begin : group_select

    logic [GROUP-1:0]                 group_qualify_in;
    logic [GROUP-1:0][DISTANCE_W-1:0] group_distance;
    logic [GROUP-1:0]                 win;

    assign group_qualify_in = compared_qualify[order * GROUP +: GROUP];

    for (genvar leaf = 0; leaf < GROUP; leaf++) begin : distance
      assign group_distance[leaf] = compared_result[order * GROUP + leaf].distance;
    end

    always_comb begin
      for (int first = 0; first < GROUP; first++) begin
        win[first] = 1'b1;
        for (int second = 0; second < GROUP; second++) begin
          if (second < first) begin
            win[first] &= prefer_second(group_qualify_in[second], group_distance[second],
                                        group_qualify_in[first], group_distance[first]);
          end else if (second > first) begin
            win[first] &= ~prefer_second(group_qualify_in[first], group_distance[first],
                                         group_qualify_in[second], group_distance[second]);
          end
        end
      end
    end

    always_comb begin
      group_best[order] = '0;
      group_best[order].qualify = |group_qualify_in;
      for (int leaf = 0; leaf < GROUP; leaf++) begin
        group_best[order].index |= {INDEX_W{win[leaf]}} & INDEX_W'(leaf);
        group_best[order].result |= {$bits(compared_t){win[leaf]}} & compared_result[order * GROUP + leaf];
      end
    end

  end

  // nearest-match tree, first half, edge 12
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_qualify <= '0;
    end else begin
      for (int order = 0; order < 3; order++) begin
        group_qualify[order] <= group_best[order].qualify;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int order = 0; order < 3; order++) begin
      group_index[order] <= group_best[order].index;
      group_result[order] <= group_best[order].result;
    end
    group_sector <= compared_sector;
    group_position <= compared_position;
  end

  // nearest-match tree, second half, again with every pair compared at once
  assign second_over_first = prefer_second(group_qualify[0], group_result[0].distance,
                                           group_qualify[1], group_result[1].distance);
  assign third_over_first = prefer_second(group_qualify[0], group_result[0].distance,
                                          group_qualify[2], group_result[2].distance);
  assign third_over_second = prefer_second(group_qualify[1], group_result[1].distance,
                                           group_qualify[2], group_result[2].distance);

  assign pick[0] = ~second_over_first & ~third_over_first;
  assign pick[1] = second_over_first & ~third_over_second;
  assign pick[2] = ~pick[0] & ~pick[1];

  // The moved candidate position is not carried down the pipeline: it is the
  // prediction less the signed difference, rebuilt for each group's nearest.
  for (genvar order = 0; order < 3; order++) begin : rebuild
    assign group_moved[order] = group_result[order].below
                              ? group_position + PRED_POS_W'(group_result[order].distance)
                              : group_position - PRED_POS_W'(group_result[order].distance);
  end

  always_comb begin
    best_index = '0;
    best = '0;
    best_position = '0;
    for (int order = 0; order < 3; order++) begin
      best_index |= {INDEX_W{pick[order]}} & group_index[order];
      best |= {$bits(compared_t){pick[order]}} & group_result[order];
      best_position |= {PRED_POS_W{pick[order]}} & group_moved[order];
    end
  end

  assign best_sector = ({SECTOR_W{pick[0]}} & group_sector)
                     | ({SECTOR_W{pick[1]}} & previous_sector(group_sector))
                     | ({SECTOR_W{pick[2]}} & next_sector(group_sector));

  assign best_valid = |group_qualify;

  assign record[MAT_VALID] = 1'b1;
  assign record[MAT_SECTOR_LSB +: SECTOR_W] = best_sector;
  assign record[MAT_TAG_LSB +: TAG_W] = best.tag;
  assign record[MAT_LANE] = best_index[0];
  assign record[MAT_OFFSET_LSB +: 2] = {pick[2], pick[1]};
  assign record[MAT_POS_LSB +: PRED_POS_W] = best_position;
  assign record[MAT_QUAL_LSB +: QUAL_W] = best.quality;
  assign record[MAT_DIST_LSB +: DISTANCE_W] = best.distance;
  assign record[MAT_INNER_LSB +: PRED_POS_W] = best.inner;

  // match record, edge 13
  always_ff @(posedge clk) begin
    if (!reset_n || !best_valid) begin
      match <= '0;
    end else begin
      match <= record;
    end
  end

endmodule
