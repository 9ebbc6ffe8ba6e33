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

  // The matrix is held for the whole latency, so a new one may enter only
  // once per NORM_SORT_LAT cycles.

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
  // Squares
  // --------------------------------------------------------------------------

  logic [30:0] square_re [16];
  logic [30:0] square_im [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      square_re[i] <= 31'(hold_re[i] * hold_re[i]);
      square_im[i] <= 31'(hold_im[i] * hold_im[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Column sums
  // --------------------------------------------------------------------------

  logic [32:0] half_energy [8];
  logic [33:0] energy [4];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 8; h++) begin
      half_energy[h] <= 33'(square_re[2*h]) + 33'(square_im[2*h])
                      + 33'(square_re[2*h+1]) + 33'(square_im[2*h+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      energy[c] <= 34'(half_energy[2*c]) + 34'(half_energy[2*c+1]);
    end
  end

  // --------------------------------------------------------------------------
  // Pairwise order
  // --------------------------------------------------------------------------

  // first[i][j] for i < j: column i goes ahead of column j
  logic first [4][4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        first[i][j] <= (i < j) && (energy[i] <= energy[j]);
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

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int row = 0; row < 4; row++) begin
        out_re[4*k+row] <= LANE_W'(hold_re[4*perm[k]+row]);
        out_im[4*k+row] <= LANE_W'(hold_im[4*perm[k]+row]);
      end
    end
    out_order <= code;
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
