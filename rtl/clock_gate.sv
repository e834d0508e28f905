// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (scan_mode),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
