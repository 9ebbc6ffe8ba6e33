// ============================================================================
// qrd_out_queue.sv
// Partition result queue with registered output
// ============================================================================

module qrd_out_queue #(
  parameter  int DEPTH     = 24,
  parameter  int WIDTH     = 274,
  localparam int COUNT_W   = bits_for(DEPTH),
  localparam int POINTER_W = bits_for(DEPTH - 1)
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               push_valid,
  input  logic [WIDTH-1:0]   push_data,

  input  logic               ready_in,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,

  output logic [COUNT_W-1:0] count
);

  function automatic int bits_for(input int value);
    int result;
    result = 1;
    while ((1 << result) <= value) begin
      result++;
    end
    return result;
  endfunction

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 ready_q;
  logic                 empty;
  logic                 bypass;
  logic                 store;
  logic                 pop;

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_in;
    end
  end

  // A word pushed into an empty queue while ready goes straight to the output
  // register, which saves a cycle of result latency.
  assign empty = count == '0;
  assign bypass = ready_q & empty & push_valid;
  assign store = push_valid & ~bypass;
  assign pop = ready_q & ~empty;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (store) begin
      write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (store && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !store) begin
      count <= count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      out_data <= push_data;
    end else if (pop) begin
      out_data <= entry[read_pointer];
    end
  end

  // Credits in the spine keep the queue from overflowing
  no_overflow : assert property (@(posedge clk) disable iff (rst)
    !(store && !pop && count == COUNT_W'(DEPTH)));

endmodule
