// ============================================================================
// alcyone_part_model.sv
// Behavioural partition for the spine testbench
// ============================================================================

module alcyone_part
  import spine_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_kind,
  input  logic         in_half,
  input  logic [10:0]  in_tone,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_kind,
  output logic [10:0]  out_tone,
  output logic [4:0]   out_order,
  output logic [255:0] out_data,
  input  logic         out_ready,
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic [2:0]   ring_id,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int SLOTS = 256;

  // Bench controls and counters
  logic        fault_enable = 1'b0;
  int          errors = 0;
  longint      edges = 0;
  int          words_in = 0;
  int          results_out = 0;
  int          bist_operations = 0;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic         rst_q;
  logic         valid_q;
  logic         kind_q;
  logic         half_q;
  logic [10:0]  tone_q;
  logic [255:0] data_q;

  always @(posedge clk) begin
    edges <= edges + 1;
    rst_q <= rst;
    valid_q <= in_valid;
    kind_q <= in_kind;
    half_q <= in_half;
    tone_q <= in_tone;
    data_q <= in_data;
    if (rst && in_valid) begin
      $display("ERROR %m: input word during reset");
      errors <= errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Fixed-latency results
  // --------------------------------------------------------------------------

  logic         slot_valid [SLOTS];
  logic [272:0] slot_word [SLOTS];
  logic [255:0] half0_data;
  logic [10:0]  half0_tone;
  logic [1:0]   pass_low;
  longint       half0_edge;
  logic         half0_seen;
  longint       last_matrix_edge;
  longint       last_vector_edge;
  int           channel_inside;
  int           queue_channel;
  logic         push_valid;
  logic [272:0] push_word;
  int           slot_now;

  assign slot_now = int'(edges % longint'(SLOTS));

  always @(posedge clk) begin
    if (rst_q) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_valid[i] <= 1'b0;
      end
      half0_seen <= 1'b0;
      pass_low <= 2'(ring_id_part(ring_id));
      channel_inside <= 0;
      last_matrix_edge <= -100;
      last_vector_edge <= -100;
    end else begin
      slot_valid[slot_now] <= 1'b0;
      channel_inside <= channel_inside - int'(push_valid && !push_word[272])
                      + int'(valid_q && kind_q == 1'b0 && half_q);
      if (valid_q) begin
        words_in <= words_in + 1;
        // Every tone of a pass, and every vector behind it, has the low bits
        // of the pass's first tone at this partition (the spine's rotation)
        if (kind_q == 1'b0 && !half_q && tone_q < 4) begin
          pass_low <= tone_q[1:0];
        end else if (tone_q[1:0] != pass_low) begin
          $display("ERROR %m: tone %0d at the wrong partition", tone_q);
          errors <= errors + 1;
        end
        if (kind_q == 1'b0 && !half_q) begin
          // A matrix may follow vectors at once, because it takes the lanes
          // only after the last of them has left them
          if (edges - last_vector_edge < 2) begin
            $display("ERROR %m: matrix %0d only one cycle after a vector", tone_q);
            errors <= errors + 1;
          end
          if (edges - last_matrix_edge < 8) begin
            $display("ERROR %m: matrix %0d only %0d cycles after the last", tone_q, edges - last_matrix_edge);
            errors <= errors + 1;
          end
          last_matrix_edge <= edges;
          half0_data <= data_q;
          half0_tone <= tone_q;
          half0_edge <= edges;
          half0_seen <= 1'b1;
        end else if (kind_q == 1'b0) begin
          if (!half0_seen || half0_tone != tone_q || edges - half0_edge > 8) begin
            $display("ERROR %m: half 1 of tone %0d without its half 0", tone_q);
            errors <= errors + 1;
          end
          half0_seen <= 1'b0;
          slot_valid[(slot_now + CHANNEL_LATENCY) % SLOTS] <= 1'b1;
          slot_word[(slot_now + CHANNEL_LATENCY) % SLOTS] <= {1'b0, r_order(tone_q), tone_q,
                                                              r_word(half0_data, data_q, tone_q)};
        end else begin
          if (channel_inside != 0 || queue_channel != 0 || half0_seen) begin
            $display("ERROR %m: vector %0d while matrices are inside", tone_q);
            errors <= errors + 1;
          end
          if (edges - last_vector_edge < 2) begin
            $display("ERROR %m: vector %0d only one cycle after the last", tone_q);
            errors <= errors + 1;
          end
          last_vector_edge <= edges;
          slot_valid[(slot_now + VECTOR_LATENCY) % SLOTS] <= 1'b1;
          slot_word[(slot_now + VECTOR_LATENCY) % SLOTS] <= {1'b1, 5'd0, tone_q,
                                                             {128'hdead_beef_0bad_cafe_0000_ffff_1234_5678},
                                                             z_word(data_q[127:0], tone_q)};
        end
      end
    end
  end

  function automatic logic [1:0] ring_id_part(input logic [2:0] id);
    case (id)
      3'd1:    return 2'd0;
      3'd4:    return 2'd1;
      3'd2:    return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  assign push_valid = slot_valid[slot_now] && !rst_q;
  assign push_word = slot_word[slot_now];

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  logic [4:0]   queue_count;
  logic [272:0] queue_out;

  qrd_out_queue #(
    .DEPTH (24),
    .WIDTH (273)
  ) u_queue (
    .clk        (clk),
    .rst        (rst_q),
    .push_valid (push_valid),
    .push_data  (push_word),
    .ready_in   (out_ready),
    .out_valid  (out_valid),
    .out_data   (queue_out),
    .count      (queue_count)
  );

  assign {out_kind, out_order, out_tone, out_data} = queue_out;

  // Matrices in the queue, for the drain check
  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_channel <= 0;
    end else begin
      queue_channel <= queue_channel + int'(push_valid && !push_word[272])
                     - int'(out_valid && !out_kind);
      if (out_valid) begin
        results_out <= results_out + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Self-test
  // --------------------------------------------------------------------------

  logic       bist_mode_q;
  logic       bist_clear_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic [1:0] bist_pattern_q;
  logic [1:0] memory [256];
  logic [5:0] fail;

  always @(posedge clk) begin
    bist_mode_q <= bist_mode;
    bist_clear_q <= bist_clear;
    bist_valid_q <= bist_valid;
    bist_write_q <= bist_write;
    bist_addr_q <= bist_addr;
    bist_pattern_q <= bist_pattern;
    if (rst_q || bist_clear_q) begin
      fail <= '0;
      bist_operations <= 0;
    end else if (bist_valid_q) begin
      bist_operations <= bist_operations + 1;
      if (!bist_mode_q) begin
        $display("ERROR %m: march operation outside self-test mode");
        errors <= errors + 1;
      end
      if (bist_write_q) begin
        memory[bist_addr_q] <= bist_pattern_q;
      end else if (memory[bist_addr_q] != bist_pattern_q || fault_enable) begin
        fail[4] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  logic [2:0] reg_addr;
  logic       reg_write;
  logic [7:0] reg_wdata;
  logic [5:0] fail_ring;
  logic [5:0] fail_first;

  always_ff @(posedge ring_clk) begin
    fail_first <= fail;
    fail_ring <= fail_first;
  end

  qrd_ring_node u_node (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .node_id   (ring_id),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_addr == 3'd0 ? {2'b00, fail_ring} : 8'd0)
  );

  assign scan_out = scan_en ? scan_in : {11'd0, test_mode};

endmodule
