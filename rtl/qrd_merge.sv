// ============================================================================
// qrd_merge.sv
// Receive buffers, tone-order merge and output register
// ============================================================================

module qrd_merge
  import qrd_pkg::*;
#(
  parameter int RECEIVE_DEPTH = 6,
  parameter int ORDER_DEPTH   = 128
) (
  input  logic                            clk,
  input  logic                            rst,

  // Result words as they reach the merge
  input  logic [PARTS-1:0]                word_valid,
  input  logic [PARTS-1:0]                word_kind,
  input  logic [PARTS-1:0][TONE_W-1:0]    word_tone,
  input  logic [PARTS-1:0][4:0]           word_order,
  input  logic [PARTS-1:0][BEAT_W-1:0]    word_data,
  input  logic [PARTS-1:0]                word_pending,
  output logic [PARTS-1:0]                part_ready,
  output logic [PARTS-1:0]                credit_return,

  // Units in the order they were sent
  input  logic                            unit_push,
  input  logic                            unit_kind,
  input  logic [1:0]                      unit_part,

  // Output stream
  output logic [BEAT_W-1:0]               out_data,
  output logic [SIDE_W-1:0]               out_side,
  output logic                            out_valid,
  input  logic                            out_ready
);

  localparam int ENTRY_W   = 2 + 5 + TONE_W + BEAT_W;
  localparam int RPTR_W    = $clog2(RECEIVE_DEPTH);
  localparam int RCOUNT_W  = $clog2(RECEIVE_DEPTH + 1);
  localparam int OPTR_W    = $clog2(ORDER_DEPTH);

  // Words still to arrive after out_ready falls: the one in the partition's
  // output register, two more from its ready register, and one decided in
  // the same cycle as the fall.
  localparam int READY_MARGIN = 4;

  // Every select is a one-hot register with one copy per 32-bit slice of the
  // beat and one for the sideband, so no select bit drives more than one
  // slice of the wide mux.
  localparam int COPY_W      = 32;
  localparam int HALF_COPIES = BEAT_W / 2 / COPY_W;
  localparam int COPIES      = 2 * HALF_COPIES;
  localparam int SIDE_COPY   = COPIES;

  // --------------------------------------------------------------------------
  // Receive buffers
  // --------------------------------------------------------------------------

  logic [ENTRY_W-1:0]       receive_entry [PARTS][RECEIVE_DEPTH];
  logic [RPTR_W-1:0]        receive_write [PARTS];
  logic [RECEIVE_DEPTH-1:0] read_select [PARTS][COPIES+1];
  logic [RCOUNT_W-1:0]      receive_count [PARTS];
  logic [RCOUNT_W-1:0]      receive_keep [PARTS];
  logic [ENTRY_W-1:0]       head [PARTS];
  logic [PARTS-1:0]         head_valid;
  logic [PARTS-1:0]         receive_pop;

  for (genvar p = 0; p < PARTS; p++) begin : g_receive
    // The free entry at the write pointer takes the incoming word on every
    // cycle, so word_valid reaches only the pointers and the count.
    always_ff @(posedge clk) begin
      for (int i = 0; i < RECEIVE_DEPTH; i++) begin
        if (receive_write[p] == RPTR_W'(i) && receive_count[p] != RCOUNT_W'(RECEIVE_DEPTH)) begin
          receive_entry[p][i] <= {word_kind[p], word_tone[p] == '0, word_order[p], word_tone[p], word_data[p]};
        end
      end
    end

    assign receive_keep[p] = receive_count[p] + RCOUNT_W'(word_valid[p]);

    always_ff @(posedge clk) begin
      if (rst) begin
        receive_write[p] <= '0;
        receive_count[p] <= '0;
        for (int c = 0; c <= COPIES; c++) begin
          read_select[p][c] <= RECEIVE_DEPTH'(1);
        end
      end else begin
        if (word_valid[p]) begin
          receive_write[p] <= receive_write[p] == RPTR_W'(RECEIVE_DEPTH - 1) ? '0 : receive_write[p] + 1'b1;
        end
        if (receive_pop[p]) begin
          for (int c = 0; c <= COPIES; c++) begin
            read_select[p][c] <= {read_select[p][c][RECEIVE_DEPTH-2:0], read_select[p][c][RECEIVE_DEPTH-1]};
          end
        end
        receive_count[p] <= receive_pop[p] ? receive_keep[p] - 1'b1 : receive_keep[p];
      end
    end

    // Head word, slice by slice
    always_comb begin
      head[p] = '0;
      for (int i = 0; i < RECEIVE_DEPTH; i++) begin
        for (int c = 0; c < COPIES; c++) begin
          if (read_select[p][c][i]) begin
            head[p][c*COPY_W +: COPY_W] |= receive_entry[p][i][c*COPY_W +: COPY_W];
          end
        end
        if (read_select[p][SIDE_COPY][i]) begin
          head[p][ENTRY_W-1:BEAT_W] |= receive_entry[p][i][ENTRY_W-1:BEAT_W];
        end
      end
    end

    assign head_valid[p] = receive_count[p] != '0;

    // Partition flow control
    always_ff @(posedge clk) begin
      if (rst) begin
        part_ready[p] <= 1'b0;
        credit_return[p] <= 1'b0;
      end else begin
        part_ready[p] <= 32'(receive_count[p]) + 32'(word_pending[p]) + READY_MARGIN <= RECEIVE_DEPTH;
        credit_return[p] <= word_valid[p];
      end
    end

    receive_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(word_valid[p] && !receive_pop[p] && receive_count[p] == RCOUNT_W'(RECEIVE_DEPTH)));
    read_select_one_hot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      receive_pop[p] |-> $onehot(read_select[p][0]) && read_select[p][0] == read_select[p][SIDE_COPY]);
  end

  // --------------------------------------------------------------------------
  // Order of units
  // --------------------------------------------------------------------------

  // The oldest unit waits in the next register, so the unit register and
  // its selects load from three flops and not from the order buffer's read
  // mux. The words come at least four cycles after their unit.
  logic [2:0]        order_entry [ORDER_DEPTH];
  logic [OPTR_W:0]   order_write;
  logic [OPTR_W:0]   order_read;
  logic              order_empty;
  logic              order_pull;
  logic              next_valid;
  logic              next_is_vector;
  logic [1:0]        next_part;
  logic              unit_take;
  logic              unit_valid;
  logic              fire;

  always_ff @(posedge clk) begin
    if (unit_push) begin
      order_entry[order_write[OPTR_W-1:0]] <= {unit_kind, unit_part};
    end
  end

  assign order_empty = order_write == order_read;
  assign unit_take = next_valid && (!unit_valid || fire);
  assign order_pull = !order_empty && (!next_valid || unit_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      next_valid <= 1'b0;
      unit_valid <= 1'b0;
    end else begin
      if (unit_push) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pull) begin
        order_read <= order_read + 1'b1;
        next_valid <= 1'b1;
      end else if (unit_take) begin
        next_valid <= 1'b0;
      end
      if (unit_take) begin
        unit_valid <= 1'b1;
      end else if (fire) begin
        unit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pull) begin
      {next_is_vector, next_part} <= order_entry[order_read[OPTR_W-1:0]];
    end
  end

  order_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(unit_push && order_write - order_read == (OPTR_W+1)'(ORDER_DEPTH)));

  // --------------------------------------------------------------------------
  // Unit selects
  // --------------------------------------------------------------------------

  // An R unit names its partition, and a vector unit the partition of its
  // lower vector, whose upper vector is in the next partition, mod 4. The
  // low half of a beat always comes from the named source, and the high
  // half from the source's high half or from the next partition's low half.
  logic [PARTS-1:0] low_select [HALF_COPIES+1];
  logic [PARTS-1:0] high_select [HALF_COPIES];
  logic [PARTS-1:0] pair_select [HALF_COPIES];
  logic [PARTS-1:0] unit_need;
  logic             unit_is_vector;
  logic [PARTS-1:0] next_source;
  logic [PARTS-1:0] next_need;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      next_source[p] = next_part == p[1:0];
      next_need[p] = next_source[p] || (next_is_vector && next_part + 2'd1 == p[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_take) begin
      for (int c = 0; c <= HALF_COPIES; c++) begin
        low_select[c] <= next_source;
      end
      for (int c = 0; c < HALF_COPIES; c++) begin
        high_select[c] <= next_is_vector ? '0 : next_source;
        pair_select[c] <= next_is_vector ? {next_source[PARTS-2:0], next_source[PARTS-1]} : '0;
      end
      unit_need <= next_need;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_is_vector <= 1'b0;
    end else if (unit_take) begin
      unit_is_vector <= next_is_vector;
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic              merge_valid;
  logic [BEAT_W-1:0] merge_data;
  logic [SIDE_W-1:0] merge_side;
  logic [ENTRY_W-1:BEAT_W] merge_entry_side;
  logic              skid_valid;

  assign merge_valid = unit_valid && (head_valid | ~unit_need) == '1;
  assign fire = merge_valid & !skid_valid;
  assign receive_pop = {PARTS{fire}} & unit_need;

  always_comb begin
    merge_data = '0;
    merge_entry_side = '0;
    for (int p = 0; p < PARTS; p++) begin
      for (int c = 0; c < HALF_COPIES; c++) begin
        if (low_select[c][p]) begin
          merge_data[c*COPY_W +: COPY_W] |= head[p][c*COPY_W +: COPY_W];
        end
        if (high_select[c][p]) begin
          merge_data[BEAT_W/2 + c*COPY_W +: COPY_W] |= head[p][BEAT_W/2 + c*COPY_W +: COPY_W];
        end
        if (pair_select[c][p]) begin
          merge_data[BEAT_W/2 + c*COPY_W +: COPY_W] |= head[p][c*COPY_W +: COPY_W];
        end
      end
      if (low_select[HALF_COPIES][p]) begin
        merge_entry_side |= head[p][ENTRY_W-1:BEAT_W];
      end
    end
  end

  // The first flag is formed on entry, off the merge path
  always_comb begin
    merge_side = '0;
    merge_side[SIDE_TONE_LSB +: TONE_W] = merge_entry_side[BEAT_W +: TONE_W];
    merge_side[SIDE_KIND_BIT] = unit_is_vector;
    merge_side[SIDE_ORDER_LSB +: 5] = unit_is_vector ? 5'd0 : merge_entry_side[BEAT_W + TONE_W +: 5];
    merge_side[SIDE_FIRST_BIT] = merge_entry_side[ENTRY_W-2];
  end

  logic [TONE_W-1:0] pair_tone;

  always_comb begin
    pair_tone = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (unit_need[p] && !low_select[0][p]) begin
        pair_tone = head[p][BEAT_W +: TONE_W];
      end
    end
  end

  merge_kind_mismatch : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fire |-> merge_entry_side[ENTRY_W-1] == unit_is_vector);
  merge_pair_mismatch : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fire && unit_is_vector |-> pair_tone == merge_side[SIDE_TONE_LSB +: TONE_W] + 1'b1);
  merge_selects_one_hot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    unit_valid |-> $onehot(low_select[0]) && low_select[0] == low_select[HALF_COPIES]
                   && $onehot(high_select[0] | pair_select[0]));

  // --------------------------------------------------------------------------
  // Output register and skid register
  // --------------------------------------------------------------------------

  // The merge sees the registered skid state, so a beat that meets a fall
  // of out_ready waits in the skid register.
  // The skid state has one copy per slice as well, for the output select
  // and the skid enables.
  logic [BEAT_W-1:0] skid_data;
  logic [SIDE_W-1:0] skid_side;
  logic [COPIES:0]   skid_held;
  logic              output_load;

  assign output_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_held <= '0;
    end else begin
      if (output_load) begin
        out_valid <= skid_valid | fire;
        skid_valid <= 1'b0;
        skid_held <= '0;
      end else if (fire) begin
        skid_valid <= 1'b1;
        skid_held <= '1;
      end
    end
  end

  // An empty skid register follows the merge on every cycle, so out_ready
  // reaches only the output register's enable.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (output_load) begin
        out_data[c*COPY_W +: COPY_W] <= skid_held[c] ? skid_data[c*COPY_W +: COPY_W] : merge_data[c*COPY_W +: COPY_W];
      end
      if (!skid_held[c]) begin
        skid_data[c*COPY_W +: COPY_W] <= merge_data[c*COPY_W +: COPY_W];
      end
    end
    if (output_load) begin
      out_side <= skid_held[SIDE_COPY] ? skid_side : merge_side;
    end
    if (!skid_held[SIDE_COPY]) begin
      skid_side <= merge_side;
    end
  end

endmodule
