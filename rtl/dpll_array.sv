// ============================================================================
// dpll_array.sv
// Reference-monitor DPLL array, top level
// ============================================================================

module dpll_array #(
  parameter int ENGINES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  input  logic [ENGINES-1:0]    ing_valid,
  input  logic [4*ENGINES-1:0]  ing_index,
  input  logic [24*ENGINES-1:0] ing_coarse,
  input  logic [32*ENGINES-1:0] ing_thermo,

  output logic [ENGINES-1:0]    egr_valid,
  output logic [4*ENGINES-1:0]  egr_index,
  output logic [40*ENGINES-1:0] egr_freq,
  output logic [12*ENGINES-1:0] lock_vector,
  output logic                  irq,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [15:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // APB slave and bridge
  // --------------------------------------------------------------------------

  logic        request;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  apb_slave u_apb_slave (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .core_reset_n       (rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .test_mode          (test_mode)
  );

  logic               bus_req;
  logic               bus_write;
  logic [15:0]        bus_address;
  logic [31:0]        bus_write_data;
  logic               bus_done;
  logic [31:0]        bus_read_data;
  logic               bus_error;
  logic [ENGINES-1:0] irq_pending;

  apb_bridge #(
    .ENGINES (ENGINES)
  ) u_apb_bridge (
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
    .bus_done           (bus_done),
    .bus_read_data      (bus_read_data),
    .bus_error          (bus_error),
    .irq_pending        (irq_pending)
  );

  // --------------------------------------------------------------------------
  // Register bus stages, one per band each way
  // --------------------------------------------------------------------------

  logic               north_req        [ENGINES+1];
  logic               north_write      [ENGINES+1];
  logic [15:0]        north_address    [ENGINES+1];
  logic [31:0]        north_write_data [ENGINES+1];
  logic               south_done       [ENGINES+1];
  logic [31:0]        south_read_data  [ENGINES+1];
  logic               south_error      [ENGINES+1];

  assign north_req[0]        = bus_req;
  assign north_write[0]      = bus_write;
  assign north_address[0]    = bus_address;
  assign north_write_data[0] = bus_write_data;

  assign bus_done      = south_done[0];
  assign bus_read_data = south_read_data[0];
  assign bus_error     = south_error[0];

  assign south_done[ENGINES]      = 1'b0;
  assign south_read_data[ENGINES] = '0;
  assign south_error[ENGINES]     = 1'b0;

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  logic [ENGINES-1:0]    word_valid;
  logic [4*ENGINES-1:0]  word_ref;
  logic [40*ENGINES-1:0] word_freq;
  logic [12*ENGINES-1:0] lock;

  for (genvar e = 0; e < ENGINES; e++) begin : engine

    // Register bus stage of this band
    logic        band_req;
    logic        band_write;
    logic [15:0] band_address;
    logic [31:0] band_write_data;
    logic        band_done;
    logic [31:0] band_read_data;
    logic        band_error;
    logic        regs_done;
    logic [31:0] regs_read_data;
    logic        regs_error;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        band_req  <= 1'b0;
        band_done <= 1'b0;
      end else begin
        band_req  <= north_req[e];
        band_done <= regs_done || south_done[e+1];
      end
    end

    always_ff @(posedge clk) begin
      band_write      <= north_write[e];
      band_address    <= north_address[e];
      band_write_data <= north_write_data[e];
      band_read_data  <= regs_read_data | south_read_data[e+1];
      band_error      <= regs_error || south_error[e+1];
    end

    assign north_req[e+1]        = band_req;
    assign north_write[e+1]      = band_write;
    assign north_address[e+1]    = band_address;
    assign north_write_data[e+1] = band_write_data;
    assign south_done[e]         = band_done;
    assign south_read_data[e]    = band_read_data;
    assign south_error[e]        = band_error;

    // Ingress decode and pending store
    logic        sample_valid;
    logic [3:0]  sample_index;
    logic [28:0] sample_timestamp;

    tdc_decode u_decode (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .in_valid      (ing_valid[e]),
      .in_index      (ing_index[4*e +: 4]),
      .in_coarse     (ing_coarse[24*e +: 24]),
      .in_thermo     (ing_thermo[32*e +: 32]),
      .out_valid     (sample_valid),
      .out_index     (sample_index),
      .out_timestamp (sample_timestamp)
    );

    logic [11:0] ref_enable;
    logic [11:0] ref_clear;
    logic        start_allow;
    logic        block_valid;
    logic [3:0]  block_ref;
    logic        start;
    logic [3:0]  start_ref;
    logic [28:0] start_timestamp;
    logic [11:0] overrun_event;
    logic        bad_index_event;

    sample_store u_store (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .in_valid        (sample_valid),
      .in_index        (sample_index),
      .in_timestamp    (sample_timestamp),
      .ref_enable      (ref_enable),
      .ref_clear       (ref_clear),
      .start_allow     (start_allow),
      .block_valid     (block_valid),
      .block_ref       (block_ref),
      .start           (start),
      .start_ref       (start_ref),
      .start_timestamp (start_timestamp),
      .overrun_event   (overrun_event),
      .bad_index_event (bad_index_event)
    );

    // Update engine
    logic [15:0] lock_window;
    logic [15:0] jump_threshold;
    logic [3:0]  lock_count_limit;
    logic [3:0]  hit_limit;
    logic [3:0]  history_shift;
    logic [15:0] holdover_threshold;
    logic [11:0] holdover_ready;
    logic [11:0] state_valid;
    logic        update_done;
    logic [3:0]  update_ref;
    logic        hit_event;
    logic [3:0]  hit_ref;
    logic        ram_req;
    logic        ram_select;
    logic        ram_write;
    logic [8:0]  ram_address;
    logic [63:0] ram_write_data;
    logic        ram_ack;
    logic [63:0] ram_read_data;

    update_engine u_engine (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .ref_enable         (ref_enable),
      .lock_window        (lock_window),
      .jump_threshold     (jump_threshold),
      .lock_count_limit   (lock_count_limit),
      .hit_limit          (hit_limit),
      .history_shift      (history_shift),
      .holdover_threshold (holdover_threshold),
      .ref_clear          (ref_clear),
      .start_allow        (start_allow),
      .block_valid        (block_valid),
      .block_ref          (block_ref),
      .start              (start),
      .start_ref          (start_ref),
      .start_timestamp    (start_timestamp),
      .lock               (lock[12*e +: 12]),
      .holdover_ready     (holdover_ready),
      .state_valid        (state_valid),
      .update_done        (update_done),
      .update_ref         (update_ref),
      .hit_event          (hit_event),
      .hit_ref            (hit_ref),
      .out_valid          (word_valid[e]),
      .out_ref            (word_ref[4*e +: 4]),
      .out_freq           (word_freq[40*e +: 40]),
      .ram_req            (ram_req),
      .ram_select         (ram_select),
      .ram_write          (ram_write),
      .ram_address        (ram_address),
      .ram_write_data     (ram_write_data),
      .ram_ack            (ram_ack),
      .ram_read_data      (ram_read_data)
    );

    // Engine registers
    engine_regs #(
      .ENGINE_INDEX (e)
    ) u_regs (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .bus_req            (band_req),
      .bus_write          (band_write),
      .bus_address        (band_address),
      .bus_write_data     (band_write_data),
      .bus_done           (regs_done),
      .bus_read_data      (regs_read_data),
      .bus_error          (regs_error),
      .ref_enable         (ref_enable),
      .lock_window        (lock_window),
      .jump_threshold     (jump_threshold),
      .lock_count_limit   (lock_count_limit),
      .hit_limit          (hit_limit),
      .history_shift      (history_shift),
      .holdover_threshold (holdover_threshold),
      .ref_clear          (ref_clear),
      .lock               (lock[12*e +: 12]),
      .holdover_ready     (holdover_ready),
      .state_valid        (state_valid),
      .update_done        (update_done),
      .update_ref         (update_ref),
      .hit_event          (hit_event),
      .hit_ref            (hit_ref),
      .overrun_event      (overrun_event),
      .bad_index_event    (bad_index_event),
      .ram_req            (ram_req),
      .ram_select         (ram_select),
      .ram_write          (ram_write),
      .ram_address        (ram_address),
      .ram_write_data     (ram_write_data),
      .ram_ack            (ram_ack),
      .ram_read_data      (ram_read_data),
      .irq_pending        (irq_pending[e])
    );
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  egress_formatter #(
    .ENGINES (ENGINES)
  ) u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .word_valid  (word_valid),
    .word_ref    (word_ref),
    .word_freq   (word_freq),
    .lock        (lock),
    .irq_pending (irq_pending),
    .egr_valid   (egr_valid),
    .egr_index   (egr_index),
    .egr_freq    (egr_freq),
    .lock_vector (lock_vector),
    .irq         (irq)
  );

endmodule
