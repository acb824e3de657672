// ============================================================================
// handshake_tb.sv
// APB handshake recovery after a core reset
// ============================================================================

module handshake_tb;

  real clk_ns;
  real clk_start_ns;
  real release_ns;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        request;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;

  // --------------------------------------------------------------------------
  // Both halves as the top connects them
  // --------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  apb_slave u_apb_slave (
    .pclk               (pclk),
    .presetn            (presetn),
    .core_reset_n       (rst_n),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (1'b0),
    .apb_paddr          (16'h0000),
    .apb_pwdata         (32'h0),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .test_mode          (1'b0)
  );

  apb_bridge u_apb_bridge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (1'b0),
    .bus_read_data      (32'h0),
    .bus_error          (1'b0),
    .irq_pending        (3'b0)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_ns)) clk_ns = 8.695;
    if (!$value$plusargs("clk_start_ns=%f", clk_start_ns)) clk_start_ns = 0.0;
    if (!$value$plusargs("release_ns=%f", release_ns)) release_ns = 200.0;
    #(clk_start_ns);
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  always #10.0 pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Back-to-back reads of the block ID through a core reset
  // --------------------------------------------------------------------------

  int       completed = 0;
  int       errors    = 0;
  realtime  last_ns   = 0.0;

  initial begin
    #46.0 presetn = 1'b1;
    fork
      begin
        #(release_ns) rst_n = 1'b1;
      end
      forever begin
        @(posedge pclk);
        psel    <= 1'b1;
        penable <= 1'b0;
        @(posedge pclk);
        penable <= 1'b1;
        do @(posedge pclk); while (!pready);
        if (pslverr) errors++;
        else completed++;
        last_ns = $realtime;
        psel    <= 1'b0;
        penable <= 1'b0;
      end
    join_none

    // A transfer takes four pclk periods once the core runs
    #(release_ns + 3000.0);
    if (completed > 0 && $realtime - last_ns < 500.0)
      $display("HANDSHAKE RUNS clk_ns=%0.3f release_ns=%0.3f completed=%0d errors=%0d",
               clk_ns, release_ns, completed, errors);
    else
      $display("HANDSHAKE HUNG clk_ns=%0.3f release_ns=%0.3f completed=%0d errors=%0d last_ns=%0.1f",
               clk_ns, release_ns, completed, errors, last_ns);
    $finish;
  end

endmodule
