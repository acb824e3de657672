// ============================================================================
// tdc_decode.sv
// Thermometer decode and timestamp of one ingress lane
// ============================================================================

module tdc_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_index,
  input  logic [23:0] in_coarse,
  input  logic [31:0] in_thermo,
  output logic        out_valid,
  output logic [3:0]  out_index,
  output logic [28:0] out_timestamp
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic [3:0]  input_index;
  logic [23:0] input_coarse;
  logic [31:0] input_thermo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_index  <= in_index;
    input_coarse <= in_coarse;
    input_thermo <= in_thermo;
  end

  // --------------------------------------------------------------------------
  // Bubble filter
  // --------------------------------------------------------------------------

  // Tap -1 reads as set and tap 32 as clear
  logic [33:0] taps;
  logic [31:0] filtered;

  assign taps = {1'b0, input_thermo, 1'b1};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      filtered[i] = (taps[i] & taps[i+1]) | (taps[i+1] & taps[i+2]) | (taps[i] & taps[i+2]);
    end
  end

  logic        filter_valid;
  logic [3:0]  filter_index;
  logic [23:0] filter_coarse;
  logic [31:0] filter_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_index  <= input_index;
    filter_coarse <= input_coarse;
    filter_code   <= filtered;
  end

  // --------------------------------------------------------------------------
  // Fine count and timestamp
  // --------------------------------------------------------------------------

  logic [5:0]  fine;
  logic [28:0] timestamp;

  // Ones count as an adder tree, to keep the count and the add in one cycle
  logic [1:0] pair_sum [16];
  logic [2:0] quad_sum [8];
  logic [3:0] octet_sum [4];
  logic [4:0] half_sum [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_sum[i] = 2'(filter_code[2*i]) + 2'(filter_code[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      quad_sum[i] = 3'(pair_sum[2*i]) + 3'(pair_sum[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      octet_sum[i] = 4'(quad_sum[2*i]) + 4'(quad_sum[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      half_sum[i] = 5'(octet_sum[2*i]) + 5'(octet_sum[2*i+1]);
    end
    fine = 6'(half_sum[0]) + 6'(half_sum[1]);
  end

  assign timestamp = {filter_coarse, 5'b00000} + {23'b0, fine};

  logic        count_valid;
  logic [3:0]  count_index;
  logic [28:0] count_timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_index     <= filter_index;
    count_timestamp <= timestamp;
  end

  assign out_valid     = count_valid;
  assign out_index     = count_index;
  assign out_timestamp = count_timestamp;

endmodule
