// ============================================================================
// history_ram.sv
// Frequency history memory, 512 words of 32 bits
// ============================================================================

module history_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The synchronized core reset gates the enable as timed data, so the enable
  // is low at the edge after the reset asserts, however late the cleared port
  // registers settle
  logic macro_enable;

  assign macro_enable = enable && rst_n;

  // Built-in self-test port held inactive, full bit mask
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0)
  );

endmodule
