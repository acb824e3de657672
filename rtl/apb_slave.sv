// ============================================================================
// apb_slave.sv
// APB3 slave and APB half of the handshake
// ============================================================================

module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_reset_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error,

  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic core_running;
  logic acknowledge_seen;

  reset_sync u_core_reset (
    .clk       (pclk),
    .rst_n_in  (core_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // The synchronizer reads low until it has filled, so no request is raised
  // before the real acknowledge has passed through it after presetn.
  logic [1:0] settle;
  logic       acknowledge_busy;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= 2'd0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  assign acknowledge_busy = acknowledge_seen || settle != 2'd2;

  // --------------------------------------------------------------------------
  // Core reset seen from the APB side
  // --------------------------------------------------------------------------

  // Held after the core reset ends until the request of the failed transfer is low
  logic core_hold;
  logic core_down;

  assign core_down = !core_running || (core_hold && request);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_hold <= 1'b0;
    end else begin
      core_hold <= core_down;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic waiting;
  logic launch;
  logic complete;

  assign waiting  = apb_psel && apb_penable && !apb_pready;
  assign launch   = waiting && !core_down && !request && !acknowledge_busy;
  assign complete = !core_down && request && acknowledge_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (core_down) begin
      request     <= 1'b0;
      apb_pready  <= waiting;
      if (waiting) begin
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end
    end else if (complete) begin
      request     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= response_error;
      apb_prdata  <= response_read_data;
    end else begin
      request     <= request || launch;
      apb_pready  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------

  // No reset, loaded only while the handshake is idle
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_address    <= apb_paddr;
      request_write      <= apb_pwrite;
      request_write_data <= apb_pwdata;
    end
  end

endmodule
