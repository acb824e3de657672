// ============================================================================
// apb_bridge.sv
// Core half of the handshake and register bus master
// ============================================================================

module apb_bridge #(
  parameter int ENGINES = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request,
  input  logic [15:0]        request_address,
  input  logic               request_write,
  input  logic [31:0]        request_write_data,
  output logic               acknowledge,
  output logic [31:0]        response_read_data,
  output logic               response_error,

  output logic               bus_req,
  output logic               bus_write,
  output logic [15:0]        bus_address,
  output logic [31:0]        bus_write_data,
  input  logic               bus_done,
  input  logic [31:0]        bus_read_data,
  input  logic               bus_error,

  input  logic [ENGINES-1:0] irq_pending
);

  localparam logic [31:0] BLOCK_ID   = 32'h4844_5031;
  localparam int          REFERENCES = 12;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  logic request_seen;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The synchronizer reads low until it has filled, so WAIT_LOW trusts it only
  // after two edges, and a request still high from before the reset is never taken.
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake states
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    BUS,
    ACKED
  } state_t;

  state_t state;
  logic   abandoned;
  logic   take;

  assign take = state == IDLE && request_seen;

  // --------------------------------------------------------------------------
  // Payload capture and decode
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take) begin
      bus_address    <= request_address;
      bus_write      <= request_write;
      bus_write_data <= request_write_data;
    end
  end

  logic [2:0]  page;
  logic        engine_page;
  logic        global_hit;
  logic [31:0] global_data;

  assign page        = bus_address[15:13];
  assign engine_page = page != 3'd0 && page <= 3'(ENGINES);
  assign global_hit  = page == 3'd0 && bus_address[12:2] <= 11'd2;

  always_comb begin
    case (bus_address[3:2])
      2'd0:    global_data = BLOCK_ID;
      2'd1:    global_data = {20'b0, 8'(REFERENCES), 4'(ENGINES)};
      default: global_data = {{(32 - ENGINES){1'b0}}, irq_pending};
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAIT_LOW;
      abandoned   <= 1'b0;
      acknowledge <= 1'b0;
      bus_req     <= 1'b0;
    end else begin
      bus_req <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (settle == 2'd2 && !request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          abandoned <= 1'b0;
          if (!request_seen) begin
            state <= IDLE;
          end else if (engine_page) begin
            bus_req <= 1'b1;
            state   <= BUS;
          end else begin
            acknowledge <= 1'b1;
            state       <= ACKED;
          end
        end
        BUS: begin
          // The engine access still runs to its end, but no answer is given
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (bus_done) begin
            if (abandoned || !request_seen) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state       <= ACKED;
            end
          end
        end
        ACKED: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response holding registers
  // --------------------------------------------------------------------------

  // No reset, loaded only at completion and held while acknowledge is high
  always_ff @(posedge clk) begin
    if (state == DECODE && request_seen && !engine_page) begin
      response_read_data <= (global_hit && !bus_write) ? global_data : '0;
      response_error     <= !global_hit;
    end else if (state == BUS && bus_done && !abandoned && request_seen) begin
      response_read_data <= bus_error ? '0 : bus_read_data;
      response_error     <= bus_error;
    end
  end

endmodule
