module extrap_lookup
  import tse_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                corrected_valid,
  input  logic [POS_W-1:0]    corrected_position,
  input  logic [ANG_W-1:0]    corrected_angle,
  input  logic [QUAL_W-1:0]   corrected_quality,
  input  logic                table_access,
  input  logic                table_write,
  input  logic [7:0]          table_index,
  input  logic [EXTRAP_W-1:0] table_write_data,
  output logic                extrap_valid,
  output logic [POS_W-1:0]    extrap_position,
  output logic [ANG_W-1:0]    extrap_angle,
  output logic [QUAL_W-1:0]   extrap_quality,
  output logic [EXTRAP_W-1:0] extrap_word
);

  logic                memory_enable;
  logic                memory_write;
  logic [7:0]          memory_address;
  logic [EXTRAP_W-1:0] memory_read_data;
  logic                lookup_valid;
  logic                lookup_read;
  logic [POS_W-1:0]    lookup_position;
  logic [ANG_W-1:0]    lookup_angle;
  logic [QUAL_W-1:0]   lookup_quality;

  // table port, edge 6
  assign memory_enable = reset_n & (corrected_valid | table_access);
  assign memory_write = table_access & table_write;
  assign memory_address = table_access ? table_index : corrected_angle[ANG_W-1 -: 8];

  sram_extrap u_table (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (table_write_data),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_read <= 1'b0;
    end else begin
      lookup_valid <= corrected_valid;
      lookup_read <= memory_enable & ~memory_write;
    end
  end

  always_ff @(posedge clk) begin
    lookup_position <= corrected_position;
    lookup_angle <= corrected_angle;
    lookup_quality <= corrected_quality;
  end

  // extrapolation word, edge 7
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extrap_valid <= 1'b0;
    end else begin
      extrap_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    extrap_position <= lookup_position;
    extrap_angle <= lookup_angle;
    extrap_quality <= lookup_quality;
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      extrap_word <= memory_read_data;
    end
  end

endmodule
