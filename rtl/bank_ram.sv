// Packet buffer bank wrapper

module bank_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [10:0] bist_addr,
  input  logic [63:0] bist_wdata
);

  logic enable;
  logic bist_enable;

  // Disable the macro in scan mode
  assign enable = en & ~scan_mode;
  assign bist_enable = bist_sel & ~scan_mode;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
