module track_output
  import tse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       kept_valid,
  input  logic [TRK_W-1:0] kept_track [2],
  output logic [1:0]       trk_valid,
  output logic [TRK_W-1:0] trk_data0,
  output logic [TRK_W-1:0] trk_data1
);

  // track output register, edge 23
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_valid <= '0;
      trk_data0 <= '0;
      trk_data1 <= '0;
    end else begin
      trk_valid <= kept_valid;
      trk_data0 <= kept_valid[0] ? kept_track[0] : '0;
      trk_data1 <= kept_valid[1] ? kept_track[1] : '0;
    end
  end

endmodule
