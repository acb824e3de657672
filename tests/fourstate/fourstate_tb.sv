// ============================================================================
// fourstate_tb.sv
// Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam int ENGINES = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [ENGINES-1:0]    ing_valid = '0;
  logic [4*ENGINES-1:0]  ing_index;
  logic [24*ENGINES-1:0] ing_coarse;
  logic [32*ENGINES-1:0] ing_thermo;

  wire [ENGINES-1:0]    egr_valid;
  wire [4*ENGINES-1:0]  egr_index;
  wire [40*ENGINES-1:0] egr_freq;
  wire [12*ENGINES-1:0] lock_vector;
  wire                  irq;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int errors = 0;

  dpll_array dut (.*);

  always #4.3475 clk = ~clk;
  always #10.0 pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  task automatic check_known(input string when);
    if ($isunknown(egr_valid))   begin errors++; $display("FAIL %s: egr_valid = %b", when, egr_valid); end
    if ($isunknown(lock_vector)) begin errors++; $display("FAIL %s: lock_vector = %b", when, lock_vector); end
    if ($isunknown(irq))         begin errors++; $display("FAIL %s: irq = %b", when, irq); end
    if ($isunknown(apb_pready))  begin errors++; $display("FAIL %s: apb_pready = %b", when, apb_pready); end
    if ($isunknown(apb_pslverr)) begin errors++; $display("FAIL %s: apb_pslverr = %b", when, apb_pslverr); end
    if ($isunknown(scan_out))    begin errors++; $display("FAIL %s: scan_out = %b", when, scan_out); end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    ing_index = 'x;
    ing_coarse = 'x;
    ing_thermo = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    #100;
`ifdef PLANT_UNKNOWN
    // deliberate fault for the check's own negative test
    force dut.egr_valid[0] = 1'bx;
`endif
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (20) begin
      @(negedge clk);
      check_known("after reset");
    end

    // one read of the ID register
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 16'h0000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    if (apb_prdata !== 32'h48445031) begin
      errors++;
      $display("FAIL ID read %h", apb_prdata);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;

    repeat (200) begin
      @(negedge clk);
      check_known("idle");
    end

    if (errors == 0) $display("fourstate: 1 passed, 0 failed");
    else $display("fourstate: 0 passed, 1 failed");
    $finish;
  end

endmodule
