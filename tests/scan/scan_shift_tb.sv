// =============================================================================
// scan_shift_tb.sv
// Shift test through every scan chain of a netlist
// =============================================================================
// @GENERATED@

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS  = @CHAINS@;
  localparam int PATTERN = @PATTERN@;
  localparam int STEPS   = @STEPS@;

  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam bit PARITY [CHAINS] = '{@PARITIES@};
  localparam bit [PATTERN-1:0] SEQUENCE [CHAINS] = '{@SEQUENCES@};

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

  // Both clock domains shift at 100 MHz. The second domain's clock lags by
  // 1 ns, so a crossing without its lockup latch loses a bit.
  always #5 clock = ~clock;

  assign #1 late_clock = clock;

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // At each falling edge the output of the last shift is sampled first and
  // the next input bit is driven after it. The bit driven at step s is seen
  // at scan_out of a chain of length N at step s + N.
  int errors = 0;
  int seen [CHAINS];
  bit expected;

  initial begin
    foreach (seen[c]) seen[c] = 0;
    repeat (4) @(negedge clock);
    reset = 1'b0;

    for (int step = 0; step < STEPS; step++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (step >= LENGTH[c] && step < LENGTH[c] + PATTERN) begin
          expected = SEQUENCE[c][PATTERN - 1 - (step - LENGTH[c])] ^ PARITY[c];
          if (scan_out_bits[c] !== expected) begin
            if (errors < 20)
              $display("scan shift: chain %0d step %0d scan_out %b, expected %b",
                       c, step - LENGTH[c], scan_out_bits[c], expected);
            errors++;
          end
          else begin
            seen[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in_bits[c] = step < PATTERN ? SEQUENCE[c][PATTERN - 1 - step] : step[1];
    end

    for (int c = 0; c < CHAINS; c++)
      if (seen[c] != PATTERN) begin
        $display("scan shift: chain %0d matched %0d of %0d bits", c, seen[c], PATTERN);
        errors++;
      end
    if (errors == 0)
      $display("scan shift: PASS, %0d chains, %0d steps", CHAINS, STEPS);
    else
      $error("scan shift: FAIL, %0d mismatches", errors);
    $finish;
  end

endmodule
