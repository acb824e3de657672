// ============================================================================
// engine_regs.sv
// Registers, status and SRAM access of one engine
// ============================================================================

module engine_regs #(
  parameter int ENGINE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic [31:0] bus_read_data,
  output logic        bus_error,

  output logic [11:0] ref_enable,
  output logic [15:0] lock_window,
  output logic [15:0] jump_threshold,
  output logic [3:0]  lock_count_limit,
  output logic [3:0]  hit_limit,
  output logic [3:0]  history_shift,
  output logic [15:0] holdover_threshold,
  output logic [11:0] ref_clear,

  input  logic [11:0] lock,
  input  logic [11:0] holdover_ready,
  input  logic [11:0] state_valid,
  input  logic        update_done,
  input  logic [3:0]  update_ref,
  input  logic        hit_event,
  input  logic [3:0]  hit_ref,
  input  logic [11:0] overrun_event,
  input  logic        bad_index_event,

  output logic        ram_req,
  output logic        ram_select,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic        ram_ack,
  input  logic [63:0] ram_read_data,

  output logic        irq_pending
);

  localparam int         REFERENCES = 12;
  localparam logic [2:0] PAGE       = 3'(ENGINE_INDEX + 1);

  // Register word offsets
  localparam logic [3:0] REG_ENABLE      = 4'd0;
  localparam logic [3:0] REG_LOCK_WINDOW = 4'd1;
  localparam logic [3:0] REG_JUMP        = 4'd2;
  localparam logic [3:0] REG_COUNTS      = 4'd3;
  localparam logic [3:0] REG_HISTORY     = 4'd4;
  localparam logic [3:0] REG_LOSS_TICK   = 4'd5;
  localparam logic [3:0] REG_LOCK        = 4'd6;
  localparam logic [3:0] REG_HOLDOVER    = 4'd7;
  localparam logic [3:0] REG_VALID       = 4'd8;
  localparam logic [3:0] REG_LOSS        = 4'd9;
  localparam logic [3:0] REG_OVERRUN     = 4'd10;
  localparam logic [3:0] REG_EVENT       = 4'd11;
  localparam logic [3:0] REG_IRQ_MASK    = 4'd12;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic        access;
  logic        register_hit;
  logic        state_hit;
  logic        history_hit;
  logic [3:0]  register_word;
  logic [7:0]  state_word;
  logic        state_high;
  logic [8:0]  history_entry;
  logic        state_loop_word;
  logic        state_refused;
  logic        history_refused;

  assign access        = bus_req && bus_address[15:13] == PAGE;
  assign register_word = bus_address[5:2];
  assign register_hit  = bus_address[12:6] == '0 && register_word <= REG_IRQ_MASK;
  assign state_hit     = bus_address[12:11] == 2'b01;
  assign history_hit   = bus_address[12:11] == 2'b10;
  assign state_word    = bus_address[10:3];
  assign state_high    = bus_address[2];
  assign history_entry = bus_address[10:2];

  // Loop state words 0, 2 and 3 of an enabled reference are write-protected
  assign state_loop_word = state_word[3:0] == 4'd0 || state_word[3:0] == 4'd2 || state_word[3:0] == 4'd3;
  assign state_refused   = state_loop_word && state_word[7:4] < 4'(REFERENCES) && ref_enable[state_word[7:4]];
  assign history_refused = history_entry[8:5] < 4'(REFERENCES) && ref_enable[history_entry[8:5]];

  logic register_write;

  assign register_write = access && register_hit && bus_write;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [23:0] loss_tick;
  logic [3:0]  irq_mask;
  logic [11:0] disable_request;

  assign disable_request = (register_write && register_word == REG_ENABLE) ? (ref_enable & ~bus_write_data[11:0]) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_enable         <= '0;
      lock_window        <= '0;
      jump_threshold     <= '0;
      lock_count_limit   <= '0;
      hit_limit          <= '0;
      history_shift      <= '0;
      holdover_threshold <= '0;
      loss_tick          <= '0;
      irq_mask           <= '0;
    end else if (register_write) begin
      case (register_word)
        REG_ENABLE: begin
          ref_enable <= bus_write_data[11:0];
        end
        REG_LOCK_WINDOW: begin
          lock_window <= bus_write_data[15:0];
        end
        REG_JUMP: begin
          jump_threshold <= bus_write_data[15:0];
        end
        REG_COUNTS: begin
          lock_count_limit <= bus_write_data[3:0];
          hit_limit        <= bus_write_data[11:8];
        end
        REG_HISTORY: begin
          history_shift      <= (bus_write_data[3:0] > 4'd8) ? 4'd8 : bus_write_data[3:0];
          holdover_threshold <= bus_write_data[31:16];
        end
        REG_LOSS_TICK: begin
          loss_tick <= bus_write_data[23:0];
        end
        REG_IRQ_MASK: begin
          irq_mask <= bus_write_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Loss of reference
  // --------------------------------------------------------------------------

  logic [23:0] tick_count;
  logic        tick;

  assign tick = loss_tick != '0 && tick_count >= loss_tick - 24'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (tick || loss_tick == '0) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 24'd1;
    end
  end

  logic [REFERENCES-1:0] loss_event;
  logic [REFERENCES-1:0] updated;

  for (genvar r = 0; r < REFERENCES; r++) begin : reference
    logic [1:0] missed_ticks;

    assign updated[r]    = update_done && update_ref == 4'(r);
    assign loss_event[r] = tick && !updated[r] && ref_enable[r] && state_valid[r] && missed_ticks == 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        missed_ticks <= '0;
      end else if (!ref_enable[r] || !state_valid[r] || updated[r]) begin
        missed_ticks <= '0;
      end else if (tick && missed_ticks != 2'd2) begin
        missed_ticks <= missed_ticks + 2'd1;
      end
    end
  end

  // Disable and loss reach the store and the engine as one registered pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_clear <= '0;
    end else begin
      ref_clear <= disable_request | loss_event;
    end
  end

  // --------------------------------------------------------------------------
  // Status bits
  // --------------------------------------------------------------------------

  logic [REFERENCES-1:0] loss_status;
  logic [REFERENCES-1:0] overrun_status;
  logic [REFERENCES-1:0] hit_status;
  logic                  bad_index_status;
  logic [REFERENCES-1:0] hit_set;
  logic [REFERENCES-1:0] clear_loss;
  logic [REFERENCES-1:0] clear_overrun;
  logic [REFERENCES-1:0] clear_hit;
  logic                  clear_bad_index;

  always_comb begin
    for (int r = 0; r < REFERENCES; r++) begin
      hit_set[r] = hit_event && hit_ref == 4'(r);
    end
  end

  assign clear_loss      = (register_write && register_word == REG_LOSS)    ? bus_write_data[11:0] : '0;
  assign clear_overrun   = (register_write && register_word == REG_OVERRUN) ? bus_write_data[11:0] : '0;
  assign clear_hit       = (register_write && register_word == REG_EVENT)   ? bus_write_data[11:0] : '0;
  assign clear_bad_index = register_write && register_word == REG_EVENT && bus_write_data[16];

  // An event in the cycle of a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_status      <= '0;
      overrun_status   <= '0;
      hit_status       <= '0;
      bad_index_status <= 1'b0;
    end else begin
      loss_status      <= (loss_status & ~clear_loss) | loss_event;
      overrun_status   <= (overrun_status & ~clear_overrun) | overrun_event;
      hit_status       <= (hit_status & ~clear_hit) | hit_set;
      bad_index_status <= (bad_index_status && !clear_bad_index) || bad_index_event;
    end
  end

  assign irq_pending = (irq_mask[0] && loss_status != '0)
                    || (irq_mask[1] && overrun_status != '0)
                    || (irq_mask[2] && hit_status != '0)
                    || (irq_mask[3] && bad_index_status);

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [31:0] register_data;

  always_comb begin
    case (register_word)
      REG_ENABLE:      register_data = {20'b0, ref_enable};
      REG_LOCK_WINDOW: register_data = {16'b0, lock_window};
      REG_JUMP:        register_data = {16'b0, jump_threshold};
      REG_COUNTS:      register_data = {20'b0, hit_limit, 4'b0, lock_count_limit};
      REG_HISTORY:     register_data = {holdover_threshold, 12'b0, history_shift};
      REG_LOSS_TICK:   register_data = {8'b0, loss_tick};
      REG_LOCK:        register_data = {20'b0, lock};
      REG_HOLDOVER:    register_data = {20'b0, holdover_ready};
      REG_VALID:       register_data = {20'b0, state_valid};
      REG_LOSS:        register_data = {20'b0, loss_status};
      REG_OVERRUN:     register_data = {20'b0, overrun_status};
      REG_EVENT:       register_data = {15'b0, bad_index_status, 4'b0, hit_status};
      REG_IRQ_MASK:    register_data = {28'b0, irq_mask};
      default:         register_data = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // SRAM access
  // --------------------------------------------------------------------------

  logic [31:0] read_latch;
  logic [31:0] write_stage;
  logic        ram_start;
  logic        write_refused;

  assign write_refused = bus_write && ((state_hit && state_refused) || (history_hit && history_refused));

  // Low-half state reads and high-half state writes go to the SRAM, history accesses too
  assign ram_start = access && ((state_hit && (state_high == bus_write)) || history_hit) && !write_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req <= 1'b0;
    end else if (ram_start) begin
      ram_req <= 1'b1;
    end else if (ram_ack) begin
      ram_req <= 1'b0;
    end
  end

  // The register bus holds address and data from bus_req until bus_done, so the SRAM request takes them directly
  assign ram_select     = history_hit;
  assign ram_write      = bus_write;
  assign ram_address    = history_hit ? history_entry : {1'b0, state_word};
  assign ram_write_data = history_hit ? {32'b0, bus_write_data} : {bus_write_data, write_stage};

  // A core reset keeps both registers, so their loads also wait for the
  // synchronized reset, which reaches them as timed data
  always_ff @(posedge clk) begin
    if (rst_n && access && state_hit && !state_high && bus_write && !state_refused) begin
      write_stage <= bus_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && ram_ack && !ram_select && !ram_write) begin
      read_latch <= ram_read_data[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Bus response
  // --------------------------------------------------------------------------

  // Combinational into the band's response register, and zero outside the done cycle because the band ORs it
  logic        local_done;
  logic [31:0] local_data;
  logic        local_error;

  always_comb begin
    local_done  = access && !ram_start;
    local_error = !(register_hit || state_hit || history_hit) || write_refused;
    local_data  = '0;
    if (!bus_write && register_hit) begin
      local_data = register_data;
    end else if (!bus_write && state_hit) begin
      local_data = read_latch;
    end
  end

  always_comb begin
    bus_done      = ram_ack || local_done;
    bus_error     = local_done && local_error;
    bus_read_data = '0;
    if (ram_ack && !ram_write) begin
      bus_read_data = ram_read_data[31:0];
    end else if (local_done && !local_error) begin
      bus_read_data = local_data;
    end
  end

endmodule
