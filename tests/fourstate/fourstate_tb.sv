// Four-state reset bench

// Revision that the design under test reads back, 1 for the base
`ifndef VQM_REVISION
`define VQM_REVISION 1
`endif

module fourstate_tb;

  localparam real RESET_NS = 160.0;
  localparam int IDLE_CYCLES = 400;
  localparam int READY_CYCLES = 300;
  localparam int ACCESS_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 1;
  logic         reg_rst_n = 1;
  logic [31:0]  tod_ns = '0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire          in_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire  [2:0]   out_port;
  wire          out_sop;
  wire          out_eop;
  wire  [3:0]   out_bytes;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [63:0]  bist_rdata;
  wire  [8:0]   scan_out;

  bit checking = 0;
  int errors = 0;
  int ready_cycle = -1;
  int cycle = 0;

  // Core clock at 90 MHz, register clock at 25 MHz with its own phase
  always #5.5555 clk = ~clk;

  initial begin
    #3.0;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Advance the time of day by the period, in whole ns
  always @(posedge clk) begin
    tod_ns <= tod_ns + 32'd11;
  end

  // Hold every other input idle and known
  vqm dut (
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data('0),
    .in_sop(1'b0),
    .in_eop(1'b0),
    .in_bytes('0),
    .in_stream('0),
    .in_dest('0),
    .in_tc('0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_port(out_port),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_bytes(out_bytes),
    .credit_return('0),
    .tod_ns(tod_ns),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .bist_enable(1'b0),
    .bist_select('0),
    .bist_port_b(1'b0),
    .bist_addr('0),
    .bist_wdata('0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_rdata(bist_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Count a failure and report the first few
  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("fourstate: %t: %s", $realtime, message);
    end
  endtask

  task automatic check_known(string name, logic [8:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown (%b)", name, value));
    end
  endtask

  // Check the core's control outputs at every falling edge of clk
  // The data outputs (out_data, reg_rdata, bist_rdata) come from the macros and from holding registers
  // without reset, so reg_rdata is judged only with reg_ack and the other two not at all.
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_known("in_ready", in_ready);
      check_known("out_valid", out_valid);
      check_known("out_sop", out_sop);
      check_known("out_eop", out_eop);
      check_known("out_port", out_port);
      check_known("out_bytes", out_bytes);
      check_known("scan_out", scan_out);
      if (ready_cycle < 0 && in_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("fourstate: in_ready rose %0d cycles after the release", cycle);
      end
    end
  end

  // Check the acknowledge at every falling edge of reg_clk, and the read data while it is high
  always @(negedge reg_clk) begin
    if (checking) begin
      check_known("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        fail($sformatf("reg_rdata is unknown (%h) with reg_ack", reg_rdata));
      end
    end
  end

  // Run one four-phase access and return the read data
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("access to %04h was not acknowledged", address));
    end
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= ACCESS_LIMIT) begin
      fail($sformatf("reg_ack stayed high after the access to %04h", address));
    end
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] expected);
    logic [31:0] data;
    access(0, address, '0, data);
    $display("fourstate: read %04h = %h", address, data);
    if (data !== expected) begin
      fail($sformatf("register %04h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
    $display("fourstate: wrote %04h = %h", address, data);
  endtask

  // Stop a run that hangs
  initial begin
    #200us;
    fail("watchdog: the run did not end");
    $display("FOURSTATE FAIL");
    $fatal(1);
  end

  initial begin
    // Start from unknown state and assert both resets for their minimum length
    $timeformat(-9, 1, " ns", 0);
    $display("fourstate: both resets low for %0.0f ns from an unknown start", RESET_NS);
    repeat (3) @(posedge clk);
    #1.0;

    // Check that the start is unknown, or the run proves nothing
    if (!$isunknown({in_ready, out_valid, reg_ack})) begin
      fail("the state before reset is known, so the simulation does not start from X");
    end
    $display("fourstate: before reset in_ready %b, out_valid %b, reg_ack %b", in_ready, out_valid, reg_ack);
    rst_n = 0;
    reg_rst_n = 0;
    #(RESET_NS);

    // Check that no port accepts or acknowledges while in reset
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || reg_ack !== 1'b0) begin
      fail($sformatf("in reset: in_ready %b, out_valid %b, reg_ack %b", in_ready, out_valid, reg_ack));
    end
    rst_n = 1;
    reg_rst_n = 1;
    checking = 1;
    $display("fourstate: resets released");

    // Idle through the stream-table sweep
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("fourstate: %0d idle cycles checked", cycle);
    if (ready_cycle < 0 || ready_cycle > READY_CYCLES) begin
      fail($sformatf("in_ready did not rise within %0d cycles", READY_CYCLES));
    end

    // Access a few registers
    expect_register(16'h0000, 32'h5651_0000 | `VQM_REVISION);
    expect_register(16'h0001, 32'h0000_0000);
    expect_register(16'h0002, 32'd1024);
    write_register(16'h0003, 32'h0000_0123);
    expect_register(16'h0003, 32'h0000_0123);
    write_register(16'h0120, 32'h0000_0002);
    expect_register(16'h0120, 32'h0000_0002);
    expect_register(16'h0104, 32'd1024);

    // Idle again behind the accesses
    repeat (100) @(posedge clk);
    $display("fourstate: %0d cycles checked in all", cycle);

    if (errors != 0) begin
      $display("fourstate: %0d failures", errors);
      $display("FOURSTATE FAIL");
      $fatal(1);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
