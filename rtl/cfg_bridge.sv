module cfg_bridge (
  input  logic pclk,
  input  logic prst_n,
  input  logic clk,
  input  logic rst_n,

  input  logic apb_request,
  output logic apb_done,
  output logic core_in_reset,

  output logic core_request,
  input  logic core_ack,
  output logic apb_in_reset
);

  logic request;
  logic ack_synced;

  // pclk side
  bit_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // The core reset state is synchronized active high, so that it reads "not
  // in reset" while the synchronizer itself is reset and a transfer in the
  // first cycle after presetn is not refused.
  bit_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (!rst_n),
    .data_out (core_in_reset)
  );

  // A new request waits until the acknowledge of the previous one has fallen.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request <= 1'b0;
    end else if (core_in_reset) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !ack_synced;
    end else begin
      request <= apb_request && !ack_synced;
    end
  end

  assign apb_done = request && ack_synced;

  // clk side
  bit_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (core_request)
  );

  bit_sync u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (!prst_n),
    .data_out (apb_in_reset)
  );

endmodule
