// ============================================================================
// qrd_factor_store.sv
// Six record macros in two banks of three slices
// ============================================================================

module qrd_factor_store
  import qrd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // Channel pass writes, one per slice
  input  logic [SLICES-1:0]                 write_valid,
  input  logic [8:0]                        write_index [SLICES],
  input  logic [SLICE_W-1:0]                write_data [SLICES],

  // Data pass reads of a whole record
  input  logic                              read_valid,
  input  logic [8:0]                        read_index,
  output logic [REC_W-1:0]                  read_record,
  output logic [REC_W-1:0]                  capture_record,

  // Test: macro accesses are held off while the scan chains shift
  input  logic                              access_hold,

  // Self-test
  input  logic                              bist_mode,
  input  logic                              bist_ce,
  input  logic                              bist_we,
  input  logic [SRAM_ADDR_W-1:0]            bist_addr,
  input  logic [SLICE_W-1:0]                bist_wdata,
  output logic [MACROS-1:0][SLICE_W-1:0]    capture
);

  // ==========================================================================
  // Bank of each read
  // ==========================================================================

  // One flag per bank, so that the read data are zero in every cycle that
  // follows no read and need no gate further on
  logic [BANKS-1:0] read_bank_data;
  logic             read_bank_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_data <= '0;
    end else begin
      read_bank_data[0] <= read_valid & ~read_index[8];
      read_bank_data[1] <= read_valid & read_index[8];
    end
  end

  always_ff @(posedge clk) begin
    read_bank_capture <= read_bank_data[1];
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [SLICE_W-1:0] read_data [MACROS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

      logic                   write_hit;
      logic                   read_hit;
      logic [SRAM_ADDR_W-1:0] address;

      assign write_hit = write_valid[slice] & (write_index[slice][8] == bank[0]);
      assign read_hit  = read_valid & (read_index[8] == bank[0]);
      assign address   = write_hit ? write_index[slice][7:0] : read_index[7:0];

      qrd_sram u_sram (
        .clk        (clk),
        .rst        (rst),
        .bist_mode  (bist_mode),
        .access_hold (access_hold),
        .func_ce    (write_hit | read_hit),
        .func_we    (write_hit),
        .func_addr  (address),
        .func_wdata (write_data[slice]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .rd_data    (read_data[SLICES*bank + slice]),
        .capture    (capture[SLICES*bank + slice])
      );

    end
  end

  // ==========================================================================
  // Bank select
  // ==========================================================================

  // The read data go to the word register of the first rotation in the
  // cycle after the read and are zero in other cycles. The capture
  // registers start the delay lines of the later rotations.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    assign read_record[SLICE_W*slice +: SLICE_W] =
      ({SLICE_W{read_bank_data[1]}} & read_data[SLICES + slice])
      | ({SLICE_W{read_bank_data[0]}} & read_data[slice]);
    assign capture_record[SLICE_W*slice +: SLICE_W] =
      read_bank_capture ? capture[SLICES + slice] : capture[slice];
  end

  // Reads wait for the last R of a pass, and writes follow the last read
  read_or_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_valid && (|write_valid)));

endmodule
