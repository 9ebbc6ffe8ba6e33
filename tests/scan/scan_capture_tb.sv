// =============================================================================
// scan_capture_tb.sv
// Macro reads through the bank select, seen by scan
// =============================================================================
// @GENERATED@

`timescale 1ns/10ps

module scan_capture_tb;

  localparam int CHAINS    = @CHAINS@;
  localparam int STEPS     = @STEPS@;
  localparam int WRITES    = @WRITES@;
  localparam int READS     = @READS@;
  localparam int SETS      = @SETS@;
  localparam int OBSERVERS = @OBSERVERS@;

  localparam bit [7:0] WRITE_ADDRESS [WRITES] = '{@WRITE_ADDRESSES@};
  localparam bit [1:0] WRITE_PATTERN [WRITES] = '{@WRITE_PATTERNS@};
  localparam string    READ_NAME [READS]      = '{@READ_NAMES@};

  // Scan-in bit at each step that leaves every flop at 0
  localparam bit [STEPS-1:0] BASE [CHAINS] = '{
    @BASE@
  };

  // Flops that issue the read, and their scan-in bits for each read
  localparam int SET_CHAIN [SETS] = '{@SET_CHAINS@};
  localparam int SET_STEP [SETS]  = '{@SET_STEPS@};
  localparam bit [SETS-1:0] SET_BITS [READS] = '{
    @SET_BITS@
  };

  // Flops behind the bank select, the shift at which each reaches its
  // scan output, and the bit expected there after each read
  localparam int OBSERVER_CHAIN [OBSERVERS] = '{@OBSERVER_CHAINS@};
  localparam int OBSERVER_STEP [OBSERVERS]  = '{@OBSERVER_STEPS@};
  localparam bit [OBSERVERS-1:0] OBSERVER_BITS [READS] = '{
    @OBSERVER_BITS@
  };
  localparam string OBSERVER_NAME [OBSERVERS] = '{
    @OBSERVER_NAMES@
  };

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic clock = 1'b0;
  wire  late_clock;
  logic reset = 1'b1;
  logic [CHAINS-1:0] scan_in_bits = '0;
  wire  [CHAINS-1:0] scan_out_bits;

@DECLARATIONS@

  @MODULE@ dut (
@CONNECTIONS@
  );

  always #5 clock = ~clock;

  assign #1 late_clock = clock;

  // ---------------------------------------------------------------------------
  // Known words, then loads, captures and unloads
  // ---------------------------------------------------------------------------
  // Every shift window is watched at the macro pins, since a macro access
  // while the chains shift would change the words before they are read.
  int errors = 0;
  int compared = 0;
  int read_errors [READS];
  bit driven;

  task automatic shift_window(input int load, input int unload);
    qrd_fault_pkg::watch_clear();
    for (int step = 0; step < STEPS; step++) begin
      if (unload >= 0) begin
        for (int o = 0; o < OBSERVERS; o++) begin
          if (OBSERVER_STEP[o] == step) begin
            compared++;
            if (scan_out_bits[OBSERVER_CHAIN[o]] !== OBSERVER_BITS[unload][o]) begin
              if (errors < 20)
                $display("scan capture: read %0d, %s: %s scan_out %b, expected %b",
                         unload, READ_NAME[unload], OBSERVER_NAME[o],
                         scan_out_bits[OBSERVER_CHAIN[o]], OBSERVER_BITS[unload][o]);
              errors++;
              read_errors[unload]++;
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        driven = load >= 0 ? BASE[c][step] : 1'b0;
        if (load >= 0)
          for (int s = 0; s < SETS; s++)
            if (SET_CHAIN[s] == c && SET_STEP[s] == step)
              driven = SET_BITS[load][s];
        scan_in_bits[c] = driven;
      end
      @(negedge clock);
    end
    if (qrd_fault_pkg::watch_enabled != 0) begin
      $display("scan capture: %0d macro edges with ce_in not low while shifting, first at %s",
               qrd_fault_pkg::watch_enabled, qrd_fault_pkg::watch_enabled_path);
      errors++;
    end
  endtask

  initial begin
    foreach (read_errors[r]) read_errors[r] = 0;
    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (2) @(negedge clock);

    // Self-test writes
    bist_mode = 1'b1;
    repeat (2) @(negedge clock);
    for (int w = 0; w < WRITES; w++) begin
      bist_valid   = 1'b1;
      bist_write   = 1'b1;
      bist_addr    = WRITE_ADDRESS[w];
      bist_pattern = WRITE_PATTERN[w];
      @(negedge clock);
    end
    bist_valid = 1'b0;
    bist_write = 1'b0;
    repeat (4) @(negedge clock);
    bist_mode = 1'b0;
    repeat (2) @(negedge clock);

    // Scan, two capture clocks after each load
    test_mode = 1'b1;
    scan_en   = 1'b1;
    for (int r = 0; r <= READS; r++) begin
      shift_window(r < READS ? r : -1, r - 1);
      if (r < READS) begin
        scan_en = 1'b0;
        repeat (2) @(negedge clock);
        scan_en = 1'b1;
      end
    end

    for (int r = 0; r < READS; r++)
      $display("scan capture: read %0d, %s: %0d of %0d bits differ",
               r, READ_NAME[r], read_errors[r], OBSERVERS);
    if (compared != READS * OBSERVERS) begin
      $display("scan capture: %0d bits compared, expected %0d", compared, READS * OBSERVERS);
      errors++;
    end
    if (errors == 0)
      $display("scan capture: PASS, %0d reads, %0d flops through the bank select, %0d bits",
               READS, OBSERVERS, compared);
    else
      $error("scan capture: FAIL, %0d mismatches", errors);
    $finish;
  end

endmodule
