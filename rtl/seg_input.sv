module seg_input
  import tse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             seg_frame,
  input  logic [SEG_W-1:0] segment_in [8],
  output logic [SEG_W-1:0] segment_out [8],
  output logic             frame_out,
  output logic             frame_start
);

  logic [FRAME_W-1:0] frame_count;
  logic [FRAME_W-1:0] frame_count_next;
  logic               frame_previous;
  logic               frame_rise;

  // port registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      segment_out[i] <= rst_n ? segment_in[i] : '0;
    end
    frame_out <= rst_n && seg_frame;
  end

  // frame count, same rules and edge as in the partitions
  assign frame_rise = frame_out && !frame_previous;

  always_comb begin
    if (frame_rise || frame_count == FRAME_W'(FRAME_LEN - 1)) begin
      frame_count_next = '0;
    end else begin
      frame_count_next = frame_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_previous <= 1'b0;
      frame_count <= FRAME_W'(FRAME_LEN - 1);
      frame_start <= 1'b0;
    end else begin
      frame_previous <= frame_out;
      frame_count <= frame_count_next;
      frame_start <= frame_count_next == '0;
    end
  end

endmodule
