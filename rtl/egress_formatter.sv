// ============================================================================
// egress_formatter.sv
// Egress lane, lock vector and interrupt registers
// ============================================================================

module egress_formatter #(
  parameter int ENGINES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [ENGINES-1:0]    word_valid,
  input  logic [4*ENGINES-1:0]  word_ref,
  input  logic [40*ENGINES-1:0] word_freq,
  input  logic [12*ENGINES-1:0] lock,
  input  logic [ENGINES-1:0]    irq_pending,
  output logic [ENGINES-1:0]    egr_valid,
  output logic [4*ENGINES-1:0]  egr_index,
  output logic [40*ENGINES-1:0] egr_freq,
  output logic [12*ENGINES-1:0] lock_vector,
  output logic                  irq
);

  // The output registers take the synchronized core reset as a synchronous
  // clear, so the pins change only through timed paths, one edge after the
  // core enters reset. An asynchronous clear would reach them after their
  // output budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid   <= '0;
      lock_vector <= '0;
      irq         <= 1'b0;
    end else begin
      egr_valid   <= word_valid;
      lock_vector <= lock;
      irq         <= irq_pending != '0;
    end
  end

  // Index and word hold between words
  for (genvar e = 0; e < ENGINES; e++) begin : lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egr_index[4*e +: 4]  <= '0;
        egr_freq[40*e +: 40] <= '0;
      end else if (word_valid[e]) begin
        egr_index[4*e +: 4]  <= word_ref[4*e +: 4];
        egr_freq[40*e +: 40] <= word_freq[40*e +: 40];
      end
    end
  end

endmodule
