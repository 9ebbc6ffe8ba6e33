// ============================================================================
// qrd_sram.sv
// Factor store macro with self-test collar and capture
// ============================================================================

module qrd_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_mode,
  // Held high while the scan chains shift, so that no access changes the
  // words that a capture sequence reads afterwards (design review SR-3)
  input  logic         access_hold,

  input  logic         func_ce,
  input  logic         func_we,
  input  logic [7:0]   func_addr,
  input  logic [127:0] func_wdata,

  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,

  output logic [127:0] rd_data,
  output logic [127:0] capture
);

  logic         bist_mode_n;
  logic         pin_ce;
  logic         macro_ce;
  logic         pin_we;
  logic [7:0]   pin_addr;
  logic [127:0] pin_wdata;
  logic [127:0] read_word;
  logic         read_pending;

  assign bist_mode_n = ~bist_mode;

  // ---------------------------------------------------------------------------
  // Collar
  // ---------------------------------------------------------------------------

  qrd_collar_mux #(.WIDTH(1)) u_collar_ce (
    .func_in  (func_ce),
    .test_in  (bist_ce),
    .select   (bist_mode),
    .select_n (bist_mode_n),
    .mux_out  (pin_ce)
  );

  qrd_collar_mux #(.WIDTH(1)) u_collar_we (
    .func_in  (func_we),
    .test_in  (bist_we),
    .select   (bist_mode),
    .select_n (bist_mode_n),
    .mux_out  (pin_we)
  );

  qrd_collar_mux #(.WIDTH(8)) u_collar_addr (
    .func_in  (func_addr),
    .test_in  (bist_addr),
    .select   (bist_mode),
    .select_n (bist_mode_n),
    .mux_out  (pin_addr)
  );

  qrd_collar_mux #(.WIDTH(128)) u_collar_wdata (
    .func_in  (func_wdata),
    .test_in  (bist_wdata),
    .select   (bist_mode),
    .select_n (bist_mode_n),
    .mux_out  (pin_wdata)
  );

  // The hold gates the enable after the collar. It adds no gate to the
  // read data, which reach the first flop through the bank select alone.
  assign macro_ce = pin_ce & ~access_hold;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeram_256x128 u_macro (
    .rd_out  (read_word),
    .addr_in (pin_addr),
    .we_in   (pin_we),
    .wd_in   (pin_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rd_data = read_word;

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_ce & ~pin_we;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= '0;
    end else if (read_pending) begin
      capture <= read_word;
    end
  end

endmodule
