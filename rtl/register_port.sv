// Register port, register clock side

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_in;
  logic        write_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  logic        done;
  logic        done_valid;
  logic        idle;
  logic        waiting;
  logic        finish;
  logic        hold_clk;
  logic        read_clk;
  logic [31:0] read_data;

  // Register the port at the edge
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // Receive the core's done level
  sync_bit u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (access_done),
    .q     (done)
  );

  // Receive it again for the acknowledge alone
  // The core reset clears this copy at once, so that no acknowledge rises once rst_n has fallen.
  // Only reg_ack samples it, and the other registers take reg_ack or the first copy, so a reset
  // that meets a reg_clk edge decides the acknowledge in one register.
  sync_bit u_valid_done_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .d     (access_done),
    .q     (done_valid)
  );

  assign idle = ~access_request & ~done;
  assign waiting = access_request & done & ~reg_ack;
  assign finish = waiting & done_valid;

  // Hold the access while the handshake runs
  clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (idle),
    .scan_mode (scan_mode),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= write_in;
    access_addr <= addr_in;
    access_wdata <= wdata_in;
  end

  // Capture the read data until the acknowledge rises
  clock_gate u_read_gate (
    .clk       (reg_clk),
    .enable    (waiting),
    .scan_mode (scan_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= access_rdata;
  end

  // Run the handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      access_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (idle && request_in && !reg_ack) begin
        access_request <= 1'b1;
      end

      // Drop the request in the edge after the acknowledge
      if (reg_ack) begin
        access_request <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end

      // Keep the acknowledge until the host drops its request
      if (!request_in) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Show read data only with the acknowledge
  assign reg_rdata = read_data & {32{reg_ack}};

endmodule
