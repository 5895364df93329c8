module align_lookup
  import tse_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                accepted,
  input  logic [SECTOR_W-1:0] sector,
  input  logic [POS_W-1:0]    position,
  input  logic [ANG_W-1:0]    angle,
  input  logic [QUAL_W-1:0]   quality,
  input  logic                table_access,
  input  logic                table_write,
  input  logic [7:0]          table_index,
  input  logic [ALIGN_W-1:0]  table_write_data,
  output logic                lookup_read,
  output logic [ANG_W-1:0]    lookup_angle,
  output logic [ALIGN_W-1:0]  read_data,
  output logic                aligned_valid,
  output logic [POS_W-1:0]    aligned_position,
  output logic [ANG_W-1:0]    aligned_angle,
  output logic [QUAL_W-1:0]   aligned_quality,
  output logic [ALIGN_W-1:0]  align_word
);

  logic               memory_enable;
  logic               memory_write;
  logic [7:0]         memory_address;
  logic               lookup_valid;
  logic [POS_W-1:0]   lookup_position;
  logic [QUAL_W-1:0]  lookup_quality;

  // table port, edge 2
  assign memory_enable = reset_n & (accepted | table_access);
  assign memory_write = table_access & table_write;
  assign memory_address = table_access ? table_index : {sector, position[POS_W-1 -: 4]};

  sram_align u_table (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (table_write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_read <= 1'b0;
    end else begin
      lookup_valid <= accepted;
      lookup_read <= memory_enable & ~memory_write;
    end
  end

  always_ff @(posedge clk) begin
    lookup_position <= position;
    lookup_angle <= angle;
    lookup_quality <= quality;
  end

  // alignment word, edge 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_position <= lookup_position;
    aligned_angle <= lookup_angle;
    aligned_quality <= lookup_quality;
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      align_word <= read_data;
    end
  end

endmodule
