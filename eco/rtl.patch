diff --git a/rtl/apb_bridge.sv b/rtl/apb_bridge.sv
index 8fafcc6..190ab8d 100644
--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -29,6 +29,7 @@ module apb_bridge #(
 );
 
   localparam logic [31:0] BLOCK_ID   = 32'h4844_5031;
+  localparam logic [3:0]  REVISION   = 4'd1;
   localparam int          REFERENCES = 12;
 
   // --------------------------------------------------------------------------
@@ -100,7 +101,7 @@ module apb_bridge #(
   always_comb begin
     case (bus_address[3:2])
       2'd0:    global_data = BLOCK_ID;
-      2'd1:    global_data = {20'b0, 8'(REFERENCES), 4'(ENGINES)};
+      2'd1:    global_data = {16'b0, REVISION, 8'(REFERENCES), 4'(ENGINES)};
       default: global_data = {{(32 - ENGINES){1'b0}}, irq_pending};
     endcase
   end
diff --git a/rtl/dpll_array.sv b/rtl/dpll_array.sv
index 73948f4..f79a460 100644
--- a/rtl/dpll_array.sv
+++ b/rtl/dpll_array.sv
@@ -256,6 +256,7 @@ module dpll_array #(
     logic [15:0] holdover_threshold;
     logic [11:0] holdover_ready;
     logic [11:0] state_valid;
+    logic [11:0] lock_fall;
     logic        update_done;
     logic [3:0]  update_ref;
     logic        hit_event;
@@ -287,6 +288,7 @@ module dpll_array #(
       .start_ref          (start_ref),
       .start_timestamp    (start_timestamp),
       .lock               (lock[12*e +: 12]),
+      .lock_fall          (lock_fall),
       .holdover_ready     (holdover_ready),
       .state_valid        (state_valid),
       .update_done        (update_done),
@@ -327,6 +329,7 @@ module dpll_array #(
       .holdover_threshold (holdover_threshold),
       .ref_clear          (ref_clear),
       .lock               (lock[12*e +: 12]),
+      .lock_fall          (lock_fall),
       .holdover_ready     (holdover_ready),
       .state_valid        (state_valid),
       .update_done        (update_done),
diff --git a/rtl/engine_regs.sv b/rtl/engine_regs.sv
index e27842c..a678308 100644
--- a/rtl/engine_regs.sv
+++ b/rtl/engine_regs.sv
@@ -27,6 +27,7 @@ module engine_regs #(
   output logic [11:0] ref_clear,
 
   input  logic [11:0] lock,
+  input  logic [11:0] lock_fall,
   input  logic [11:0] holdover_ready,
   input  logic [11:0] state_valid,
   input  logic        update_done,
@@ -64,6 +65,7 @@ module engine_regs #(
   localparam logic [3:0] REG_OVERRUN     = 4'd10;
   localparam logic [3:0] REG_EVENT       = 4'd11;
   localparam logic [3:0] REG_IRQ_MASK    = 4'd12;
+  localparam logic [3:0] REG_LOCK_LOST   = 4'd13;
 
   // --------------------------------------------------------------------------
   // Address decode
@@ -71,6 +73,7 @@ module engine_regs #(
 
   logic        access;
   logic        register_hit;
+  logic        lock_lost_hit;
   logic        state_hit;
   logic        history_hit;
   logic [3:0]  register_word;
@@ -84,6 +87,7 @@ module engine_regs #(
   assign access        = bus_req && bus_address[15:13] == PAGE;
   assign register_word = bus_address[5:2];
   assign register_hit  = bus_address[12:6] == '0 && register_word <= REG_IRQ_MASK;
+  assign lock_lost_hit = bus_address[12:6] == '0 && register_word == REG_LOCK_LOST;
   assign state_hit     = bus_address[12:11] == 2'b01;
   assign history_hit   = bus_address[12:11] == 2'b10;
   assign state_word    = bus_address[10:3];
@@ -96,15 +100,17 @@ module engine_regs #(
   assign history_refused = history_entry[8:5] < 4'(REFERENCES) && ref_enable[history_entry[8:5]];
 
   logic register_write;
+  logic lock_lost_write;
 
-  assign register_write = access && register_hit && bus_write;
+  assign register_write  = access && register_hit && bus_write;
+  assign lock_lost_write = access && lock_lost_hit && bus_write;
 
   // --------------------------------------------------------------------------
   // Configuration registers
   // --------------------------------------------------------------------------
 
   logic [23:0] loss_tick;
-  logic [3:0]  irq_mask;
+  logic [4:0]  irq_mask;
   logic [11:0] disable_request;
 
   assign disable_request = (register_write && register_word == REG_ENABLE) ? (ref_enable & ~bus_write_data[11:0]) : '0;
@@ -143,7 +149,7 @@ module engine_regs #(
           loss_tick <= bus_write_data[23:0];
         end
         REG_IRQ_MASK: begin
-          irq_mask <= bus_write_data[3:0];
+          irq_mask <= bus_write_data[4:0];
         end
         default: begin
         end
@@ -206,11 +212,14 @@ module engine_regs #(
   logic [REFERENCES-1:0] loss_status;
   logic [REFERENCES-1:0] overrun_status;
   logic [REFERENCES-1:0] hit_status;
+  logic [REFERENCES-1:0] lock_lost_status;
   logic                  bad_index_status;
   logic [REFERENCES-1:0] hit_set;
   logic [REFERENCES-1:0] clear_loss;
   logic [REFERENCES-1:0] clear_overrun;
   logic [REFERENCES-1:0] clear_hit;
+  logic [REFERENCES-1:0] clear_lock_lost;
+  logic [REFERENCES-1:0] lock_lost_set;
   logic                  clear_bad_index;
 
   always_comb begin
@@ -223,6 +232,11 @@ module engine_regs #(
   assign clear_overrun   = (register_write && register_word == REG_OVERRUN) ? bus_write_data[11:0] : '0;
   assign clear_hit       = (register_write && register_word == REG_EVENT)   ? bus_write_data[11:0] : '0;
   assign clear_bad_index = register_write && register_word == REG_EVENT && bus_write_data[16];
+  assign clear_lock_lost = lock_lost_write ? bus_write_data[11:0] : '0;
+
+  // A clear pulse on an enabled reference can only come from a loss, because
+  // a disable drops the enable in the cycle before its clear pulse
+  assign lock_lost_set = lock_fall | (ref_clear & ref_enable & lock);
 
   // An event in the cycle of a clear wins
   always_ff @(posedge clk or negedge rst_n) begin
@@ -230,11 +244,13 @@ module engine_regs #(
       loss_status      <= '0;
       overrun_status   <= '0;
       hit_status       <= '0;
+      lock_lost_status <= '0;
       bad_index_status <= 1'b0;
     end else begin
       loss_status      <= (loss_status & ~clear_loss) | loss_event;
       overrun_status   <= (overrun_status & ~clear_overrun) | overrun_event;
       hit_status       <= (hit_status & ~clear_hit) | hit_set;
+      lock_lost_status <= (lock_lost_status & ~clear_lock_lost) | lock_lost_set;
       bad_index_status <= (bad_index_status && !clear_bad_index) || bad_index_event;
     end
   end
@@ -242,7 +258,8 @@ module engine_regs #(
   assign irq_pending = (irq_mask[0] && loss_status != '0)
                     || (irq_mask[1] && overrun_status != '0)
                     || (irq_mask[2] && hit_status != '0)
-                    || (irq_mask[3] && bad_index_status);
+                    || (irq_mask[3] && bad_index_status)
+                    || (irq_mask[4] && lock_lost_status != '0);
 
   // --------------------------------------------------------------------------
   // Register read
@@ -264,11 +281,25 @@ module engine_regs #(
       REG_LOSS:        register_data = {20'b0, loss_status};
       REG_OVERRUN:     register_data = {20'b0, overrun_status};
       REG_EVENT:       register_data = {15'b0, bad_index_status, 4'b0, hit_status};
-      REG_IRQ_MASK:    register_data = {28'b0, irq_mask};
+      REG_IRQ_MASK:    register_data = {28'b0, irq_mask[3:0]};
       default:         register_data = '0;
     endcase
   end
 
+  // The fields of release 1.1 join the read data after the multiplexers of
+  // release 1.0, so that the ECO leaves those multiplexers' gates in place.
+  logic [31:0] revision_data;
+
+  always_comb begin
+    revision_data = '0;
+    if (register_hit && register_word == REG_IRQ_MASK) begin
+      revision_data[4] = irq_mask[4];
+    end
+    if (lock_lost_hit) begin
+      revision_data[11:0] = lock_lost_status;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // SRAM access
   // --------------------------------------------------------------------------
@@ -319,10 +350,12 @@ module engine_regs #(
   logic        local_done;
   logic [31:0] local_data;
   logic        local_error;
+  logic        base_error;
 
   always_comb begin
     local_done  = access && !ram_start;
-    local_error = !(register_hit || state_hit || history_hit) || write_refused;
+    base_error  = !(register_hit || state_hit || history_hit) || write_refused;
+    local_error = base_error && !lock_lost_hit;
     local_data  = '0;
     if (!bus_write && register_hit) begin
       local_data = register_data;
@@ -337,9 +370,12 @@ module engine_regs #(
     bus_read_data = '0;
     if (ram_ack && !ram_write) begin
       bus_read_data = ram_read_data[31:0];
-    end else if (local_done && !local_error) begin
+    end else if (local_done && !base_error) begin
       bus_read_data = local_data;
     end
+    if (local_done && !bus_write) begin
+      bus_read_data = bus_read_data | revision_data;
+    end
   end
 
 endmodule
diff --git a/rtl/update_engine.sv b/rtl/update_engine.sv
index 58275f5..e86b472 100644
--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -22,6 +22,7 @@ module update_engine (
   input  logic [3:0]  start_ref,
   input  logic [28:0] start_timestamp,
   output logic [11:0] lock,
+  output logic [11:0] lock_fall,
   output logic [11:0] holdover_ready,
   output logic [11:0] state_valid,
   output logic        update_done,
@@ -551,7 +552,8 @@ module update_engine (
   for (genvar r = 0; r < REFERENCES; r++) begin : flag
     logic update_here;
 
-    assign update_here = done_now && late_ref == 4'(r);
+    assign update_here  = done_now && late_ref == 4'(r);
+    assign lock_fall[r] = update_here && lock[r] && !lock_next;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
