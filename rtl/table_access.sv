module table_access
  import tse_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_W-1:0]        cfg_addr,
  input  logic [CFG_DATA_W-1:0]        cfg_wdata,
  output logic                         cfg_ack,
  output logic [CFG_DATA_W-1:0]        cfg_rdata,
  input  logic [FRAME_W-1:0]           frame_count,
  output logic                         slot_taken,
  output logic [1:0]                   align_access,
  output logic [1:0]                   extrap_access,
  output logic                         table_write,
  output logic [7:0]                   table_index,
  output logic [CFG_DATA_W-1:0]        table_write_data,
  input  logic [1:0][ALIGN_W-1:0]      align_word,
  input  logic [1:0][EXTRAP_W-1:0]     extrap_word,
  input  logic [15:0]                  segment_errors,
  input  logic [15:0]                  frame_errors,
  output logic                         clear_segment_errors,
  output logic                         clear_frame_errors,
  output logic [PITCH_W-1:0]           sector_pitch,
  output logic [THRESHOLD_W-1:0]       angle_threshold
);

  localparam logic [FRAME_W-1:0] FIRST_FREE_CYCLE = FRAME_W'(SECTORS);
  localparam logic [FRAME_W-1:0] WAIT_LIMIT = FRAME_W'(FRAME_LEN);

  logic                  request;
  logic                  request_write;
  logic [CFG_ADDR_W-1:0] request_address;
  logic [CFG_DATA_W-1:0] request_data;
  logic [1:0]            request_target;
  logic [7:0]            request_index;
  logic                  table_request;
  logic                  register_request;
  logic                  register_write;
  logic [CFG_DATA_W-1:0] register_data;
  logic                  busy;
  logic                  pending;
  logic [FRAME_W-1:0]    wait_count;
  logic                  command_write;
  logic                  command_extrap;
  logic                  command_copy;
  logic [7:0]            command_index;
  logic [CFG_DATA_W-1:0] command_data;
  logic [7:2]            slot_pipe;
  logic [ALIGN_W-1:0]    align_read_data;
  logic                  table_done;
  logic                  pitch_enable;
  logic                  threshold_enable;
  logic                  pitch_clock;
  logic                  threshold_clock;

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // request decode
  assign request_target = request_address[CFG_ADDR_W-1 -: 2];
  assign request_index = request_address[7:0];

  // A request that arrives while a table access is still open is ignored,
  // since only one access is outstanding on the bus at a time.
  assign table_request = request
                       & ~busy
                       & ((request_target == CFG_TARGET_ALIGN) | (request_target == CFG_TARGET_EXTRAP));

  assign register_request = request
                          & ~busy
                          & (request_target != CFG_TARGET_ALIGN)
                          & (request_target != CFG_TARGET_EXTRAP);

  assign register_write = register_request & request_write;

  // table command, held until the acknowledge
  always_ff @(posedge clk) begin
    if (table_request) begin
      command_write <= request_write;
      command_extrap <= request_target == CFG_TARGET_EXTRAP;
      command_copy <= request_address[8];
      command_index <= request_index;
      command_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (table_request) begin
      busy <= 1'b1;
    end else if (table_done) begin
      busy <= 1'b0;
    end
  end

  // slot: a free frame cycle, or any cycle after 28 cycles of waiting
  assign slot_taken = pending & ((frame_count >= FIRST_FREE_CYCLE) | (wait_count == WAIT_LIMIT));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      wait_count <= '0;
    end else if (table_request) begin
      pending <= 1'b1;
      wait_count <= '0;
    end else if (slot_taken) begin
      pending <= 1'b0;
      wait_count <= '0;
    end else if (pending) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // slot pipeline, edges 2 to 7
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_pipe <= '0;
    end else begin
      slot_pipe <= {slot_pipe[6:2], slot_taken};
    end
  end

  // table ports: a write goes to both copies, a read only to the selected one
  assign align_access[0] = slot_taken & ~command_extrap & (command_write | ~command_copy);
  assign align_access[1] = slot_taken & ~command_extrap & (command_write | command_copy);
  assign extrap_access[0] = slot_pipe[5] & command_extrap & (command_write | ~command_copy);
  assign extrap_access[1] = slot_pipe[5] & command_extrap & (command_write | command_copy);

  assign table_write = command_write;
  assign table_index = command_index;
  assign table_write_data = command_data;

  // alignment read data, held from edge 4 to the acknowledge
  always_ff @(posedge clk) begin
    if (slot_pipe[3] && !command_extrap) begin
      align_read_data <= align_word[command_copy];
    end
  end

  assign table_done = slot_pipe[7];

  // registers
  assign pitch_enable = ~reset_n | (register_write & (request_index == REG_SECTOR_PITCH));
  assign threshold_enable = ~reset_n | (register_write & (request_index == REG_ANGLE_THRESHOLD));

  clock_gate u_pitch_gate (
    .clk       (clk),
    .enable    (pitch_enable),
    .scan_en   (scan_en),
    .gated_clk (pitch_clock)
  );

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_enable),
    .scan_en   (scan_en),
    .gated_clk (threshold_clock)
  );

  always_ff @(posedge pitch_clock) begin
    if (!reset_n) begin
      sector_pitch <= PITCH_RESET;
    end else begin
      sector_pitch <= request_data[PITCH_W-1:0];
    end
  end

  always_ff @(posedge threshold_clock) begin
    if (!reset_n) begin
      angle_threshold <= THRESHOLD_RESET;
    end else begin
      angle_threshold <= request_data[THRESHOLD_W-1:0];
    end
  end

  assign clear_segment_errors = register_write & (request_index == REG_SEGMENT_ERRORS);
  assign clear_frame_errors = register_write & (request_index == REG_FRAME_ERRORS);

  always_comb begin
    case (request_index)
      REG_SECTOR_PITCH:    register_data = CFG_DATA_W'(sector_pitch);
      REG_ANGLE_THRESHOLD: register_data = CFG_DATA_W'(angle_threshold);
      REG_SEGMENT_ERRORS:  register_data = CFG_DATA_W'(segment_errors);
      REG_FRAME_ERRORS:    register_data = CFG_DATA_W'(frame_errors);
      default:             register_data = '0;
    endcase
  end

  // acknowledge: registers in the cycle after the request, tables at edge 8
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (table_done) begin
      cfg_ack <= 1'b1;
      if (command_write) begin
        cfg_rdata <= '0;
      end else if (command_extrap) begin
        cfg_rdata <= extrap_word[command_copy];
      end else begin
        cfg_rdata <= CFG_DATA_W'(align_read_data);
      end
    end else if (register_request) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= request_write ? '0 : register_data;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end
  end

endmodule
