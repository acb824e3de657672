// ============================================================================
// sync_2ff.sv
// Two-flop synchronizer
// ============================================================================

module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= RESET_VALUE;
      stable  <= RESET_VALUE;
    end else begin
      capture <= d;
      stable  <= capture;
    end
  end

  assign q = stable;

endmodule
