module station_input
  import tse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SEG_W-1:0]             seg_in0,
  input  logic [SEG_W-1:0]             seg_in1,
  input  logic                         seg_frame,
  input  logic                         slot_taken,
  input  logic                         clear_segment_errors,
  input  logic                         clear_frame_errors,
  output logic                         reset_n,
  output logic [FRAME_W-1:0]           frame_count,
  output logic [1:0]                   accepted,
  output logic [1:0][SECTOR_W-1:0]     sector,
  output logic [1:0][POS_W-1:0]        position,
  output logic [1:0][ANG_W-1:0]        angle,
  output logic [1:0][QUAL_W-1:0]       quality,
  output logic                         store_write,
  output logic [SECTOR_W-1:0]          store_sector,
  output logic [TAG_W-1:0]             store_tag,
  output logic                         predict_write,
  output logic [SECTOR_W-1:0]          predict_sector,
  output logic [TAG_W-1:0]             predict_tag,
  output logic [15:0]                  segment_errors,
  output logic [15:0]                  frame_errors
);

  localparam logic [FRAME_W-1:0] LAST_CYCLE = FRAME_W'(FRAME_LEN - 1);
  localparam logic [FRAME_W-1:0] SEGMENT_CYCLES = FRAME_W'(SECTORS);

  logic                            sample_live;
  logic [1:0]                      segment_valid;
  logic [1:0][SEG_W-2:0]           segment_data;
  logic                            frame_strobe;
  logic                            previous_strobe;
  logic [FRAME_W-1:0]              count_ahead;
  logic [TAG_W-1:0]                previous_tag;
  logic                            rising;
  logic [TAG_W-1:0]                crossing_tag;
  logic                            segment_cycle;
  logic                            frame_error;
  logic [1:0]                      dropped;
  logic [1:0]                      dropped_count;
  logic [16:0]                     segment_sum;
  logic [16:0]                     frame_sum;
  logic [7:2]                      write_pipe;
  logic [7:2][SECTOR_W-1:0]        sector_pipe;
  logic [7:2][TAG_W-1:0]           tag_pipe;

  // registered reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_valid <= 2'b00;
      frame_strobe <= 1'b0;
    end else begin
      segment_valid <= {seg_in1[SEG_VALID], seg_in0[SEG_VALID]};
      frame_strobe <= seg_frame;
    end
  end

  always_ff @(posedge clk) begin
    segment_data[0] <= seg_in0[SEG_W-2:0];
    segment_data[1] <= seg_in1[SEG_W-2:0];
  end

  // The first edge out of reset loads the port registers with the first
  // sample, so the frame state must not advance on that edge: it advances
  // only once the port registers hold a sample.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_live <= 1'b0;
    end else begin
      sample_live <= 1'b1;
    end
  end

  // frame count and crossing tag, with the count that follows when no
  // rising edge comes held ready in a register
  assign rising = frame_strobe & ~previous_strobe;
  assign frame_count = rising ? '0 : count_ahead;
  assign crossing_tag = (frame_count == '0) ? previous_tag + 1'b1 : previous_tag;
  assign frame_error = rising & (count_ahead != '0);
  assign segment_cycle = sample_live & (frame_count < SEGMENT_CYCLES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_strobe <= 1'b0;
      count_ahead <= '0;
      previous_tag <= '1;
    end else if (sample_live) begin
      previous_strobe <= frame_strobe;
      count_ahead <= (frame_count == LAST_CYCLE) ? '0 : frame_count + 1'b1;
      previous_tag <= crossing_tag;
    end
  end

  // acceptance checks
  for (genvar lane = 0; lane < 2; lane++) begin : lane_check
    assign sector[lane] = segment_data[lane][SEG_SECTOR_LSB +: SECTOR_W];
    assign position[lane] = segment_data[lane][SEG_POS_LSB +: POS_W];
    assign angle[lane] = segment_data[lane][SEG_ANG_LSB +: ANG_W];
    assign quality[lane] = segment_data[lane][SEG_QUAL_LSB +: QUAL_W];

    assign accepted[lane] = segment_valid[lane]
                          & segment_cycle
                          & (FRAME_W'(sector[lane]) == frame_count)
                          & ~slot_taken;

    assign dropped[lane] = segment_valid[lane] & ~accepted[lane];
  end

  // error counters
  // The drops are registered before the counter adds them, so that the
  // acceptance checks and the counter carry do not share a cycle. A drop
  // is therefore counted one cycle after its sample.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= {dropped[0] & dropped[1], dropped[0] ^ dropped[1]};
    end
  end

  assign segment_sum = {1'b0, segment_errors} + 17'(dropped_count);
  assign frame_sum = {1'b0, frame_errors} + 17'(frame_error);

  always_ff @(posedge clk) begin
    if (!reset_n || clear_segment_errors) begin
      segment_errors <= '0;
    end else if (segment_sum[16]) begin
      segment_errors <= '1;
    end else begin
      segment_errors <= segment_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_frame_errors) begin
      frame_errors <= '0;
    end else if (frame_sum[16]) begin
      frame_errors <= '1;
    end else begin
      frame_errors <= frame_sum[15:0];
    end
  end

  // cycle pipeline, edges 2 to 7
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pipe <= '0;
    end else begin
      write_pipe <= {write_pipe[6:2], segment_cycle};
    end
  end

  always_ff @(posedge clk) begin
    sector_pipe <= {sector_pipe[6:2], frame_count[SECTOR_W-1:0]};
    tag_pipe <= {tag_pipe[6:2], crossing_tag};
  end

  assign store_write = write_pipe[5];
  assign store_sector = sector_pipe[5];
  assign store_tag = tag_pipe[5];
  assign predict_write = write_pipe[7];
  assign predict_sector = sector_pipe[7];
  assign predict_tag = tag_pipe[7];

endmodule
