// ============================================================================
// update_engine.sv
// Loop update pipeline of one engine
// ============================================================================

module update_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] ref_enable,
  input  logic [15:0] lock_window,
  input  logic [15:0] jump_threshold,
  input  logic [3:0]  lock_count_limit,
  input  logic [3:0]  hit_limit,
  input  logic [3:0]  history_shift,
  input  logic [15:0] holdover_threshold,
  input  logic [11:0] ref_clear,
  output logic        start_allow,
  output logic        block_valid,
  output logic [3:0]  block_ref,
  input  logic        start,
  input  logic [3:0]  start_ref,
  input  logic [28:0] start_timestamp,
  output logic [11:0] lock,
  output logic [11:0] holdover_ready,
  output logic [11:0] state_valid,
  output logic        update_done,
  output logic [3:0]  update_ref,
  output logic        hit_event,
  output logic [3:0]  hit_ref,
  output logic        out_valid,
  output logic [3:0]  out_ref,
  output logic [39:0] out_freq,
  input  logic        ram_req,
  input  logic        ram_select,
  input  logic        ram_write,
  input  logic [8:0]  ram_address,
  input  logic [63:0] ram_write_data,
  output logic        ram_ack,
  output logic [63:0] ram_read_data
);

  localparam int REFERENCES = 12;
  localparam int LAST_STAGE = 14;

  localparam logic [3:0] WORD_S0           = 4'd0;
  localparam logic [3:0] WORD_COEFFICIENTS = 4'd1;
  localparam logic [3:0] WORD_S1           = 4'd2;
  localparam logic [3:0] WORD_S2           = 4'd3;
  localparam logic [3:0] WORD_NOMINAL      = 4'd4;

  // A disabled reference is treated as cleared in every cycle
  logic [REFERENCES-1:0] clear;

  assign clear = ref_clear | ~ref_enable;

  // --------------------------------------------------------------------------
  // Start rule
  // --------------------------------------------------------------------------

  logic [3:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 4'd15;
    end else if (start) begin
      since_start <= 4'd1;
    end else if (since_start != 4'd15) begin
      since_start <= since_start + 4'd1;
    end
  end

  logic [3:0] early_ref;

  assign start_allow = (since_start == 4'd8) || (since_start == 4'd15);
  assign block_valid = since_start == 4'd8;
  assign block_ref   = early_ref;

  // --------------------------------------------------------------------------
  // Stage tracking and cancel
  // --------------------------------------------------------------------------

  logic [LAST_STAGE:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[LAST_STAGE-1:1], start};
    end
  end

  // Stages 1 to 8 belong to the early context and stages 9 to 14 to the
  // late one, so two updates that start 8 cycles apart never share a context.
  logic        early_live;
  logic [28:0] early_timestamp;
  logic        early_first;
  logic        early_cancel;

  logic        late_live;
  logic [3:0]  late_ref;
  logic        late_first;
  logic        late_hit;
  logic        late_cancel;

  assign early_cancel = clear[early_ref];
  assign late_cancel  = clear[late_ref];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_live <= 1'b0;
      early_ref  <= '0;
    end else if (start) begin
      early_live <= !clear[start_ref];
      early_ref  <= start_ref;
    end else begin
      early_live <= early_live && !early_cancel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_live <= 1'b0;
      late_ref  <= '0;
    end else if (stage[8]) begin
      late_live <= early_live && !early_cancel;
      late_ref  <= early_ref;
    end else begin
      late_live <= late_live && !late_cancel;
    end
  end

  logic writeback_enable;

  assign writeback_enable = late_live && !late_cancel;

  // --------------------------------------------------------------------------
  // Clock gates of the stage registers
  // --------------------------------------------------------------------------

  logic start_clk;
  logic stage_clk [2:11];
  logic state_capture_clk;
  logic history_capture_clk;
  logic state_read_issued;
  logic history_read_issued;

  clock_gate u_gate_start (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  for (genvar s = 2; s <= 11; s++) begin : stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  clock_gate u_gate_state_capture (
    .clk       (clk),
    .enable    (state_read_issued),
    .scan_en   (scan_en),
    .gated_clk (state_capture_clk)
  );

  clock_gate u_gate_history_capture (
    .clk       (clk),
    .enable    (history_read_issued),
    .scan_en   (scan_en),
    .gated_clk (history_capture_clk)
  );

  // --------------------------------------------------------------------------
  // SRAM read capture
  // --------------------------------------------------------------------------

  logic [63:0] state_dout;
  logic [31:0] history_dout;
  logic [63:0] state_read;
  logic [31:0] history_read;

  always_ff @(posedge state_capture_clk) begin
    state_read <= state_dout;
  end

  always_ff @(posedge history_capture_clk) begin
    history_read <= history_dout;
  end

  // --------------------------------------------------------------------------
  // Cycle 0: start
  // --------------------------------------------------------------------------

  always_ff @(posedge start_clk) begin
    early_timestamp <= start_timestamp;
    early_first     <= !state_valid[start_ref];
  end

  // --------------------------------------------------------------------------
  // Cycle 2: S0 and phase error
  // --------------------------------------------------------------------------

  logic [47:0] s0_phase;
  logic [4:0]  s0_build;
  logic [4:0]  s0_sweep;
  logic [5:0]  s0_completed;
  logic [31:0] phase_error;

  logic [44:0] phase_difference;
  logic [31:0] phase_error_value;

  assign phase_difference = {early_timestamp, 16'b0} - state_read[44:0];

  always_comb begin
    if (phase_difference[44:31] == '0 || phase_difference[44:31] == '1) begin
      phase_error_value = phase_difference[31:0];
    end else if (phase_difference[44]) begin
      phase_error_value = 32'h8000_0000;
    end else begin
      phase_error_value = 32'h7FFF_FFFF;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    s0_phase     <= state_read[47:0];
    s0_build     <= state_read[52:48];
    s0_sweep     <= state_read[57:53];
    s0_completed <= state_read[63:58];
    phase_error  <= phase_error_value;
  end

  // --------------------------------------------------------------------------
  // Cycle 3: coefficients, window and jump compare
  // --------------------------------------------------------------------------

  logic signed [15:0] gain_proportional;
  logic signed [15:0] gain_integral;
  logic [4:0]         shift_proportional;
  logic [4:0]         shift_integral;
  logic [4:0]         shift_second;
  logic               in_window;
  logic               jump;

  // For a negative error |e| = ~e + 1, so the compares use ~e and move the
  // increment into the compare instead of negating the error.
  logic [31:0] error_folded;
  logic [31:0] window_limit;
  logic [31:0] jump_limit;

  assign error_folded = phase_error[31] ? ~phase_error : phase_error;
  assign window_limit = {lock_window, 16'b0};
  assign jump_limit   = {jump_threshold, 16'b0};

  always_ff @(posedge stage_clk[3]) begin
    gain_proportional  <= state_read[15:0];
    gain_integral      <= state_read[31:16];
    shift_proportional <= state_read[52:48];
    shift_integral     <= state_read[57:53];
    shift_second       <= state_read[62:58];
    in_window          <= phase_error[31] ? (error_folded < window_limit) : (error_folded <= window_limit);
    jump               <= phase_error[31] ? (error_folded >= jump_limit) : (error_folded > jump_limit);
  end

  // --------------------------------------------------------------------------
  // Multiplier issue: Ki2 in cycle 3, Ki in cycle 4, Kp in cycle 5
  // --------------------------------------------------------------------------

  logic [15:0] multiplier_operand;
  logic [47:0] product;

  always_comb begin
    if (stage[3]) begin
      multiplier_operand = state_read[47:32];
    end else if (stage[4]) begin
      multiplier_operand = gain_integral;
    end else begin
      multiplier_operand = gain_proportional;
    end
  end

  loop_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (phase_error),
    .multiplier   (multiplier_operand),
    .product      (product)
  );

  // One shifter serves the three products, which leave in cycles 5, 6 and 7
  logic [4:0]         product_shift;
  logic signed [47:0] product_signed;
  logic [47:0]        product_shifted;

  always_comb begin
    if (stage[5]) begin
      product_shift = shift_second;
    end else if (stage[6]) begin
      product_shift = shift_integral;
    end else begin
      product_shift = shift_proportional;
    end
  end

  assign product_signed  = product;
  assign product_shifted = 48'(product_signed >>> product_shift);

  // --------------------------------------------------------------------------
  // Cycle 4: S1, build entry, hit decision
  // --------------------------------------------------------------------------

  logic        hit;
  logic [3:0]  entry_shift;
  logic [47:0] s1_integrator;
  logic [7:0]  s1_count;
  logic [3:0]  s1_lock_count;
  logic [3:0]  s1_hit_count;
  logic [31:0] build_entry;

  always_ff @(posedge stage_clk[4]) begin
    hit         <= !early_first && lock[early_ref] && jump;
    entry_shift <= history_shift;
    build_entry <= history_read;
    if (early_first) begin
      s1_integrator <= {8'b0, state_read[39:0]};
      s1_count      <= '0;
      s1_lock_count <= '0;
      s1_hit_count  <= '0;
    end else begin
      s1_integrator <= state_read[47:0];
      s1_count      <= state_read[55:48];
      s1_lock_count <= state_read[59:56];
      s1_hit_count  <= state_read[63:60];
    end
  end

  // First updates and phase hits leave both integrators as they are
  logic freeze;

  assign freeze = early_first || hit;

  // --------------------------------------------------------------------------
  // Cycle 5: S2, sweep entry, Ki2 term, lock detector
  // --------------------------------------------------------------------------

  logic [47:0] term_second;
  logic [47:0] s2_integrator;
  logic [15:0] s2_spread;
  logic [31:0] sweep_entry;
  logic [47:0] phase_base;
  logic        lock_next;
  logic [3:0]  lock_count_next;
  logic [3:0]  hit_count_next;

  logic [4:0] hit_count_increment;
  logic [3:0] lock_count_increment;
  logic       lock_now;

  assign hit_count_increment  = {1'b0, s1_hit_count} + 5'd1;
  assign lock_count_increment = (s1_lock_count == 4'd15) ? 4'd15 : s1_lock_count + 4'd1;
  assign lock_now             = lock[early_ref];

  always_ff @(posedge stage_clk[5]) begin
    term_second <= freeze ? '0 : product_shifted;
    sweep_entry <= history_read;
    phase_base  <= freeze ? {3'b0, early_timestamp, 16'b0} : s0_phase;
    if (early_first) begin
      s2_integrator <= '0;
      s2_spread     <= '0;
    end else begin
      s2_integrator <= state_read[47:0];
      s2_spread     <= state_read[63:48];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    if (early_first) begin
      lock_next       <= 1'b0;
      lock_count_next <= '0;
      hit_count_next  <= '0;
    end else if (hit) begin
      if (hit_count_increment >= {1'b0, hit_limit}) begin
        lock_next       <= 1'b0;
        lock_count_next <= '0;
        hit_count_next  <= '0;
      end else begin
        lock_next       <= lock_now;
        lock_count_next <= s1_lock_count;
        hit_count_next  <= hit_count_increment[3:0];
      end
    end else if (in_window) begin
      lock_next       <= lock_now || (lock_count_increment >= lock_count_limit);
      lock_count_next <= lock_count_increment;
      hit_count_next  <= '0;
    end else begin
      lock_next       <= 1'b0;
      lock_count_next <= '0;
      hit_count_next  <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6: I2', Ki term, history pointers
  // --------------------------------------------------------------------------

  logic [47:0] term_integral;
  logic [47:0] integrator_second_next;
  logic [7:0]  count_next;
  logic [4:0]  build_old;
  logic [4:0]  build_next;
  logic [4:0]  sweep_next;
  logic [5:0]  completed_next;
  logic        sweep_complete;
  logic        sweep_excluded;

  logic [47:0] second_sum;

  sat_accumulator u_second_integrator (
    .accumulator (s2_integrator),
    .addend      ({term_second[47], term_second}),
    .sum         (second_sum)
  );

  logic [8:0] count_increment;
  logic       entry_complete;
  logic [6:0] completed_increment;
  logic [5:0] completed_advanced;

  assign count_increment     = {1'b0, s1_count} + 9'd1;
  assign entry_complete      = count_increment == (9'd1 << entry_shift);
  assign completed_increment = {1'b0, s0_completed} + 7'd1;
  assign completed_advanced  = (completed_increment > 7'd32) ? 6'd32 : completed_increment[5:0];

  always_ff @(posedge stage_clk[6]) begin
    term_integral          <= product_shifted;
    integrator_second_next <= second_sum;
    build_old              <= s0_build;
    sweep_complete         <= s0_sweep == 5'd31;
    sweep_excluded         <= s0_sweep == s0_build;
    if (early_first) begin
      count_next     <= '0;
      build_next     <= '0;
      sweep_next     <= '0;
      completed_next <= '0;
    end else begin
      count_next     <= entry_complete ? 8'd0 : count_increment[7:0];
      build_next     <= entry_complete ? s0_build + 5'd1 : s0_build;
      sweep_next     <= s0_sweep + 5'd1;
      completed_next <= entry_complete ? completed_advanced : s0_completed;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 7: Kp term, Ki term plus I2'
  // --------------------------------------------------------------------------

  logic [47:0] term_proportional;
  logic [48:0] integral_sum;

  always_ff @(posedge stage_clk[7]) begin
    term_proportional <= freeze ? '0 : product_shifted;
    integral_sum      <= freeze ? '0 : {term_integral[47], term_integral} + {integrator_second_next[47], integrator_second_next};
  end

  // --------------------------------------------------------------------------
  // Cycle 8: I1', hand-over to the late context
  // --------------------------------------------------------------------------

  logic [47:0] integrator_first_next;
  logic [47:0] first_sum;

  sat_accumulator u_first_integrator (
    .accumulator (s1_integrator),
    .addend      (integral_sum),
    .sum         (first_sum)
  );

  always_ff @(posedge stage_clk[8]) begin
    integrator_first_next <= first_sum;
    late_first            <= early_first;
    late_hit              <= hit;
  end

  // --------------------------------------------------------------------------
  // Cycle 9: frequency word
  // --------------------------------------------------------------------------

  logic [39:0] frequency;
  logic [48:0] frequency_sum;

  assign frequency_sum = {integrator_first_next[47], integrator_first_next} + {term_proportional[47], term_proportional};

  always_ff @(posedge stage_clk[9]) begin
    if (frequency_sum[48]) begin
      frequency <= '0;
    end else if (frequency_sum[47:40] != '0) begin
      frequency <= '1;
    end else begin
      frequency <= frequency_sum[39:0];
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 10: history sum, sweep difference, flags
  // --------------------------------------------------------------------------

  logic [32:0] average_sum;
  logic [15:0] spread_delta;

  logic [31:0] history_word;
  logic [32:0] difference_up;
  logic [31:0] difference_down;
  logic [31:0] difference_magnitude;
  logic [15:0] delta;
  logic        holdover_value;

  assign history_word         = frequency[39:8];
  assign difference_up        = {1'b0, sweep_entry} - {1'b0, history_word};
  assign difference_down      = history_word - sweep_entry;
  assign difference_magnitude = difference_up[32] ? difference_down : difference_up[31:0];
  assign delta                = (difference_magnitude[31:16] != '0) ? 16'hFFFF : difference_magnitude[15:0];

  // Ready needs max(spread, delta) <= Q, split into two compares to keep it short
  assign holdover_value = !late_first
                       && completed_next == 6'd32
                       && s2_spread <= holdover_threshold
                       && (sweep_excluded || delta <= holdover_threshold);

  always_ff @(posedge stage_clk[10]) begin
    average_sum  <= {1'b0, history_word} + {25'b0, s1_count};
    spread_delta <= delta;
  end

  logic done_now;

  assign done_now = stage[10] && late_live && !late_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      hit_event   <= 1'b0;
    end else begin
      update_done <= done_now;
      hit_event   <= done_now && late_hit;
    end
  end

  for (genvar r = 0; r < REFERENCES; r++) begin : flag
    logic update_here;

    assign update_here = done_now && late_ref == 4'(r);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_valid[r]    <= 1'b0;
        lock[r]           <= 1'b0;
        holdover_ready[r] <= 1'b0;
      end else if (clear[r]) begin
        state_valid[r]    <= 1'b0;
        lock[r]           <= 1'b0;
        holdover_ready[r] <= 1'b0;
      end else if (update_here) begin
        state_valid[r] <= 1'b1;
        lock[r]        <= lock_next;
        if (late_first || sweep_complete) begin
          holdover_ready[r] <= holdover_value;
        end
      end
    end
  end

  assign update_ref = late_ref;
  assign hit_ref    = late_ref;

  // --------------------------------------------------------------------------
  // Cycle 11: spread
  // --------------------------------------------------------------------------

  logic [15:0] spread_next;

  always_ff @(posedge stage_clk[11]) begin
    if (late_first || sweep_complete) begin
      spread_next <= '0;
    end else if (!sweep_excluded && spread_delta > s2_spread) begin
      spread_next <= spread_delta;
    end else begin
      spread_next <= s2_spread;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 12: P' and history entry
  // --------------------------------------------------------------------------

  // Both go straight to the SRAM data inputs, whose setup time is negative,
  // so they need no register of their own.
  logic [47:0] phase_next;
  logic [31:0] average_term;
  logic [31:0] entry_value;

  // The sum is 33 bits wide, and after a shift by k = 0 only its low 32 bits are kept
  assign average_term = 32'(average_sum >> entry_shift);
  assign entry_value  = (s1_count == '0) ? average_term : build_entry + average_term;
  assign phase_next   = phase_base + {8'b0, frequency};

  // --------------------------------------------------------------------------
  // Egress word, cycle 10
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage[9] && late_live && !late_cancel && !late_first;
    end
  end

  assign out_ref  = late_ref;
  assign out_freq = frequency;

  // --------------------------------------------------------------------------
  // Register bus access to the SRAMs
  // --------------------------------------------------------------------------

  logic state_busy;
  logic history_busy;
  logic access_busy;
  logic grant_state;
  logic grant_history;
  logic write_acknowledge;
  logic read_pending;
  logic read_acknowledge;
  logic access_select;

  // Slot cycles that the schedule gives an update, whether or not it was cancelled
  assign state_busy   = start || stage[1] || stage[2] || stage[3] || stage[12] || stage[13] || stage[14];
  assign history_busy = stage[2] || stage[3] || stage[12];
  assign access_busy  = write_acknowledge || read_pending || read_acknowledge;

  assign grant_state   = ram_req && !access_busy && !ram_select && !state_busy;
  assign grant_history = ram_req && !access_busy && ram_select && !history_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_acknowledge <= 1'b0;
      read_pending      <= 1'b0;
      read_acknowledge  <= 1'b0;
      access_select     <= 1'b0;
    end else begin
      write_acknowledge <= (grant_state || grant_history) && ram_write;
      read_pending      <= (grant_state || grant_history) && !ram_write;
      read_acknowledge  <= read_pending;
      if (grant_state || grant_history) begin
        access_select <= ram_select;
      end
    end
  end

  assign ram_ack       = write_acknowledge || read_acknowledge;
  assign ram_read_data = access_select ? {32'b0, history_read} : state_read;

  // --------------------------------------------------------------------------
  // State RAM port
  // --------------------------------------------------------------------------

  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_din;

  always_comb begin
    state_enable  = 1'b0;
    state_write   = 1'b0;
    state_address = {early_ref, WORD_COEFFICIENTS};
    state_din     = ram_write_data;
    if (start) begin
      state_enable  = 1'b1;
      state_address = {start_ref, WORD_S0};
    end else if (stage[1]) begin
      state_enable  = 1'b1;
      state_address = {early_ref, WORD_COEFFICIENTS};
    end else if (stage[2]) begin
      state_enable  = 1'b1;
      state_address = {early_ref, early_first ? WORD_NOMINAL : WORD_S1};
    end else if (stage[3]) begin
      state_enable  = 1'b1;
      state_address = {early_ref, WORD_S2};
    end else if (stage[12]) begin
      state_enable  = writeback_enable;
      state_write   = 1'b1;
      state_address = {late_ref, WORD_S0};
      state_din     = {completed_next, sweep_next, build_next, phase_next};
    end else if (stage[13]) begin
      state_enable  = writeback_enable;
      state_write   = 1'b1;
      state_address = {late_ref, WORD_S1};
      state_din     = {hit_count_next, lock_count_next, count_next, integrator_first_next};
    end else if (stage[14]) begin
      state_enable  = writeback_enable;
      state_write   = 1'b1;
      state_address = {late_ref, WORD_S2};
      state_din     = {spread_next, integrator_second_next};
    end else if (grant_state) begin
      state_enable  = 1'b1;
      state_write   = ram_write;
      state_address = ram_address[7:0];
    end
  end

  state_ram u_state_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_din),
    .read_data  (state_dout)
  );

  // --------------------------------------------------------------------------
  // History RAM port
  // --------------------------------------------------------------------------

  logic        history_enable;
  logic        history_write;
  logic [8:0]  history_address;
  logic [31:0] history_din;

  always_comb begin
    history_enable  = 1'b0;
    history_write   = 1'b0;
    history_address = {late_ref, build_old};
    history_din     = ram_write_data[31:0];
    if (stage[2]) begin
      history_enable  = 1'b1;
      history_address = {early_ref, state_read[52:48]};
    end else if (stage[3]) begin
      history_enable  = 1'b1;
      history_address = {early_ref, s0_sweep};
    end else if (stage[12]) begin
      history_enable  = writeback_enable && !late_first;
      history_write   = 1'b1;
      history_address = {late_ref, build_old};
      history_din     = entry_value;
    end else if (grant_history) begin
      history_enable  = 1'b1;
      history_write   = ram_write;
      history_address = ram_address;
    end
  end

  history_ram u_history_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_din),
    .read_data  (history_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_issued   <= 1'b0;
      history_read_issued <= 1'b0;
    end else begin
      state_read_issued   <= state_enable && !state_write;
      history_read_issued <= history_enable && !history_write;
    end
  end

endmodule
