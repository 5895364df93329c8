module apb_slave
  import tse_pkg::*;
(
  input  logic                  pclk,
  input  logic                  prst_n,
  input  logic                  scan_en,

  input  logic [15:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  core_in_reset,
  input  logic                  op_done,
  input  logic [31:0]           core_read_data,
  output logic                  op_request,
  output logic                  op_write,
  output logic [15:2]           op_address,
  output logic [CFG_DATA_W-1:0] op_write_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        start;
  logic        staging_clk;
  logic        command_clk;
  logic [31:0] staging;

  logic        aligned;
  logic        is_id;
  logic        is_status;
  logic        is_cancel;
  logic        is_register;
  logic        is_align;
  logic        is_extrap;
  logic        known;
  logic        refused;
  logic        staging_write;
  logic        core_access;

  // A transfer starts on psel alone: after a reset release the master can
  // already be in its access phase.
  assign start = state == IDLE && apb_psel;

  // decode
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign is_id = apb_paddr == 16'h0000;
  assign is_status = apb_paddr == 16'h0004;
  assign is_cancel = apb_paddr == 16'h0010;
  assign is_register = apb_paddr[15:6] == 10'h004 && aligned;
  assign is_align = apb_paddr[15:14] == 2'b00 && (apb_paddr[13:12] == 2'b01 || apb_paddr[13:12] == 2'b10) && aligned;
  assign is_extrap = apb_paddr[15:14] == 2'b01 && aligned;
  assign known = is_id || is_status || is_cancel || is_register || is_align || is_extrap;
  assign refused = !known || (apb_pwrite && apb_pstrb != 4'b1111);
  assign staging_write = is_extrap && !apb_paddr[2] && apb_pwrite;
  assign core_access = known && !is_id && !is_status && !staging_write;

  // transfer state and response registers
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel) begin
            if (!refused && core_access && !core_in_reset) begin
              state <= WAIT;
            end else begin
              state <= RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= refused || core_access;
              if (!refused && !apb_pwrite && is_id) begin
                apb_prdata <= ID_VALUE;
              end else if (!refused && !apb_pwrite && is_status) begin
                apb_prdata <= {31'b0, core_in_reset};
              end
            end
          end
        end
        WAIT: begin
          // a core reset completes a pending access with an error
          if (core_in_reset) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (op_done) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            if (!op_write) begin
              apb_prdata <= core_read_data;
            end
          end
        end
        default: begin
          if (!apb_psel || apb_penable) begin
            state <= IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
          end
        end
      endcase
    end
  end

  assign op_request = state == WAIT;

  // extrapolation low-half staging register
  clock_gate u_staging_gate (
    .clk       (pclk),
    .enable    ((start && !refused && staging_write) || !prst_n),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!prst_n) begin
      staging <= '0;
    end else begin
      staging <= apb_pwdata;
    end
  end

  // command held for the core side while the request is up
  clock_gate u_command_gate (
    .clk       (pclk),
    .enable    ((start && !refused && core_access) || !prst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!prst_n) begin
      op_write <= 1'b0;
      op_address <= '0;
      op_write_data <= '0;
    end else begin
      op_write <= apb_pwrite;
      op_address <= apb_paddr[15:2];
      if (is_extrap) begin
        op_write_data <= {apb_pwdata, staging};
      end else begin
        op_write_data <= {32'b0, apb_pwdata};
      end
    end
  end

endmodule
