module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_qn;
  logic sync_rst_n;
  logic hold1_n;
  logic hold2_n;

  // stage 1 clears to Q=0 (QN=1), stage 2 presets to Q=1 (QN=0), so QN of
  // stage 2 is the active-low reset without an inverter between the stages
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (stage2_qn)
  );

  assign sync_rst_n = test_mode ? async_rst_n : stage2_qn;

  // two ordinary stages, so that every synchronous reset and clock-gate
  // enable changes only on a clock edge
  always_ff @(posedge clk) begin
    hold1_n <= sync_rst_n;
    hold2_n <= hold1_n;
  end

  assign rst_n = hold2_n;

endmodule
