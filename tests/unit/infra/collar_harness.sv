// ============================================================================
// collar_harness.sv
// Synthesis top for the collar and read path check
// ============================================================================

// Six macro wrappers and the self-test unit behind registered inputs, as in a
// partition, so that every collar input can be traced to a flop.
module collar_harness (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_mode,
  input  logic              bist_clear,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic [1:0]        bist_pattern,
  input  logic [5:0]        func_ce,
  input  logic [5:0]        func_we,
  input  logic [7:0]        func_addr,
  input  logic [127:0]      func_wdata,
  output logic [5:0][127:0] rd_data,
  output logic [5:0]        fail
);

  logic               mode_q;
  logic               clear_q;
  logic               valid_q;
  logic               write_q;
  logic [7:0]         addr_q;
  logic [1:0]         pattern_q;
  logic [5:0]         func_ce_q;
  logic [5:0]         func_we_q;
  logic [7:0]         func_addr_q;
  logic [127:0]       func_wdata_q;
  logic               collar_ce;
  logic               collar_we;
  logic [7:0]         collar_addr;
  logic [127:0]       collar_wdata;
  logic [5:0][127:0]  capture;

  // Input registers
  always_ff @(posedge clk) begin
    mode_q <= bist_mode;
    clear_q <= bist_clear;
    valid_q <= bist_valid;
    write_q <= bist_write;
    addr_q <= bist_addr;
    pattern_q <= bist_pattern;
    func_ce_q <= func_ce;
    func_we_q <= func_we;
    func_addr_q <= func_addr;
    func_wdata_q <= func_wdata;
  end

  qrd_bist_compare u_compare (
    .clk          (clk),
    .rst          (rst),
    .bist_mode    (mode_q),
    .bist_clear   (clear_q),
    .bist_valid   (valid_q),
    .bist_write   (write_q),
    .bist_addr    (addr_q),
    .bist_pattern (pattern_q),
    .collar_ce    (collar_ce),
    .collar_we    (collar_we),
    .collar_addr  (collar_addr),
    .collar_wdata (collar_wdata),
    .capture      (capture),
    .fail         (fail)
  );

  for (genvar m = 0; m < 6; m++) begin : g_macro
    qrd_sram u_sram (
      .clk        (clk),
      .rst        (rst),
      .bist_mode  (mode_q),
      .access_hold (1'b0),
      .func_ce    (func_ce_q[m]),
      .func_we    (func_we_q[m]),
      .func_addr  (func_addr_q),
      .func_wdata (func_wdata_q),
      .bist_ce    (collar_ce),
      .bist_we    (collar_we),
      .bist_addr  (collar_addr),
      .bist_wdata (collar_wdata),
      .rd_data    (rd_data[m]),
      .capture    (capture[m])
    );
  end

endmodule
