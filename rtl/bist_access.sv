// Macro BIST access

module bist_access (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_enable,
  input  logic [3:0]   bist_select,
  input  logic         bist_port_b,
  input  logic [10:0]  bist_addr,
  input  logic [63:0]  bist_wdata,
  input  logic         bist_write,
  input  logic         bist_read,
  output logic [63:0]  bist_rdata,

  output logic [3:0]   bist_bank,
  output logic         bist_stream,
  output logic         bist_gate,
  output logic [1:0]   bist_link,
  output logic [1:0]   bist_free,
  output logic [1:0]   bist_desc,
  output logic [1:0]   bist_count,
  output logic         macro_write,
  output logic         macro_read,
  output logic [10:0]  macro_addr,
  output logic [63:0]  macro_wdata,

  input  logic [255:0] bank_capture,
  input  logic [63:0]  stream_capture,
  input  logic [31:0]  gate_capture,
  input  logic [63:0]  link_capture,
  input  logic [63:0]  free_capture,
  input  logic [63:0]  desc_capture,
  input  logic [31:0]  count_capture
);

  logic [9:0]  select;
  logic [9:0]  select_decoded;
  logic        port_b;
  logic [9:0]  read_select;
  logic [9:0]  capture_select;
  logic        read_port_b;
  logic        capture_port_b;
  logic        read_pending;
  logic        capture_pending;
  logic [63:0] read_value;

  // Decode the select into one bit per macro
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      select_decoded[i] = bist_enable & (bist_select == 4'(i));
    end
  end

  // Register the ports at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      port_b <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      select <= select_decoded;
      port_b <= bist_port_b;
      macro_write <= bist_write & bist_enable;
      macro_read <= bist_read & bist_enable;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= bist_addr;
    macro_wdata <= bist_wdata;
  end

  // Drive one select per macro port
  assign bist_bank = select[3:0];
  assign bist_stream = select[4];
  assign bist_gate = select[5];
  assign bist_link = {select[6] & port_b, select[6] & ~port_b};
  assign bist_free = {select[7] & port_b, select[7] & ~port_b};
  assign bist_desc = {select[8] & port_b, select[8] & ~port_b};
  assign bist_count = {select[9] & port_b, select[9] & ~port_b};

  // Follow a read to the capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      capture_select <= '0;
      read_port_b <= 1'b0;
      capture_port_b <= 1'b0;
      read_pending <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      read_select <= select;
      capture_select <= read_select;
      read_port_b <= port_b;
      capture_port_b <= read_port_b;
      read_pending <= macro_read;
      capture_pending <= read_pending;
    end
  end

  // Select the capture of the macro that was read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 4; i++) begin
      if (capture_select[i]) begin
        read_value = bank_capture[64*i +: 64];
      end
    end
    if (capture_select[4]) begin
      read_value = stream_capture;
    end
    if (capture_select[5]) begin
      read_value = {32'd0, gate_capture};
    end
    if (capture_select[6]) begin
      read_value = {32'd0, capture_port_b ? link_capture[63:32] : link_capture[31:0]};
    end
    if (capture_select[7]) begin
      read_value = {32'd0, capture_port_b ? free_capture[63:32] : free_capture[31:0]};
    end
    if (capture_select[8]) begin
      read_value = {32'd0, capture_port_b ? desc_capture[63:32] : desc_capture[31:0]};
    end
    if (capture_select[9]) begin
      read_value = {48'd0, capture_port_b ? count_capture[31:16] : count_capture[15:0]};
    end
  end

  // Return the read data through one more register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else if (capture_pending) begin
      bist_rdata <= read_value;
    end
  end

endmodule
