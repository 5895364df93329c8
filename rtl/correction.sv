module correction
  import tse_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                lookup_read,
  input  logic [ANG_W-1:0]    lookup_angle,
  input  logic [TILT_W-1:0]   read_tilt,
  input  logic                aligned_valid,
  input  logic [POS_W-1:0]    aligned_position,
  input  logic [ANG_W-1:0]    aligned_angle,
  input  logic [QUAL_W-1:0]   aligned_quality,
  input  logic [POS_W-1:0]    position_offset,
  input  logic [ANG_OFF_W-1:0] angle_offset,
  output logic                corrected_valid,
  output logic [POS_W-1:0]    corrected_position,
  output logic [ANG_W-1:0]    corrected_angle,
  output logic [QUAL_W-1:0]   corrected_quality
);

  localparam int PRODUCT_W = ANG_W + TILT_W;
  localparam int DIGITS = TILT_W / 2;
  localparam int OFFSET_SUM_W = POS_W + 1;
  localparam int ANGLE_SUM_W = ANG_W + 1;
  localparam int POSITION_SUM_W = POS_W + 2;
  localparam int ROUND_LSB = 8;
  localparam logic signed [POS_W-1:0] POS_MAX = {1'b0, {(POS_W-1){1'b1}}};
  localparam logic signed [POS_W-1:0] POS_MIN = {1'b1, {(POS_W-1){1'b0}}};
  localparam logic signed [ANG_W-1:0] ANG_MAX = {1'b0, {(ANG_W-1){1'b1}}};
  localparam logic signed [ANG_W-1:0] ANG_MIN = {1'b1, {(ANG_W-1){1'b0}}};

  function automatic logic [PRODUCT_W-1:0] majority(
    input logic [PRODUCT_W-1:0] first,
    input logic [PRODUCT_W-1:0] second,
    input logic [PRODUCT_W-1:0] third
  );
    majority = (first & second) | (first & third) | (second & third);
  endfunction

  logic [PRODUCT_W-1:0]             multiplicand;
  logic [DIGITS-1:0][PRODUCT_W-1:0] partial;
  logic [PRODUCT_W-1:0]             negation;
  logic [PRODUCT_W-1:0]             first_sum;
  logic [PRODUCT_W-1:0]             first_carry;
  logic [PRODUCT_W-1:0]             second_sum;
  logic [PRODUCT_W-1:0]             second_carry;
  logic [PRODUCT_W-1:0]             third_sum;
  logic [PRODUCT_W-1:0]             third_carry;
  logic [PRODUCT_W-1:0]             final_sum;
  logic [PRODUCT_W-1:0]             final_carry;
  logic [PRODUCT_W-1:0]             product_sum;
  logic [PRODUCT_W-1:0]             product_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [PRODUCT_W-1:0]             product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [OFFSET_SUM_W-1:0]   offset_sum;
  logic signed [ANGLE_SUM_W-1:0]    angle_sum;
  logic signed [ANG_W-1:0]          angle_saturated;
  logic                             product_valid;
  logic [PRODUCT_W-1:ROUND_LSB]     product_high;
  logic signed [OFFSET_SUM_W-1:0]   product_offset_sum;
  logic signed [ANG_W-1:0]          product_angle;
  logic [QUAL_W-1:0]                product_quality;
  logic signed [POSITION_SUM_W-1:0] position_sum;
  logic signed [POS_W-1:0]          position_saturated;

  // The tilt product starts in the cycle of the alignment read: radix-4
  // Booth digits of the tilt and a carry-save reduction fill the time left
  // after the SRAM output, and stage 1 is left with the final addition.
  assign multiplicand = PRODUCT_W'($signed(lookup_angle));

  // booth partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth

    logic [2:0]           digit_bits;
    logic                 times_one;
    logic                 times_two;
    logic [PRODUCT_W-1:0] magnitude;
    logic [PRODUCT_W-1:0] signed_magnitude;

    if (digit == 0) begin : first_digit
      assign digit_bits = {read_tilt[1:0], 1'b0};
    end else begin : next_digit
      assign digit_bits = read_tilt[2 * digit + 1 -: 3];
    end

    assign times_one = digit_bits[1] ^ digit_bits[0];
    assign times_two = (digit_bits == 3'b011) | (digit_bits == 3'b100);
    assign magnitude = ({PRODUCT_W{times_one}} & multiplicand)
                     | ({PRODUCT_W{times_two}} & {multiplicand[PRODUCT_W-2:0], 1'b0});

    // a negative digit adds the complement here and its one in the negation row
    assign signed_magnitude = magnitude ^ {PRODUCT_W{digit_bits[2]}};
    assign partial[digit] = signed_magnitude << (2 * digit);
    assign negation[2 * digit +: 2] = {1'b0, digit_bits[2]};

  end

  assign negation[PRODUCT_W-1:2*DIGITS] = '0;

  // carry-save reduction, six rows to two
  assign first_sum = partial[0] ^ partial[1] ^ partial[2];
  assign first_carry = majority(partial[0], partial[1], partial[2]) << 1;
  assign second_sum = partial[3] ^ partial[4] ^ negation;
  assign second_carry = majority(partial[3], partial[4], negation) << 1;
  assign third_sum = first_sum ^ first_carry ^ second_sum;
  assign third_carry = majority(first_sum, first_carry, second_sum) << 1;
  assign final_sum = third_sum ^ third_carry ^ second_carry;
  assign final_carry = majority(third_sum, third_carry, second_carry) << 1;

  // product rows, edge 3
  always_ff @(posedge clk) begin
    if (lookup_read) begin
      product_sum <= final_sum;
      product_carry <= final_carry;
    end
  end

  // stage 1: product, position plus offset, corrected angle
  assign product = product_sum + product_carry;

  assign offset_sum = OFFSET_SUM_W'($signed(aligned_position))
                    + OFFSET_SUM_W'($signed(position_offset));
  assign angle_sum = ANGLE_SUM_W'($signed(aligned_angle)) + ANGLE_SUM_W'($signed(angle_offset));

  assign angle_saturated = (angle_sum > ANGLE_SUM_W'(ANG_MAX)) ? ANG_MAX
                         : (angle_sum < ANGLE_SUM_W'(ANG_MIN)) ? ANG_MIN
                         : angle_sum[ANG_W-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= aligned_valid;
    end
  end

  // bits below 8 cannot change the rounded correction
  always_ff @(posedge clk) begin
    product_high <= product[PRODUCT_W-1:ROUND_LSB];
    product_offset_sum <= offset_sum;
    product_angle <= angle_saturated;
    product_quality <= aligned_quality;
  end

  // stage 2: (product + 256) >>> 9 is bits 20:9 plus bit 8, added as a carry
  assign position_sum = POSITION_SUM_W'(product_offset_sum)
                      + POSITION_SUM_W'($signed(product_high[PRODUCT_W-1:ROUND_LSB+1]))
                      + POSITION_SUM_W'(product_high[ROUND_LSB]);

  assign position_saturated = (position_sum > POSITION_SUM_W'(POS_MAX)) ? POS_MAX
                            : (position_sum < POSITION_SUM_W'(POS_MIN)) ? POS_MIN
                            : position_sum[POS_W-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_valid <= 1'b0;
    end else begin
      corrected_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    corrected_position <= position_saturated;
    corrected_angle <= product_angle;
    corrected_quality <= product_quality;
  end

endmodule
