// ============================================================================
// qrd_out_queue.sv
// Partition result queue with registered output
// ============================================================================

module qrd_out_queue #(
  parameter  int DEPTH   = 24,
  parameter  int WIDTH   = 274,
  parameter  int SIDE_W  = 18,
  localparam int COUNT_W = bits_for(DEPTH)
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

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [WIDTH-1:0]            head;
  logic                        ready_q;
  logic                        empty;
  logic                        bypass;
  logic                        store;
  logic                        pop;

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

  // One-hot pointers keep the write decode and the head select to a single
  // AND-OR level over the entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
    end else if (store) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // An entry is also written on a bypass, without moving the pointer, to
  // keep the queue state off the wide write enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push_valid && write_select[i]) begin
        entry[i] <= push_data;
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_select[i]}});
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

  // Sideband register, reset to be known before the first result
  logic [SIDE_W-1:0]       out_side;
  logic [WIDTH-SIDE_W-1:0] out_body;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_side <= '0;
    end else if (bypass) begin
      out_side <= push_data[WIDTH-1 -: SIDE_W];
    end else if (pop) begin
      out_side <= head[WIDTH-1 -: SIDE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      out_body <= push_data[WIDTH-SIDE_W-1:0];
    end else if (pop) begin
      out_body <= head[WIDTH-SIDE_W-1:0];
    end
  end

  assign out_data = {out_side, out_body};

  // Credits in the spine keep the queue from overflowing
  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(store && !pop && count == COUNT_W'(DEPTH)));

endmodule
