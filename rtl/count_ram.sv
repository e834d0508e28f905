// Two-port 256x16 RAM wrapper

module count_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic [15:0] wr_mask,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,
  output logic [15:0] a_rdata,
  input  logic [1:0]  bist_sel,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_wdata
);

  logic write_enable;
  logic read_enable;
  logic [1:0] bist_enable;

  // Disable the macro in scan mode
  assign write_enable = wr_en & ~scan_mode;
  assign read_enable = rd_en & ~scan_mode;
  assign bist_enable = bist_sel & {2{~scan_mode}};

  // Write on port A, read on port B
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable[0]),
    .A_BIST_MEN  (bist_enable[0]),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({16{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable[1]),
    .B_BIST_MEN  (bist_enable[1]),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_wdata),
    .B_BIST_BM   ({16{1'b1}})
  );

endmodule
