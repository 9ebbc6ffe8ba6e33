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

  // --------------------------------------------------------------------------
  // Receive buffers
  // --------------------------------------------------------------------------

  logic [ENTRY_W-1:0]  receive_entry [PARTS][RECEIVE_DEPTH];
  logic [RPTR_W-1:0]   receive_write [PARTS];
  logic [RPTR_W-1:0]   receive_read [PARTS];
  logic [RCOUNT_W-1:0] receive_count [PARTS];
  logic [ENTRY_W-1:0]  head [PARTS];
  logic [PARTS-1:0]    head_valid;
  logic [PARTS-1:0]    receive_pop;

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

    always_ff @(posedge clk) begin
      if (rst) begin
        receive_write[p] <= '0;
        receive_read[p] <= '0;
        receive_count[p] <= '0;
      end else begin
        if (word_valid[p]) begin
          receive_write[p] <= receive_write[p] == RPTR_W'(RECEIVE_DEPTH - 1) ? '0 : receive_write[p] + 1'b1;
        end
        if (receive_pop[p]) begin
          receive_read[p] <= receive_read[p] == RPTR_W'(RECEIVE_DEPTH - 1) ? '0 : receive_read[p] + 1'b1;
        end
        receive_count[p] <= receive_count[p] + RCOUNT_W'(word_valid[p]) - RCOUNT_W'(receive_pop[p]);
      end
    end

    // Read select spelt out, so the unused pointer values give a defined 0
    always_comb begin
      head[p] = '0;
      for (int i = 0; i < RECEIVE_DEPTH; i++) begin
        if (receive_read[p] == RPTR_W'(i)) begin
          head[p] = receive_entry[p][i];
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

    receive_overflow : assert property (@(posedge clk) disable iff (rst)
      !(word_valid[p] && !receive_pop[p] && receive_count[p] == RCOUNT_W'(RECEIVE_DEPTH)));
  end

  // --------------------------------------------------------------------------
  // Order of units
  // --------------------------------------------------------------------------

  logic [2:0]        order_entry [ORDER_DEPTH];
  logic [OPTR_W-1:0] order_write;
  logic [OPTR_W-1:0] order_read;
  logic [OPTR_W:0]   order_count;
  logic              order_take;
  logic              unit_valid;
  logic              unit_is_vector;
  logic [1:0]        unit_source;
  logic              fire;

  always_ff @(posedge clk) begin
    if (unit_push) begin
      order_entry[order_write] <= {unit_kind, unit_part};
    end
  end

  assign order_take = order_count != '0 && (!unit_valid || fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      unit_valid <= 1'b0;
    end else begin
      if (unit_push) begin
        order_write <= order_write + 1'b1;
      end
      if (order_take) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + (OPTR_W+1)'(unit_push) - (OPTR_W+1)'(order_take);
      if (order_take) begin
        unit_valid <= 1'b1;
      end else if (fire) begin
        unit_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_take) begin
      {unit_is_vector, unit_source} <= order_entry[order_read];
    end
  end

  order_overflow : assert property (@(posedge clk) disable iff (rst)
    !(unit_push && !order_take && order_count == (OPTR_W+1)'(ORDER_DEPTH)));

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  // An R unit names its partition, and a vector unit the even partition of
  // its pair. The low half of a beat always comes from that source. The
  // first flag is formed on entry, off the merge path.
  logic [1:0]        odd_source;
  logic              merge_valid;
  logic [BEAT_W-1:0] merge_data;
  logic [SIDE_W-1:0] merge_side;
  logic [TONE_W-1:0] merge_tone;
  logic              skid_valid;

  assign odd_source = {unit_source[1], 1'b1};
  assign merge_valid = unit_valid && head_valid[unit_source] && (!unit_is_vector || head_valid[odd_source]);
  assign fire = merge_valid & !skid_valid;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      receive_pop[p] = fire && (unit_source == p[1:0] || (unit_is_vector && odd_source == p[1:0]));
    end
  end

  assign merge_tone = head[unit_source][BEAT_W +: TONE_W];
  assign merge_data[BEAT_W/2-1:0] = head[unit_source][BEAT_W/2-1:0];
  assign merge_data[BEAT_W-1:BEAT_W/2] = unit_is_vector ? head[odd_source][BEAT_W/2-1:0]
                                                        : head[unit_source][BEAT_W-1:BEAT_W/2];

  always_comb begin
    merge_side = '0;
    merge_side[SIDE_TONE_LSB +: TONE_W] = merge_tone;
    merge_side[SIDE_KIND_BIT] = unit_is_vector;
    merge_side[SIDE_ORDER_LSB +: 5] = unit_is_vector ? 5'd0 : head[unit_source][BEAT_W + TONE_W +: 5];
    merge_side[SIDE_FIRST_BIT] = head[unit_source][ENTRY_W-2];
  end

  merge_kind_mismatch : assert property (@(posedge clk) disable iff (rst)
    fire |-> head[unit_source][ENTRY_W-1] == unit_is_vector);
  merge_pair_mismatch : assert property (@(posedge clk) disable iff (rst)
    fire && unit_is_vector |-> head[odd_source][BEAT_W +: TONE_W] == merge_tone + 1'b1);

  // --------------------------------------------------------------------------
  // Output register and skid register
  // --------------------------------------------------------------------------

  // The merge sees the registered skid state, so a beat that meets a fall
  // of out_ready waits in the skid register.
  logic [BEAT_W-1:0] skid_data;
  logic [SIDE_W-1:0] skid_side;
  logic              output_load;

  assign output_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        out_valid <= skid_valid | fire;
        skid_valid <= 1'b0;
      end else if (fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // An empty skid register follows the merge on every cycle, so out_ready
  // reaches only the output register's enable.
  always_ff @(posedge clk) begin
    if (output_load) begin
      out_data <= skid_valid ? skid_data : merge_data;
      out_side <= skid_valid ? skid_side : merge_side;
    end
    if (!skid_valid) begin
      skid_data <= merge_data;
      skid_side <= merge_side;
    end
  end

endmodule
