// ============================================================================
// dpll_array_tb.sv
// Self-checking top-level testbench of dpll_array
// ============================================================================

`timescale 1ns/1ps

module dpll_array_tb;

  // ==========================================================================
  // Sizes, address map and constants
  // ==========================================================================

  localparam int ENGINES    = 3;
  localparam int QUEUE_LANES = 1 << $clog2(ENGINES);
  localparam int REFS       = 12;
  localparam int WORD_DELAY = 11;
  localparam int SLOT_DELAY = 3;
  localparam int NEVER      = 32'h3fff_ffff;
  localparam int LONG_AGO   = -100000;
  localparam int FAIL_LIMIT = 25;
  localparam int VEC_MAX    = 32768;

  localparam logic [31:0] ID_VALUE     = 32'h4844_5031;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 8'd12, 4'(ENGINES)};

  localparam logic [12:0] R_ENABLE    = 13'h000;
  localparam logic [12:0] R_WINDOW    = 13'h004;
  localparam logic [12:0] R_JUMP      = 13'h008;
  localparam logic [12:0] R_COUNTS    = 13'h00c;
  localparam logic [12:0] R_HISTORY   = 13'h010;
  localparam logic [12:0] R_LOSS_TICK = 13'h014;
  localparam logic [12:0] R_LOCK      = 13'h018;
  localparam logic [12:0] R_HOLDOVER  = 13'h01c;
  localparam logic [12:0] R_VALID     = 13'h020;
  localparam logic [12:0] R_LOSS      = 13'h024;
  localparam logic [12:0] R_OVERRUN   = 13'h028;
  localparam logic [12:0] R_EVENT     = 13'h02c;
  localparam logic [12:0] R_IRQ_MASK  = 13'h030;

  // flag and status bit numbers of one engine, for the uncertainty windows
  localparam int F_LOCK    = 0;
  localparam int F_HOLD    = 12;
  localparam int F_VALID   = 24;
  localparam int F_LOSS    = 36;
  localparam int F_OVERRUN = 48;
  localparam int F_HIT     = 60;
  localparam int F_BAD     = 72;
  localparam int F_MASK    = 73;
  localparam int FLAGS     = 74;

  typedef enum int {K_UNMAPPED, K_GLOBAL, K_REG, K_STATE, K_HIST} kind_t;
  typedef enum int {LANE_OFF, LANE_ISOLATED, LANE_SATURATE, LANE_RANDOM} lane_mode_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  pclk;
  logic                  presetn;
  logic [ENGINES-1:0]    ing_valid;
  logic [4*ENGINES-1:0]  ing_index;
  logic [24*ENGINES-1:0] ing_coarse;
  logic [32*ENGINES-1:0] ing_thermo;
  logic [ENGINES-1:0]    egr_valid;
  logic [4*ENGINES-1:0]  egr_index;
  logic [40*ENGINES-1:0] egr_freq;
  logic [12*ENGINES-1:0] lock_vector;
  logic                  irq;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [15:0]           apb_paddr;
  logic [31:0]           apb_pwdata;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  test_mode;
  logic                  scan_en;
  logic [7:0]            scan_in;
  logic [7:0]            scan_out;

  dpll_array dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ing_valid   (ing_valid),
    .ing_index   (ing_index),
    .ing_coarse  (ing_coarse),
    .ing_thermo  (ing_thermo),
    .egr_valid   (egr_valid),
    .egr_index   (egr_index),
    .egr_freq    (egr_freq),
    .lock_vector (lock_vector),
    .irq         (irq),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run control, failures and random numbers
  // ==========================================================================

  string       test_name;
  int          seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         pclk_phase_ns;
  int          fail_count;
  string       first_failure;
  bit          finished;
  logic [31:0] rng_state;
  real         figure_interval;
  int          figure_latency;
  bit          figures_valid;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1) first_failure = message;
    if (fail_count <= FAIL_LIMIT)
      $display("%0.3f ns cycle %0d ERROR %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run(string reason);
    if (finished) return;
    finished = 1'b1;
    if (figures_valid) begin
      $display("FIGURE update_interval_cycles %0.2f", figure_interval);
      $display("FIGURE latency_cycles %0d", figure_latency);
    end else if (uncontended_words > 0) begin
      // every run reports its own worst uncontended latency, so the limit holds over all runs
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (reason != "") fail(reason);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks in %s, first: %s", fail_count, test_name, first_failure);
    $finish;
  endtask

  // ==========================================================================
  // Clocks and edge counters
  // ==========================================================================

  int   cycle;
  int   pcycle;
  int   rst_edges;
  int   crst_pedges;
  int   prst_edges;
  real  clk_rise_ns;
  real  pclk_rise_ns;
  real  pclk_fall_ns;
  event tick;
  event pstrobe;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_ns = $realtime;
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
    pclk_rise_ns = $realtime;
  end

  always @(negedge pclk) pclk_fall_ns = $realtime;

  // ==========================================================================
  // Core reset as each domain sees it
  // ==========================================================================

  localparam int VIEW_UP     = 0;
  localparam int VIEW_EITHER = 1;
  localparam int VIEW_DOWN   = 2;

  real rst_fall_ns;
  real rst_rise_ns;
  int  fall_cycle;
  int  core_falls;
  int  core_resets;
  bit  reset_pending;
  int  fall_pedges;
  int  rise_pedges;
  int  core_view;

  // The core enters reset just after the second or third clk edge after the
  // fall, so the scoreboard resets in the cycle after that.
  always @(negedge rst_n) begin
    rst_fall_ns   = $realtime;
    fall_cycle    = cycle;
    fall_pedges   = 0;
    reset_pending = 1'b1;
    core_falls++;
  end

  always @(posedge rst_n) begin
    rst_rise_ns = $realtime;
    rise_pedges = 0;
  end

  // The APB half samples rst_n through two flops of its own, so it acts on
  // each change of rst_n at the third or fourth pclk edge after it. In test
  // mode the pin acts at the first edge.
  function automatic int view_at_edge();
    if (test_mode === 1'b1) return (rst_n === 1'b1) ? VIEW_UP : VIEW_DOWN;
    if (rst_n !== 1'b1) begin
      if (fall_pedges >= 4) return VIEW_DOWN;
      if (fall_pedges <= 2 && rise_pedges >= 4) return VIEW_UP;
      return VIEW_EITHER;
    end
    if (rise_pedges >= 4) return VIEW_UP;
    if (rise_pedges <= 2 && fall_pedges >= 4) return VIEW_DOWN;
    return VIEW_EITHER;
  endfunction

  always @(posedge pclk) begin
    if (fall_pedges < 1000) fall_pedges++;
    if (rise_pedges < 1000) rise_pedges++;
    core_view = view_at_edge();
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) rst_edges <= 0;
    else if (rst_edges < 1000) rst_edges <= rst_edges + 1;

  always @(posedge pclk or negedge rst_n)
    if (!rst_n) crst_pedges <= 0;
    else if (crst_pedges < 1000) crst_pedges <= crst_pedges + 1;

  always @(posedge pclk or negedge presetn)
    if (!presetn) prst_edges <= 0;
    else if (prst_edges < 1000) prst_edges <= prst_edges + 1;

  // The APB master drops its request at once when its own reset asserts.
  always @(negedge presetn) begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic bit clk_clear(real t);
    real phase;
    phase = t - clk_rise_ns;
    phase = phase - period_ns * real'($rtoi(phase / period_ns));
    return phase >= 0.6 && phase <= period_ns - 0.6;
  endfunction

  function automatic bit pclk_clear(real t);
    real phase;
    phase = t - pclk_rise_ns;
    phase = phase - 20.0 * real'($rtoi(phase / 20.0));
    return phase >= 0.6 && phase <= 19.4;
  endfunction

  function automatic bit pclk_first_half(real t);
    real phase;
    phase = t - pclk_rise_ns;
    phase = phase - 20.0 * real'($rtoi(phase / 20.0));
    return phase >= 0.6 && phase <= 9.4;
  endfunction

  // Reset edges are placed in the first half of a pclk cycle and away from
  // every clk edge, so each lands in a known cycle of both domains.
  function automatic bit reset_slot_clear(real t, int spans);
    for (int i = 0; i <= spans; i++)
      if (!(pclk_first_half(t + 20.0 * i) && clk_clear(t + 20.0 * i))) return 1'b0;
    return 1'b1;
  endfunction

  // edges at t, t + 20, ... t + 20 * spans all land in clear slots
  task automatic wait_reset_slot(int spans, real spread_ns);
    real start;
    start = $realtime + spread_ns;
    #0.1;
    while ($realtime < start) #0.1;
    while (!reset_slot_clear($realtime, spans)) #0.05;
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        lock;
    logic        holdover;
    logic        holdover_known;
    logic        spread_known;
    logic [47:0] p;
    logic [47:0] i1;
    logic [47:0] i2;
    logic [7:0]  n;
    logic [3:0]  lock_count;
    logic [3:0]  hit_count;
    logic [4:0]  build;
    logic [4:0]  sweep;
    logic [5:0]  completed;
    logic [15:0] spread;
  } loop_t;

  // loop registers and SRAM words as one update samples them
  typedef struct packed {
    logic [15:0] window;
    logic [15:0] jump;
    logic [3:0]  lock_count;
    logic [3:0]  hit_limit;
    logic [3:0]  shift;
    logic [15:0] threshold;
    logic [63:0] coeff;
    logic        coeff_known;
    logic [39:0] nominal;
    logic        nominal_known;
  } view_t;

  // state that an update reads at its start
  typedef struct packed {
    loop_t       s;
    logic [31:0] build_value;
    logic        build_known;
    logic [31:0] sweep_value;
    logic        sweep_known;
  } inputs_t;

  typedef struct packed {
    int          start;
    int          present;
    logic [3:0]  ref_index;
    logic [28:0] stamp;
    logic        first;
    logic        hit;
    logic        contended;
    logic [39:0] freq;
    logic [63:0] s0;
    logic [63:0] s1;
    logic [63:0] s2;
    logic [63:0] s2_known;
    logic        hist_write;
    logic [4:0]  hist_entry;
    logic [31:0] hist_value;
    logic        hist_known;
    logic        seen;
    logic        optional;
    logic        alt_write;
    logic        cancelled;
    logic        has_vector;
    logic [39:0] vector_freq;
    logic        has_schedule;
    int          schedule_cycle;
    int          cancel_at;
    int          id;
    logic        ambiguous;
    logic        unresolved;
    logic [28:0] in_stamp;
    inputs_t     inputs;
    loop_t       next;
  } flight_t;

  typedef struct packed {
    int          present;
    int          write_cycle;
    logic [3:0]  index;
    logic [28:0] stamp;
  } ingress_t;

  // a stored SRAM word with the versions a read may still return
  typedef struct packed {
    logic [63:0] value;
    logic [63:0] known;
    logic [63:0] prev;
    logic [63:0] prev_known;
    logic [63:0] alt;
    logic [63:0] alt_known;
    logic        prev_ok;
    logic        alt_ok;
    int          prev_until;
  } cell_t;

  typedef struct packed {
    int          key;
    logic        vtype;        // 1: word, 0: first update
    logic [39:0] freq;
    logic        hit;
    logic        lock;
    logic        holdover;
    logic [28:0] stamp;
  } vexp_t;

  typedef struct packed {
    int          key;
    logic        first;
    int          cycle;
  } sexp_t;

  loop_t       loop          [ENGINES][REFS];
  cell_t       state_cell    [ENGINES][16][16];
  cell_t       hist_cell     [ENGINES][16][32];
  // Queue arrays get a power-of-two size because Verilator 5.046 mixes up the
  // queues of an array of any other size.
  flight_t     flight        [QUEUE_LANES][$];
  ingress_t    pipe          [QUEUE_LANES][$];
  bit          pend_valid    [ENGINES][REFS];
  logic [28:0] pend_stamp    [ENGINES][REFS];
  int          pend_present  [ENGINES][REFS];
  int          last_start    [ENGINES];
  int          last_ref      [ENGINES];
  int          last_pick     [ENGINES];
  int          ref_last_start   [ENGINES][REFS];
  int          ref_last_present [ENGINES][REFS];
  int          ref_updates      [ENGINES][REFS];
  bit          ref_hold         [ENGINES][REFS];

  logic [11:0] r_enable    [ENGINES];
  logic [15:0] r_window    [ENGINES];
  logic [15:0] r_jump      [ENGINES];
  logic [3:0]  r_lockcount [ENGINES];
  logic [3:0]  r_hitlimit  [ENGINES];
  logic [3:0]  r_shift     [ENGINES];
  logic [15:0] r_threshold [ENGINES];
  logic [23:0] r_losstick  [ENGINES];
  logic [3:0]  r_mask      [ENGINES];
  logic [11:0] s_loss      [ENGINES];
  logic [11:0] s_overrun   [ENGINES];
  logic [11:0] s_hit       [ENGINES];
  logic        s_bad       [ENGINES];

  int          unk_from    [ENGINES][FLAGS];
  int          unk_to      [ENGINES][FLAGS];
  int          event_cycle [ENGINES][FLAGS];
  bit          clearing    [ENGINES][FLAGS];
  int          pin_from    [ENGINES][REFS];
  int          pin_to      [ENGINES][REFS];
  int          egress_free_until;
  int          irq_free_until;
  bit          irq_hist_known [4];
  bit          irq_hist_value [4];

  logic [63:0] latch_cand  [ENGINES][3];
  logic [63:0] latch_known [ENGINES][3];
  int          latch_count [ENGINES];
  logic [31:0] stage_value [ENGINES];
  bit          stage_known [ENGINES];

  bit          checking;
  int          words_seen;
  int          max_latency;
  int          uncontended_words;
  int          contended_words;

  // directed vectors attached to the scoreboard
  bit          vector_mode   [ENGINES];
  vexp_t       vector_expect [$];
  bit          schedule_mode [ENGINES];
  int          schedule_base [ENGINES];
  sexp_t       schedule_expect [$];

  // disable with an update in flight
  bit          watch_active;
  int          watch_engine;
  int          watch_ref;
  int          watch_fall;

  // loss-of-reference ticks, once a loss has shown their phase
  bit          tick_known  [ENGINES];
  int          tick_phase  [ENGINES];
  int          missed      [ENGINES][REFS];
  int          done_cycle  [ENGINES][REFS];
  int          clear_due   [ENGINES][REFS];
  int          clear_cycle [ENGINES][REFS];

  // register and coefficient writes whose landing cycle is still open
  typedef struct packed {
    int          id;
    int          engine;
    int          ref_index;
    logic [7:0]  fields;
    view_t       old_view;
    view_t       new_view;
    int          lo;
    int          hi;
    int          t_lo;
    int          t_hi;
  } write_t;

  typedef struct packed {
    int          flight_id;
    int          write_id;
    int          t_lo;
    int          t_hi;
    flight_t     f;
  } outcome_t;

  typedef struct packed {
    int          id;
    int          engine;
    int          ref_index;
  } held_t;

  write_t      writes   [$];
  outcome_t    outcomes [$];
  held_t       held     [$];
  int          next_flight_id;
  int          next_write_id;
  int          resolved_count;
  int          read_back_count;

  // interval measurement on the egress pins
  bit          interval_on;
  int          interval_first [ENGINES];
  int          interval_last  [ENGINES];
  int          interval_words [ENGINES];

  // ==========================================================================
  // Loop arithmetic of one update
  // ==========================================================================

  function automatic logic [28:0] decode_stamp(logic [23:0] coarse, logic [31:0] thermo);
    logic [33:0] taps;
    int          fine;
    taps = {1'b0, thermo, 1'b1};
    fine = 0;
    for (int i = 0; i < 32; i++)
      if (int'(taps[i]) + int'(taps[i+1]) + int'(taps[i+2]) >= 2) fine++;
    return 29'(({5'd0, coarse} << 5) + fine);
  endfunction

  function automatic longint sat_signed(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint clamp_u40(longint value);
    if (value < 0) return 0;
    if (value > 64'sh00ff_ffff_ffff) return 64'sh00ff_ffff_ffff;
    return value;
  endfunction

  function automatic view_t current_view(int e, int r);
    view_t v;
    v.window        = r_window[e];
    v.jump          = r_jump[e];
    v.lock_count    = r_lockcount[e];
    v.hit_limit     = r_hitlimit[e];
    v.shift         = r_shift[e];
    v.threshold     = r_threshold[e];
    v.coeff         = state_cell[e][r][1].value;
    v.coeff_known   = state_cell[e][r][1].known == '1;
    v.nominal       = state_cell[e][r][4].value[39:0];
    v.nominal_known = state_cell[e][r][4].known[39:0] == '1;
    return v;
  endfunction

  function automatic inputs_t current_inputs(int e, int r);
    inputs_t in;
    in.s           = loop[e][r];
    in.build_value = hist_cell[e][r][loop[e][r].build].value[31:0];
    in.build_known = hist_cell[e][r][loop[e][r].build].known[31:0] == '1;
    in.sweep_value = hist_cell[e][r][loop[e][r].sweep].value[31:0];
    in.sweep_known = hist_cell[e][r][loop[e][r].sweep].known[31:0] == '1;
    return in;
  endfunction

  function automatic void compute_update(input int e, input int r, input logic [28:0] stamp,
                                         input inputs_t in, input view_t v, inout flight_t f);
    loop_t       s;
    loop_t       ns;
    logic [63:0] coeff;
    logic [39:0] nominal;
    longint      kp, ki, ki2, p, i1, i2, diff, error, magnitude, t1, t2, tp, freq;
    logic [44:0] d45;
    int          sp, si, si2, k;
    logic [31:0] fv, entry, swept;
    logic [32:0] term;
    longint      delta;
    bit          sweep_known, build_known;

    s       = in.s;
    coeff   = v.coeff;
    nominal = v.nominal;
    if (!v.coeff_known || !v.nominal_known)
      fail($sformatf("bench: engine %0d reference %0d updated with unknown coefficients", e, r));
    ns = s;
    f.stamp    = stamp;
    f.in_stamp = stamp;
    f.inputs   = in;

    // first update after initialization
    if (!s.valid) begin
      ns.valid          = 1'b1;
      ns.lock           = 1'b0;
      ns.holdover       = 1'b0;
      ns.holdover_known = 1'b1;
      ns.spread_known   = 1'b1;
      ns.p              = 48'(({19'd0, stamp} << 16) + {8'd0, nominal});
      ns.i1             = {8'd0, nominal};
      ns.i2             = '0;
      ns.n              = '0;
      ns.lock_count     = '0;
      ns.hit_count      = '0;
      ns.build          = '0;
      ns.sweep          = '0;
      ns.completed      = '0;
      ns.spread         = '0;
      f.first      = 1'b1;
      f.hit        = 1'b0;
      f.freq       = '0;
      f.hist_write = 1'b0;
      f.s0         = {ns.completed, ns.sweep, ns.build, ns.p};
      f.s1         = {ns.hit_count, ns.lock_count, ns.n, ns.i1};
      f.s2         = {ns.spread, ns.i2};
      f.s2_known   = '1;
      f.next       = ns;
      return;
    end

    // phase error
    kp  = longint'($signed(coeff[15:0]));
    ki  = longint'($signed(coeff[31:16]));
    ki2 = longint'($signed(coeff[47:32]));
    sp  = int'(coeff[52:48]);
    si  = int'(coeff[57:53]);
    si2 = int'(coeff[62:58]);
    p   = longint'({16'd0, s.p});
    i1  = longint'($signed(s.i1));
    i2  = longint'($signed(s.i2));
    diff      = (longint'({35'd0, stamp}) <<< 16) - p;
    d45       = diff[44:0];
    error     = sat_signed(longint'($signed(d45)), 32);
    magnitude = (error < 0) ? -error : error;
    f.first   = 1'b0;

    // phase hit or loop filter
    if (s.lock && magnitude > (longint'(v.jump) <<< 16)) begin
      f.hit = 1'b1;
      freq  = clamp_u40(i1);
      ns.p  = 48'((longint'({35'd0, stamp}) <<< 16) + freq);
      ns.hit_count = s.hit_count + 4'd1;
      if (ns.hit_count >= v.hit_limit) begin
        ns.lock       = 1'b0;
        ns.lock_count = '0;
        ns.hit_count  = '0;
      end
    end else begin
      f.hit = 1'b0;
      t2    = (ki2 * error) >>> si2;
      t1    = (ki * error) >>> si;
      tp    = (kp * error) >>> sp;
      i2    = sat_signed(i2 + t2, 48);
      i1    = sat_signed(i1 + t1 + i2, 48);
      freq  = clamp_u40(i1 + tp);
      ns.i1 = i1[47:0];
      ns.i2 = i2[47:0];
      ns.p  = 48'(p + freq);
      ns.hit_count = '0;
      if (magnitude <= (longint'(v.window) <<< 16)) begin
        ns.lock_count = (s.lock_count == 4'd15) ? 4'd15 : s.lock_count + 4'd1;
        if (ns.lock_count >= v.lock_count) ns.lock = 1'b1;
      end else begin
        ns.lock_count = '0;
        ns.lock       = 1'b0;
      end
    end
    f.freq = freq[39:0];

    // history entry being built
    k  = int'(v.shift);
    fv = f.freq[39:8];
    term = ({1'b0, fv} + {25'd0, s.n}) >> k;
    build_known = in.build_known;
    if (s.n == 0) begin
      entry = term[31:0];
      f.hist_known = 1'b1;
    end else begin
      entry = in.build_value + term[31:0];
      f.hist_known = build_known;
    end
    f.hist_write = 1'b1;
    f.hist_entry = s.build;
    f.hist_value = entry;

    // holdover quality sweep
    swept       = in.sweep_value;
    sweep_known = in.sweep_known;
    if (s.sweep != s.build) begin
      delta = longint'({32'd0, swept}) - longint'({32'd0, fv});
      if (delta < 0) delta = -delta;
      if (delta > 65535) delta = 65535;
      if (!sweep_known) ns.spread_known = 1'b0;
      else if (delta > longint'({48'd0, s.spread})) ns.spread = delta[15:0];
    end
    if (int'(s.n) + 1 == (1 << k)) begin
      ns.n         = '0;
      ns.build     = s.build + 5'd1;
      ns.completed = (s.completed >= 6'd32) ? 6'd32 : s.completed + 6'd1;
    end else begin
      ns.n = s.n + 8'd1;
    end
    if (s.sweep == 5'd31) begin
      if (ns.completed != 6'd32) begin
        ns.holdover       = 1'b0;
        ns.holdover_known = 1'b1;
      end else begin
        ns.holdover       = ns.spread <= v.threshold;
        ns.holdover_known = ns.spread_known;
      end
      ns.spread       = '0;
      ns.spread_known = 1'b1;
    end
    ns.sweep = s.sweep + 5'd1;

    f.s0       = {ns.completed, ns.sweep, ns.build, ns.p};
    f.s1       = {ns.hit_count, ns.lock_count, ns.n, ns.i1};
    f.s2       = {ns.spread, ns.i2};
    f.s2_known = ns.spread_known ? '1 : {16'd0, 48'hffff_ffff_ffff};
    f.next     = ns;
  endfunction

  // ==========================================================================
  // Writes that land while updates are in flight
  // ==========================================================================

  // fields W, J, L, H, k, Q, COEFFICIENTS, NOMINAL and the update cycle that samples each
  function automatic int field_offset(int k);
    case (k)
      0, 1:    return 3;
      2, 3:    return 5;
      4:       return 4;
      5:       return 10;
      6:       return 1;
      default: return 2;
    endcase
  endfunction

  function automatic logic [7:0] changed_fields(view_t a, view_t b);
    logic [7:0] m;
    m[0] = a.window != b.window;
    m[1] = a.jump != b.jump;
    m[2] = a.lock_count != b.lock_count;
    m[3] = a.hit_limit != b.hit_limit;
    m[4] = a.shift != b.shift;
    m[5] = a.threshold != b.threshold;
    m[6] = a.coeff != b.coeff || a.coeff_known != b.coeff_known;
    m[7] = a.nominal != b.nominal || a.nominal_known != b.nominal_known;
    return m;
  endfunction

  function automatic view_t mix_view(view_t base, write_t w, logic [7:0] take_new);
    view_t v;
    v = base;
    for (int k = 0; k < 8; k++) begin
      view_t src;
      if (!w.fields[k]) continue;
      src = take_new[k] ? w.new_view : w.old_view;
      case (k)
        0: v.window     = src.window;
        1: v.jump       = src.jump;
        2: v.lock_count = src.lock_count;
        3: v.hit_limit  = src.hit_limit;
        4: v.shift      = src.shift;
        5: v.threshold  = src.threshold;
        6: begin
          v.coeff       = src.coeff;
          v.coeff_known = src.coeff_known;
        end
        default: begin
          v.nominal       = src.nominal;
          v.nominal_known = src.nominal_known;
        end
      endcase
    end
    return v;
  endfunction

  function automatic bit same_result(flight_t a, flight_t b);
    return a.first == b.first && a.hit == b.hit && a.freq == b.freq && a.next == b.next &&
           a.s0 == b.s0 && a.s1 == b.s1 && a.s2 == b.s2 && a.s2_known == b.s2_known &&
           a.hist_write == b.hist_write && a.hist_entry == b.hist_entry &&
           a.hist_value == b.hist_value && a.hist_known == b.hist_known;
  endfunction

  // the one open write, if any, that an update of r starting at s may see
  function automatic int write_for(int e, int r, int s);
    int found;
    found = -1;
    foreach (writes[i]) begin
      bit hit;
      if (writes[i].engine != e || (writes[i].ref_index >= 0 && writes[i].ref_index != r)) continue;
      hit = 1'b0;
      for (int k = 0; k < 8; k++)
        if (writes[i].fields[k] && s + field_offset(k) > writes[i].lo && s + field_offset(k) <= writes[i].hi)
          hit = 1'b1;
      if (!hit) continue;
      if (found >= 0) fail($sformatf("bench: two writes in flight for one update of engine %0d reference %0d", e, r));
      found = i;
    end
    return found;
  endfunction

  // One outcome for each landing cycle range that the update's sampling
  // cycles tell apart, merged where the results agree.
  function automatic void branch_update(int e, int r, int s, int wi, inout flight_t f);
    write_t      w;
    int          low, high, cut_count;
    int          cuts [$];
    flight_t     results [$];
    int          range_lo [$];
    int          range_hi [$];
    view_t       base;

    w    = writes[wi];
    base = current_view(e, r);
    low  = (w.lo > w.t_lo) ? w.lo : w.t_lo;
    high = (w.hi < w.t_hi) ? w.hi : w.t_hi;
    for (int k = 0; k < 8; k++) begin
      int sample;
      bit seen;
      if (!w.fields[k]) continue;
      sample = s + field_offset(k);
      if (sample <= low || sample > high) continue;
      seen = 1'b0;
      foreach (cuts[i]) if (cuts[i] == sample) seen = 1'b1;
      if (!seen) cuts.push_back(sample);
    end
    cuts.sort();
    cut_count = cuts.size();

    for (int i = 0; i <= cut_count; i++) begin
      int          a, b, match;
      logic [7:0]  take_new;
      flight_t     g;
      a = (i == 0) ? low : cuts[i-1];
      b = (i == cut_count) ? high : cuts[i] - 1;
      if (a > b) continue;
      for (int k = 0; k < 8; k++) take_new[k] = b < s + field_offset(k);
      g = f;
      compute_update(e, r, f.in_stamp, f.inputs, mix_view(base, w, take_new), g);
      match = -1;
      foreach (results[j]) if (match < 0 && same_result(results[j], g)) match = j;
      if (match >= 0) begin
        if (a < range_lo[match]) range_lo[match] = a;
        if (b > range_hi[match]) range_hi[match] = b;
      end else begin
        results.push_back(g);
        range_lo.push_back(a);
        range_hi.push_back(b);
      end
    end

    if (results.size() == 0) return;
    f = results[0];
    if (results.size() == 1) return;
    f.ambiguous = 1'b1;
    f.id        = ++next_flight_id;
    foreach (results[j]) begin
      outcome_t o;
      o.flight_id = f.id;
      o.write_id  = w.id;
      o.t_lo      = range_lo[j];
      o.t_hi      = range_hi[j];
      o.f         = results[j];
      outcomes.push_back(o);
      if (results[j].hit) status_event(e, F_HIT + r, s + WORD_DELAY, s + 1);
    end
    pin_free(e, r, s + WORD_DELAY, s + WORD_DELAY);

    // outcomes that the egress word and lock pin cannot tell apart are
    // settled by reading the state back, so the reference waits for that
    for (int j = 0; j < results.size(); j++)
      for (int k = j + 1; k < results.size(); k++)
        if (results[j].freq == results[k].freq && results[j].next.lock == results[k].next.lock)
          ref_hold[e][r] = 1'b1;
  endfunction

  function automatic int outcome_count(int id);
    int count;
    count = 0;
    foreach (outcomes[i]) if (outcomes[i].flight_id == id) count++;
    return count;
  endfunction

  function automatic int find_write(int id);
    foreach (writes[i]) if (writes[i].id == id) return i;
    return -1;
  endfunction

  // the landing cycle range of an outcome narrows that of its write
  function automatic void narrow_write(outcome_t o);
    int wi;
    wi = find_write(o.write_id);
    if (wi < 0) return;
    if (o.t_lo > writes[wi].t_lo) writes[wi].t_lo = o.t_lo;
    if (o.t_hi < writes[wi].t_hi) writes[wi].t_hi = o.t_hi;
    if (writes[wi].t_lo > writes[wi].t_hi)
      fail($sformatf("engine %0d: updates in flight saw a register or coefficient write land in no single cycle (fields %b)",
                     writes[wi].engine, writes[wi].fields));
    resolved_count++;
  endfunction

  function automatic void drop_outcomes(int id);
    for (int i = outcomes.size() - 1; i >= 0; i--)
      if (outcomes[i].flight_id == id) outcomes.delete(i);
  endfunction

  // keep the outcomes that pass, and settle the flight when one is left
  function automatic void settle_flight(int e, int i, int c);
    outcome_t o;
    int       r;
    int       count;
    count = outcome_count(flight[e][i].id);
    if (count == 0) begin
      flight[e][i].ambiguous = 1'b0;
      return;
    end
    if (count > 1) return;
    foreach (outcomes[j]) if (outcomes[j].flight_id == flight[e][i].id) o = outcomes[j];
    narrow_write(o);
    drop_outcomes(flight[e][i].id);
    r = int'(flight[e][i].ref_index);
    flight[e][i].first      = o.f.first;
    flight[e][i].hit        = o.f.hit;
    flight[e][i].freq       = o.f.freq;
    flight[e][i].s0         = o.f.s0;
    flight[e][i].s1         = o.f.s1;
    flight[e][i].s2         = o.f.s2;
    flight[e][i].s2_known   = o.f.s2_known;
    flight[e][i].hist_write = o.f.hist_write;
    flight[e][i].hist_entry = o.f.hist_entry;
    flight[e][i].hist_value = o.f.hist_value;
    flight[e][i].hist_known = o.f.hist_known;
    flight[e][i].next       = o.f.next;
    flight[e][i].ambiguous  = 1'b0;
    if (c > flight[e][i].start + WORD_DELAY - 1 && flight[e][i].cancel_at > flight[e][i].start + 10 &&
        !flight[e][i].cancelled) begin
      loop[e][r] = o.f.next;
      if (o.f.hit) s_hit[e][r] = 1'b1;
    end
  endfunction

  function automatic void keep_outcomes(int id, bit by_freq, logic [39:0] freq, bit by_lock, logic lock);
    int count;
    count = outcome_count(id);
    for (int i = outcomes.size() - 1; i >= 0; i--) begin
      if (outcomes[i].flight_id != id) continue;
      if (by_freq && outcomes[i].f.freq != freq) outcomes.delete(i);
      else if (by_lock && outcomes[i].f.next.lock != lock) outcomes.delete(i);
    end
    if (count > 0 && outcome_count(id) == 0)
      fail($sformatf("%s %0s matches no outcome of the write in flight", by_freq ? "egress word F" : "lock pin",
                     by_freq ? $sformatf("%h", freq) : $sformatf("%b", lock)));
  endfunction

  // the egress word in cycle 11 and the lock pin in cycle 12 settle outcomes
  function automatic void settle_by_ports(int c);
    for (int e = 0; e < ENGINES; e++)
      foreach (flight[e][i]) begin
        int s;
        int r;
        if (!flight[e][i].ambiguous || flight[e][i].unresolved) continue;
        s = flight[e][i].start;
        r = int'(flight[e][i].ref_index);
        if (c == s + WORD_DELAY && !flight[e][i].first && !flight[e][i].cancelled &&
            flight[e][i].cancel_at > s + 9 && egr_valid[e] === 1'b1 && egr_index[4*e +: 4] == 4'(r)) begin
          keep_outcomes(flight[e][i].id, 1'b1, egr_freq[40*e +: 40], 1'b0, 1'b0);
          settle_flight(e, i, c);
        end
        if (c == s + WORD_DELAY + 1 && flight[e][i].ambiguous) begin
          if (lock_vector[12*e + r] === 1'b0 || lock_vector[12*e + r] === 1'b1)
            keep_outcomes(flight[e][i].id, 1'b0, '0, 1'b1, lock_vector[12*e + r]);
          settle_flight(e, i, c);
          if (flight[e][i].ambiguous) begin
            flight[e][i].unresolved = 1'b1;
            held.push_back('{flight[e][i].id, e, r});
            foreach (outcomes[j])
              if (outcomes[j].flight_id == flight[e][i].id && outcomes[j].f.next.holdover != loop[e][r].holdover)
                loop[e][r].holdover_known = 1'b0;
          end
        end
      end
  endfunction

  // a write's landing range is known at its end, which removes outcomes
  function automatic void close_write(int wi, int c_end, bit landed);
    int low, high;
    writes[wi].hi = c_end;
    low  = landed ? writes[wi].lo : NEVER;
    high = landed ? c_end : NEVER;
    if (!landed) writes[wi].t_lo = NEVER;
    for (int i = outcomes.size() - 1; i >= 0; i--) begin
      if (outcomes[i].write_id != writes[wi].id) continue;
      if (outcomes[i].t_lo < low) outcomes[i].t_lo = low;
      if (outcomes[i].t_hi > high) outcomes[i].t_hi = high;
      if (outcomes[i].t_lo > outcomes[i].t_hi) outcomes.delete(i);
    end
    for (int e = 0; e < ENGINES; e++)
      foreach (flight[e][i])
        if (flight[e][i].ambiguous && !flight[e][i].unresolved) settle_flight(e, i, cycle);
  endfunction

  // open a write and give the updates already in flight their outcomes
  function automatic void open_write(int e, int r, view_t prior, view_t later, int c_start);
    write_t w;
    w.id        = ++next_write_id;
    w.engine    = e;
    w.ref_index = r;
    w.fields    = changed_fields(prior, later);
    w.old_view  = prior;
    w.new_view  = later;
    w.lo        = c_start;
    w.hi        = NEVER;
    w.t_lo      = LONG_AGO;
    w.t_hi      = NEVER;
    if (w.fields == 0) return;
    writes.push_back(w);
    foreach (flight[e][i]) begin
      int wi;
      if (r >= 0 && int'(flight[e][i].ref_index) != r) continue;
      if (flight[e][i].start + 10 < c_start || flight[e][i].cancelled) continue;
      wi = write_for(e, int'(flight[e][i].ref_index), flight[e][i].start);
      if (wi < 0) continue;
      if (flight[e][i].ambiguous) begin
        fail($sformatf("bench: engine %0d update of reference %0d already waits on another write", e, flight[e][i].ref_index));
        continue;
      end
      branch_update(e, int'(flight[e][i].ref_index), flight[e][i].start, wi, flight[e][i]);
    end
  endfunction

  function automatic int open_write_index(int e, int r);
    for (int i = writes.size() - 1; i >= 0; i--)
      if (writes[i].engine == e && writes[i].ref_index == r && writes[i].hi == NEVER) return i;
    return -1;
  endfunction

  function automatic void retire_writes(int c);
    for (int i = writes.size() - 1; i >= 0; i--) begin
      bit used;
      if (writes[i].hi == NEVER || c <= writes[i].hi + 16) continue;
      used = 1'b0;
      foreach (outcomes[j]) if (outcomes[j].write_id == writes[i].id) used = 1'b1;
      if (!used) writes.delete(i);
    end
  endfunction

  // ==========================================================================
  // Uncertainty windows and SRAM shadow
  // ==========================================================================

  function automatic bit flag_known(int e, int index, int c);
    return !(c >= unk_from[e][index] && c <= unk_to[e][index]);
  endfunction

  function automatic void mark_unknown(int e, int index, int from, int to);
    if (unk_to[e][index] >= from - 1 && unk_from[e][index] <= to + 1 && unk_to[e][index] != NEVER) begin
      if (from < unk_from[e][index]) unk_from[e][index] = from;
      if (to > unk_to[e][index]) unk_to[e][index] = to;
    end else if (unk_to[e][index] == NEVER && !clearing[e][index]) begin
      unk_from[e][index] = from;
      unk_to[e][index]   = to;
    end else if (unk_to[e][index] != NEVER) begin
      unk_from[e][index] = from;
      unk_to[e][index]   = to;
    end
  endfunction

  // a status event sets the bit, and a clear in progress makes it ambiguous
  function automatic void status_event(int e, int index, int c, int from);
    event_cycle[e][index] = c;
    mark_unknown(e, index, from, c + 3);
  endfunction

  function automatic void pin_free(int e, int r, int from, int to);
    if (pin_to[e][r] >= from - 1 && pin_from[e][r] <= to + 1) begin
      if (from < pin_from[e][r]) pin_from[e][r] = from;
      if (to > pin_to[e][r]) pin_to[e][r] = to;
    end else begin
      pin_from[e][r] = from;
      pin_to[e][r]   = to;
    end
  endfunction

  function automatic void cell_write(inout cell_t entry, input logic [63:0] value,
                                     input logic [63:0] known, input int c);
    entry.prev       = entry.value;
    entry.prev_known = entry.known;
    entry.prev_ok    = 1'b1;
    entry.prev_until = c;
    entry.value      = value;
    entry.known      = known;
    entry.alt_ok     = 1'b0;
  endfunction

  // the write may or may not have happened
  function automatic void cell_maybe(inout cell_t entry, input logic [63:0] value,
                                     input logic [63:0] known);
    entry.alt       = value;
    entry.alt_known = known;
    entry.alt_ok    = 1'b1;
  endfunction

  // a write already applied may not have happened
  function automatic void cell_either_prev(inout cell_t entry);
    if (!entry.prev_ok) return;
    entry.alt       = entry.value;
    entry.alt_known = entry.known;
    entry.alt_ok    = 1'b1;
    entry.value     = entry.prev;
    entry.known     = entry.prev_known;
  endfunction

  function automatic void cell_forget(inout cell_t entry);
    entry.known      = '0;
    entry.prev_ok    = 1'b0;
    entry.alt_ok     = 1'b0;
  endfunction

  // candidates that a read in the window starting at c_start may return
  function automatic int cell_candidates(input cell_t entry, input int c_start,
                                         output logic [63:0] value [3], output logic [63:0] known [3]);
    int count;
    count = 0;
    value[count] = entry.value;
    known[count] = entry.known;
    count++;
    if (entry.alt_ok) begin
      value[count] = entry.alt;
      known[count] = entry.alt_known;
      count++;
    end
    if (entry.prev_ok && c_start <= entry.prev_until + 3) begin
      value[count] = entry.prev;
      known[count] = entry.prev_known;
      count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Scoreboard reset and initial state
  // ==========================================================================

  function automatic void clear_engine_state(int e, int c);
    r_enable[e]    = '0;
    r_window[e]    = '0;
    r_jump[e]      = '0;
    r_lockcount[e] = '0;
    r_hitlimit[e]  = '0;
    r_shift[e]     = '0;
    r_threshold[e] = '0;
    r_losstick[e]  = '0;
    r_mask[e]      = '0;
    s_loss[e]      = '0;
    s_overrun[e]   = '0;
    s_hit[e]       = '0;
    s_bad[e]       = 1'b0;
    for (int i = 0; i < FLAGS; i++) begin
      unk_from[e][i]    = c - 1;
      unk_to[e][i]      = c + 1;
      event_cycle[e][i] = LONG_AGO;
      clearing[e][i]    = 1'b0;
    end
    for (int r = 0; r < REFS; r++) begin
      loop[e][r].valid          = 1'b0;
      loop[e][r].lock           = 1'b0;
      loop[e][r].holdover       = 1'b0;
      loop[e][r].holdover_known = 1'b1;
      pend_valid[e][r]          = 1'b0;
      missed[e][r]              = 0;
      done_cycle[e][r]          = LONG_AGO;
      clear_due[e][r]           = NEVER;
      clear_cycle[e][r]         = LONG_AGO;
      pin_from[e][r]            = c;
      pin_to[e][r]              = c;
      ref_last_start[e][r]      = LONG_AGO;
    end
    pipe[e].delete();
    for (int i = vector_expect.size() - 1; i >= 0; i--)
      if (vector_expect[i].key / REFS == e) vector_expect.delete(i);
    for (int i = schedule_expect.size() - 1; i >= 0; i--)
      if (schedule_expect[i].key / REFS == e) schedule_expect.delete(i);
    tick_known[e]  = 1'b0;
    for (int i = writes.size() - 1; i >= 0; i--) if (writes[i].engine == e) writes.delete(i);
    for (int i = held.size() - 1; i >= 0; i--) if (held[i].engine == e) held.delete(i);
    last_start[e]  = LONG_AGO;
    last_ref[e]    = -1;
    last_pick[e]   = -1;
  endfunction

  // The write-back words of cycle c - 1 hold either version, because the
  // core may have entered reset before or after that cycle's edge. Earlier
  // words were written and later ones were not.
  function automatic void abort_flights(int e, int c);
    foreach (flight[e][i]) begin
      flight_t f;
      int      s;
      f = flight[e][i];
      s = f.start;
      if (f.cancelled || f.alt_write) continue;
      for (int w = 0; w < 3; w++) begin
        int word;
        word = (w == 0) ? 0 : (w == 1) ? 2 : 3;
        if (s + 12 + w == c - 1 && s + 12 + w < f.cancel_at)
          cell_either_prev(state_cell[e][f.ref_index][word]);
      end
      if (f.hist_write && s + 12 == c - 1 && s + 12 < f.cancel_at)
        cell_forget(hist_cell[e][f.ref_index][f.hist_entry]);
    end
    flight[e].delete();
  endfunction

  // Registers loaded at the second edge after the fall may already be cleared
  function automatic void reset_edge_cycle(int c);
    for (int e = 0; e < ENGINES; e++) begin
      foreach (flight[e][i])
        if (flight[e][i].start + WORD_DELAY == c) flight[e][i].optional = 1'b1;
      for (int r = 0; r < REFS; r++) pin_free(e, r, c, c);
    end
    if (irq_free_until < c) irq_free_until = c;
  endfunction

  // SRAM contents, the write stage and the read latch are kept. The output
  // registers may clear one edge after the core, so this cycle is not judged.
  function automatic void sb_core_reset(int c);
    core_resets++;
    for (int e = 0; e < ENGINES; e++) begin
      abort_flights(e, c);
      clear_engine_state(e, c);
    end
    egress_free_until = c;
    irq_free_until    = c + 1;
    watch_active      = 1'b0;
  endfunction

  function automatic int expect_count(int e, int r, bit schedule);
    int count;
    count = 0;
    if (schedule) begin
      foreach (schedule_expect[i]) if (schedule_expect[i].key == REFS * e + r) count++;
    end else begin
      foreach (vector_expect[i]) if (vector_expect[i].key == REFS * e + r) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Update start, flags and write-back
  // ==========================================================================

  function automatic void start_update(int e, int r, int c);
    flight_t f;
    vexp_t   v;
    sexp_t   x;
    int      wi;
    f = '0;
    f.start     = c;
    f.present   = pend_present[e][r];
    f.ref_index = 4'(r);
    f.contended = c != pend_present[e][r] + SLOT_DELAY + 1;
    f.cancel_at = NEVER;
    foreach (held[i])
      if (held[i].engine == e && held[i].ref_index == r)
        fail($sformatf("bench: engine %0d reference %0d updated before its last update was read back", e, r));
    compute_update(e, r, pend_stamp[e][r], current_inputs(e, r), current_view(e, r), f);
    wi = write_for(e, r, c);
    if (wi >= 0) branch_update(e, r, c, wi, f);
    pend_valid[e][r]     = 1'b0;
    last_start[e]        = c;
    last_ref[e]          = r;
    last_pick[e]         = r;
    ref_last_start[e][r] = c;
    ref_updates[e][r]++;

    if (watch_active && watch_engine == e && watch_ref == r) f.optional = 1'b1;

    // register views change around cycle 11 of the update
    mark_unknown(e, F_LOCK + r, c + 9, c + 13);
    mark_unknown(e, F_HOLD + r, c + 9, c + 13);
    if (f.first) mark_unknown(e, F_VALID + r, c, c + 13);
    if (f.hit) status_event(e, F_HIT + r, c + WORD_DELAY, c + 1);
    if (f.next.lock != loop[e][r].lock) pin_free(e, r, c + WORD_DELAY, c + WORD_DELAY);

    // cross-check against the directed vectors
    if (vector_mode[e]) begin
      if (expect_count(e, r, 1'b0) == 0) begin
        fail($sformatf("vectors: engine %0d reference %0d update without an expectation", e, r));
      end else begin
        foreach (vector_expect[i])
          if (vector_expect[i].key == REFS * e + r) begin
            v = vector_expect[i];
            vector_expect.delete(i);
            break;
          end
        if (v.stamp != f.stamp)
          fail($sformatf("vectors: engine %0d T decoded %0d, vector %0d", e, f.stamp, v.stamp));
        if (v.vtype != !f.first)
          fail($sformatf("vectors: engine %0d first-update mismatch at T %0d", e, f.stamp));
        if (v.vtype && !f.first) begin
          f.has_vector  = 1'b1;
          f.vector_freq = v.freq;
          if (v.freq != f.freq || v.hit != f.hit || v.lock != f.next.lock ||
              (f.next.holdover_known && v.holdover != f.next.holdover))
            fail($sformatf("vectors: scoreboard F %h hit %0d lock %0d holdover %0d, vector F %h hit %0d lock %0d holdover %0d",
                           f.freq, f.hit, f.next.lock, f.next.holdover, v.freq, v.hit, v.lock, v.holdover));
        end
      end
    end
    if (schedule_mode[e]) begin
      if (expect_count(e, r, 1'b1) == 0) begin
        fail($sformatf("schedule: engine %0d reference %0d started at case cycle %0d without an expectation",
                       e, r, c - schedule_base[e]));
      end else begin
        foreach (schedule_expect[i])
          if (schedule_expect[i].key == REFS * e + r) begin
            x = schedule_expect[i];
            schedule_expect.delete(i);
            break;
          end
        if (x.first != f.first || x.cycle != c + WORD_DELAY - schedule_base[e])
          fail($sformatf("schedule: reference %0d word cycle %0d first %0d, vector %0d first %0d",
                         r, c + WORD_DELAY - schedule_base[e], f.first, x.cycle, x.first));
        f.has_schedule   = 1'b1;
        f.schedule_cycle = x.cycle + schedule_base[e];
      end
    end
    flight[e].push_back(f);
  endfunction

  function automatic void apply_flags(int e, int i, int c);
    flight_t f;
    int      r;
    f = flight[e][i];
    r = int'(f.ref_index);
    loop[e][r] = f.next;
    if (f.hit) s_hit[e][r] = 1'b1;
    done_cycle[e][r] = c;
    missed[e][r]     = 0;
  endfunction

  function automatic void apply_writes(int e, int i, int c);
    flight_t f;
    int      r;
    f = flight[e][i];
    r = int'(f.ref_index);
    if (f.cancelled && !f.alt_write) return;
    if (c >= f.cancel_at) return;
    if (f.unresolved) begin
      if (c == f.start + 12) begin
        cell_write(state_cell[e][r][0], f.s0, '0, c);
        if (f.hist_write) cell_write(hist_cell[e][r][f.hist_entry], {32'd0, f.hist_value}, '0, c);
      end
      if (c == f.start + 13) cell_write(state_cell[e][r][2], f.s1, '0, c);
      if (c == f.start + 14) cell_write(state_cell[e][r][3], f.s2, '0, c);
      return;
    end
    if (c == f.start + 12) begin
      if (f.alt_write) cell_maybe(state_cell[e][r][0], f.s0, '1);
      else cell_write(state_cell[e][r][0], f.s0, '1, c);
      if (f.hist_write) begin
        if (f.alt_write) cell_forget(hist_cell[e][r][f.hist_entry]);
        else cell_write(hist_cell[e][r][f.hist_entry], {32'd0, f.hist_value},
                        f.hist_known ? 64'h0000_0000_ffff_ffff : '0, c);
      end
    end
    if (c == f.start + 13) begin
      if (f.alt_write) cell_maybe(state_cell[e][r][2], f.s1, '1);
      else cell_write(state_cell[e][r][2], f.s1, '1, c);
    end
    if (c == f.start + 14) begin
      if (f.alt_write) cell_maybe(state_cell[e][r][3], f.s2, f.s2_known);
      else cell_write(state_cell[e][r][3], f.s2, f.s2_known, c);
    end
  endfunction

  // ==========================================================================
  // One core cycle of one engine
  // ==========================================================================

  function automatic void engine_cycle(int e, int c);
    int since;
    int base;
    int pick;
    int candidates;
    int r;

    // flags at cycle 11, write-back in cycles 12 to 14
    foreach (flight[e][i]) begin
      if (!flight[e][i].cancelled && !flight[e][i].alt_write && flight[e][i].start + WORD_DELAY == c &&
          flight[e][i].cancel_at > flight[e][i].start + 10)
        apply_flags(e, i, c);
      if (c >= flight[e][i].start + 12 && c <= flight[e][i].start + 14) apply_writes(e, i, c);
    end
    while (flight[e].size() > 0 && flight[e][0].start + 24 < c) flight[e].pop_front();

    // loss ticks and the clears they cause
    if (tick_known[e] && r_losstick[e] != 0 && (c - tick_phase[e]) % int'(r_losstick[e]) == 0)
      for (r = 0; r < REFS; r++) begin
        if (!r_enable[e][r] || !loop[e][r].valid || done_cycle[e][r] == c) begin
          missed[e][r] = 0;
        end else if (missed[e][r] >= 1) begin
          missed[e][r]    = 2;
          clear_due[e][r] = c + 1;
        end else begin
          missed[e][r] = 1;
        end
      end
    for (r = 0; r < REFS; r++)
      if (clear_due[e][r] == c) begin
        clear_due[e][r] = NEVER;
        exact_clear(e, r, c);
      end

    // start rule and round-robin pick
    since = c - last_start[e];
    if (since == 8 || since >= 15) begin
      base = (last_pick[e] < 0) ? 0 : (last_pick[e] + 1) % REFS;
      pick = -1;
      candidates = 0;
      for (int step = 0; step < REFS; step++) begin
        r = (base + step) % REFS;
        if (pend_valid[e][r] && !(since == 8 && r == last_ref[e])) begin
          candidates++;
          if (pick < 0) pick = r;
        end
      end
      if (pick >= 0) begin
        if (last_pick[e] < 0 && candidates > 1)
          fail($sformatf("bench: engine %0d picks among %0d samples with no previous pick", e, candidates));
        start_update(e, pick, c);
      end
    end

    // pending slot writes
    while (pipe[e].size() > 0 && pipe[e][0].write_cycle <= c) begin
      ingress_t x;
      x = pipe[e].pop_front();
      r = int'(x.index);
      if (r >= REFS) begin
        s_bad[e] = 1'b1;
        status_event(e, F_BAD, c, c - 2);
      end else if (!r_enable[e][r] || clear_cycle[e][r] == c) begin
      end else if (pend_valid[e][r]) begin
        s_overrun[e][r] = 1'b1;
        status_event(e, F_OVERRUN + r, c, c);
      end else begin
        pend_valid[e][r]   = 1'b1;
        pend_stamp[e][r]   = x.stamp;
        pend_present[e][r] = x.present;
      end
    end
  endfunction

  function automatic bit engine_quiet(int e);
    bit quiet;
    quiet = pipe[e].size() == 0 && ing_valid[e] !== 1'b1;
    for (int r = 0; r < REFS; r++) if (pend_valid[e][r]) quiet = 0;
    foreach (flight[e][i]) if (flight[e][i].start + 14 >= cycle) quiet = 0;
    return quiet;
  endfunction

  function automatic bit ref_busy(int e, int r);
    bit busy;
    busy = pend_valid[e][r] || ing_valid[e] === 1'b1 && int'(ing_index[4*e +: 4]) == r;
    foreach (pipe[e][i]) if (int'(pipe[e][i].index) == r) busy = 1;
    return busy;
  endfunction

  function automatic void cancel_reference(int e, int r, int c, int word_limit);
    pend_valid[e][r] = 1'b0;
    for (int i = pipe[e].size() - 1; i >= 0; i--)
      if (int'(pipe[e][i].index) == r) pipe[e].delete(i);
    foreach (flight[e][i]) begin
      int s;
      s = flight[e][i].start;
      if (int'(flight[e][i].ref_index) != r || s + 14 < c - 3) continue;
      if (s + WORD_DELAY > word_limit) begin
        flight[e][i].cancelled = 1'b1;
        flight[e][i].alt_write = 1'b0;
      end else begin
        // write-back around the cancel may or may not have happened
        flight[e][i].optional  = 1'b1;
        flight[e][i].alt_write = 1'b1;
        for (int w = 0; w < 3; w++) begin
          int word;
          word = (w == 0) ? 0 : (w == 1) ? 2 : 3;
          if (s + 12 + w <= c && s + 12 + w >= c - 3)
            cell_either_prev(state_cell[e][r][word]);
        end
        if (flight[e][i].hist_write && s + 12 <= c && s + 12 >= c - 3)
          cell_forget(hist_cell[e][r][flight[e][i].hist_entry]);
      end
    end
  endfunction

  // A loss takes effect in cycle d. The pick and the pending-slot write of d
  // skip the reference, and an update that started in cycle s gives its word
  // only if d > s + 9, its flags only if d > s + 10, and each write-back word
  // only if it is written before d.
  function automatic void exact_clear(int e, int r, int d);
    pend_valid[e][r]  = 1'b0;
    clear_cycle[e][r] = d;
    foreach (flight[e][i])
      if (int'(flight[e][i].ref_index) == r && flight[e][i].start + 14 >= d && flight[e][i].cancel_at > d)
        flight[e][i].cancel_at = d;
    if (loop[e][r].lock) pin_free(e, r, d, d + 1);
    loop[e][r].valid          = 1'b0;
    loop[e][r].lock           = 1'b0;
    loop[e][r].holdover       = 1'b0;
    loop[e][r].holdover_known = 1'b1;
    for (int f = 0; f < 3; f++) mark_unknown(e, 12*f + r, d - 1, d + 2);
    s_loss[e][r] = 1'b1;
    status_event(e, F_LOSS + r, d, d - 2);
    missed[e][r] = 0;
  endfunction

  // the first loss of an engine shows the tick phase, three cycles before the lock pin falls
  function automatic void learn_ticks(int e, int fall);
    int t;
    int period;
    t      = fall - 3;
    period = int'(r_losstick[e]);
    tick_known[e] = 1'b1;
    tick_phase[e] = t;
    for (int r = 0; r < REFS; r++) begin
      int count;
      count = 0;
      if (r_enable[e][r] && loop[e][r].valid && done_cycle[e][r] < t)
        count = (t - done_cycle[e][r] - 1) / period + 1;
      missed[e][r] = (count > 1) ? 1 : count;
    end
  endfunction

  // disable or loss clears the flags, the pending sample and the update in flight
  function automatic void drop_reference(int e, int r, int c, int word_limit);
    cancel_reference(e, r, c, word_limit);
    loop[e][r].valid          = 1'b0;
    loop[e][r].lock           = 1'b0;
    loop[e][r].holdover       = 1'b0;
    loop[e][r].holdover_known = 1'b1;
  endfunction

  // ==========================================================================
  // Register expectations
  // ==========================================================================

  function automatic void decode_address(input logic [15:0] a, output kind_t kind, output int e,
                                         output int r, output int w, output bit high,
                                         output logic [12:0] off);
    int page;
    page = int'(a[15:13]);
    off  = {a[12:2], 2'b00};
    e    = page - 1;
    r    = 0;
    w    = 0;
    high = 1'b0;
    kind = K_UNMAPPED;
    if (page == 0) begin
      if (off <= 13'h008) kind = K_GLOBAL;
    end else if (e < ENGINES) begin
      if (off <= R_IRQ_MASK) begin
        kind = K_REG;
      end else if (off >= 13'h0800 && off < 13'h1000) begin
        kind = K_STATE;
        r    = int'(off[10:7]);
        w    = int'(off[6:3]);
        high = off[2];
      end else if (off >= 13'h1000 && off < 13'h1800) begin
        kind = K_HIST;
        r    = int'(off[10:7]);
        w    = int'(off[6:2]);
      end
    end
  endfunction

  function automatic void engine_pending(input int e, input int c, output bit value, output bit known);
    bit any_one;
    bit any_unknown;
    bit mask_known;
    bit term_one [4];
    bit term_unknown [4];
    for (int k = 0; k < 4; k++) begin
      term_one[k]     = 1'b0;
      term_unknown[k] = 1'b0;
    end
    for (int r = 0; r < REFS; r++) begin
      if (!flag_known(e, F_LOSS + r, c)) term_unknown[0] = 1'b1;
      else if (s_loss[e][r]) term_one[0] = 1'b1;
      if (!flag_known(e, F_OVERRUN + r, c)) term_unknown[1] = 1'b1;
      else if (s_overrun[e][r]) term_one[1] = 1'b1;
      if (!flag_known(e, F_HIT + r, c)) term_unknown[2] = 1'b1;
      else if (s_hit[e][r]) term_one[2] = 1'b1;
    end
    if (!flag_known(e, F_BAD, c)) term_unknown[3] = 1'b1;
    else if (s_bad[e]) term_one[3] = 1'b1;
    mask_known  = flag_known(e, F_MASK, c);
    any_one     = 1'b0;
    any_unknown = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (mask_known && r_mask[e][k] && term_one[k]) any_one = 1'b1;
      if ((!mask_known || r_mask[e][k]) && term_unknown[k]) any_unknown = 1'b1;
      if (!mask_known && term_one[k]) any_unknown = 1'b1;
    end
    value = any_one;
    known = any_one || !any_unknown;
  endfunction

  function automatic void reg_value(input int e, input logic [12:0] off, input int c,
                                    output logic [31:0] v, output logic [31:0] k);
    v = '0;
    k = '1;
    case (off)
      R_ENABLE:    v = {20'd0, r_enable[e]};
      R_WINDOW:    v = {16'd0, r_window[e]};
      R_JUMP:      v = {16'd0, r_jump[e]};
      R_COUNTS:    v = {20'd0, r_hitlimit[e], 4'd0, r_lockcount[e]};
      R_HISTORY:   v = {r_threshold[e], 12'd0, r_shift[e]};
      R_LOSS_TICK: v = {8'd0, r_losstick[e]};
      R_LOCK:
        for (int r = 0; r < REFS; r++) begin
          v[r] = loop[e][r].lock;
          k[r] = flag_known(e, F_LOCK + r, c);
        end
      R_HOLDOVER:
        for (int r = 0; r < REFS; r++) begin
          v[r] = loop[e][r].holdover;
          k[r] = flag_known(e, F_HOLD + r, c) && loop[e][r].holdover_known;
        end
      R_VALID:
        for (int r = 0; r < REFS; r++) begin
          v[r] = loop[e][r].valid;
          k[r] = flag_known(e, F_VALID + r, c);
        end
      R_LOSS:
        for (int r = 0; r < REFS; r++) begin
          v[r] = s_loss[e][r];
          k[r] = flag_known(e, F_LOSS + r, c);
        end
      R_OVERRUN:
        for (int r = 0; r < REFS; r++) begin
          v[r] = s_overrun[e][r];
          k[r] = flag_known(e, F_OVERRUN + r, c);
        end
      R_EVENT: begin
        for (int r = 0; r < REFS; r++) begin
          v[r] = s_hit[e][r];
          k[r] = flag_known(e, F_HIT + r, c);
        end
        v[16] = s_bad[e];
        k[16] = flag_known(e, F_BAD, c);
      end
      R_IRQ_MASK: begin
        v = {28'd0, r_mask[e]};
        if (!flag_known(e, F_MASK, c)) k[3:0] = '0;
      end
      default: v = '0;
    endcase
  endfunction

  function automatic void address_value(input logic [15:0] a, input int c,
                                        output logic [31:0] v, output logic [31:0] k);
    kind_t       kind;
    int          e, r, w;
    bit          high;
    logic [12:0] off;
    bit          pend;
    bit          pend_known;
    decode_address(a, kind, e, r, w, high, off);
    v = '0;
    k = '1;
    if (kind == K_REG) begin
      reg_value(e, off, c, v, k);
    end else if (kind == K_GLOBAL) begin
      case (off)
        13'h000: v = ID_VALUE;
        13'h004: v = CONFIG_VALUE;
        default:
          for (int x = 0; x < ENGINES; x++) begin
            engine_pending(x, c, pend, pend_known);
            v[x] = pend;
            k[x] = pend_known;
          end
      endcase
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit          watch_on;
  logic [15:0] watch_addr;
  logic [31:0] watch_and;
  logic [31:0] watch_or;
  logic [31:0] watch_known;

  function automatic string near_word(int e, logic [3:0] index, logic [39:0] freq, int c);
    foreach (flight[e][i])
      if (!flight[e][i].first && flight[e][i].ref_index == index && flight[e][i].freq == freq)
        return $sformatf(" (hits the word due in cycle %0d, %0d cycles off)",
                         flight[e][i].start + WORD_DELAY, c - flight[e][i].start - WORD_DELAY);
    return "";
  endfunction

  function automatic void check_egress(int c);
    for (int e = 0; e < ENGINES; e++) begin
      int          found;
      logic [3:0]  index;
      logic [39:0] freq;
      flight_t     f;
      found = -1;
      foreach (flight[e][i])
        if (!flight[e][i].cancelled && !flight[e][i].first && flight[e][i].start + WORD_DELAY == c &&
            flight[e][i].cancel_at > flight[e][i].start + 9)
          found = i;
      if (c <= egress_free_until) continue;
      index = egr_index[4*e +: 4];
      freq  = egr_freq[40*e +: 40];
      if (egr_valid[e] === 1'b1) begin
        if (found >= 0) begin
          f = flight[e][found];
          flight[e][found].seen = 1'b1;
          words_seen++;
          if (index != f.ref_index || freq != f.freq)
            fail($sformatf("lane %0d word index %0d F %h, expected index %0d F %h (T %0d, started cycle %0d)",
                           e, index, freq, f.ref_index, f.freq, f.stamp, f.start));
          if (f.has_vector && freq != f.vector_freq)
            fail($sformatf("lane %0d word F %h, vector F %h", e, freq, f.vector_freq));
          if (f.has_schedule && c != f.schedule_cycle)
            fail($sformatf("lane %0d word in case cycle %0d, vector cycle %0d",
                           e, c - schedule_base[e], f.schedule_cycle - schedule_base[e]));
          if (!f.contended) begin
            uncontended_words++;
            if (c - f.present > max_latency) max_latency = c - f.present;
          end else begin
            contended_words++;
          end
          if (interval_on) begin
            if (interval_words[e] == 0) interval_first[e] = c;
            interval_last[e] = c;
            interval_words[e]++;
          end
        end else begin
          fail($sformatf("lane %0d unexpected word index %0d F %h%s", e, index, freq,
                         near_word(e, index, freq, c)));
        end
      end else if (egr_valid[e] !== 1'b0) begin
        fail($sformatf("lane %0d egr_valid unknown", e));
      end else if (found >= 0 && !flight[e][found].optional) begin
        f = flight[e][found];
        fail($sformatf("lane %0d missing word of reference %0d F %h (T %0d, presented cycle %0d, started %0d)",
                       e, f.ref_index, f.freq, f.stamp, f.present, f.start));
      end
    end
  endfunction

  function automatic void check_lock_pins(int c);
    for (int e = 0; e < ENGINES; e++) begin
      for (int r = 0; r < REFS; r++) begin
        logic pin;
        pin = lock_vector[12*e + r];
        if (watch_active && watch_engine == e && watch_ref == r && watch_fall < 0) begin
          if (pin === 1'b0) begin
            watch_fall = c;
            drop_reference(e, r, c, c + 1);
            r_enable[e][r] = 1'b0;
            pin_from[e][r] = c;
            pin_to[e][r]   = c;
          end
          continue;
        end
        if (c >= pin_from[e][r] && c <= pin_to[e][r]) continue;
        if (pin !== loop[e][r].lock)
          fail($sformatf("lock_vector[%0d] (engine %0d reference %0d) is %b, expected %0d",
                         12*e + r, e, r, pin, loop[e][r].lock));
      end
    end
  endfunction

  function automatic void check_irq(int c);
    bit value;
    bit known;
    bit pend;
    bit pend_known;
    value = 1'b0;
    known = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      engine_pending(e, c, pend, pend_known);
      if (pend_known && pend) value = 1'b1;
      if (!pend_known) known = 1'b0;
    end
    if (value) known = 1'b1;
    for (int i = 3; i > 0; i--) begin
      irq_hist_known[i] = irq_hist_known[i-1];
      irq_hist_value[i] = irq_hist_value[i-1];
    end
    irq_hist_known[0] = known;
    irq_hist_value[0] = value;
    if (c <= irq_free_until) return;
    for (int i = 0; i < 4; i++)
      if (!irq_hist_known[i] || irq_hist_value[i] != value) return;
    if (irq !== value) fail($sformatf("irq is %b, expected %0d", irq, value));
  endfunction

  // ==========================================================================
  // Output edges
  // ==========================================================================

  // Every output is registered, also through a reset, so it may change only
  // at a rising edge of its own clock.
  bit  core_out_moved;
  real core_out_first_ns;
  real core_out_last_ns;
  bit  apb_out_moved;
  real apb_out_first_ns;
  real apb_out_last_ns;

  always @(egr_valid or egr_index or egr_freq or lock_vector or irq) begin
    if (!core_out_moved) core_out_first_ns = $realtime;
    core_out_last_ns = $realtime;
    core_out_moved   = 1'b1;
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if (!apb_out_moved) apb_out_first_ns = $realtime;
    apb_out_last_ns = $realtime;
    apb_out_moved   = 1'b1;
  end

  // In test mode presetn clears the APB outputs at once, between edges
  always @(negedge pclk) begin
    if (checking && test_mode === 1'b0 && apb_out_moved && (apb_out_first_ns != pclk_rise_ns || apb_out_last_ns != pclk_rise_ns))
      fail($sformatf("APB outputs changed at %0.3f ns, between pclk edges (last rising edge %0.3f ns)",
                     (apb_out_first_ns != pclk_rise_ns) ? apb_out_first_ns : apb_out_last_ns, pclk_rise_ns));
    apb_out_moved = 1'b0;
  end

  // ==========================================================================
  // The core cycle: ingress, scheduler, checks
  // ==========================================================================

  always @(negedge clk) begin : core_cycle
    int c;
    c = cycle;

    // samples presented in the previous cycle
    for (int e = 0; e < ENGINES; e++) begin
      if (ing_valid[e] === 1'b1 && rst_n === 1'b1 && rst_edges >= 3) begin
        ingress_t x;
        x.present     = c - 1;
        x.write_cycle = c - 1 + SLOT_DELAY;
        x.index       = ing_index[4*e +: 4];
        x.stamp       = decode_stamp(ing_coarse[24*e +: 24], ing_thermo[32*e +: 32]);
        pipe[e].push_back(x);
        if (x.index >= 4'(REFS)) mark_unknown(e, F_BAD, c, c + 5);
        else ref_last_present[e][x.index] = c - 1;
      end
    end
    ing_valid = '0;
    for (int e = 0; e < ENGINES; e++) begin
      ing_index[4*e +: 4]   = 4'(rand32());
      ing_coarse[24*e +: 24] = 24'(rand32());
      ing_thermo[32*e +: 32] = rand32();
    end

    // core reset, two or three edges after the fall
    if (reset_pending && c >= fall_cycle + 3) begin
      sb_core_reset(c);
      reset_pending = 1'b0;
    end
    if (reset_pending && c == fall_cycle + 2) reset_edge_cycle(c);
    if (rst_n === 1'b1 || reset_pending) begin
      if (!reset_pending || c < fall_cycle + 2) settle_by_ports(c);
      for (int e = 0; e < ENGINES; e++) engine_cycle(e, c);
      retire_writes(c);
    end

    if (checking) begin
      check_egress(c);
      check_lock_pins(c);
      check_irq(c);
      if (core_out_moved && (core_out_first_ns != clk_rise_ns || core_out_last_ns != clk_rise_ns))
        fail($sformatf("core outputs changed at %0.3f ns, between clk edges (last rising edge %0.3f ns)",
                       (core_out_first_ns != clk_rise_ns) ? core_out_first_ns : core_out_last_ns, clk_rise_ns));
    end else if (rst_n === 1'b1 && rst_edges >= 2) begin
      checking = 1'b1;
    end
    core_out_moved = 1'b0;

    if (watch_on) begin
      logic [31:0] v;
      logic [31:0] k;
      address_value(watch_addr, c, v, k);
      watch_and   &= v;
      watch_or    |= v;
      watch_known &= k;
    end

    if (fail_count >= FAIL_LIMIT && !finished) finish_run("");
    -> tick;
  end

  // ==========================================================================
  // APB write effects
  // ==========================================================================

  int apb_reg_max;
  int apb_start_edges;
  int last_length;
  int apb_sram_max;
  int apb_transfers;
  bit apb_timing_on;

  function automatic void pre_write(int e, logic [12:0] off, logic [31:0] data, int c);
    int base;
    case (off)
      R_ENABLE:
        for (int r = 0; r < REFS; r++)
          if (r_enable[e][r] && !data[r]) begin
            for (int f = 0; f < 3; f++) begin
              unk_from[e][12*f + r] = c;
              unk_to[e][12*f + r]   = NEVER;
            end
            if (!(watch_active && watch_engine == e && watch_ref == r)) begin
              pin_from[e][r] = c;
              pin_to[e][r]   = NEVER;
            end
          end
      R_LOSS, R_OVERRUN, R_EVENT: begin
        base = (off == R_LOSS) ? F_LOSS : (off == R_OVERRUN) ? F_OVERRUN : F_HIT;
        for (int r = 0; r < REFS; r++)
          if (data[r]) begin
            clearing[e][base + r] = 1'b1;
            unk_from[e][base + r] = c;
            unk_to[e][base + r]   = NEVER;
          end
        if (off == R_EVENT && data[16]) begin
          clearing[e][F_BAD] = 1'b1;
          unk_from[e][F_BAD] = c;
          unk_to[e][F_BAD]   = NEVER;
        end
        irq_free_until = NEVER;
      end
      R_IRQ_MASK: begin
        unk_from[e][F_MASK] = c;
        unk_to[e][F_MASK]   = NEVER;
        irq_free_until      = NEVER;
      end
      R_LOSS_TICK: tick_known[e] = 1'b0;
      R_WINDOW, R_JUMP, R_COUNTS, R_HISTORY: begin
        view_t prior;
        view_t later;
        prior = current_view(e, 0);
        later = prior;
        case (off)
          R_WINDOW: later.window = data[15:0];
          R_JUMP:   later.jump   = data[15:0];
          R_COUNTS: begin
            later.lock_count = data[3:0];
            later.hit_limit  = data[11:8];
          end
          default: begin
            later.shift     = (data[3:0] > 4'd8) ? 4'd8 : data[3:0];
            later.threshold = data[31:16];
          end
        endcase
        open_write(e, -1, prior, later, c);
      end
      default: ;
    endcase
  endfunction

  // a register write that did not happen closes the windows its start opened
  function automatic void close_pre_write(int e, logic [12:0] off, logic [31:0] data, int c);
    int base;
    case (off)
      R_ENABLE:
        for (int r = 0; r < REFS; r++)
          if (r_enable[e][r] && !data[r]) begin
            for (int f = 0; f < 3; f++) if (unk_to[e][12*f + r] == NEVER) unk_to[e][12*f + r] = c + 3;
            if (pin_to[e][r] == NEVER) pin_to[e][r] = c + 3;
          end
      R_LOSS, R_OVERRUN, R_EVENT: begin
        base = (off == R_LOSS) ? F_LOSS : (off == R_OVERRUN) ? F_OVERRUN : F_HIT;
        for (int r = 0; r < REFS; r++)
          if (data[r] && clearing[e][base + r]) begin
            clearing[e][base + r] = 1'b0;
            unk_to[e][base + r]   = c + 3;
          end
        if (off == R_EVENT && data[16] && clearing[e][F_BAD]) begin
          clearing[e][F_BAD] = 1'b0;
          unk_to[e][F_BAD]   = c + 3;
        end
      end
      R_IRQ_MASK: if (unk_to[e][F_MASK] == NEVER) unk_to[e][F_MASK] = c + 3;
      R_WINDOW, R_JUMP, R_COUNTS, R_HISTORY: begin
        int wi;
        wi = open_write_index(e, -1);
        if (wi >= 0) close_write(wi, c, 1'b0);
      end
      default: ;
    endcase
    irq_free_until = c + 4;
  endfunction

  function automatic void clear_status(int e, int index, int c_start, int c_end);
    clearing[e][index] = 1'b0;
    if (event_cycle[e][index] >= c_start - 2) begin
      unk_from[e][index] = c_start;
      unk_to[e][index]   = NEVER;
    end else begin
      unk_from[e][index] = c_start;
      unk_to[e][index]   = c_end + 3;
      if (index == F_BAD) s_bad[e] = 1'b0;
      else if (index >= F_HIT) s_hit[e][index - F_HIT] = 1'b0;
      else if (index >= F_OVERRUN) s_overrun[e][index - F_OVERRUN] = 1'b0;
      else s_loss[e][index - F_LOSS] = 1'b0;
    end
  endfunction

  function automatic void apply_reg_write(int e, logic [12:0] off, logic [31:0] data,
                                          int c_start, int c_end);
    int base;
    case (off)
      R_ENABLE: begin
        for (int r = 0; r < REFS; r++) begin
          bit watched;
          watched = watch_active && watch_engine == e && watch_ref == r;
          if (r_enable[e][r] == data[r]) continue;
          if (!watched && (ref_busy(e, r) || ref_last_start[e][r] + 14 >= c_start - 1 ||
                           ref_last_present[e][r] >= c_start - 4))
            fail($sformatf("bench: ENABLE of engine %0d reference %0d changed with traffic", e, r));
          if (!data[r]) begin
            if (!watched || watch_fall < 0) drop_reference(e, r, c_end, c_end + 1);
            for (int f = 0; f < 3; f++) begin
              unk_from[e][12*f + r] = c_start;
              unk_to[e][12*f + r]   = c_end + 3;
            end
            if (watched && watch_fall < 0) begin
              watch_fall     = c_end;
              pin_from[e][r] = c_start;
              pin_to[e][r]   = c_end + 3;
            end else if (!watched) begin
              pin_from[e][r] = c_start;
              pin_to[e][r]   = c_end + 3;
            end
          end
        end
        r_enable[e] = data[11:0];
      end
      R_WINDOW, R_JUMP, R_COUNTS, R_HISTORY: begin
        int wi;
        wi = open_write_index(e, -1);
        case (off)
          R_WINDOW: r_window[e] = data[15:0];
          R_JUMP:   r_jump[e]   = data[15:0];
          R_COUNTS: begin
            r_lockcount[e] = data[3:0];
            r_hitlimit[e]  = data[11:8];
          end
          default: begin
            r_shift[e]     = (data[3:0] > 4'd8) ? 4'd8 : data[3:0];
            r_threshold[e] = data[31:16];
          end
        endcase
        if (wi >= 0) close_write(wi, c_end, 1'b1);
      end
      R_LOSS_TICK: begin
        r_losstick[e] = data[23:0];
        tick_known[e] = 1'b0;
      end
      R_LOSS, R_OVERRUN, R_EVENT: begin
        base = (off == R_LOSS) ? F_LOSS : (off == R_OVERRUN) ? F_OVERRUN : F_HIT;
        for (int r = 0; r < REFS; r++) if (data[r]) clear_status(e, base + r, c_start, c_end);
        if (off == R_EVENT && data[16]) clear_status(e, F_BAD, c_start, c_end);
        irq_free_until = c_end + 4;
      end
      R_IRQ_MASK: begin
        r_mask[e]           = data[3:0];
        unk_from[e][F_MASK] = c_start;
        unk_to[e][F_MASK]   = c_end + 3;
        irq_free_until      = c_end + 4;
      end
      default: ;
    endcase
  endfunction

  function automatic bit write_refused(kind_t kind, int e, int r, int w);
    if (kind == K_UNMAPPED) return 1'b1;
    if (kind == K_STATE && r < REFS && r_enable[e][r] && (w == 0 || w == 2 || w == 3)) return 1'b1;
    if (kind == K_HIST && r < REFS && r_enable[e][r]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void apply_sram_write(kind_t kind, int e, int r, int w, bit high,
                                           logic [31:0] data, int c_start, int c_end, bit maybe);
    logic [63:0] value;
    logic [63:0] known;
    if (kind == K_HIST) begin
      if (maybe) cell_maybe(hist_cell[e][r][w], {32'd0, data}, 64'h0000_0000_ffff_ffff);
      else cell_write(hist_cell[e][r][w], {32'd0, data}, 64'h0000_0000_ffff_ffff, c_end);
      return;
    end
    if (!high) begin
      if (maybe) stage_known[e] = 1'b0;
      else begin
        stage_value[e] = data;
        stage_known[e] = 1'b1;
      end
      return;
    end
    value = {data, stage_value[e]};
    known = {32'hffff_ffff, stage_known[e] ? 32'hffff_ffff : 32'h0};
    if (maybe) cell_maybe(state_cell[e][r][w], value, known);
    else cell_write(state_cell[e][r][w], value, known, c_end);
    if (r < REFS && (w == 1 || w == 4)) begin
      int wi;
      wi = open_write_index(e, r);
      if (wi >= 0) close_write(wi, c_end, 1'b1);
    end
  endfunction

  // ==========================================================================
  // APB read checks
  // ==========================================================================

  function automatic void check_sram_read(kind_t kind, int e, int r, int w, bit high,
                                          logic [31:0] data, int c_start, logic [15:0] addr);
    logic [63:0] value [3];
    logic [63:0] known [3];
    int          count;
    int          hits;
    bit          any_known;
    if (kind == K_STATE && high) begin
      if (latch_count[e] == 0) return;
      for (int i = 0; i < latch_count[e]; i++)
        if (((data ^ latch_cand[e][i][63:32]) & latch_known[e][i][63:32]) == 0) return;
      fail($sformatf("APB read %h (high half) returned %h, latched %h", addr, data, latch_cand[e][0][63:32]));
      return;
    end
    if (kind == K_STATE) count = cell_candidates(state_cell[e][r][w], c_start, value, known);
    else count = cell_candidates(hist_cell[e][r][w], c_start, value, known);
    hits   = 0;
    any_known = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (known[i][31:0] != 0) any_known = 1'b1;
      if (((data ^ value[i][31:0]) & known[i][31:0]) == 0) begin
        if (kind == K_STATE) begin
          latch_cand[e][hits]  = value[i];
          latch_known[e][hits] = known[i];
        end
        hits++;
      end
    end
    if (kind == K_STATE) latch_count[e] = hits;
    if (hits == 0 && any_known)
      fail($sformatf("APB read %h returned %h, expected %h", addr, data, value[0][31:0]));
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_live;

  function automatic bit at_pclk_negedge();
    return pclk === 1'b0 && $realtime == pclk_fall_ns;
  endfunction

  // A chained transfer starts in the cycle after the previous one completed,
  // with apb_psel still high, and a kept one leaves apb_psel high at its end.
  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input bit chained, input bit keep,
                            output logic [31:0] rdata, output bit err, output bit aborted);
    kind_t       kind;
    int          e, r, w;
    bit          high;
    logic [12:0] off;
    int          c_start, c_end, p_start, waits, edges, falls_start;
    int          view_end;
    bit          expect_err, normal_err, all_up, went_on, reset_met;
    real         t_start;

    if (!at_pclk_negedge()) @(negedge pclk);
    while (presetn !== 1'b1 || prst_edges < apb_start_edges) @(negedge pclk);
    if (chained && apb_psel !== 1'b1) fail("bench: chained APB transfer without a transfer before it");

    decode_address(addr, kind, e, r, w, high, off);
    c_start     = cycle;
    p_start     = pcycle;
    t_start     = $realtime;
    falls_start = core_falls;
    reset_met   = reset_pending;
    normal_err  = write ? write_refused(kind, e, r, w) : kind == K_UNMAPPED;
    rdata       = '0;
    err         = 1'b0;
    aborted     = 1'b0;
    apb_live    = 1'b1;
    if (write && kind == K_REG) pre_write(e, off, wdata, c_start);
    if (write && kind == K_STATE && high && r < REFS && (w == 1 || w == 4)) begin
      view_t prior;
      view_t later;
      prior = current_view(e, r);
      later = prior;
      if (w == 1) begin
        later.coeff       = {wdata, stage_value[e]};
        later.coeff_known = stage_known[e];
      end else begin
        later.nominal       = {wdata[7:0], stage_value[e]};
        later.nominal_known = stage_known[e];
      end
      open_write(e, r, prior, later, c_start);
    end
    if (!write && (kind == K_REG || kind == K_GLOBAL)) begin
      watch_on    = 1'b1;
      watch_addr  = addr;
      watch_and   = '1;
      watch_or    = '0;
      watch_known = '1;
    end

    // setup and access phases
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : rand32();
    // Each strobe sees the edge before it: first the setup edge, then the
    // edges of the access phase.
    @(negedge pclk);
    if (presetn !== 1'b1) aborted = 1'b1;
    else apb_penable = 1'b1;
    waits    = 0;
    edges    = 0;
    view_end = VIEW_UP;
    all_up   = 1'b1;
    went_on  = 1'b0;
    while (!aborted) begin
      @(pstrobe);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
      end else begin
        if (edges > 0 && core_view != VIEW_UP) all_up = 1'b0;
        if (apb_pready === 1'b1) begin
          view_end = (edges > 0) ? core_view : VIEW_UP;
          break;
        end
        if (edges > 0 && core_view == VIEW_DOWN) went_on = 1'b1;
        if (++waits > 200) begin
          fail($sformatf("APB transfer to %h never completes", addr));
          aborted = 1'b1;
        end
      end
      edges++;
    end
    c_end     = cycle;
    apb_live  = 1'b0;
    watch_on  = 1'b0;
    reset_met = reset_met || core_falls != falls_start;
    last_length = pcycle - p_start;
    if (!aborted) begin
      rdata = apb_prdata;
      err   = apb_pslverr;
      apb_transfers++;
      if (apb_timing_on && all_up && !reset_met) begin
        if (kind == K_STATE && !high || kind == K_HIST) begin
          if (pcycle - p_start > apb_sram_max) apb_sram_max = pcycle - p_start;
        end else if (pcycle - p_start > apb_reg_max) apb_reg_max = pcycle - p_start;
      end
    end

    // response checks and effects
    if (aborted) begin
      if (write && (kind == K_STATE || kind == K_HIST))
        apply_sram_write(kind, e, r, w, high, wdata, c_start, c_end, 1'b1);
      else if (write && kind == K_REG) begin
        fail($sformatf("bench: register write to %h aborted", addr));
        close_pre_write(e, off, wdata, c_end);
      end
      if (kind == K_STATE) latch_count[e] = 0;
    end else begin
      // PSLVERR once the APB half sees the core in reset in the access
      // phase, either answer where that edge is open, else the normal one
      if (went_on)
        fail($sformatf("APB %0s %h went on past a pclk edge at which the core was in reset (transfer %0.1f to %0.1f ns, rst_n last fell %0.1f ns, rose %0.1f ns)",
                       write ? "write" : "read", addr, t_start, $realtime, rst_fall_ns, rst_rise_ns));
      if (view_end == VIEW_DOWN) expect_err = 1'b1;
      else if (view_end == VIEW_EITHER) expect_err = err;
      else expect_err = normal_err;
      if (err !== expect_err)
        fail($sformatf("APB %0s %h ended with PSLVERR %b, expected %0d (transfer %0.1f to %0.1f ns, rst_n last fell %0.1f ns, rose %0.1f ns)",
                       write ? "write" : "read", addr, err, expect_err, t_start, $realtime, rst_fall_ns, rst_rise_ns));
      if (err === 1'b1 && !write && rdata !== 32'd0)
        fail($sformatf("APB read %h with PSLVERR returned %h, not zero", addr, rdata));

      // A register write that a core reset met has landed before the reset
      // or not at all, and the reset cleared the register either way.
      if (err === 1'b1) begin
        if (kind != K_UNMAPPED && kind != K_GLOBAL) latch_count[e] = 0;
        if (write && reset_met && (kind == K_STATE || kind == K_HIST))
          apply_sram_write(kind, e, r, w, high, wdata, c_start, c_end, 1'b1);
        if (write && kind == K_REG && !reset_met) close_pre_write(e, off, wdata, c_end);
      end else if (write) begin
        if (kind == K_REG && !reset_met) apply_reg_write(e, off, wdata, c_start, c_end);
        else if (kind == K_STATE || kind == K_HIST)
          apply_sram_write(kind, e, r, w, high, wdata, c_start, c_end, 1'b0);
      end else begin
        if (kind == K_REG || kind == K_GLOBAL) begin
          logic [31:0] check;
          check = watch_known & ~(watch_and ^ watch_or);
          if (((rdata ^ watch_and) & check) != 0)
            fail($sformatf("APB read %h returned %h, expected %h (bits checked %h)", addr, rdata,
                           watch_and, check));
        end else if (kind == K_STATE || kind == K_HIST) begin
          check_sram_read(kind, e, r, w, high, rdata, c_start, addr);
        end
      end
      @(negedge pclk);
      apb_penable = 1'b0;
      if (!keep) apb_psel = 1'b0;
    end
  endtask

  // ==========================================================================
  // Register and memory access tasks
  // ==========================================================================

  function automatic logic [15:0] reg_address(int e, logic [12:0] off);
    return 16'((e + 1) * 32'h2000) | {3'd0, off};
  endfunction

  function automatic logic [15:0] state_address(int e, int r, int w, bit high);
    return 16'((e + 1) * 32'h2000 + 32'h800 + 8 * (16 * r + w) + (high ? 4 : 0));
  endfunction

  function automatic logic [15:0] hist_address(int e, int r, int entry);
    return 16'((e + 1) * 32'h2000 + 32'h1000 + 4 * (32 * r + entry));
  endfunction

  // One process runs every transfer, so the master is elaborated once. A
  // request made at a pclk falling edge starts in that same cycle. Every wait
  // also wakes at the next falling edge, because an event triggered in the
  // time step in which its waiter re-arms is lost.
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] reply_rdata;
  bit          reply_err;
  bit          reply_aborted;
  int          request_count;
  int          reply_count;
  bit          requester_busy;
  int          burst_count;
  bit          burst_write [8];
  logic [15:0] burst_addr  [8];
  logic [31:0] burst_wdata [8];
  logic [31:0] burst_rdata [8];
  bit          burst_err   [8];
  event        apb_request;
  event        apb_reply;

  task automatic apb_server();
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    forever begin
      while (request_count == reply_count) @(apb_request or negedge pclk);
      if (burst_count > 0) begin
        for (int i = 0; i < burst_count; i++) begin
          apb_access(burst_write[i], burst_addr[i], burst_wdata[i], i > 0, i < burst_count - 1 && !aborted,
                     rdata, err, aborted);
          if (aborted && i < burst_count - 1) begin
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
          end
          burst_rdata[i] = rdata;
          burst_err[i]   = err;
        end
        burst_count = 0;
      end else begin
        apb_access(request_write, request_addr, request_wdata, 1'b0, 1'b0, rdata, err, aborted);
      end
      reply_rdata   = rdata;
      reply_err     = err;
      reply_aborted = aborted;
      reply_count   = request_count;
      -> apb_reply;
    end
  endtask

  task automatic apb_call(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output bit aborted);
    int ticket;
    while (requester_busy) @(apb_reply or negedge pclk);
    requester_busy = 1'b1;
    request_write  = write;
    request_addr   = addr;
    request_wdata  = wdata;
    ticket         = request_count + 1;
    request_count  = ticket;
    -> apb_request;
    while (reply_count != ticket) @(apb_reply or negedge pclk);
    rdata   = reply_rdata;
    err     = reply_err;
    aborted = reply_aborted;
    requester_busy = 1'b0;
    -> apb_reply;
  endtask

  // transfers with no idle cycle between them
  task automatic apb_burst(int count);
    logic [31:0] rdata;
    bit          err, aborted;
    while (requester_busy) @(apb_reply or negedge pclk);
    burst_count = count;
    apb_call(1'b0, burst_addr[0], '0, rdata, err, aborted);
  endtask

  task automatic apb_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          err, aborted;
    apb_call(1'b1, addr, data, rdata, err, aborted);
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    bit err, aborted;
    apb_call(1'b0, addr, '0, data, err, aborted);
  endtask

  task automatic apb_check(logic [15:0] addr);
    logic [31:0] data;
    apb_read(addr, data);
  endtask

  task automatic reg_write(int e, logic [12:0] off, logic [31:0] data);
    apb_write(reg_address(e, off), data);
  endtask

  task automatic reg_read(input int e, input logic [12:0] off, output logic [31:0] data);
    apb_read(reg_address(e, off), data);
  endtask

  task automatic state_write(int e, int r, int w, logic [63:0] data);
    apb_write(state_address(e, r, w, 1'b0), data[31:0]);
    apb_write(state_address(e, r, w, 1'b1), data[63:32]);
  endtask

  task automatic state_read(input int e, input int r, input int w, output logic [63:0] data);
    apb_read(state_address(e, r, w, 1'b0), data[31:0]);
    apb_read(state_address(e, r, w, 1'b1), data[63:32]);
  endtask

  task automatic read_all_registers(int e);
    for (int off = 0; off <= int'(R_IRQ_MASK); off += 4) apb_check(reg_address(e, 13'(off)));
  endtask

  // ==========================================================================
  // Reference stimulus
  // ==========================================================================

  longint      ref_period  [ENGINES][REFS];
  longint      ref_phase   [ENGINES][REFS];
  int          ref_jitter  [ENGINES][REFS];
  logic [63:0] ref_coeff   [ENGINES][REFS];
  logic [39:0] ref_nominal [ENGINES][REFS];
  lane_mode_t  lane_mode   [ENGINES];
  logic [11:0] lane_refs   [ENGINES];
  int          lane_rate   [ENGINES];
  int          lane_gap    [ENGINES];
  int          lane_last   [ENGINES];
  int          lane_recent [ENGINES][6];
  int          lane_recent_next [ENGINES];
  int          lane_force  [ENGINES];
  bit          lane_overrun [ENGINES];

  function automatic logic [63:0] gain_word(int set);
    logic [63:0] word;
    case (set % 3)
      0:       word = {1'b0, 5'd16, 5'd16, 5'd16, 16'sd16, 16'sd1024, 16'sd16384};
      1:       word = {1'b0, 5'd20, 5'd17, 5'd15, 16'sd64, 16'sd2048, 16'sd8192};
      default: word = {1'b0, 5'd16, 5'd16, 5'd16, 16'sd30, 16'sd1500, 16'sd20000};
    endcase
    word[63] = rand32() % 2;
    return word;
  endfunction

  // 1 MHz references advance T by about 3,680 units, 8 kHz ones by 460,000
  function automatic void plan_reference(int e, int r, bit slow);
    longint base;
    longint offset;
    longint ppm;
    base   = slow ? 64'd460000 : 64'd3680;
    offset = longint'(urange(0, 4000)) - 2000;
    ref_period[e][r]  = (base <<< 16) + (base <<< 16) / 100000 * offset / 10;
    ppm               = slow ? longint'(urange(0, 40)) - 20 : longint'(urange(0, 600)) - 300;
    ref_nominal[e][r] = 40'(ref_period[e][r] + ref_period[e][r] / 1000000 * ppm);
    ref_phase[e][r]   = longint'(rand32() % 32'h1000_0000) <<< 16;
    ref_jitter[e][r]  = 1;
    ref_coeff[e][r]   = gain_word(urange(0, 2));
    ref_hold[e][r]    = 1'b0;
  endfunction

  function automatic logic [28:0] next_stamp(int e, int r);
    longint t;
    ref_phase[e][r] += ref_period[e][r];
    t = (ref_phase[e][r] >>> 16) + longint'(urange(0, 2 * ref_jitter[e][r])) - ref_jitter[e][r];
    return 29'(t);
  endfunction

  // thermometer code of T, with a bubble that the majority filter removes
  function automatic void encode_stamp(input logic [28:0] stamp, output logic [23:0] coarse,
                                       output logic [31:0] thermo);
    int fine;
    int tap;
    coarse = stamp[28:5];
    fine   = int'(stamp[4:0]);
    if (fine == 0 && coarse != 0 && urange(0, 3) == 0) begin
      coarse = coarse - 24'd1;
      fine   = 32;
    end
    thermo = (fine == 32) ? 32'hffff_ffff : (32'd1 << fine) - 32'd1;
    if (urange(0, 2) == 0) begin
      if (fine >= 2 && (fine == 32 || urange(0, 1) == 0)) begin
        tap = urange(0, fine - 2);
        thermo[tap] = 1'b0;
      end else if (fine <= 30) begin
        tap = urange(fine + 1, 31);
        thermo[tap] = 1'b1;
      end
    end
  endfunction

  task automatic drive_sample(int e, logic [3:0] index, logic [23:0] coarse, logic [31:0] thermo);
    ing_valid[e]           = 1'b1;
    ing_index[4*e +: 4]    = index;
    ing_coarse[24*e +: 24] = coarse;
    ing_thermo[32*e +: 32] = thermo;
    lane_last[e]           = cycle;
  endtask

  // call right after a tick: the sample is presented in this cycle
  task automatic send_sample(int e, int r);
    logic [23:0] coarse;
    logic [31:0] thermo;
    encode_stamp(next_stamp(e, r), coarse, thermo);
    drive_sample(e, 4'(r), coarse, thermo);
    lane_recent[e][lane_recent_next[e]] = r;
    lane_recent_next[e] = (lane_recent_next[e] + 1) % 6;
  endtask

  function automatic bit ref_allowed(int e, int r);
    return lane_refs[e][r] && !ref_hold[e][r] && r_enable[e][r];
  endfunction

  function automatic int choose_ref(int e, bit avoid_busy, bit avoid_recent);
    int choices [$];
    for (int r = 0; r < REFS; r++) begin
      bit recent;
      recent = 1'b0;
      for (int i = 0; i < 6; i++) if (lane_recent[e][i] == r) recent = 1'b1;
      if (!ref_allowed(e, r)) continue;
      if (avoid_busy && ref_busy(e, r)) continue;
      if (avoid_recent && recent) continue;
      choices.push_back(r);
    end
    if (choices.size() == 0) return -1;
    return choices[urange(0, choices.size() - 1)];
  endfunction

  task automatic lane_driver(int e);
    int r;
    forever begin
      @(tick);
      if (rst_n !== 1'b1 || rst_edges < 3) continue;
      if (lane_force[e] >= 0 && lane_mode[e] != LANE_OFF && cycle - lane_last[e] >= 8) begin
        send_sample(e, lane_force[e]);
        lane_force[e] = -1;
        continue;
      end
      case (lane_mode[e])
        LANE_ISOLATED:
          if (engine_quiet(e) && cycle + SLOT_DELAY + 1 - last_start[e] >= 15 &&
              cycle - lane_last[e] >= lane_gap[e]) begin
            r = choose_ref(e, 1'b1, 1'b0);
            if (r >= 0) begin
              send_sample(e, r);
              lane_gap[e] = urange(16, 40);
            end
          end
        LANE_SATURATE:
          if (cycle - lane_last[e] >= 8) begin
            r = choose_ref(e, 1'b1, 1'b1);
            if (r < 0) r = choose_ref(e, 1'b1, 1'b0);
            if (r >= 0) send_sample(e, r);
          end
        LANE_RANDOM:
          if (urange(0, 999) < lane_rate[e]) begin
            r = choose_ref(e, !lane_overrun[e], 1'b0);
            if (r >= 0) send_sample(e, r);
          end
        default: ;
      endcase
    end
  endtask

  task automatic lanes(lane_mode_t mode);
    for (int e = 0; e < ENGINES; e++) lane_mode[e] = mode;
  endtask

  task automatic wait_quiet(int e, int idle);
    int waited;
    waited = 0;
    while (!(engine_quiet(e) && cycle - last_start[e] >= idle)) begin
      @(tick);
      if (++waited > 20000) begin
        fail($sformatf("engine %0d never goes idle", e));
        break;
      end
    end
  endtask

  task automatic wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) wait_quiet(e, 20);
  endtask

  // ==========================================================================
  // Bring-up and programming
  // ==========================================================================

  task automatic bring_up();
    #(100.0 + real'(urange(0, 50)));
    wait_reset_slot(0, 0.0);
    rst_n = 1'b1;
    wait_reset_slot(0, real'(urange(3, 30)));
    presetn = 1'b1;
    while (!checking) @(tick);
    wait_cycles(2);
  endtask

  task automatic program_engine(int e, int window, int jump, int lock_count, int hit_limit,
                                int shift, int threshold, int mask);
    reg_write(e, R_WINDOW, 32'(window));
    reg_write(e, R_JUMP, 32'(jump));
    reg_write(e, R_COUNTS, 32'((hit_limit << 8) | lock_count));
    reg_write(e, R_HISTORY, 32'((threshold << 16) | shift));
    reg_write(e, R_IRQ_MASK, 32'(mask));
  endtask

  task automatic program_reference(int e, int r);
    state_write(e, r, 1, ref_coeff[e][r]);
    state_write(e, r, 4, {24'd0, ref_nominal[e][r]});
  endtask

  task automatic set_enable(int e, logic [11:0] value);
    reg_write(e, R_ENABLE, {20'd0, value});
  endtask

  // every engine programmed alike, references 10 and 11 at 8 kHz
  task automatic standard_setup(bit enable);
    for (int e = 0; e < ENGINES; e++) begin
      for (int r = 0; r < REFS; r++) plan_reference(e, r, r >= 10);
      program_engine(e, 24, 400, 4, 3, e % 4, 3000, 4'hf);
      for (int r = 0; r < REFS; r++) program_reference(e, r);
      lane_refs[e] = 12'hfff;
      if (enable) set_enable(e, 12'hfff);
    end
  endtask

  task automatic apb_traffic(int count);
    repeat (count) begin
      int e, r;
      e = urange(0, ENGINES - 1);
      r = urange(0, REFS - 1);
      case (urange(0, 7))
        0: apb_check(reg_address(e, R_LOCK));
        1: apb_check(reg_address(e, R_HOLDOVER));
        2: apb_check(reg_address(e, 13'(4 * urange(0, 12))));
        3: apb_check(16'h0008);
        4: apb_check(hist_address(e, r, urange(0, 31)));
        default: begin
          logic [63:0] word;
          state_read(e, r, urange(0, 4), word);
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  function automatic bit all_updated(int count);
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < REFS; r++)
        if (ref_updates[e][r] < count) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_workload();
    real sum;
    int  busy;
    int  waited;
    bring_up();
    standard_setup(1'b1);

    // isolated samples on idle engines
    lanes(LANE_ISOLATED);
    waited = 0;
    while (!all_updated(8) && waited < 20000) begin
      wait_cycles(100);
      waited += 100;
    end
    if (!all_updated(8)) fail("workload: isolated phase did not reach every reference");

    // one sample per 8 cycles on every lane
    lanes(LANE_SATURATE);
    wait_cycles(300);
    for (int e = 0; e < ENGINES; e++) interval_words[e] = 0;
    interval_on   = 1'b1;
    apb_timing_on = 1'b1;
    fork
      wait_cycles(5000);
      apb_traffic(30);
    join
    interval_on = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < REFS; r++)
        if (!loop[e][r].lock) fail($sformatf("workload: engine %0d reference %0d not locked", e, r));

    // random arrivals near the update rate, which meet contention
    for (int e = 0; e < ENGINES; e++) lane_rate[e] = 118;
    lanes(LANE_RANDOM);
    fork
      wait_cycles(3000);
      apb_traffic(20);
    join
    apb_timing_on = 1'b0;

    // idle again
    lanes(LANE_ISOLATED);
    wait_cycles(800);
    lanes(LANE_OFF);
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) read_all_registers(e);
    apb_check(16'h0008);

    // figures
    sum  = 0.0;
    busy = 0;
    for (int e = 0; e < ENGINES; e++)
      if (interval_words[e] > 1) begin
        sum += real'(interval_last[e] - interval_first[e]) / real'(interval_words[e] - 1);
        busy++;
      end
    figure_interval = (busy > 0) ? sum / real'(busy) : 0.0;
    figure_latency  = max_latency;
    figures_valid   = 1'b1;
    $display("workload: %0d words, %0d without contention, %0d contended, APB %0d transfers (register max %0d, SRAM max %0d pclk cycles)",
             words_seen, uncontended_words, contended_words, apb_transfers, apb_reg_max, apb_sram_max);
    if (busy != ENGINES || figure_interval > 8.0 || figure_interval < 8.0)
      fail($sformatf("workload: update interval %0.3f cycles, must be 8", figure_interval));
    if (uncontended_words == 0 || figure_latency > 20)
      fail($sformatf("workload: latency %0d cycles over %0d uncontended words", figure_latency, uncontended_words));
    if (contended_words == 0) fail("workload: no sample met contention");
    if (apb_sram_max > apb_reg_max + 6)
      fail($sformatf("workload: SRAM access took %0d pclk cycles against %0d for a register",
                     apb_sram_max, apb_reg_max));
  endtask

  // ==========================================================================
  // Directed vectors
  // ==========================================================================

  logic [127:0] vec_file     [0:VEC_MAX-1];
  logic [127:0] case_records [8][VEC_MAX];
  int           case_size    [8];
  string        case_names   [8];

  task automatic load_case(int slot, string name);
    string path;
    bit    ended;
    path = {"tests/cases/", name, ".memh"};
    for (int i = 0; i < VEC_MAX; i++) vec_file[i] = {8'hee, 120'd0};
    $readmemh(path, vec_file);
    case_size[slot] = 0;
    case_names[slot] = name;
    ended = 1'b0;
    for (int i = 0; i < VEC_MAX && !ended; i++) begin
      if (vec_file[i][127:120] == 8'hee) break;
      if (vec_file[i][127:120] == 8'hff) ended = 1'b1;
      else begin
        case_records[slot][case_size[slot]] = vec_file[i];
        case_size[slot]++;
      end
    end
    if (case_size[slot] == 0) fail($sformatf("vectors: %s cannot be read", path));
    else if (!ended) fail($sformatf("vectors: %s has no END record", path));
  endtask

  task automatic play_loop_case(int e, int slot);
    int           r;
    int           last_present;
    int           samples;
    logic [127:0] rec;
    logic [127:0] checks [$];
    vexp_t        v;
    logic [63:0]  word;
    logic [31:0]  data;

    r = urange(0, REFS - 1);
    wait_quiet(e, 20);
    vector_mode[e] = 1'b1;
    last_present = cycle;
    samples = 0;
    for (int i = 0; i < case_size[slot]; i++) begin
      rec = case_records[slot][i];
      case (rec[127:120])
        8'h01: begin
          wait_quiet(e, 15);
          program_engine(e, int'(rec[15:0]), int'(rec[31:16]), int'(rec[35:32]), int'(rec[39:36]),
                         int'(rec[43:40]), int'(rec[59:44]), 4'h0);
        end
        8'h02: begin
          wait_quiet(e, 15);
          state_write(e, r, 1, rec[63:0]);
        end
        8'h03: begin
          wait_quiet(e, 15);
          state_write(e, r, 4, {24'd0, rec[39:0]});
        end
        8'h04: begin
          if (!r_enable[e][r]) set_enable(e, r_enable[e] | (12'd1 << r));
          if (i + 1 < case_size[slot] &&
              (case_records[slot][i+1][127:120] == 8'h05 || case_records[slot][i+1][127:120] == 8'h06)) begin
            logic [127:0] x;
            x = case_records[slot][i+1];
            v.vtype    = x[127:120] == 8'h05;
            v.freq     = x[39:0];
            v.hit      = x[40];
            v.lock     = x[41];
            v.holdover = x[42];
            v.stamp    = x[72:44];
            v.key = REFS * e + r;
            vector_expect.push_back(v);
          end else begin
            fail($sformatf("vectors: %s sample %0d has no expectation", case_names[slot], samples));
          end
          while (cycle < last_present + int'(rec[87:56])) @(tick);
          @(tick);
          drive_sample(e, 4'(r), rec[23:0], rec[55:24]);
          last_present = cycle;
          samples++;
        end
        8'h05, 8'h06: ;
        8'h07, 8'h08: checks.push_back(rec);
        default: fail($sformatf("vectors: %s record %0d of unknown type %h", case_names[slot], i, rec[127:120]));
      endcase
    end
    wait_quiet(e, 20);
    if (expect_count(e, r, 1'b0) != 0)
      fail($sformatf("vectors: %s left %0d expectations unplayed", case_names[slot], expect_count(e, r, 1'b0)));

    // final state read back over APB
    foreach (checks[i]) begin
      if (checks[i][127:120] == 8'h07) begin
        apb_read(hist_address(e, r, int'(checks[i][4:0])), data);
        if (data != checks[i][63:32])
          fail($sformatf("vectors: %s history entry %0d is %h, vector %h", case_names[slot],
                         checks[i][4:0], data, checks[i][63:32]));
      end else begin
        state_read(e, r, int'(checks[i][67:64]), word);
        if (word != checks[i][63:0])
          fail($sformatf("vectors: %s state word %0d is %h, vector %h", case_names[slot],
                         checks[i][67:64], word, checks[i][63:0]));
      end
    end
    read_all_registers(e);
    $display("vectors: %s played on engine %0d reference %0d, %0d samples, %0d final checks",
             case_names[slot], e, r, samples, checks.size());
    set_enable(e, r_enable[e] & ~(12'd1 << r));
    vector_mode[e] = 1'b0;
  endtask

  // every engine plays every case, so each engine's datapath meets every vector
  task automatic vector_player(int e, int count);
    for (int slot = 0; slot < count; slot++) play_loop_case(e, (slot + e) % count);
  endtask

  task automatic run_vectors();
    string names [7];
    names = '{"decode_bubbles", "acquire_1mhz", "frequency_step", "phase_hit",
              "history_8khz", "history_1mhz", "holdover_constant"};
    bring_up();
    foreach (names[i]) load_case(i, names[i]);
    fork
      vector_player(0, 7);
      vector_player(1, 7);
      vector_player(2, 7);
      if (ENGINES > 3) vector_player(3, 7);
      if (ENGINES > 4) vector_player(4, 7);
    join
  endtask

  // ==========================================================================
  // Run: schedule
  // ==========================================================================

  task automatic play_schedule_case(int e, int slot);
    logic [11:0]  used;
    logic [127:0] rec;
    sexp_t        x;
    int           base;
    int           played;

    used = '0;
    for (int i = 0; i < case_size[slot]; i++)
      if (case_records[slot][i][127:120] == 8'h09 || case_records[slot][i][127:120] == 8'h0a)
        used[case_records[slot][i][3:0]] = 1'b1;
    wait_quiet(e, 20);
    program_engine(e, 64, 4000, 2, 3, 0, 16'hffff, 4'h0);
    for (int r = 0; r < REFS; r++) begin
      plan_reference(e, r, 1'b0);
      program_reference(e, r);
    end

    // The directed case assumes a last pick of 11, which the specification
    // leaves open after reset, so reference 11 takes one isolated update first.
    if (!used[11]) begin
      set_enable(e, 12'h800);
      wait_cycles(2);
      send_sample(e, 11);
      wait_cycles(2);
      wait_quiet(e, 20);
      if (last_pick[e] != 11) fail("bench: schedule priming missed reference 11");
    end else if (last_pick[e] >= 0 && last_pick[e] != 11) begin
      fail("bench: schedule case uses reference 11 and cannot be primed");
    end
    set_enable(e, used | r_enable[e]);
    wait_quiet(e, 20);

    for (int i = 0; i < case_size[slot]; i++) begin
      rec = case_records[slot][i];
      if (rec[127:120] == 8'h0a) begin
        x.first = rec[32];
        x.cycle = int'(rec[31:16]);
        x.key   = REFS * e + int'(rec[3:0]);
        schedule_expect.push_back(x);
      end
    end
    @(tick);
    base = cycle;
    schedule_base[e] = base;
    schedule_mode[e] = 1'b1;
    played = 0;
    for (int i = 0; i < case_size[slot]; i++) begin
      rec = case_records[slot][i];
      if (rec[127:120] != 8'h09) continue;
      if (cycle > base + int'(rec[31:16])) begin
        fail($sformatf("schedule: two samples in case cycle %0d", rec[31:16]));
        continue;
      end
      while (cycle < base + int'(rec[31:16])) @(tick);
      drive_sample(e, rec[3:0], rec[55:32], 32'd0);
      played++;
    end
    wait_quiet(e, 20);
    for (int r = 0; r < REFS; r++)
      if (expect_count(e, r, 1'b1) != 0)
        fail($sformatf("schedule: reference %0d left %0d expectations", r, expect_count(e, r, 1'b1)));
    schedule_mode[e] = 1'b0;
    $display("schedule: %s played on engine %0d, %0d samples", case_names[slot], e, played);
    set_enable(e, 12'h000);
  endtask

  task automatic run_schedule();
    bring_up();
    load_case(0, "schedule_offsets");
    play_schedule_case(0, 0);
    play_schedule_case(ENGINES - 1, 0);
  endtask


  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic send_offset(int e, int r, int offset);
    logic [23:0] coarse;
    logic [31:0] thermo;
    encode_stamp(29'(int'(next_stamp(e, r)) + offset), coarse, thermo);
    drive_sample(e, 4'(r), coarse, thermo);
  endtask

  // one isolated sample of reference r, and its update completed
  task automatic isolated_update(int e, int r, int offset);
    wait_quiet(e, 16);
    @(tick);
    send_offset(e, r, offset);
    wait_cycles(2);
    wait_quiet(e, 16);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [63:0] word;
    logic [12:0] rw [6];
    logic [15:0] unmapped [$];
    int          e, r, e2;
    bit          irq_low_seen;

    bring_up();

    // reset values, also with the ignored address bits set
    apb_check(16'h0000);
    apb_check(16'h0005);
    apb_check(16'h000a);
    for (int x = 0; x < ENGINES; x++) read_all_registers(x);
    apb_check(reg_address(1, R_ENABLE) | 16'h3);

    // read-write fields
    rw = '{R_ENABLE, R_WINDOW, R_JUMP, R_COUNTS, R_HISTORY, R_LOSS_TICK};
    for (int x = 0; x < ENGINES; x++) begin
      foreach (rw[i]) begin
        reg_write(x, rw[i], rand32());
        apb_check(reg_address(x, rw[i]));
        reg_write(x, rw[i], 32'hffff_ffff);
        apb_check(reg_address(x, rw[i]) | 16'h2);
        reg_write(x, rw[i], 32'h0);
      end
      reg_write(x, R_IRQ_MASK, 32'hffff_fff5);
      apb_check(reg_address(x, R_IRQ_MASK));
      reg_write(x, R_IRQ_MASK, 32'h0);
      for (int k = 7; k <= 15; k++) begin
        reg_write(x, R_HISTORY, {16'(rand32()), 12'h0, 4'(k)});
        apb_check(reg_address(x, R_HISTORY));
      end
      reg_write(x, R_HISTORY, 32'h0);
    end

    // read-only registers ignore writes
    apb_write(16'h0000, 32'h0);
    apb_write(16'h0004, 32'hffff_ffff);
    apb_write(16'h0008, 32'hffff_ffff);
    for (int x = 0; x < ENGINES; x++) begin
      reg_write(x, R_LOCK, 32'hffff_ffff);
      reg_write(x, R_HOLDOVER, 32'hffff_ffff);
      reg_write(x, R_VALID, 32'hffff_ffff);
    end
    apb_check(16'h0000);
    apb_check(16'h0004);
    for (int x = 0; x < ENGINES; x++) read_all_registers(x);

    // unmapped addresses, including engine pages at or above ENGINES
    unmapped = '{16'h000c, 16'h0100, 16'h1ffc, 16'h2034, 16'h27fc, 16'h3800, 16'h3ffc,
                 16'h4040, 16'h5900, 16'h9ffc, 16'ha000, 16'ha018, 16'hb000, 16'hc804, 16'he000, 16'hfffc};
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], rand32());
    end
    for (int x = 0; x < ENGINES; x++) read_all_registers(x);

    // write stage, commit and read latch of the 64-bit halves
    e  = urange(0, ENGINES - 1);
    e2 = (e + 1) % ENGINES;
    r  = urange(12, 15);
    state_write(e, r, 5, {rand32(), rand32()});
    state_read(e, r, 5, word);
    apb_write(state_address(e, r, 5, 1'b0), rand32());
    state_read(e, r, 5, word);
    apb_write(state_address(e, r, 5, 1'b1), rand32());
    state_read(e, r, 5, word);
    apb_write(state_address(e, r, 6, 1'b1), rand32());
    state_read(e, r, 6, word);
    state_write(e2, 3, 9, {rand32(), rand32()});
    apb_check(state_address(e, r, 5, 1'b0));
    apb_check(state_address(e2, 3, 9, 1'b0));
    apb_check(state_address(e, r, 6, 1'b1));
    apb_check(state_address(e2, 3, 9, 1'b1));
    apb_write(state_address(e2, 3, 10, 1'b0), rand32());
    apb_write(state_address(e, r, 7, 1'b1), rand32());
    apb_write(state_address(e2, 3, 10, 1'b1), rand32());
    state_read(e, r, 7, word);
    state_read(e2, 3, 10, word);
    for (int w = 0; w < 32; w++) apb_write(hist_address(e, r, w), rand32());
    for (int w = 0; w < 32; w++) apb_check(hist_address(e, r, w));

    // writes refused on an enabled reference, coefficients still writable
    for (int x = 0; x < ENGINES; x++) begin
      for (int y = 0; y < REFS; y++) plan_reference(x, y, y >= 10);
      program_engine(x, 24, 400, 4, 3, x, 3000, 4'h0);
    end
    r = urange(0, REFS - 1);
    program_reference(e, r);
    set_enable(e, 12'd1 << r);
    apb_write(state_address(e, r, 5, 1'b0), rand32());
    apb_write(state_address(e, r, 0, 1'b0), rand32());
    apb_write(state_address(e, r, 0, 1'b1), rand32());
    apb_write(state_address(e, r, 2, 1'b1), rand32());
    apb_write(state_address(e, r, 3, 1'b0), rand32());
    apb_write(state_address(e, r, 5, 1'b1), rand32());
    apb_write(hist_address(e, r, urange(0, 31)), rand32());
    state_read(e, r, 5, word);
    state_write(e, r, 7, {rand32(), rand32()});
    state_write(e, r, 1, ref_coeff[e][r]);
    state_write(e, r, 4, {24'd0, ref_nominal[e][r]});
    for (int w = 0; w < 16; w++) state_read(e, r, w, word);
    set_enable(e, 12'h000);
    state_write(e, r, 0, {rand32(), rand32()});
    state_write(e, r, 3, {rand32(), rand32()});
    apb_write(hist_address(e, r, 3), rand32());
    state_read(e, r, 0, word);
    state_read(e, r, 3, word);
    apb_check(hist_address(e, r, 3));

    // loop words refused on an enabled reference and taken on a disabled one, every engine
    for (int x = 0; x < ENGINES; x++) begin
      int on;
      int off;
      on  = urange(0, REFS - 1);
      off = (on + urange(1, REFS - 1)) % REFS;
      set_enable(x, 12'd1 << on);
      for (int w = 0; w < 4; w++) begin
        if (w == 1) continue;
        apb_write(state_address(x, on, w, 1'b0), rand32());
        apb_write(state_address(x, off, w, 1'b0), rand32());
      end
      apb_write(hist_address(x, on, urange(0, 31)), rand32());
      apb_write(hist_address(x, off, 5), rand32());
      apb_write(state_address(x, off, 2, 1'b1), rand32());
      state_read(x, off, 2, word);
      state_read(x, on, 2, word);
      apb_check(hist_address(x, off, 5));
      set_enable(x, 12'h000);
    end

    // status bits, W1C and the interrupt
    for (int x = 0; x < ENGINES; x++) for (int y = 0; y < REFS; y++) program_reference(x, y);
    set_enable(e, 12'd1 << r);
    wait_quiet(e, 16);
    @(tick);
    send_sample(e, r);
    @(tick);
    send_sample(e, r);
    @(tick);
    send_sample(e, r);
    wait_quiet(e, 16);
    if (!s_overrun[e][r]) fail("bench: overrun pattern did not overrun");
    reg_read(e, R_OVERRUN, data);
    reg_write(e, R_IRQ_MASK, 32'h2);
    wait_cycles(6);
    if (irq !== 1'b1) fail("irq did not follow an enabled overrun");
    apb_check(16'h0008);
    reg_write(e, R_OVERRUN, 32'h0);
    reg_read(e, R_OVERRUN, data);
    reg_write(e, R_OVERRUN, 32'd1 << r);
    reg_read(e, R_OVERRUN, data);
    wait_cycles(6);
    if (irq !== 1'b0) fail("irq stays high after the overrun was cleared");
    @(tick);
    drive_sample(e, 4'd13, 24'd0, 32'd0);
    wait_cycles(8);
    reg_read(e, R_EVENT, data);
    reg_write(e, R_IRQ_MASK, 32'h8);
    apb_check(16'h0008);
    reg_write(e, R_EVENT, 32'h0001_0000);
    reg_read(e, R_EVENT, data);

    // bad indices in every cycle, so an event meets each clear
    fork
      begin : bad_stream
        for (int i = 0; i < 900; i++) begin
          @(tick);
          drive_sample(e, 4'(urange(12, 15)), 24'(rand32()), rand32());
        end
      end
      begin : bad_clears
        wait_cycles(30);
        irq_low_seen = 1'b0;
        fork
          begin
            for (int i = 0; i < 820; i++) begin
              @(tick);
              if (irq !== 1'b1) irq_low_seen = 1'b1;
            end
          end
          begin
            repeat (4) begin
              reg_write(e, R_EVENT, 32'h0001_0000);
              reg_read(e, R_EVENT, data);
              if (data[16] !== 1'b1) fail("EVENT bad index cleared although an event came in every cycle");
            end
          end
        join
        if (irq_low_seen) fail("irq dropped while bad-index events came in every cycle");
      end
    join
    wait_cycles(10);
    reg_write(e, R_EVENT, 32'h0001_0000);
    reg_read(e, R_EVENT, data);
    if (data[16] !== 1'b0) fail("EVENT bad index not cleared");
    reg_write(e, R_IRQ_MASK, 32'h0);
    set_enable(e, 12'h000);
    wait_cycles(10);

    // SRAM access against a busy engine on one word, and a gain change
    // whose update falls between the two halves
    for (int x = 0; x < ENGINES; x++) begin
      for (int y = 0; y < REFS; y++) begin
        plan_reference(x, y, y >= 10);
        program_reference(x, y);
      end
      set_enable(x, 12'hfff);
    end
    lanes(LANE_SATURATE);
    wait_cycles(600);
    apb_timing_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      for (int w = 0; w < 4; w++) state_read(e, r, w, word);
      state_write(e, r, 1, ref_coeff[e][r]);
      state_write(e, r, 7, {rand32(), rand32()});
      state_read(e, r, 7, word);
      apb_check(hist_address(e, r, int'(loop[e][r].build)));
      apb_check(hist_address(e, r, int'(loop[e][r].sweep)));
    end
    apb_timing_on = 1'b0;
    for (int i = 0; i < 3; i++) begin
      logic [63:0] gains;
      int          mark;
      gains = gain_word(i + 1);
      gains[15:0]  = gains[15:0] ^ 16'h0100;
      gains[31:16] = gains[31:16] + 16'd7;
      ref_hold[e][r] = 1'b1;
      while (ref_busy(e, r) || ref_last_start[e][r] + 15 > cycle) @(tick);
      apb_write(state_address(e, r, 1, 1'b0), gains[31:0]);
      mark = ref_last_start[e][r];
      lane_force[e] = r;
      while (ref_last_start[e][r] == mark) @(tick);
      wait_cycles(3);
      apb_write(state_address(e, r, 1, 1'b1), gains[63:32]);
      ref_coeff[e][r] = gains;
      ref_hold[e][r] = 1'b0;
      wait_cycles(300);
    end
    lanes(LANE_OFF);
    wait_all_quiet();
    state_read(e, r, 1, word);
    $display("registers: APB against a busy engine: register max %0d, SRAM max %0d pclk cycles",
             apb_reg_max, apb_sram_max);
    if (apb_sram_max > apb_reg_max + 6)
      fail($sformatf("registers: SRAM access took %0d pclk cycles against %0d for a register",
                     apb_sram_max, apb_reg_max));
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic run_errors();
    logic [63:0] word;
    logic [31:0] data;
    int          r;
    int          base;

    bring_up();
    standard_setup(1'b0);

    // samples of a disabled reference are dropped without status
    for (int e = 0; e < ENGINES; e++) begin
      set_enable(e, 12'h001);
      r = urange(1, REFS - 1);
      for (int i = 0; i < 3; i++) isolated_update(e, r, 0);
      isolated_update(e, 0, 0);
      read_all_registers(e);
    end

    // the second sample of a pick cycle is kept and the third overruns
    for (int e = 0; e < ENGINES; e++) begin
      r = urange(1, REFS - 1);
      set_enable(e, 12'h001 | (12'd1 << r));
      isolated_update(e, r, 0);
      isolated_update(e, r, 0);
      wait_quiet(e, 16);
      @(tick);
      send_sample(e, r);
      @(tick);
      send_sample(e, r);
      @(tick);
      send_sample(e, r);
      wait_quiet(e, 16);
      reg_read(e, R_OVERRUN, data);
      isolated_update(e, r, 0);
    end

    // bad indices on every lane
    for (int e = 0; e < ENGINES; e++) begin
      @(tick);
      drive_sample(e, 4'(12 + e), 24'(rand32()), rand32());
    end
    wait_cycles(10);
    for (int e = 0; e < ENGINES; e++) apb_check(reg_address(e, R_EVENT));

    // overruns under load
    for (int e = 0; e < ENGINES; e++) set_enable(e, 12'hfff);
    for (int e = 0; e < ENGINES; e++) begin
      lane_rate[e]    = 160;
      lane_overrun[e] = 1'b1;
    end
    lanes(LANE_RANDOM);
    wait_cycles(2500);
    lanes(LANE_OFF);
    for (int e = 0; e < ENGINES; e++) lane_overrun[e] = 1'b0;
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) begin
      apb_check(reg_address(e, R_OVERRUN));
      apb_check(reg_address(e, R_EVENT));
      reg_write(e, R_OVERRUN, 32'hfff);
      reg_write(e, R_EVENT, 32'h1_0fff);
    end

    // disable with an update in flight and the next sample pending
    for (int e = 0; e < ENGINES; e++) begin
      r = urange(0, 9);
      set_enable(e, 12'h000);
      set_enable(e, 12'd1 << r);
      for (int i = 0; i < 8; i++) isolated_update(e, r, 0);
      if (!loop[e][r].lock) fail($sformatf("bench: engine %0d reference %0d not locked before the disable", e, r));
      wait_quiet(e, 16);
      @(tick);
      base = cycle;
      send_sample(e, r);
      wait_cycles(2);
      send_sample(e, r);
      watch_active = 1'b1;
      watch_engine = e;
      watch_ref    = r;
      watch_fall   = -1;
      fork
        begin
          for (int k = 1; k < 24; k++) begin
            while (cycle < base + 2 + 15 * k) @(tick);
            send_sample(e, r);
          end
        end
        begin
          wait_cycles(urange(40, 120));
          set_enable(e, 12'h000);
        end
      join
      wait_quiet(e, 20);
      watch_active = 1'b0;
      last_pick[e] = -1;
      if (watch_fall < 0) fail("bench: disable was never resolved");
      read_all_registers(e);
      for (int w = 0; w < 4; w++) state_read(e, r, w, word);

      // enabled again, the reference restarts with a first update
      set_enable(e, 12'd1 << r);
      for (int i = 0; i < 4; i++) isolated_update(e, r, 0);
      apb_check(reg_address(e, R_VALID));
      set_enable(e, 12'h000);
      wait_cycles(5);
    end
  endtask

  // ==========================================================================
  // Run: loss of reference
  // ==========================================================================

  task automatic run_loss();
    logic [31:0] data;
    logic [63:0] word;
    int          e;
    int          r;
    int          done;
    int          fall;
    int          tick_period;

    bring_up();
    standard_setup(1'b0);
    e = urange(0, ENGINES - 1);
    r = 5;
    tick_period = 700;
    lane_refs[e] = 12'h03f;
    lane_rate[e] = 60;
    set_enable(e, 12'h03f);
    reg_write(e, R_IRQ_MASK, 32'h1);
    reg_write(e, R_LOSS_TICK, tick_period);

    // a sample every 8 cycles keeps each running reference well inside one tick
    lane_mode[e] = LANE_SATURATE;
    wait_cycles(2500);
    for (int y = 0; y < 6; y++)
      if (!loop[e][y].lock) fail($sformatf("bench: reference %0d not locked before the loss", y));

    // a stopped reference loses lock, valid and holdover-ready at the second tick
    lane_refs[e] = 12'h01f;
    while (ref_busy(e, r) || ref_last_start[e][r] + 14 >= cycle) @(tick);
    done = ref_last_start[e][r] + WORD_DELAY;
    pin_free(e, r, done + tick_period - 4, NEVER);
    for (int f = 0; f < 3; f++) begin
      unk_from[e][12*f + r] = done + tick_period - 4;
      unk_to[e][12*f + r]   = NEVER;
    end
    unk_from[e][F_LOSS + r] = done + tick_period - 4;
    unk_to[e][F_LOSS + r]   = NEVER;
    irq_free_until = NEVER;
    fall = -1;
    while (cycle < done + 2 * tick_period + 10) begin
      @(tick);
      if (lock_vector[12*e + r] === 1'b0) begin
        fall = cycle;
        break;
      end
    end
    if (fall < 0) begin
      fail($sformatf("loss: reference %0d still locked %0d cycles after its last update", r, cycle - done));
      fall = cycle;
    end else if (fall < done + tick_period - 2) begin
      fail($sformatf("loss: reference %0d lost %0d cycles after its last update, before one tick period",
                     r, fall - done));
    end
    drop_reference(e, r, fall, fall);
    s_loss[e][r] = 1'b1;
    event_cycle[e][F_LOSS + r] = fall;
    pin_from[e][r] = fall;
    pin_to[e][r]   = fall;
    for (int f = 0; f < 3; f++) unk_to[e][12*f + r] = fall + 3;
    unk_from[e][F_LOSS + r] = fall - 2;
    unk_to[e][F_LOSS + r]   = fall + 3;
    irq_free_until = fall + 4;
    wait_cycles(10);
    if (irq !== 1'b1) fail("loss: irq not raised");
    reg_read(e, R_LOSS, data);
    reg_read(e, R_VALID, data);
    reg_read(e, R_HOLDOVER, data);
    apb_check(16'h0008);
    $display("loss: reference %0d lost %0d cycles after its last update (tick %0d)", r, fall - done, tick_period);

    // the reference returns much later and restarts from its first update
    ref_phase[e][r] += 40 * ref_period[e][r];
    lane_refs[e] = 12'h03f;
    wait_cycles(1500);
    if (!loop[e][r].lock) fail("loss: reference not locked again after its return");
    reg_write(e, R_LOSS, 32'd1 << r);
    reg_read(e, R_LOSS, data);
    wait_cycles(6);
    if (irq !== 1'b0) fail("loss: irq still high after LOSS was cleared");

    // disable and enable again with a new nominal word
    r = 2;
    ref_hold[e][r] = 1'b1;
    while (ref_busy(e, r) || ref_last_start[e][r] + 20 > cycle) @(tick);
    set_enable(e, r_enable[e] & ~(12'd1 << r));
    ref_period[e][r]  = ref_period[e][r] + ref_period[e][r] / 25;
    ref_nominal[e][r] = 40'(ref_period[e][r] + ref_period[e][r] / 5000);
    state_write(e, r, 4, {24'd0, ref_nominal[e][r]});
    set_enable(e, r_enable[e] | (12'd1 << r));
    ref_hold[e][r] = 1'b0;
    wait_cycles(1500);
    if (!loop[e][r].lock) fail("loss: reference not locked on its new nominal word");
    lane_mode[e] = LANE_OFF;
    wait_quiet(e, 20);
    reg_write(e, R_LOSS_TICK, 0);
    read_all_registers(e);
    state_read(e, r, 2, word);
  endtask

  // ==========================================================================
  // Run: loss of reference at an exact cycle
  // ==========================================================================

  localparam int CANCEL_TICK = 300;

  // one window: two references lose at the tick before cycle d
  typedef struct packed {
    int          d;
    int          target;
    int          flight_ref;
    int          offset;
    int          partner;
    logic        pick;
  } window_t;

  // A reference that stops is lost at the second tick, while the others of
  // its engine keep running. The first loss of an engine shows the tick phase,
  // and every later one is placed so that its clear meets a pick, a pending-
  // slot write or an update in flight in a chosen cycle.
  task automatic cancel_engine(int e);
    int          due [REFS];
    bit          run [REFS];
    int          plan_cycle [$];
    int          plan_ref [$];
    window_t     windows [$];
    int          learn_ref;
    int          done;
    int          fall;
    int          finish;
    int          phase;
    int          begin_at;

    for (int r = 0; r < REFS; r++) begin
      due[r] = cycle + 20 + 12 * r;
      run[r] = 1'b1;
    end
    learn_ref = 5;
    begin_at  = cycle;
    phase     = 0;
    done      = 0;
    fall      = -1;
    finish    = NEVER;

    // the references keep running until the tick is off, so no loss meets the write
    while (cycle < finish || r_losstick[e] != 0) begin
      bit quiet;
      bit sent;
      @(tick);
      if (cycle == finish)
        fork
          reg_write(e, R_LOSS_TICK, 0);
        join_none

      // acquisition, then the first loss shows the tick phase
      if (phase == 0 && cycle > begin_at + 1500) begin
        bit locked;
        locked = 1'b1;
        for (int r = 0; r < REFS; r++) if (!loop[e][r].lock) locked = 1'b0;
        if (locked || cycle > begin_at + 4000) begin
          if (!locked) fail($sformatf("cancel: engine %0d not locked after acquisition", e));
          run[learn_ref] = 1'b0;
          phase = 1;
        end
      end
      if (phase == 1 && !ref_busy(e, learn_ref) && ref_last_start[e][learn_ref] + 14 < cycle) begin
        done = ref_last_start[e][learn_ref] + WORD_DELAY;
        pin_free(e, learn_ref, done + CANCEL_TICK - 4, NEVER);
        for (int f = 0; f < 3; f++) begin
          unk_from[e][12*f + learn_ref] = done + CANCEL_TICK - 4;
          unk_to[e][12*f + learn_ref]   = NEVER;
        end
        unk_from[e][F_LOSS + learn_ref] = done + CANCEL_TICK - 4;
        unk_to[e][F_LOSS + learn_ref]   = NEVER;
        phase = 2;
      end
      if (phase == 2 && lock_vector[12*e + learn_ref] === 1'b0) begin
        fall = cycle;
        if (fall < done + CANCEL_TICK - 2 || fall > done + 2 * CANCEL_TICK + 4)
          fail($sformatf("cancel: engine %0d reference %0d lost %0d cycles after its last update, tick %0d",
                         e, learn_ref, fall - done, CANCEL_TICK));
        drop_reference(e, learn_ref, fall, fall);
        s_loss[e][learn_ref] = 1'b1;
        event_cycle[e][F_LOSS + learn_ref] = fall;
        pin_from[e][learn_ref] = fall;
        pin_to[e][learn_ref]   = fall;
        for (int f = 0; f < 3; f++) unk_to[e][12*f + learn_ref] = fall + 3;
        unk_from[e][F_LOSS + learn_ref] = fall - 2;
        unk_to[e][F_LOSS + learn_ref]   = fall + 3;
        learn_ticks(e, fall);
        run[learn_ref] = 1'b1;

        // A pick window for every reference, and windows with an update in
        // flight that started k cycles before the clear, k spread over the engines.
        for (int n = 0; n < REFS + 4; n++) begin
          window_t w;
          w.d = fall - 2 + CANCEL_TICK * (n + 3);
          if (n < REFS) begin
            w.pick       = 1'b1;
            w.target     = (n + e) % REFS;
            w.partner    = (w.target + 3) % REFS;
            w.flight_ref = (w.target + 6) % REFS;
            w.offset     = 8;
          end else begin
            w.pick       = 1'b0;
            w.flight_ref = (n + e) % REFS;
            w.target     = w.flight_ref;
            w.partner    = -1;
            w.offset     = e + 3 * (n - REFS);
          end
          windows.push_back(w);
        end
        finish = windows[windows.size() - 1].d + 200;
        phase  = 3;
      end

      // stop the window's references two ticks ahead, and plan its samples
      quiet = 1'b0;
      foreach (windows[i]) begin
        int d;
        int s;
        d = windows[i].d;
        s = d - windows[i].offset;
        if (cycle == d - CANCEL_TICK - 60) begin
          run[windows[i].target]     = 1'b0;
          run[windows[i].flight_ref] = 1'b0;
        end
        if (cycle == d - 100) begin
          plan_cycle.push_back(s - 4);
          plan_ref.push_back(windows[i].flight_ref);
          if (windows[i].pick) begin
            plan_cycle.push_back(d - 10);
            plan_ref.push_back(windows[i].target);
            plan_cycle.push_back(d - 9);
            plan_ref.push_back(windows[i].partner);
            plan_cycle.push_back(d - 3);
            plan_ref.push_back(windows[i].target);
            plan_cycle.push_back(d - 2);
            plan_ref.push_back(windows[i].target);
          end
        end
        if (cycle >= s - 64 && cycle <= d + 3) quiet = 1'b1;
        if (cycle == d + 4) begin
          if (clear_cycle[e][windows[i].target] != d || clear_cycle[e][windows[i].flight_ref] != d)
            fail($sformatf("cancel: engine %0d window at cycle %0d met no loss", e, d));
          if (ref_last_start[e][windows[i].flight_ref] != s && windows[i].offset > 0)
            fail($sformatf("cancel: engine %0d window at cycle %0d started no update %0d cycles before", e, d,
                           windows[i].offset));
          run[windows[i].target]     = 1'b1;
          run[windows[i].flight_ref] = 1'b1;
          $display("cancel: engine %0d references %0d and %0d lost at cycle %0d, update started %0d cycles before%s",
                   e, windows[i].target, windows[i].flight_ref, d, windows[i].offset,
                   windows[i].pick ? ", pick and slot writes in the cycle" : "");
        end
      end

      // planned samples, then the running references
      sent = 1'b0;
      if (plan_cycle.size() > 0 && plan_cycle[0] == cycle) begin
        send_sample(e, plan_ref[0]);
        void'(plan_cycle.pop_front());
        void'(plan_ref.pop_front());
        sent = 1'b1;
      end
      if (!sent && !quiet && cycle - lane_last[e] >= 6)
        for (int step = 0; step < REFS && !sent; step++) begin
          int r;
          r = (cycle + step) % REFS;
          if (run[r] && due[r] <= cycle && !ref_busy(e, r)) begin
            send_sample(e, r);
            due[r] = cycle + 110 + urange(0, 60);
            sent = 1'b1;
          end
        end
    end
  endtask

  task automatic run_cancel();
    logic [31:0] data;
    bring_up();
    standard_setup(1'b0);
    for (int e = 0; e < ENGINES; e++) begin
      reg_write(e, R_IRQ_MASK, 32'h2);
      reg_write(e, R_LOSS_TICK, CANCEL_TICK);
      set_enable(e, 12'hfff);
    end
    fork
      cancel_engine(0);
      cancel_engine(1);
      cancel_engine(2);
      if (ENGINES > 3) cancel_engine(3);
      if (ENGINES > 4) cancel_engine(4);
    join
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) begin
      reg_read(e, R_OVERRUN, data);
      if (data[11:0] != 12'h0) fail($sformatf("cancel: engine %0d OVERRUN %h after slot writes in the loss cycle", e, data));
      reg_read(e, R_LOSS, data);
      read_all_registers(e);
    end
  endtask

  // ==========================================================================
  // Run: register writes and transfers during traffic
  // ==========================================================================

  function automatic bit all_locked();
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < REFS; r++)
        if (!loop[e][r].lock) return 1'b0;
    return 1'b1;
  endfunction

  // outcomes that the ports could not tell apart are read back from the SRAM
  task automatic resolve_held();
    while (held.size() > 0) begin
      held_t       h;
      logic [63:0] s0, s1, s2;
      logic [31:0] entry, hold;
      int          e, r, match, count;
      outcome_t    o;
      h = held[0];
      e = h.engine;
      r = h.ref_index;
      while (ref_last_start[e][r] + 15 >= cycle) @(tick);
      state_read(e, r, 0, s0);
      state_read(e, r, 2, s1);
      state_read(e, r, 3, s2);
      entry = '0;
      foreach (outcomes[j])
        if (outcomes[j].flight_id == h.id) o = outcomes[j];
      if (o.f.hist_write) apb_read(hist_address(e, r, int'(o.f.hist_entry)), entry);
      reg_read(e, R_HOLDOVER, hold);
      match = -1;
      count = 0;
      foreach (outcomes[j]) begin
        flight_t g;
        if (outcomes[j].flight_id != h.id) continue;
        g = outcomes[j].f;
        if (s0 == g.s0 && s1 == g.s1 && ((s2 ^ g.s2) & g.s2_known) == 0 &&
            (!g.hist_write || !g.hist_known || entry == g.hist_value) &&
            (!g.next.holdover_known || hold[r] == g.next.holdover)) begin
          count++;
          match = j;
        end
      end
      if (count == 0) begin
        fail($sformatf("engine %0d reference %0d state read back matches no outcome of the write in flight", e, r));
      end else begin
        if (count > 1) fail($sformatf("bench: engine %0d reference %0d outcomes equal in every read-back word", e, r));
        o = outcomes[match];
        narrow_write(o);
        cell_write(state_cell[e][r][0], o.f.s0, '1, cycle);
        cell_write(state_cell[e][r][2], o.f.s1, '1, cycle);
        cell_write(state_cell[e][r][3], o.f.s2, o.f.s2_known, cycle);
        if (o.f.hist_write)
          cell_write(hist_cell[e][r][o.f.hist_entry], {32'd0, o.f.hist_value},
                     o.f.hist_known ? 64'h0000_0000_ffff_ffff : '0, cycle);
        loop[e][r] = o.f.next;
        read_back_count++;
      end
      drop_outcomes(h.id);
      void'(held.pop_front());
      ref_hold[e][r] = 1'b0;
    end
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < REFS; r++) ref_hold[e][r] = 1'b0;
  endtask

  // a write to a loop register of a saturated engine, and time for the updates it meets
  task automatic write_in_traffic(int e, logic [12:0] off, logic [31:0] data, int settle);
    reg_write(e, off, data);
    wait_cycles(settle);
  endtask

  // new gains committed while an update of the reference may read them
  task automatic gains_in_traffic(int e, int r, int set);
    logic [63:0] gains;
    int          mark;
    gains = gain_word(set);
    gains[15:0]  = gains[15:0] ^ 16'h0040;
    gains[31:16] = gains[31:16] + 16'd11;
    apb_write(state_address(e, r, 1, 1'b0), gains[31:0]);
    mark = ref_last_present[e][r];
    lane_force[e] = r;
    while (ref_last_present[e][r] == mark) @(tick);
    apb_write(state_address(e, r, 1, 1'b1), gains[63:32]);
    ref_coeff[e][r] = gains;
    wait_cycles(120);
  endtask

  task automatic mixed_burst(int e, int count);
    for (int i = 0; i < count; i++) begin
      int r;
      r = urange(0, REFS - 1);
      burst_write[i] = 1'b0;
      burst_wdata[i] = rand32();
      case (urange(0, 6))
        0: burst_addr[i] = reg_address(e, R_LOCK);
        1: burst_addr[i] = hist_address(e, r, urange(0, 31));
        2: burst_addr[i] = state_address(e, r, urange(0, 4), 1'b0);
        3: burst_addr[i] = 16'h0008;
        4: begin
          burst_addr[i]  = reg_address(e, R_IRQ_MASK);
          burst_write[i] = 1'b1;
          burst_wdata[i] = 32'(urange(0, 15) & 4'hd);
        end
        5: begin
          burst_addr[i]  = hist_address(e, r, urange(0, 31));
          burst_write[i] = 1'b1;
        end
        default: burst_addr[i] = 16'h2034 + 16'(urange(0, 3) * 4);
      endcase
    end
    apb_burst(count);
  endtask

  // full-width integrator sums: random gains, shifts and nominal words
  function automatic logic [63:0] wild_gains(int r);
    logic [63:0] word;
    word[15:0]  = 16'(rand32());
    word[31:16] = 16'(rand32());
    word[47:32] = 16'(rand32());
    word[52:48] = 5'(urange(0, 20));
    word[57:53] = 5'(urange(0, 12));
    word[62:58] = 5'(r % 2 == 0 ? urange(0, 6) : urange(6, 24));
    word[63]    = 1'b0;
    return word;
  endfunction

  task automatic run_traffic();
    logic [31:0] data;
    bring_up();
    standard_setup(1'b1);

    // every reference locked on every lane
    lanes(LANE_SATURATE);
    for (int i = 0; i < 15 && !all_locked(); i++) wait_cycles(200);
    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < REFS; r++)
        if (!loop[e][r].lock) fail($sformatf("traffic: engine %0d reference %0d not locked", e, r));

    // loop registers and gains written while updates are in flight
    for (int e = 0; e < ENGINES; e++) begin
      write_in_traffic(e, R_WINDOW, 32'd0, 130);
      write_in_traffic(e, R_COUNTS, 32'h0301, 30);
      write_in_traffic(e, R_WINDOW, 32'd24, 130);
      write_in_traffic(e, R_JUMP, 32'd0, 130);
      write_in_traffic(e, R_COUNTS, 32'h0101, 60);
      write_in_traffic(e, R_JUMP, 32'd400, 200);
      write_in_traffic(e, R_COUNTS, 32'h0304, 30);
      write_in_traffic(e, R_HISTORY, {16'd3000, 12'd0, 4'((e % 4) + 1)}, 30);
      resolve_held();
      write_in_traffic(e, R_HISTORY, {16'd40, 12'd0, 4'((e % 4) + 1)}, 30);
      resolve_held();
      gains_in_traffic(e, urange(0, 9), e);
    end
    $display("traffic: %0d updates met a write in flight and were settled, %0d of them by reading the state back",
             resolved_count, read_back_count);
    if (resolved_count == 0) fail("traffic: no update met a register or coefficient write in flight");

    // transfers with no idle cycle, and history reads in every slot cycle
    for (int i = 0; i < 12; i++) mixed_burst(i % ENGINES, urange(2, 6));
    for (int e = 0; e < ENGINES; e++)
      for (int i = 0; i < 16; i++) begin
        int r;
        r = urange(0, REFS - 1);
        apb_check(hist_address(e, r, (i % 2 == 0) ? int'(loop[e][r].build) : urange(0, 31)));
      end
    lanes(LANE_OFF);
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) read_all_registers(e);

    // full-width integrator sums on four references of every engine
    for (int e = 0; e < ENGINES; e++) begin
      set_enable(e, 12'h000);
      program_engine(e, 0, 400, 4, 3, e % 4, 3000, 4'h0);
      for (int r = 0; r < 4; r++) begin
        ref_coeff[e][r]   = wild_gains(r);
        ref_nominal[e][r] = (r == 3) ? 40'hff_ffff_f000 | 40'(urange(0, 4095)) : 40'({rand32(), rand32()});
        program_reference(e, r);
      end
      lane_refs[e] = 12'h00f;
      set_enable(e, 12'h00f);
    end
    lanes(LANE_SATURATE);
    wait_cycles(1500);
    lanes(LANE_OFF);
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) begin
      logic [63:0] word;
      for (int r = 0; r < 4; r++) begin
        state_read(e, r, 2, word);
        state_read(e, r, 3, word);
      end
      read_all_registers(e);
    end
  endtask

  // ==========================================================================
  // Run: lock, phase hits and holdover
  // ==========================================================================

  task automatic run_lock_hits();
    logic [31:0] data;
    logic [63:0] word;
    int          r;
    int          e;

    bring_up();
    for (int x = 0; x < ENGINES; x++)
      for (int y = 0; y < REFS; y++) begin
        plan_reference(x, y, 1'b0);
        program_reference(x, y);
      end

    // lock, unlock through the window, phase hit with lock kept and hit limit
    e = 0;
    r = urange(0, REFS - 1);
    program_engine(e, 24, 400, 4, 3, 1, 3000, 4'h4);
    set_enable(e, 12'd1 << r);
    for (int i = 0; i < 8; i++) isolated_update(e, r, 0);
    if (!loop[e][r].lock) fail("bench: no lock after acquisition");
    isolated_update(e, r, 200);
    if (loop[e][r].lock) fail("bench: lock kept outside the window");
    for (int i = 0; i < 60 && !loop[e][r].lock; i++) isolated_update(e, r, 0);
    if (!loop[e][r].lock) fail("bench: no lock again");
    for (int i = 0; i < 4; i++) isolated_update(e, r, 0);
    ref_phase[e][r] += 64'sd1500 <<< 16;
    isolated_update(e, r, 0);
    if (!loop[e][r].lock || !s_hit[e][r])
      fail("bench: phase step did not give a hit with lock kept");
    reg_read(e, R_EVENT, data);
    apb_check(16'h0008);
    for (int i = 0; i < 4; i++) isolated_update(e, r, 0);
    for (int i = 0; i < 3; i++) begin
      ref_phase[e][r] += 64'sd1000 <<< 16;
      isolated_update(e, r, 0);
    end
    if (loop[e][r].lock) fail("bench: hit limit did not clear lock");
    state_read(e, r, 2, word);
    for (int i = 0; i < 60 && !loop[e][r].lock; i++) isolated_update(e, r, 0);
    if (!loop[e][r].lock) fail("bench: no lock after the hit limit");
    reg_write(e, R_EVENT, 32'hfff);
    reg_read(e, R_EVENT, data);

    // frequency step while locked: hits clear lock and the loop acquires
    e = 1;
    r = urange(0, REFS - 1);
    program_engine(e, 8, 30, 4, 3, 0, 3000, 4'h0);
    set_enable(e, 12'd1 << r);
    for (int i = 0; i < 10; i++) isolated_update(e, r, 0);
    if (!loop[e][r].lock) fail("bench: engine 1 not locked before the step");
    ref_period[e][r] = ref_period[e][r] + ref_period[e][r] / 100;
    for (int i = 0; i < 6; i++) isolated_update(e, r, 0);
    reg_read(e, R_EVENT, data);
    for (int i = 0; i < 60 && !loop[e][r].lock; i++) isolated_update(e, r, 0);
    if (!loop[e][r].lock) fail("frequency step: loop did not acquire again");
    for (int i = 0; i < 5; i++) isolated_update(e, r, 0);

    // holdover-ready after initialization from random SRAM contents
    e = 2;
    program_engine(e, 24, 400, 4, 3, 1, 5000, 4'h0);
    for (int y = 0; y < 2; y++) begin
      for (int w = 0; w < 32; w++) apb_write(hist_address(e, y, w), rand32());
      for (int w = 0; w < 4; w++) if (w != 1) state_write(e, y, w, {rand32(), rand32()});
    end
    state_write(e, 1, 0, {6'd32, 5'd31, 5'd3, 16'(rand32()), rand32()});
    set_enable(e, 12'h003);
    for (int i = 0; i < 70; i++) begin
      isolated_update(e, i % 2, 0);
      if (i >= 56) apb_check(reg_address(e, R_HOLDOVER));
      if (i % 2 == 1 && ref_updates[e][1] <= 64 && loop[e][1].holdover)
        fail("bench: holdover-ready before 32 completed entries");
    end
    for (int i = 0; i < 70; i++) begin
      isolated_update(e, i % 2, 0);
      if (i % 8 == 0) apb_check(reg_address(e, R_HOLDOVER));
    end
    if (!loop[e][0].holdover || !loop[e][1].holdover)
      fail("bench: holdover-ready not reached with threshold 5000");
    for (int w = 0; w < 4; w++) state_read(e, 0, w, word);
    for (int w = 0; w < 32; w++) apb_check(hist_address(e, 0, w));

    // a threshold of zero keeps holdover-ready low
    reg_write(e, R_HISTORY, 32'h0000_0001);
    for (int i = 0; i < 70; i++) isolated_update(e, 0, 0);
    apb_check(reg_address(e, R_HOLDOVER));
    for (int x = 0; x < ENGINES; x++) read_all_registers(x);
  endtask


  // ==========================================================================
  // Runs: resets
  // ==========================================================================

  task automatic reset_traffic(int cycles);
    for (int e = 0; e < ENGINES; e++) begin
      lane_refs[e] = 12'h7ff;
      lane_rate[e] = 110;
    end
    lanes(LANE_RANDOM);
    wait_cycles(cycles);
  endtask

  task automatic reprogram();
    for (int e = 0; e < ENGINES; e++) begin
      program_engine(e, 24, 400, 4, 3, e % 4, 3000, 4'hf);
      set_enable(e, 12'h7ff);
    end
  endtask

  // a random transfer; reference 11 of every engine stays disabled for writes
  task automatic random_transfer(int choice);
    int          e;
    e = urange(0, ENGINES - 1);
    case (choice % 5)
      0: apb_check(reg_address(e, R_ENABLE));
      1: apb_check(hist_address(e, urange(0, REFS - 1), urange(0, 31)));
      2: apb_check(state_address(e, urange(0, REFS - 1), urange(0, 4), 1'b0));
      3: apb_write(hist_address(e, 11, urange(0, 31)), rand32());
      default: apb_check(16'h0008);
    endcase
  endtask

  task automatic check_after_core_reset(int k);
    logic [63:0] word;
    int          e;
    int          r;
    read_all_registers(k % ENGINES);
    for (int x = 0; x < ENGINES; x++) apb_check(reg_address(x, R_EVENT));
    apb_check(16'h0008);
    for (int i = 0; i < 2; i++) begin
      e = urange(0, ENGINES - 1);
      r = urange(0, REFS - 1);
      for (int w = 0; w < 5; w++) state_read(e, r, w, word);
      apb_check(hist_address(e, r, urange(0, 31)));
    end
  endtask

  // bad indices sampled at the second and third clk edge after rst_n rises
  task automatic ingress_after_reset(int lane_ignored, int lane_taken);
    @(negedge rst_n);
    @(posedge rst_n);
    while (rst_edges != 1) @(tick);
    drive_sample(lane_ignored, 4'd14, 24'(rand32()), rand32());
    @(tick);
    if (rst_edges != 2) fail("bench: lost the clk edges after rst_n");
    drive_sample(lane_taken, 4'd15, 24'(rand32()), rand32());
    wait_cycles(8);
    if (s_bad[lane_ignored] || !s_bad[lane_taken]) fail("bench: reset ingress rule not applied");
  endtask

  // The APB half sees the core again at the third or fourth pclk edge after
  // the rise, so a transfer started after the second edge is served and one
  // started after the first may end either way.
  task automatic first_transfer_after_core_reset(int k);
    @(negedge rst_n);
    @(posedge rst_n);
    @(negedge pclk);
    while (crst_pedges < ((k % 2 == 0) ? 2 : 1)) @(negedge pclk);
    if (requester_busy) $display("core_reset: step %0d, first transfer waits for the one in flight", k);
    if (k % 2 == 0) begin
      apb_check(reg_address(k % ENGINES, R_ENABLE));
    end else begin
      reg_write(k % ENGINES, R_IRQ_MASK, 32'h5);
      apb_check(reg_address(k % ENGINES, R_IRQ_MASK));
    end
  endtask

  // ==========================================================================
  // Reset bypass in test mode
  // ==========================================================================

  // test_mode changes at an instant clear of both clock edges, with both
  // resets high and their synchronizers full, so no clear moves. The chip
  // makes this change with the clocks stopped.
  task automatic set_test_mode(bit value);
    if (value == 1'b0) repeat (4) @(posedge pclk);
    wait_clear(real'(urange(2, 12)));
    if (rst_n !== 1'b1 || presetn !== 1'b1) fail("bench: test_mode changed with a reset low");
    test_mode = value;
  endtask

  // rst_n in the first access cycle of a read ends it with PSLVERR at the
  // next pclk edge and clears the engine registers
  task automatic core_reset_bypass();
    logic [31:0] data;
    bit          err;
    bit          aborted;
    int          e;
    e = urange(0, ENGINES - 1);
    program_engine(e, 24, 400, 4, 3, e % 4, 3000, 4'hf);
    set_test_mode(1'b1);
    fork
      apb_call(1'b0, reg_address(e, R_WINDOW), '0, data, err, aborted);
      begin
        @(posedge apb_penable);
        wait_clear(0.7);
        pulse_core_reset();
      end
    join
    if (aborted || err !== 1'b1)
      fail("test mode: a read met by rst_n in its access phase did not end with PSLVERR");
    set_test_mode(1'b0);
    wait_core_ready();
    read_all_registers(e);
  endtask

  // presetn clears a held response at once, without a pclk edge
  task automatic apb_reset_bypass();
    for (int k = 0; k < 2; k++) begin
      logic [31:0] data;
      apb_read((k == 0) ? 16'h0000 : 16'h0010, data);
      if (k == 0 && apb_prdata !== ID_VALUE || k == 1 && apb_pslverr !== 1'b1)
        fail("bench: the APB outputs do not hold the last response");
      set_test_mode(1'b1);
      wait_clear(real'(urange(2, 12)));
      presetn = 1'b0;
      #0.5;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)
        fail($sformatf("test mode: presetn left apb_pready %b, apb_pslverr %b, apb_prdata %h",
                       apb_pready, apb_pslverr, apb_prdata));
      wait_clear(40.0);
      presetn = 1'b1;
      set_test_mode(1'b0);
      apb_check(16'h0000);
      apb_check(reg_address(k, R_ENABLE));
    end
  endtask

  task automatic run_core_reset();
    int length;
    int p0;
    bring_up();
    standard_setup(1'b0);
    reprogram();
    p0 = pcycle;
    apb_check(reg_address(0, R_ENABLE));
    length = pcycle - p0;
    $display("core_reset: a register read takes %0d pclk cycles", length);

    // rst_n at its minimum length in each pclk cycle of a transfer
    for (int k = -1; k <= length + 1; k++) begin
      int lane_ignored;
      int lane_taken;
      lane_ignored = (k + 4) % ENGINES;
      lane_taken   = (k + 5) % ENGINES;
      reset_traffic(urange(150, 400));
      fork
        begin
          if (k < 0) @(negedge rst_n);
          random_transfer(k + 1 + urange(0, 4));
        end
        begin
          if (k >= 0) begin
            @(posedge apb_psel);
            repeat (k) @(posedge pclk);
          end
          wait_reset_slot(2, real'(urange(0, 8)));
          rst_n = 1'b0;
          #40.0;
          rst_n = 1'b1;
        end
        ingress_after_reset(lane_ignored, lane_taken);
        first_transfer_after_core_reset(k);
      join
      lanes(LANE_OFF);
      check_after_core_reset(k);
      reprogram();
    end
    reset_traffic(500);
    lanes(LANE_OFF);
    wait_all_quiet();
    reset_edges();
    core_reset_bypass();
  endtask

  task automatic run_apb_reset();
    int length;
    int p0;
    bring_up();
    standard_setup(1'b0);
    reprogram();
    reset_traffic(1500);
    p0 = pcycle;
    apb_check(reg_address(0, R_LOCK));
    length = pcycle - p0;

    // presetn at its minimum length in each pclk cycle of a transfer, with traffic
    for (int k = 1; k <= length + 2; k++) begin
      int          e;
      logic [15:0] first;
      logic [15:0] second;
      e      = k % ENGINES;
      first  = hist_address(e, 11, k % 32);
      second = hist_address(e, 11, (k + 7) % 32);
      fork
        begin
          if (k % 2 == 1) apb_write(first, rand32());
          else apb_check(reg_address(e, R_ENABLE));
        end
        begin
          @(posedge apb_psel);
          repeat (k) @(posedge pclk);
          wait_reset_slot(2, real'(urange(0, 8)));
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      case (k % 3)
        0: apb_check(16'h0004);
        1: apb_write(second, rand32());
        default: apb_check(reg_address(e, R_ENABLE));
      endcase
      apb_check(second);
      apb_check(first);
      apb_write(first, rand32());
      wait_cycles(urange(20, 80));
    end
    // presetn in each pclk cycle after a request rises, so that the request
    // falls at each step of the core's access
    for (int k = 0; k < 18; k++) begin
      logic [15:0] target;
      target = hist_address(k % ENGINES, 11, k);
      fork
        apb_write(target, rand32());
        begin
          @(posedge apb_penable);
          repeat (1 + k % 9) @(posedge pclk);
          #(0.6 + 0.5 * k);
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      apb_check(target);
      apb_check(reg_address(k % ENGINES, R_ENABLE));
    end

    // transfers from the first and second pclk cycle after presetn, then
    // register reads whose length may vary only by the two synchronizers
    for (int k = 1; k <= 4; k++) begin
      int lengths [$];
      wait_cycles(urange(5, 30));
      apb_start_edges = (k % 2 == 1) ? 1 : 2;
      fork
        begin
          wait_reset_slot(2, real'(urange(0, 8)));
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
        begin
          @(negedge presetn);
          if (k <= 2) apb_check(reg_address(k % ENGINES, R_ENABLE));
          else apb_write(hist_address(k % ENGINES, 11, k), rand32());
        end
      join
      apb_start_edges = 1;
      for (int i = 0; i < 12; i++) begin
        repeat (4 + i % 4) @(negedge pclk);
        apb_check(reg_address(k % ENGINES, R_WINDOW));
        lengths.push_back(last_length);
      end
      lengths.sort();
      $display("apb_reset: reads of one register took %0d to %0d pclk cycles after presetn", lengths[0],
               lengths[lengths.size() - 1]);
      if (lengths[lengths.size() - 1] > lengths[0] + 1)
        fail($sformatf("apb_reset: reads of one register took %0d to %0d pclk cycles after presetn",
                       lengths[0], lengths[lengths.size() - 1]));
    end

    for (int e = 0; e < ENGINES; e++)
      for (int r = 0; r < 11; r++)
        if (!loop[e][r].lock) fail($sformatf("apb_reset: engine %0d reference %0d lost lock", e, r));
    lanes(LANE_OFF);
    wait_all_quiet();
    for (int e = 0; e < ENGINES; e++) read_all_registers(e);
    apb_reset_bypass();
  endtask

  // edges of both resets in 20 ns steps from a clear slot
  task automatic pulse_both(int pattern);
    int core_fall, core_rise, apb_fall, apb_rise;
    case (pattern % 6)
      0: begin core_fall = 0; core_rise = 2; apb_fall = 0; apb_rise = 2; end
      1: begin core_fall = 0; core_rise = 2; apb_fall = 1; apb_rise = 3; end
      2: begin core_fall = 1; core_rise = 3; apb_fall = 0; apb_rise = 2; end
      3: begin core_fall = 0; core_rise = 4; apb_fall = 1; apb_rise = 3; end
      4: begin core_fall = 1; core_rise = 3; apb_fall = 0; apb_rise = 4; end
      default: begin core_fall = 0; core_rise = 3; apb_fall = 0; apb_rise = 2; end
    endcase
    wait_reset_slot(4, real'(urange(0, 8)));
    for (int step = 0; step <= 4; step++) begin
      if (step == core_fall) rst_n = 1'b0;
      if (step == apb_fall) presetn = 1'b0;
      if (step == core_rise) rst_n = 1'b1;
      if (step == apb_rise) presetn = 1'b1;
      if (step < 4) #20.0;
    end
  endtask

  task automatic run_both_resets();
    bring_up();
    standard_setup(1'b0);
    reprogram();
    for (int k = 0; k < 12; k++) begin
      reset_traffic(urange(200, 500));
      fork
        random_transfer(k + urange(0, 4));
        begin
          @(posedge apb_psel);
          repeat (urange(0, 8)) @(posedge pclk);
          pulse_both(k);
        end
        ingress_after_reset(k % ENGINES, (k + 1) % ENGINES);
      join
      lanes(LANE_OFF);
      @(negedge pclk);
      while (crst_pedges < 3) @(negedge pclk);
      if (k % 2 == 0) apb_check(reg_address(k % ENGINES, R_ENABLE));
      else apb_write(hist_address(k % ENGINES, 11, k), rand32());
      check_after_core_reset(k);
      reprogram();
    end
    reset_traffic(500);
    lanes(LANE_OFF);
    wait_all_quiet();
  endtask

  // ==========================================================================
  // Core reset edges
  // ==========================================================================

  int edge_falls;
  int edge_errors;
  int edge_answers;

  // rst_n low for at least 40 ns, rising clear of both clocks
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    edge_falls++;
    #40.0;
    while (!(clk_clear($realtime) && pclk_clear($realtime))) #0.05;
    rst_n = 1'b1;
  endtask

  // the first instant delay_ns or more ahead that is clear of both clocks
  task automatic wait_clear(real delay_ns);
    #(delay_ns);
    while (!(clk_clear($realtime) && pclk_clear($realtime))) #0.05;
  endtask

  task automatic wait_core_ready();
    while (rst_n !== 1'b1 || rst_edges < 3 || crst_pedges < 3 || reset_pending) @(tick);
  endtask

  // A read-back picks the version that a cut write left
  task automatic check_word(int e, int r, int w);
    logic [63:0] word;
    state_read(e, r, w, word);
    if (state_cell[e][r][w].alt_ok && ((word ^ state_cell[e][r][w].alt) & state_cell[e][r][w].alt_known) == 0) begin
      state_cell[e][r][w].value = state_cell[e][r][w].alt;
      state_cell[e][r][w].known = state_cell[e][r][w].alt_known;
    end
    state_cell[e][r][w].alt_ok  = 1'b0;
    state_cell[e][r][w].prev_ok = 1'b0;
  endtask

  // COEFFICIENTS and NOMINAL of every reference, and the spare words of one
  // reference, on one engine or on all
  task automatic read_back_words(int step, int only);
    for (int e = 0; e < ENGINES; e++) begin
      if (only >= 0 && e != only) continue;
      for (int r = 0; r < REFS; r++) begin
        check_word(e, r, 1);
        check_word(e, r, 4);
      end
      for (int w = 5; w < 16; w++) check_word(e, (step + 5 * e) % REFS, w);
    end
  endtask

  // transfer raced by one core reset, counted by its answer
  task automatic raced_transfer(bit write, logic [15:0] addr);
    logic [31:0] rdata;
    bit          err, aborted;
    apb_call(write, addr, rand32(), rdata, err, aborted);
    if (err) edge_errors++;
    else edge_answers++;
  endtask

  task automatic reset_edges();
    logic [31:0] data;
    int          step;
    int          e;
    int          r;
    int          length;
    int          p0;
    int          late;

    edge_falls   = 0;
    edge_errors  = 0;
    edge_answers = 0;
    step         = 0;
    for (int x = 0; x < ENGINES; x++)
      for (int y = 0; y < REFS; y++)
        for (int w = 5; w < 16; w++) state_write(x, y, w, {rand32(), rand32()});

    // write stage and read latch kept over a core reset
    e = urange(0, ENGINES - 1);
    r = urange(0, REFS - 1);
    apb_write(state_address(e, r, 6, 1'b0), rand32());
    wait_clear(real'(urange(5, 30)));
    pulse_core_reset();
    wait_core_ready();
    apb_write(state_address(e, r, 6, 1'b1), rand32());
    check_word(e, r, 6);
    apb_read(state_address(e, r, 7, 1'b0), data);
    wait_clear(real'(urange(5, 30)));
    pulse_core_reset();
    wait_core_ready();
    if (latch_count[e] == 0) fail("bench: read latch unknown before the core reset");
    apb_read(state_address(e, r, 7, 1'b1), data);

    // rst_n falls early or late in cycle s + d of an update that started in s
    late = urange(0, 1);
    for (int k = 0; k < 6; k++) begin
      int  d;
      int  s;
      int  mark;
      real offset;
      real t;
      d = 9 + k % 6;
      e = k % ENGINES;
      r = urange(0, REFS - 2);
      program_engine(e, 24, 400, 4, 3, e % 4, 3000, 4'hf);
      set_enable(e, 12'd1 << r);
      isolated_update(e, r, 0);
      wait_quiet(e, 16);
      mark = ref_last_start[e][r];
      @(tick);
      send_sample(e, r);
      while (ref_last_start[e][r] == mark) @(tick);
      s = ref_last_start[e][r];
      while (cycle < s + d - 1) @(tick);
      offset = ((k + late) % 2 == 0) ? 0.7 : period_ns - 0.7;
      t = $realtime + clk_low_ns + offset;
      if (!pclk_clear(t)) begin
        offset = ((k + late) % 2 == 0) ? offset + 1.3 : offset - 1.3;
        t = $realtime + clk_low_ns + offset;
      end
      #(t - $realtime);
      if (cycle != s + d || !clk_clear($realtime) || !pclk_clear($realtime))
        fail($sformatf("bench: core reset missed cycle %0d of the update", d));
      pulse_core_reset();
      wait_core_ready();
      for (int w = 0; w < 4; w++) if (w != 1) check_word(e, r, w);
      read_back_words(step++, -1);
    end

    // rst_n falls in each clk cycle of an SRAM write, its grant cycle among
    // them. The other engines make no SRAM access, so only this one is read.
    e = urange(0, ENGINES - 1);
    for (int j = 0; j <= 40; j++) begin
      int w;
      bit fell;
      if (j == 40) begin
        fail("bench: SRAM write outlasts the reset sweep");
        break;
      end
      r = j % REFS;
      w = 5 + j % 11;
      apb_write(state_address(e, r, w, 1'b0), rand32());
      fell = 1'b0;
      fork
        raced_transfer(1'b1, state_address(e, r, w, 1'b1));
        begin
          @(posedge apb_psel);
          repeat (j) @(posedge clk);
          wait_clear(0.7 + real'(urange(0, 1000)) * (period_ns - 2.6) / 1000.0);
          if (apb_live) begin
            fell = 1'b1;
            pulse_core_reset();
          end
        end
      join
      if (!fell) break;
      wait_core_ready();
      check_word(e, r, w);
      read_back_words(step++, e);
    end

    // rst_n falls in the setup cycle, each access cycle and the apb_pready cycle
    e = urange(0, ENGINES - 1);
    program_engine(e, 24, 400, 4, 3, e % 4, 3000, 4'hf);
    p0 = pcycle;
    apb_check(state_address(e, 0, 1, 1'b0));
    length = pcycle - p0;
    for (int k = 0; k <= length + 1; k++) begin
      int w;
      r = urange(0, REFS - 1);
      w = 5 + k % 11;
      if (k % 3 == 2) apb_write(state_address(e, r, w, 1'b0), rand32());
      fork
        case (k % 3)
          0:       raced_transfer(1'b0, state_address(e, r, 1, 1'b0));
          1:       raced_transfer(1'b0, reg_address(e, R_WINDOW));
          default: raced_transfer(1'b1, state_address(e, r, w, 1'b1));
        endcase
        begin
          @(posedge apb_psel);
          repeat (k) @(posedge pclk);
          wait_clear(0.7 + real'(urange(0, 1000)) * ((k == 0) ? 7.0 : 17.0) / 1000.0);
          pulse_core_reset();
        end
      join
      wait_core_ready();
      if (k % 3 == 2) check_word(e, r, w);
      read_back_words(step++, -1);
      program_engine(e, 24, 400, 4, 3, e % 4, 3000, 4'hf);
    end
    $display("reset_edges: %0d core resets, raced transfers ended %0d times with PSLVERR and %0d times with their response",
             edge_falls, edge_errors, edge_answers);
    if (edge_errors == 0 || edge_answers == 0) fail("reset_edges: raced transfers did not end both ways");
  endtask

  task automatic run_reset_edges();
    bring_up();
    standard_setup(1'b0);
    reset_edges();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    string period_text;
    real   limit_ns;

    // inputs idle, both resets asserted from time zero
    rst_n       = 1'b0;
    presetn     = 1'b0;
    clk         = 1'b0;
    pclk        = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    ing_valid   = '0;
    ing_index   = '0;
    ing_coarse  = '0;
    ing_thermo  = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    // bench state
    cycle             = 0;
    pcycle            = 0;
    fail_count        = 0;
    first_failure     = "";
    finished          = 1'b0;
    figures_valid     = 1'b0;
    checking          = 1'b0;
    request_count     = 0;
    reply_count       = 0;
    burst_count       = 0;
    next_flight_id    = 0;
    next_write_id     = 0;
    resolved_count    = 0;
    read_back_count   = 0;
    requester_busy    = 1'b0;
    watch_on          = 1'b0;
    watch_active      = 1'b0;
    interval_on       = 1'b0;
    apb_timing_on     = 1'b0;
    apb_reg_max       = 0;
    apb_sram_max      = 0;
    apb_transfers     = 0;
    apb_start_edges   = 1;
    last_length       = 0;
    words_seen        = 0;
    max_latency       = 0;
    uncontended_words = 0;
    contended_words   = 0;
    egress_free_until = 0;
    irq_free_until    = 0;
    clk_rise_ns       = 0.0;
    pclk_rise_ns      = 0.0;
    pclk_fall_ns      = -1.0;
    for (int i = 0; i < 4; i++) begin
      irq_hist_known[i] = 1'b0;
      irq_hist_value[i] = 1'b0;
    end
    fall_cycle        = 0;
    core_falls        = 0;
    core_resets       = 0;
    reset_pending     = 1'b0;
    fall_pedges       = 1000;
    rise_pedges       = 0;
    core_view         = VIEW_DOWN;
    core_out_moved    = 1'b0;
    apb_out_moved     = 1'b0;
    apb_live          = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      clear_engine_state(e, 0);
      latch_count[e]   = 0;
      stage_known[e]   = 1'b0;
      vector_mode[e]   = 1'b0;
      schedule_mode[e] = 1'b0;
      lane_mode[e]     = LANE_OFF;
      lane_refs[e]     = 12'hfff;
      lane_rate[e]     = 100;
      lane_gap[e]      = 20;
      lane_force[e]    = -1;
      lane_recent_next[e] = 0;
      for (int i = 0; i < 6; i++) lane_recent[e][i] = -1;
      lane_overrun[e]  = 1'b0;
      lane_last[e]     = LONG_AGO;
      interval_words[e] = 0;
      for (int r = 0; r < REFS; r++) begin
        ref_updates[e][r]      = 0;
        ref_last_present[e][r] = LONG_AGO;
        plan_reference(e, r, 1'b0);
      end
      for (int r = 0; r < 16; r++) begin
        for (int w = 0; w < 16; w++) state_cell[e][r][w] = '0;
        for (int w = 0; w < 32; w++) hist_cell[e][r][w] = '0;
      end
    end

    // run options
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 8.695;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    foreach (test_name[i]) rng_state = (rng_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (rng_state == 0) rng_state = 32'h1234_5678;
    clk_high_ns   = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low_ns    = period_ns - clk_high_ns;
    pclk_phase_ns = 1.0 + real'(urange(0, 16000)) / 1000.0 + 0.001 * real'(2 * urange(0, 200) + 1);
    $display("run %s seed %0d: clk %0.3f ns, pclk 20 ns at phase %0.3f ns", test_name, seed,
             period_ns, pclk_phase_ns);

    fork
      begin : clocks_core
        #(period_ns / 2.0);
        forever begin
          clk = 1'b1;
          #(clk_high_ns);
          clk = 1'b0;
          #(clk_low_ns);
        end
      end
      begin : clocks_apb
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #10.0;
          pclk = 1'b0;
          #9.0;
          -> pstrobe;
          #1.0;
        end
      end
      apb_server();
      lane_driver(0);
      lane_driver(1);
      lane_driver(2);
      if (ENGINES > 3) lane_driver(3);
      if (ENGINES > 4) lane_driver(4);
    join_none

    // watchdog per run
    limit_ns = 3.0e6;
    fork
      begin
        #(limit_ns);
        finish_run($sformatf("watchdog: run %s still going at %0.0f ns", test_name, limit_ns));
      end
    join_none

    case (test_name)
      "workload":    run_workload();
      "vectors":     run_vectors();
      "schedule":    run_schedule();
      "core_reset":  run_core_reset();
      "reset_edges": run_reset_edges();
      "apb_reset":   run_apb_reset();
      "both_resets": run_both_resets();
      "registers":   run_registers();
      "errors":      run_errors();
      "loss":        run_loss();
      "lock_hits":   run_lock_hits();
      "cancel":      run_cancel();
      "traffic":     run_traffic();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(20);
    finish_run("");
  end

endmodule
