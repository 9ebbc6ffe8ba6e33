// ============================================================================
// fakeram_256x128.sv
// Behavioural model of the 256x128 macro
// ============================================================================

// A write replaces the word, where the kit's model ORs it into the old one.
// A read during a write returns the old word, and rd_out holds while ce_in
// is low.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter int BITS       = 128;
  parameter int WORD_DEPTH = 256;
  parameter int ADDR_WIDTH = 8;

  output logic [BITS-1:0]       rd_out;
  input  logic [ADDR_WIDTH-1:0] addr_in;
  input  logic                  we_in;
  input  logic [BITS-1:0]       wd_in;
  input  logic                  clk;
  input  logic                  ce_in;

  logic  [BITS-1:0] memory [WORD_DEPTH];
  string            instance_path;

  initial begin
    instance_path = $sformatf("%m");
    qrd_fault_pkg::watch_macros++;
  end

  always @(posedge clk) begin
    qrd_fault_pkg::watch_edge(instance_path, ce_in);
  end

  function automatic logic [BITS-1:0] apply_fault(input logic [BITS-1:0] word);
    logic [BITS-1:0] result;
    result = word;
    if (qrd_fault_pkg::fault_at(instance_path)) begin
      result[qrd_fault_pkg::fault_bit % BITS] = qrd_fault_pkg::fault_value;
    end
    return result;
  endfunction

  // Unknown control with the macro enabled spoils the whole array
  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      rd_out <= 'x;
    end else if (ce_in) begin
      if (^addr_in === 1'bx || we_in === 1'bx) begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          for (int i = 0; i < WORD_DEPTH; i++) begin
            memory[i] <= 'x;
          end
        end
      end else begin
        rd_out <= apply_fault(memory[addr_in]);
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
