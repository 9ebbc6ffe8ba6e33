// ============================================================================
// qrd_norm_sort.sv
// Column energies and stable ascending column sort
// ============================================================================

module qrd_norm_sort
  import qrd_arith_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic signed [15:0]        in_re [16],
  input  logic signed [15:0]        in_im [16],
  output logic                      out_valid,
  output logic signed [LANE_W-1:0]  out_re [16],
  output logic signed [LANE_W-1:0]  out_im [16],
  output logic        [ORDER_W-1:0] out_order
);

  // The matrix is held for the whole latency and its columns are squared
  // one a cycle, so a new matrix may enter once per 8 cycles.

  // --------------------------------------------------------------------------
  // Input hold
  // --------------------------------------------------------------------------

  logic signed [15:0] hold_re [16];
  logic signed [15:0] hold_im [16];
  logic [5:0]         valid_pipe;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_re <= in_re;
      hold_im <= in_im;
    end
  end

  // --------------------------------------------------------------------------
  // Squares of one column a cycle
  // --------------------------------------------------------------------------

  // Column 0 is squared from the inputs in the input cycle and columns 1 to
  // 3 from the hold registers in the three cycles after.
  logic signed [15:0] column_re [4];
  logic signed [15:0] column_im [4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      column_re[row] = in_re[row];
      column_im[row] = in_im[row];
      for (int c = 1; c < 4; c++) begin
        if (valid_pipe[c-1]) begin
          column_re[row] = hold_re[4*c+row];
          column_im[row] = hold_im[4*c+row];
        end
      end
    end
  end

  // Each square is split at bit 8 into two half squares and a cross
  // product. A half square is below 2^16, so the high and low half squares
  // of a part are joined without an adder.
  logic [15:0]        high_square_re [4];
  logic [15:0]        high_square_im [4];
  logic [15:0]        low_square_re [4];
  logic [15:0]        low_square_im [4];
  logic signed [16:0] cross_re [4];
  logic signed [16:0] cross_im [4];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      high_square_re[row] <= 16'($signed(column_re[row][15:8]) * $signed(column_re[row][15:8]));
      high_square_im[row] <= 16'($signed(column_im[row][15:8]) * $signed(column_im[row][15:8]));
      low_square_re[row]  <= column_re[row][7:0] * column_re[row][7:0];
      low_square_im[row]  <= column_im[row][7:0] * column_im[row][7:0];
      cross_re[row]       <= 17'($signed(column_re[row][15:8]) * $signed({1'b0, column_re[row][7:0]}));
      cross_im[row]       <= 17'($signed(column_im[row][15:8]) * $signed({1'b0, column_im[row][7:0]}));
    end
  end

  // --------------------------------------------------------------------------
  // Column sums
  // --------------------------------------------------------------------------

  // The sixteen terms of a column go into one sum. Each row's power is at
  // most 2^31 and the sum is formed modulo 2^34, so the signed cross
  // products need no adder of their own.
  logic [33:0] energy [4];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (valid_pipe[c]) begin
        logic [33:0] sum;
        sum = '0;
        for (int row = 0; row < 4; row++) begin
          sum = sum + 34'({high_square_re[row], low_square_re[row]})
                    + 34'({high_square_im[row], low_square_im[row]})
                    + (34'(cross_re[row]) <<< 9)
                    + (34'(cross_im[row]) <<< 9);
        end
        energy[c] <= sum;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pairwise order
  // --------------------------------------------------------------------------

  // first[i][j] for i < j: column i goes ahead of column j. The order is
  // taken straight into the ranks and the output select in the same cycle.
  logic first [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        first[i][j] = (i < j) && (energy[i] <= energy[j]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ranks, permutation and order code
  // --------------------------------------------------------------------------

  logic [1:0]         rank [4];
  logic [1:0]         perm [4];
  logic [ORDER_W-1:0] code;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rank[j] = 2'd0;
      for (int i = 0; i < 4; i++) begin
        if (i < j && first[i][j]) begin
          rank[j] = rank[j] + 2'd1;
        end
        if (i > j && !first[j][i]) begin
          rank[j] = rank[j] + 2'd1;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      perm[k] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (rank[j] == 2'(k)) begin
          perm[k] = 2'(j);
        end
      end
    end
  end

  // Lexicographic rank: later entries smaller than each of p0, p1, p2
  always_comb begin
    logic [2:0] smaller [3];
    for (int i = 0; i < 3; i++) begin
      smaller[i] = 3'd0;
      for (int later = 0; later < 4; later++) begin
        if (later > i && perm[later] < perm[i]) begin
          smaller[i] = smaller[i] + 3'd1;
        end
      end
    end
    code = ORDER_W'(6 * smaller[0] + 2 * smaller[1] + smaller[2]);
  end

  // --------------------------------------------------------------------------
  // Sorted output
  // --------------------------------------------------------------------------

  logic signed [15:0] sorted_re [16];
  logic signed [15:0] sorted_im [16];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int row = 0; row < 4; row++) begin
        sorted_re[4*k+row] <= hold_re[4*perm[k]+row];
        sorted_im[4*k+row] <= hold_im[4*perm[k]+row];
      end
    end
    out_order <= code;
  end

  for (genvar i = 0; i < 16; i++) begin : g_extend
    assign out_re[i] = LANE_W'(sorted_re[i]);
    assign out_im[i] = LANE_W'(sorted_im[i]);
  end

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[5];

endmodule
