module cfg_sequencer
  import tse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  core_request,
  input  logic                  apb_in_reset,
  output logic                  core_ack,
  input  logic                  op_write,
  input  logic [15:2]           op_address,
  input  logic [CFG_DATA_W-1:0] op_write_data,
  output logic [31:0]           core_read_data,

  output logic [3:0]            cfg_req,
  output logic                  cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_wdata,
  input  logic [3:0]            cfg_ack,
  input  logic [CFG_DATA_W-1:0] cfg_rdata [4],

  output logic                  cancel_write,
  output logic [CANCEL_W-1:0]   cancel_write_data,
  input  logic [CANCEL_W-1:0]   cancel_distance,
  output logic [PITCH_W-1:0]    mb2_pitch
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    RELEASE
  } state_t;

  state_t                state;
  logic                  aborted;
  logic                  start;
  logic                  finish;
  logic                  copy_clk;
  logic                  pitch_clk;
  logic                  read_clk;

  logic                  decode_spine;
  logic                  decode_pitch;
  logic [1:0]            decode_station;
  logic [CFG_ADDR_W-1:0] decode_addr;
  logic                  decode_half;

  logic                  copy_spine;
  logic                  copy_pitch;
  logic [1:0]            copy_station;
  logic                  copy_half;
  logic [31:0]           read_value;

  assign start = state == IDLE && core_request && !apb_in_reset;
  assign finish = (state == SEND && copy_spine) || (state == WAIT && cfg_ack[copy_station]);

  // address decode; the APB side has already refused unknown addresses
  always_comb begin
    decode_spine = 1'b0;
    decode_pitch = 1'b0;
    decode_station = '0;
    decode_addr = '0;
    decode_half = 1'b0;
    if (op_address == 14'h0004) begin
      decode_spine = 1'b1;
    end else if (op_address[15:6] == 10'h004) begin
      decode_station = op_address[5:4];
      decode_addr = {CFG_TARGET_REG, 1'b0, 6'b0, op_address[3:2]};
      decode_pitch = op_write && op_address[5:2] == {2'd1, REG_SECTOR_PITCH[1:0]};
    end else if (op_address[15:14] == 2'b01) begin
      decode_station = op_address[13:12];
      decode_addr = {CFG_TARGET_EXTRAP, op_address[11], op_address[10:3]};
      decode_half = op_address[2];
    end else begin
      decode_station = {op_address[13], op_address[11]};
      decode_addr = {CFG_TARGET_ALIGN, op_address[10], op_address[9:2]};
    end
  end

  // copies of the held APB command, taken once the synchronized request is seen
  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy_spine <= 1'b0;
      copy_pitch <= 1'b0;
      copy_station <= '0;
      copy_half <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      copy_spine <= decode_spine;
      copy_pitch <= decode_pitch;
      copy_station <= decode_station;
      copy_half <= decode_half;
      cfg_write <= op_write;
      cfg_addr <= decode_addr;
      cfg_wdata <= op_write_data;
    end
  end

  assign cancel_write = state == SEND && copy_spine && cfg_write;
  assign cancel_write_data = cfg_wdata[CANCEL_W-1:0];

  // sequence and handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      core_ack <= 1'b0;
      cfg_req <= '0;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (start) begin
            state <= SEND;
          end
        end
        SEND: begin
          aborted <= aborted || apb_in_reset;
          if (copy_spine) begin
            core_ack <= !aborted && !apb_in_reset;
            state <= RELEASE;
          end else begin
            cfg_req[copy_station] <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          aborted <= aborted || apb_in_reset;
          if (cfg_ack[copy_station]) begin
            core_ack <= !aborted && !apb_in_reset;
            state <= RELEASE;
          end
        end
        default: begin
          // An APB reset drops the acknowledge, and the request falls with it.
          // An aborted access does not wait for that fall: the APB reset has
          // already withdrawn its request, and a new one may be up by now.
          if (!core_request || aborted) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end else if (apb_in_reset) begin
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // spine copy of MB2's sector pitch
  clock_gate u_pitch_gate (
    .clk       (clk),
    .enable    ((state == SEND && copy_pitch) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pitch_clk)
  );

  always_ff @(posedge pitch_clk) begin
    if (!rst_n) begin
      mb2_pitch <= PITCH_RESET;
    end else begin
      mb2_pitch <= cfg_wdata[PITCH_W-1:0];
    end
  end

  // read data, held for the APB side while the acknowledge is high
  always_comb begin
    if (copy_spine) begin
      read_value = 32'(cancel_distance);
    end else if (copy_half) begin
      read_value = cfg_rdata[copy_station][63:32];
    end else begin
      read_value = cfg_rdata[copy_station][31:0];
    end
  end

  // No reset here: a core reset may fall after the acknowledge has reached
  // pclk, and the APB side then still takes this word as the read data.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
  end

endmodule
