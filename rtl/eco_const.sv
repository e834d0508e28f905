// ECO constant

module eco_const #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  logic high;
  logic low;

  // Keep both ties so that a metal change can move any bit
  (* keep *) sg13g2_tiehi u_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_low (
    .L_LO (low)
  );

  // Wire each bit to its tie
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      value[i] = VALUE[i] ? high : low;
    end
  end

endmodule
