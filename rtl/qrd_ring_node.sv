// ============================================================================
// qrd_ring_node.sv
// Register ring node, one byte stage
// ============================================================================

module qrd_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic [2:0] node_id,

  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,

  output logic [2:0] reg_addr,
  output logic       reg_write,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  logic is_command;
  logic for_node;
  logic expect_data;
  logic drop_data;
  logic read_hit;
  logic write_hit;

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  assign is_command = ring_in[7] & ~expect_data;
  assign for_node = ring_in[5:3] == node_id;

  // Byte framing keeps running through a ring reset, so that the data byte
  // of a command cut by the reset is never taken for a command afterwards.
  always_ff @(posedge ring_clk) begin
    expect_data <= is_command;
  end

  // A command byte swallowed by the reset takes its data byte with it
  always_ff @(posedge ring_clk) begin
    drop_data <= ring_rst & is_command;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_hit <= 1'b0;
      write_hit <= 1'b0;
    end else begin
      read_hit <= is_command & for_node & ~ring_in[6];
      write_hit <= is_command & for_node & ring_in[6];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reg_addr <= '0;
    end else if (is_command) begin
      reg_addr <= ring_in[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Byte stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst || drop_data) begin
      ring_out <= '0;
    end else if (read_hit) begin
      ring_out <= reg_rdata;
    end else begin
      ring_out <= ring_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Register write
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= write_hit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_hit) begin
      reg_wdata <= ring_in;
    end
  end

endmodule
