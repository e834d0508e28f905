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
  bit history [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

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

  // Return the next bit of a 32-bit maximal-length sequence
  function automatic bit next_bit(inout logic [31:0] state);
    bit feedback = state[31] ^ state[21] ^ state[1] ^ state[0];
    state = {state[30:0], feedback};
    return feedback;
  endfunction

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
    end
    total_cycles = longest + EXTRA_CYCLES;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, total_cycles);

    // Sample each output and then drive the next input, at every falling edge
    // A bit driven in cycle n is captured at the next rising edge and leaves a chain of length L in cycle n + L.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== history[chain][cycle - chain_length[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], history[chain][cycle - chain_length[chain]]);
            end
          end
        end
        history[chain].push_back(next_bit(lfsr[chain]));
        scan_in[chain] = history[chain][cycle];
      end
      if (cycle % REPORT_CYCLES == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, total_cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, chain_length[chain],
               compared[chain], mismatches[chain]);
      errors += mismatches[chain];
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
