// ============================================================================
// loop_multiplier.sv
// Signed 32 x 16 multiplier, two pipeline stages
// ============================================================================

module loop_multiplier (
  input  logic        clk,
  input  logic [31:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [47:0] product
);

  localparam int ROWS = 8;

  // Replaces the sign extension of all eight rows: minus the sum of 2^(33+2i)
  localparam logic [47:0] SIGN_CONSTANT = 48'h2AAB << 33;

  // --------------------------------------------------------------------------
  // Radix-4 Booth partial products
  // --------------------------------------------------------------------------

  logic [16:0] multiplier_padded;
  logic [33:0] multiplicand_single;
  logic [33:0] multiplicand_double;

  assign multiplier_padded   = {multiplier, 1'b0};
  assign multiplicand_single = {{2{multiplicand[31]}}, multiplicand};
  assign multiplicand_double = {multiplicand[31], multiplicand, 1'b0};

  logic [47:0]     row [ROWS];
  logic [ROWS-1:0] negative;

  for (genvar i = 0; i < ROWS; i++) begin : booth
    logic [2:0]  digit;
    logic        select_single;
    logic        select_double;
    logic [33:0] magnitude;
    logic [33:0] partial;

    assign digit         = multiplier_padded[2*i +: 3];
    assign select_single = digit[1] ^ digit[0];
    assign select_double = (digit == 3'b100) || (digit == 3'b011);
    assign negative[i]   = digit[2];

    always_comb begin
      if (select_single) begin
        magnitude = multiplicand_single;
      end else if (select_double) begin
        magnitude = multiplicand_double;
      end else begin
        magnitude = '0;
      end
    end

    assign partial = negative[i] ? ~magnitude : magnitude;
    assign row[i]  = 48'({~partial[33], partial[32:0]}) << (2 * i);
  end

  // Two's complement increments of the negative rows, one bit each
  logic [47:0] increment_row;

  always_comb begin
    increment_row = SIGN_CONSTANT;
    for (int i = 0; i < ROWS; i++) begin
      increment_row[2*i] = negative[i];
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save tree, nine rows to two in four levels
  // --------------------------------------------------------------------------

  function automatic logic [95:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    logic [47:0] sum_bits;
    logic [47:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [47:0] level1_sum [3];
  logic [47:0] level1_carry [3];
  logic [47:0] level2_sum [2];
  logic [47:0] level2_carry [2];
  logic [47:0] level3_sum;
  logic [47:0] level3_carry;
  logic [47:0] level4_sum;
  logic [47:0] level4_carry;

  assign {level1_carry[0], level1_sum[0]} = compress(row[0], row[1], row[2]);
  assign {level1_carry[1], level1_sum[1]} = compress(row[3], row[4], row[5]);
  assign {level1_carry[2], level1_sum[2]} = compress(row[6], row[7], increment_row);

  assign {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign {level3_carry, level3_sum}       = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign {level4_carry, level4_sum}       = compress(level3_sum, level3_carry, level2_carry[1]);

  // --------------------------------------------------------------------------
  // Pipeline registers and final add
  // --------------------------------------------------------------------------

  logic [47:0] sum_vector;
  logic [47:0] carry_vector;

  always_ff @(posedge clk) begin
    sum_vector   <= level4_sum;
    carry_vector <= level4_carry;
  end

  always_ff @(posedge clk) begin
    product <= sum_vector + carry_vector;
  end

endmodule
