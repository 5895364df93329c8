module track_ranker
  import tse_pkg::*;
(
  input  logic             track_valid [8],
  input  logic [TRK_W-1:0] track [8],
  output logic [1:0]       best_valid,
  output logic [TRK_W-1:0] best_track [2]
);

  logic [7:0] beaten [8];
  logic [7:0] first;
  logic [7:0] second;

  // beaten[i][j]: track j ranks above track i, by quality code with ties to
  // the lower leader index
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          beaten[i][j] = track_valid[j] && track[j][TRK_QCODE_LSB +: QCODE_W] >= track[i][TRK_QCODE_LSB +: QCODE_W];
        end else if (j > i) begin
          beaten[i][j] = track_valid[j] && track[j][TRK_QCODE_LSB +: QCODE_W] > track[i][TRK_QCODE_LSB +: QCODE_W];
        end else begin
          beaten[i][j] = 1'b0;
        end
      end
    end
  end

  // The order is total, so the second is the track with exactly one above it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic several;
      several = 1'b0;
      for (int j = 0; j < 8; j++) begin
        for (int k = 0; k < 8; k++) begin
          several = several || (k > j && beaten[i][j] && beaten[i][k]);
        end
      end
      first[i] = track_valid[i] && !(|beaten[i]);
      second[i] = track_valid[i] && |beaten[i] && !several;
    end
  end

  // first and second are one-hot, so the selects can be ORed
  always_comb begin
    best_track[0] = '0;
    best_track[1] = '0;
    for (int i = 0; i < 8; i++) begin
      if (first[i]) begin
        best_track[0] = best_track[0] | track[i];
      end
      if (second[i]) begin
        best_track[1] = best_track[1] | track[i];
      end
    end
    best_valid = {|second, |first};
  end

endmodule
