// Scan shift bench of the placed netlist

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA_CYCLES = 256;
  localparam int REPORT_CYCLES = 512;

  logic       clk = 0;
  logic       reg_clk = 0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  int chain_length [CHAINS];
  int longest = 0;
  int total_cycles;
  int errors = 0;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int ones [CHAINS];
  logic [CHAINS-1:0] history [$];
  logic [CHAINS-1:0] shifted_in;
  logic [CHAINS-1:0][31:0] lfsr;
  logic expected;

  // Shift mode: both clocks at 40 ns, resets inactive, every other input low
  always #20 clk = ~clk;
  always #20 reg_clk = ~reg_clk;

  vqm dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_ready(),
    .in_data('0),
    .in_sop(1'b0),
    .in_eop(1'b0),
    .in_bytes('0),
    .in_stream('0),
    .in_dest('0),
    .in_tc('0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_port(),
    .out_sop(),
    .out_eop(),
    .out_bytes(),
    .credit_return('0),
    .tod_ns('0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .bist_enable(1'b0),
    .bist_select('0),
    .bist_port_b(1'b0),
    .bist_addr('0),
    .bist_wdata('0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_rdata()
  );

  initial begin
    // Take the chain lengths of the stitching report
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      void'($value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain]));
      if (chain_length[chain] < 1) begin
        $display("scan shift: no length for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      lfsr[chain] = 32'h1234_5678 + 32'(chain) * 32'h0f1e_2d3c;
      compared[chain] = 0;
      mismatches[chain] = 0;
      ones[chain] = 0;
    end
    total_cycles = longest + EXTRA_CYCLES;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total_cycles);

    // Sample each output and then drive the next input, at every falling edge
    // A bit driven in cycle n is captured at the next rising edge and leaves a chain of length L in cycle n + L.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = history[cycle - chain_length[chain]][chain];
          compared[chain]++;
          ones[chain] += int'(expected);
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end

        // Step a 32-bit maximal-length sequence
        shifted_in[chain] = lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], shifted_in[chain]};
      end
      history.push_back(shifted_in);
      scan_in = shifted_in;
      if (cycle % REPORT_CYCLES == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, total_cycles);
      end
    end

    // Report each chain, and fail one whose compared bits were all equal, since they prove no shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d flops, %0d bits compared (%0d ones), %0d mismatches", chain,
               chain_length[chain], compared[chain], ones[chain], mismatches[chain]);
      errors += mismatches[chain];
      if (ones[chain] == 0 || ones[chain] == compared[chain]) begin
        $display("scan shift: chain %0d saw a constant pattern", chain);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
