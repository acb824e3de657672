// ============================================================================
// sample_store.sv
// Pending timestamp slots and round-robin pick of one engine
// ============================================================================

module sample_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_index,
  input  logic [28:0] in_timestamp,
  input  logic [11:0] ref_enable,
  input  logic [11:0] ref_clear,
  input  logic        start_allow,
  input  logic        block_valid,
  input  logic [3:0]  block_ref,
  output logic        start,
  output logic [3:0]  start_ref,
  output logic [28:0] start_timestamp,
  output logic [11:0] overrun_event,
  output logic        bad_index_event
);

  localparam int REFERENCES = 12;

  function automatic logic [REFERENCES-1:0] lowest(input logic [REFERENCES-1:0] bits);
    logic [REFERENCES-1:0] below;
    below = '0;
    for (int r = 1; r < REFERENCES; r++) begin
      below[r] = below[r-1] || bits[r-1];
    end
    lowest = bits & ~below;
  endfunction

  logic [REFERENCES-1:0] pending;
  logic [28:0]           slot_timestamp [REFERENCES];

  // --------------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------------

  // The ahead mask marks the references after the last pick, and a one-hot grant keeps the select shallow
  logic [REFERENCES-1:0] ahead;
  logic [REFERENCES-1:0] eligible;
  logic [REFERENCES-1:0] grant;
  logic [REFERENCES-1:0] freed;
  logic [REFERENCES-1:0] ahead_next;

  always_comb begin
    for (int r = 0; r < REFERENCES; r++) begin
      eligible[r] = pending[r] && !ref_clear[r] && !(block_valid && block_ref == 4'(r));
    end
  end

  assign grant = ((eligible & ahead) != '0) ? lowest(eligible & ahead) : lowest(eligible);
  assign start = start_allow && (eligible != '0);
  assign freed = start ? grant : '0;

  always_comb begin
    start_ref       = '0;
    start_timestamp = '0;
    for (int r = 0; r < REFERENCES; r++) begin
      if (grant[r]) begin
        start_ref       = start_ref | 4'(r);
        start_timestamp = start_timestamp | slot_timestamp[r];
      end
    end
  end

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int r = 0; r < REFERENCES; r++) begin
      ahead_next[r] = passed;
      passed        = passed || grant[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '1;
    end else if (start) begin
      ahead <= ahead_next;
    end
  end

  // --------------------------------------------------------------------------
  // Arrival and drop rules
  // --------------------------------------------------------------------------

  logic [REFERENCES-1:0] arrival;
  logic [REFERENCES-1:0] accept;
  logic [REFERENCES-1:0] overrun;
  logic                  bad_index;

  // A clear also drops a sample of that reference arriving in the same cycle
  always_comb begin
    for (int r = 0; r < REFERENCES; r++) begin
      arrival[r] = in_valid && in_index == 4'(r) && ref_enable[r] && !ref_clear[r];
      accept[r]  = arrival[r] && (!pending[r] || freed[r]);
      overrun[r] = arrival[r] && pending[r] && !freed[r];
    end
  end

  assign bad_index = in_valid && in_index >= 4'(REFERENCES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~freed & ~ref_clear) | accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event   <= '0;
      bad_index_event <= 1'b0;
    end else begin
      overrun_event   <= overrun;
      bad_index_event <= bad_index;
    end
  end

  // --------------------------------------------------------------------------
  // Timestamp slots
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < REFERENCES; r++) begin : slot
    logic        slot_clk;
    logic [28:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (accept[r]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= in_timestamp;
    end

    assign slot_timestamp[r] = stored;
  end

endmodule
