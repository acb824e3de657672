// ============================================================================
// sat_accumulator.sv
// Saturating 48-bit accumulate, Kogge-Stone carry network
// ============================================================================

module sat_accumulator (
  input  logic [47:0] accumulator,
  input  logic [48:0] addend,
  output logic [47:0] sum
);

  localparam int WIDTH  = 50;
  localparam int LEVELS = 6;

  logic [WIDTH-1:0] operand_a;
  logic [WIDTH-1:0] operand_b;

  assign operand_a = {{2{accumulator[47]}}, accumulator};
  assign operand_b = {addend[48], addend};

  // --------------------------------------------------------------------------
  // Prefix network
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] generate_level  [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  assign generate_level[0]  = operand_a & operand_b;
  assign propagate_level[0] = operand_a ^ operand_b;

  for (genvar level = 1; level <= LEVELS; level++) begin : prefix
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar i = 0; i < WIDTH; i++) begin : bit_cell
      if (i < DISTANCE) begin : pass
        assign generate_level[level][i]  = generate_level[level-1][i];
        assign propagate_level[level][i] = propagate_level[level-1][i];
      end else begin : merge
        assign generate_level[level][i]  = generate_level[level-1][i]
                                         | (propagate_level[level-1][i] & generate_level[level-1][i-DISTANCE]);
        assign propagate_level[level][i] = propagate_level[level-1][i] & propagate_level[level-1][i-DISTANCE];
      end
    end
  end

  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] exact;

  assign carry = {generate_level[LEVELS][WIDTH-2:0], 1'b0};
  assign exact = propagate_level[0] ^ carry;

  // --------------------------------------------------------------------------
  // Saturation to 48 bits
  // --------------------------------------------------------------------------

  logic in_range;

  assign in_range = (exact[49:47] == 3'b000) || (exact[49:47] == 3'b111);

  always_comb begin
    if (in_range) begin
      sum = exact[47:0];
    end else if (exact[49]) begin
      sum = {1'b1, 47'b0};
    end else begin
      sum = {1'b0, {47{1'b1}}};
    end
  end

endmodule
