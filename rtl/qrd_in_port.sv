// ============================================================================
// qrd_in_port.sv
// Input register, pass state, credits and tone striping
// ============================================================================

module qrd_in_port
  import qrd_pkg::*;
#(
  parameter int CREDITS       = QUEUE_DEPTH,
  parameter int MATRIX_SPACING = 8,
  parameter int VECTOR_AGE_MAX = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               released,
  input  logic               bist_hold,
  input  logic               bist_run,
  input  logic               bist_end,

  // Input stream
  input  logic [BEAT_W-1:0]  in_data,
  input  logic               in_kind,
  input  logic               in_first,
  input  logic               in_valid,
  output logic               in_ready,

  // Tap register
  output logic [PARTS-1:0]   tap_valid,
  output logic               tap_kind,
  output logic               tap_half,
  output logic [TONE_W-3:0]  tap_tone_high,
  output logic [PARTS-1:0][1:0] tap_tone_low,
  output logic [BEAT_W/2-1:0] tap_data_high,
  output logic [BEAT_W/2-1:0] tap_data_low,
  output logic [BEAT_W/2-1:0] tap_data_odd,

  // Credits and state for the gates and the self-test
  input  logic [PARTS-1:0]   credit_return,
  output logic [PARTS-1:0]   part_busy,
  output logic               idle
);

  localparam int POS_W        = 12;
  localparam int CREDIT_W     = $clog2(CREDITS + 1);
  localparam int SPACING_W    = $clog2(MATRIX_SPACING);
  localparam int GRID_W       = $clog2(VECTOR_AGE_MAX + 1);
  localparam logic [POS_W-1:0] CHANNEL_LAST = POS_W'(2 * TONES - 1);
  localparam logic [POS_W-1:0] DATA_LAST    = POS_W'(TONES / 2 - 1);

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_HALF0,
    HOLD_HALF1
  } hold_state_t;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Two slots with pointers, so the wide registers load on registered
  // enables and only the pointers and the count wait for the send decision.
  logic              ready_q;
  logic              push;
  logic              pop;
  logic [BEAT_W-1:0] slot_data [2];
  logic [1:0]        slot_kind;
  logic [1:0]        slot_first;
  logic              write_slot;
  logic              read_slot;
  logic              data_slot;
  logic              kind_slot;
  logic [1:0]        slot_count;
  logic              a_valid;
  logic [BEAT_W-1:0] a_data;
  logic              a_kind;
  logic              a_first;

  // The spine's reset holds in_ready low from the edge after the reset
  // synchronizer asserts, one edge before ready_q clears. push needs no such
  // gate, because every register that it feeds is reset in that cycle.
  assign push = in_valid & ready_q;
  assign in_ready = ready_q & !rst;

  // A free slot at the write pointer takes the port whether or not a beat
  // is offered or in_ready is high, so the ready decision stays off the
  // wide enables. The slot is free whenever in_ready is high.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (write_slot == i[0] && slot_count != 2'd2) begin
        slot_data[i] <= in_data;
        slot_kind[i] <= in_kind;
        slot_first[i] <= in_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      data_slot <= 1'b0;
      kind_slot <= 1'b0;
      slot_count <= '0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      data_slot <= data_slot ^ pop;
      kind_slot <= kind_slot ^ pop;
      slot_count <= slot_count + 2'(push) - 2'(pop);
    end
  end

  assign a_valid = slot_count != '0;
  // The wide selects and enables take copies of the read pointer, one for
  // the data and one for the kind of the head, so the send decision sees a
  // lightly loaded one.
  assign a_data = slot_data[data_slot];
  assign a_kind = slot_kind[read_slot];
  assign a_first = slot_first[read_slot];

  // --------------------------------------------------------------------------
  // Port tracker
  // --------------------------------------------------------------------------

  // The tracker follows the pass position of the beats taken at the port, so
  // the registered in_ready can fall before the first beat after a channel
  // pass. That beat may be a vector, which must wait for the drain without
  // being accepted, because its latency counts from acceptance.
  logic             port_valid_q;
  logic             port_kind_q;
  logic             port_first_q;
  logic             port_taken_q;
  logic             track_open;
  logic             track_kind;
  logic [POS_W-1:0] track_pos;
  logic             track_complete;
  logic             track_open_next;
  logic             track_kind_next;
  logic [POS_W-1:0] track_pos_next;
  logic             track_complete_next;
  logic             track_at_last;
  logic             track_advance;
  logic             track_channel_last;
  logic             track_channel_before;
  logic             track_data_last;
  logic             track_channel_last_next;

  always_ff @(posedge clk) begin
    port_valid_q <= in_valid;
    port_kind_q <= in_kind;
    port_first_q <= in_first;
  end

  // The end positions are kept as flags beside the count, with one more for
  // the position before the channel end, so the ready decision sees no wide
  // compare.
  assign track_at_last = track_kind == KIND_CHANNEL ? track_channel_last : track_data_last;
  assign track_advance = port_taken_q & !port_first_q & track_open & port_kind_q == track_kind;

  always_comb begin
    track_open_next = track_open;
    track_kind_next = track_kind;
    track_pos_next = track_pos;
    track_complete_next = track_complete;
    track_channel_last_next = track_channel_last;
    if (port_taken_q && port_first_q) begin
      track_open_next = 1'b1;
      track_kind_next = port_kind_q;
      track_pos_next = POS_W'(1);
      track_complete_next = 1'b0;
      track_channel_last_next = CHANNEL_LAST == POS_W'(1);
    end else if (track_advance) begin
      track_pos_next = track_pos + 1'b1;
      track_channel_last_next = track_channel_before;
      if (track_at_last) begin
        track_open_next = 1'b0;
        track_complete_next = track_kind == KIND_CHANNEL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_taken_q <= 1'b0;
      track_open <= 1'b0;
      track_kind <= KIND_CHANNEL;
      track_pos <= '0;
      track_complete <= 1'b0;
      track_channel_last <= CHANNEL_LAST == '0;
      track_channel_before <= CHANNEL_LAST == POS_W'(1);
      track_data_last <= DATA_LAST == '0;
    end else begin
      port_taken_q <= push;
      track_open <= track_open_next;
      track_kind <= track_kind_next;
      track_pos <= track_pos_next;
      track_complete <= track_complete_next;
      track_channel_last <= track_channel_last_next;
      if (port_taken_q && port_first_q) begin
        track_channel_before <= CHANNEL_LAST == POS_W'(2);
        track_data_last <= DATA_LAST == POS_W'(1);
      end else if (track_advance) begin
        track_channel_before <= track_pos == CHANNEL_LAST - POS_W'(2);
        track_data_last <= track_pos == DATA_LAST - POS_W'(1);
      end
    end
  end

  track_flags : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    track_open |-> track_channel_last == (track_pos == CHANNEL_LAST)
                   && track_channel_before == (track_pos == CHANNEL_LAST - POS_W'(1))
                   && track_data_last == (track_pos == DATA_LAST));

  // --------------------------------------------------------------------------
  // Pass state and beat classification
  // --------------------------------------------------------------------------

  logic             pass_open;
  logic             pass_kind;
  logic [POS_W-1:0] pass_pos;
  logic             pass_whole;
  logic             channel_set;
  logic             counted;
  logic             context_kind;
  logic [POS_W-1:0] position;
  logic             is_channel;
  logic             is_last;
  logic [TONE_W-1:0] channel_tone;
  logic             data_pair;
  logic [TONE_W-3:0] data_tone_high;

  // Tone striping
  // Tone t of a pass goes to partition (t + rotation) mod 4, and data beat
  // m, which holds tones 2m and 2m + 1, to partitions (2m + rotation) and
  // (2m + 1 + rotation) mod 4, with the rotation of the last channel pass.
  // Each channel pass chooses its rotation with its first matrix (first_part
  // below). pass_part is the partition of the tone at pass_pos, and the
  // pair masks name the two partitions of an even and of an odd data beat.
  // With an odd rotation the lower vector of a data beat goes to an odd
  // partition, so the tap swaps the two vectors.
  logic [1:0]       rotation;
  logic [1:0]       pass_part;
  logic [PARTS-1:0] pair_mask [2];
  logic             vector_swap;
  logic [1:0]       first_part;
  logic             first_send;

  function automatic logic [PARTS-1:0] pair_of(logic [1:0] low);
    return PARTS'((5'b00011 << low) | (5'b00011 << low) >> PARTS);
  endfunction

  assign context_kind = a_first ? a_kind : pass_kind;
  assign position = a_first ? '0 : pass_pos;
  assign is_channel = a_kind == KIND_CHANNEL;
  assign is_last = position == (context_kind == KIND_CHANNEL ? CHANNEL_LAST : DATA_LAST);

  assign channel_tone = position[POS_W-1:1];
  assign data_pair = position[0];
  assign data_tone_high = position[TONE_W-2:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open <= 1'b0;
      pass_kind <= KIND_CHANNEL;
      pass_pos <= '0;
      pass_whole <= 1'b0;
      channel_set <= 1'b0;
      pass_part <= '0;
    end else if (bist_end) begin
      pass_whole <= 1'b0;
      channel_set <= 1'b0;
    end else if (pop && counted) begin
      pass_pos <= a_first ? POS_W'(1) : pass_pos + 1'b1;
      // Each beat moves the partition on with the tone. A first half 0
      // that waits in the hold takes its partition when it is sent.
      if (a_first && is_channel) begin
        pass_part <= first_part;
      end else if (!a_first && pass_pos[0]) begin
        pass_part <= pass_part + 1'b1;
      end
      pass_kind <= context_kind;
      pass_open <= !is_last;
      if (a_first && is_channel) begin
        pass_whole <= 1'b1;
        channel_set <= 1'b0;
      end
      if (is_last && context_kind == KIND_CHANNEL && is_channel && (pass_whole || a_first)) begin
        channel_set <= 1'b1;
      end
    end else if (first_send) begin
      pass_part <= first_part;
    end
  end

  // --------------------------------------------------------------------------
  // Half-matrix hold registers
  // --------------------------------------------------------------------------

  // Half 0 of a matrix waits here for half 1, so the partition always gets
  // both halves on consecutive cycles however long the source stalls.
  hold_state_t       hold_state;
  logic [BEAT_W-1:0] half0_data;
  logic              data_channel;
  logic              data_even;
  logic [TONE_W-1:0] hold_tone;
  logic [1:0]        hold_part;
  logic              hold_first;

  logic [PARTS-1:0]  send_ok;
  logic [PARTS-1:0]  vector_ok;
  logic              last_kind;
  logic              all_home;
  logic              drain_data_ok;
  logic              a_half0;
  logic              send_half0;
  logic              send_half1;
  logic              send_early;
  logic              next_half1;
  logic              send_vector;
  logic              tap_from_hold;

  assign drain_data_ok = last_kind == KIND_DATA || all_home;
  assign send_half1 = hold_state == HOLD_HALF1;

  // Send decisions
  // Both slots are classified at once from registers, and the head is
  // selected last, so the read pointer and its fanout stay off the send
  // decision. A half 1 is never first in its pass, so its checks use the
  // pass position alone.
  logic [1:0] slot_counted;
  logic [1:0] slot_forward;
  logic [1:0] slot_half0;
  logic [1:0] slot_half1;
  logic [1:0] slot_vector;
  logic [1:0] slot_send_half0;
  logic [1:0] slot_send_vector;
  logic [1:0] slot_early;
  logic [1:0] slot_pop;
  logic       hold_matches;
  logic       part_ok;
  logic       pair_ok;
  logic       pair_ok_first;

  // Every counted beat other than a new half 0 empties the hold, so a
  // parked half 0 always belongs to the pass position and needs no compare.
  assign hold_matches = hold_state == HOLD_HALF0;
  assign part_ok = send_ok[pass_part];
  assign pair_ok = &(vector_ok | ~pair_mask[pass_pos[0]]);
  assign pair_ok_first = &(vector_ok | ~pair_mask[0]);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_counted[i] = slot_first[i] | (pass_open & slot_kind[i] == pass_kind);
      slot_forward[i] = slot_counted[i] & (slot_kind[i] == KIND_CHANNEL | channel_set);
      slot_half0[i] = slot_forward[i] & slot_kind[i] == KIND_CHANNEL & (slot_first[i] | !pass_pos[0]);
      slot_half1[i] = slot_forward[i] & slot_kind[i] == KIND_CHANNEL & !slot_first[i] & pass_pos[0];
      slot_vector[i] = slot_forward[i] & slot_kind[i] == KIND_DATA;
      slot_send_half0[i] = slot_half1[i] & hold_matches & (hold_first ? send_ok[first_part] : part_ok)
                         & !bist_run;
      slot_early[i] = slot_half0[i] & (slot_first[i] ? send_ok[first_part] : part_ok) & !bist_run;
      slot_send_vector[i] = slot_vector[i] & !send_half1 & (slot_first[i] ? pair_ok_first : pair_ok)
                          & drain_data_ok & !bist_run;
      // A half 1 without its half 0 is dropped with the rest of its matrix.
      // A beat of the wrong kind takes no place in its pass and leaves a
      // parked half 0 alone. A half 1 stays at the head while its half 0
      // goes out, and leaves in the next cycle.
      slot_pop[i] = !slot_forward[i] | slot_half0[i] | (slot_half1[i] & !hold_matches)
                  | slot_send_vector[i];
    end
  end

  assign counted = slot_counted[read_slot];
  assign a_half0 = a_valid & slot_half0[read_slot];
  assign send_half0 = a_valid & slot_send_half0[read_slot];
  assign send_vector = a_valid & slot_send_vector[read_slot];
  assign pop = a_valid & slot_pop[read_slot];

  // Early send of half 0
  // A half 0 at the head goes out straight from its slot when its half 1 is
  // taken at the port in the same cycle, so that half 1 follows from the
  // slot in the next cycle and sees the latency of a vector beat. The port
  // terms reach only the hold state and the tap valid bits.
  assign next_half1 = push & in_kind == KIND_CHANNEL & !in_first;
  assign send_early = a_valid & slot_early[read_slot] & slot_count == 2'd1 & hold_state == HOLD_EMPTY
                    & next_half1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_state <= HOLD_EMPTY;
    end else if (send_early) begin
      hold_state <= HOLD_HALF1;
    end else if (a_half0) begin
      hold_state <= HOLD_HALF0;
    end else if (send_half0) begin
      hold_state <= HOLD_HALF1;
    end else if (send_half1 || (hold_state == HOLD_HALF0 && pop && counted)) begin
      hold_state <= HOLD_EMPTY;
    end
  end

  // The first matrix of a pass chooses its partition, and with it the
  // pass's rotation, in the cycle in which its half 0 is sent, whether
  // early or from the hold.
  assign first_send = (send_early && a_first) || (send_half0 && hold_first);

  always_ff @(posedge clk) begin
    if (a_half0) begin
      hold_tone <= channel_tone;
      hold_first <= a_first;
    end
    if (a_half0 && !a_first) begin
      hold_part <= pass_part;
    end else if (first_send) begin
      hold_part <= first_part;
    end
  end

  // The data behind a complete pass keep its rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
      pair_mask[0] <= pair_of(2'd0);
      pair_mask[1] <= pair_of(2'd2);
      vector_swap <= 1'b0;
    end else if (first_send) begin
      rotation <= first_part;
      pair_mask[0] <= pair_of(first_part);
      pair_mask[1] <= pair_of(first_part + 2'd2);
      vector_swap <= first_part[0];
    end
  end

  // Half 0 loads on the beat alone, and is replaced only by a beat that
  // would drop it anyway. Half 1 is sent from its slot.
  assign data_channel = slot_kind[kind_slot] == KIND_CHANNEL;
  assign data_even = slot_first[kind_slot] | !pass_pos[0];

  always_ff @(posedge clk) begin
    if (a_valid && data_channel && data_even) begin
      half0_data <= a_data;
    end
  end

  // --------------------------------------------------------------------------
  // Tap register
  // --------------------------------------------------------------------------

  // The data select follows the hold state and the head's kind alone, so
  // the credit and drain checks reach only the few control bits. Data that
  // is not sent is never marked valid.
  assign tap_from_hold = send_half0 | send_half1;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= '0;
    end else if (tap_from_hold) begin
      tap_valid <= PARTS'(1) << (hold_state == HOLD_HALF0 && hold_first ? first_part : hold_part);
    end else if (send_early) begin
      tap_valid <= PARTS'(1) << (a_first ? first_part : pass_part);
    end else if (send_vector) begin
      tap_valid <= pair_mask[data_pair];
    end else begin
      tap_valid <= '0;
    end
  end

  // Each partition's two low tone bits, the tone less the rotation. Only
  // the send of a pass's first half 0 uses the new rotation: from the hold
  // when it waits there, else early with the beat at the head.
  logic use_first;

  assign use_first = hold_state == HOLD_HALF0 ? hold_first : a_first && is_channel;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      tap_tone_low[p] <= 2'(p) - (use_first ? first_part : rotation);
    end
  end

  always_ff @(posedge clk) begin
    tap_kind <= hold_state != HOLD_EMPTY || is_channel ? KIND_CHANNEL : KIND_DATA;
    tap_half <= hold_state == HOLD_HALF1;
    tap_tone_high <= hold_state != HOLD_EMPTY ? hold_tone[TONE_W-1:2]
                   : is_channel ? channel_tone[TONE_W-1:2] : data_tone_high;
  end

  always_ff @(posedge clk) begin
    if (hold_state == HOLD_HALF0) begin
      tap_data_high <= half0_data[BEAT_W-1:BEAT_W/2];
      tap_data_low <= half0_data[BEAT_W/2-1:0];
      tap_data_odd <= half0_data[BEAT_W/2-1:0];
    end else begin
      tap_data_high <= a_data[BEAT_W-1:BEAT_W/2];
      tap_data_low <= !data_channel && vector_swap ? a_data[BEAT_W-1:BEAT_W/2] : a_data[BEAT_W/2-1:0];
      tap_data_odd <= data_channel || vector_swap ? a_data[BEAT_W/2-1:0] : a_data[BEAT_W-1:BEAT_W/2];
    end
  end

  // --------------------------------------------------------------------------
  // Credits and partition spacing
  // --------------------------------------------------------------------------

  logic [CREDIT_W-1:0]  credit [PARTS];
  logic [CREDIT_W-1:0]  credit_keep [PARTS];
  logic [CREDIT_W-1:0]  credit_take_value [PARTS];
  logic [SPACING_W-1:0] spacing [PARTS];
  logic [SPACING_W-1:0] spacing_keep [PARTS];
  logic [PARTS-1:0]     keep_ok;
  logic [PARTS-1:0]     keep_home;
  logic [PARTS-1:0]     take_home;
  logic [PARTS-1:0]     credit_take;
  logic [PARTS-1:0]     home_next;
  logic [GRID_W-1:0]    grid_age [PARTS];
  logic [GRID_W-1:0]    grid_age_keep [PARTS];
  logic [PARTS-1:0]     vector_take;
  logic [PARTS-1:0]     grid_free;
  logic [PARTS-1:0]     grid_idle;
  logic [PARTS-1:0]     phase_free;

  // Both outcomes are formed from registers, and the send decision only
  // selects between them. A matrix takes its credit with half 1, a cycle
  // after its first send, because no other send can fall in that cycle. Its
  // spacing count starts a cycle lower to keep the 8-cycle grid.
  // grid_age copies the age count of the partition's data schedule, shifted
  // to the send cycle, so a vector is sent only where it starts at once on
  // the partition's 2-cycle grid. A wait by the spine's own spacing and a
  // second one for the grid would otherwise add up. Matrices keep their own
  // 8-cycle grid and ignore this one. VECTOR_AGE_MAX is the saturation value
  // of that count in the partition, 2 * ((LAST + 1) / 2). A smaller value
  // would let a vector miss the grid by a cycle.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      credit_keep[p] = credit[p] + CREDIT_W'(credit_return[p]);
      credit_take_value[p] = credit_keep[p] - 1'b1;
      spacing_keep[p] = spacing[p] == '0 ? '0 : spacing[p] - 1'b1;
      grid_age_keep[p] = grid_age[p] == GRID_W'(VECTOR_AGE_MAX) ? grid_age[p] : grid_age[p] + 1'b1;
      keep_ok[p] = credit_keep[p] != '0 && spacing_keep[p] == '0;
      grid_free[p] = !grid_age_keep[p][0];
      grid_idle[p] = grid_age_keep[p] == GRID_W'(VECTOR_AGE_MAX);
      keep_home[p] = credit_keep[p] == CREDIT_W'(CREDITS);
      take_home[p] = credit_take_value[p] == CREDIT_W'(CREDITS);
      vector_take[p] = send_vector && pair_mask[data_pair][p];
      credit_take[p] = (send_half1 && hold_part == p[1:0]) || vector_take[p];
      home_next[p] = credit_take[p] ? take_home[p] : keep_home[p];
    end

    // Opposite phases of the pairs
    // A vector that restarts an idle grid waits for a cycle that the other
    // pair's running grid leaves free. Data beats alternate between the
    // pairs, so grids in one phase would take a whole symbol at half rate.
    for (int p = 0; p < PARTS; p++) begin
      phase_free[p] = !grid_idle[p] || grid_idle[p ^ 2] || !grid_free[p ^ 2] || vector_take[p ^ 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PARTS; p++) begin
        credit[p] <= CREDIT_W'(CREDITS);
        spacing[p] <= '0;
        grid_age[p] <= GRID_W'(VECTOR_AGE_MAX);
      end
      send_ok <= '1;
      vector_ok <= '1;
      all_home <= 1'b1;
      last_kind <= KIND_CHANNEL;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        credit[p] <= credit_take[p] ? credit_take_value[p] : credit_keep[p];
        if (credit_take[p]) begin
          spacing[p] <= send_half1 ? SPACING_W'(MATRIX_SPACING - 2) : '0;
        end else begin
          spacing[p] <= spacing_keep[p];
        end
        grid_age[p] <= vector_take[p] ? GRID_W'(1) : grid_age_keep[p];
      end
      send_ok <= keep_ok & ~credit_take;
      vector_ok <= keep_ok & grid_free & phase_free & ~credit_take;
      all_home <= &home_next;
      if (send_half1) begin
        last_kind <= KIND_CHANNEL;
      end else if (send_vector) begin
        last_kind <= KIND_DATA;
      end
    end
  end

  // Partition of a pass's first matrix
  // A partition starts a matrix in the first cycle that the matrices in
  // flight there leave free, by the set of barred distances MATRIX_BLOCK
  // (qrd_pkg, qrd_channel_ctrl). matrix_block and matrix_wait copy each
  // partition's barred cycles and waiting flag, shifted to the send cycle:
  // a half 1 sent in a cycle meets the copy's values as it meets the
  // partition's own on arrival. The copy follows the sends alone, so it
  // holds whatever the passes before did. At one beat per cycle, matrix k
  // of a pass leaves 2k cycles after the first, and matrix k of the last
  // round of four starts in its partition 2k cycles plus its wait after
  // that round's first send. The pass ends with the latest of those
  // starts, so each choice of first partition is scored by the largest
  // 2k + wait over the four partitions. A partition that would be sent to
  // before its spacing allows it scores 15, since its send would stall the
  // pass. first_part is the best choice for a first half 1 in the next
  // cycle, the lowest on a tie, so partition 0 after idle partitions. It is
  // registered a cycle ahead from the copy and the spacing counts of the
  // next cycle, which sends the first half 0 and so no half 1. In RTL
  // simulation tb/grid_copy_check.sv compares the copy with the
  // partitions' own state at every arrival.
  localparam logic [MATRIX_BLOCK_W-1:0] BLOCK_AFTER = MATRIX_BLOCK;
  localparam int SLOT_W = 16;

  logic [MATRIX_BLOCK_W-1:0] matrix_block [PARTS];
  logic [PARTS-1:0]          matrix_wait;
  logic [MATRIX_BLOCK_W-1:0] matrix_block_next [PARTS];
  logic [PARTS-1:0]          matrix_wait_next;
  logic [PARTS-1:0]          matrix_start;
  logic [PARTS-1:0]          ahead_start;
  logic [MATRIX_BLOCK_W-1:0] ahead_block [PARTS];
  logic [PARTS-1:0]          ahead_wait;
  logic [SLOT_W-1:0]         slot_block [PARTS];
  logic [SPACING_W-1:0]      spacing_next [PARTS];
  logic [3:0]                slot_score [PARTS][PARTS];
  logic [3:0]                choice_score [PARTS];
  logic [1:0]                best_part;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      matrix_start[p] = (matrix_wait[p] | (send_half1 && hold_part == p[1:0]))
                      & ~matrix_block[p][0];
      matrix_wait_next[p] = (matrix_wait[p] | (send_half1 && hold_part == p[1:0])) & ~matrix_start[p];
      matrix_block_next[p] = (matrix_block[p] >> 1) | ({MATRIX_BLOCK_W{matrix_start[p]}} & BLOCK_AFTER);
      spacing_next[p] = credit_take[p] ? (send_half1 ? SPACING_W'(MATRIX_SPACING - 2) : '0)
                      : spacing_keep[p];
    end

    // The copy a cycle on, at the first half 1, with no send between
    for (int p = 0; p < PARTS; p++) begin
      ahead_start[p] = matrix_wait_next[p] & ~matrix_block_next[p][0];
      ahead_wait[p] = matrix_wait_next[p] & ~ahead_start[p];
      ahead_block[p] = (matrix_block_next[p] >> 1) | ({MATRIX_BLOCK_W{ahead_start[p]}} & BLOCK_AFTER);
    end

    // A matrix still waiting then starts in the first free cycle, within 7
    for (int p = 0; p < PARTS; p++) begin
      slot_block[p] = ahead_block[p][SLOT_W-1:0];
      if (ahead_wait[p]) begin
        for (int j = 7; j >= 0; j--) begin
          if (!ahead_block[p][j]) begin
            slot_block[p] = ahead_block[p][SLOT_W-1:0] | (SLOT_W'(1) << j)
                          | SLOT_W'({BLOCK_AFTER, 1'b0} << j);
          end
        end
      end
    end

    // Matrix k meets partition p 2k cycles on and starts in the first free
    // cycle from then, at most 7 later. Its half 0 leaves 2k cycles after
    // the next cycle, once the spacing count has run out.
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < PARTS; k++) begin
        slot_score[p][k] = 4'd15;
        if (32'(spacing_next[p]) <= 2 * k) begin
          for (int j = 7; j >= 0; j--) begin
            if (!slot_block[p][2 * k + j]) begin
              slot_score[p][k] = 4'(2 * k + j);
            end
          end
        end
      end
    end

    for (int f = 0; f < PARTS; f++) begin
      choice_score[f] = '0;
      for (int k = 0; k < PARTS; k++) begin
        if (slot_score[(f + k) % PARTS][k] > choice_score[f]) begin
          choice_score[f] = slot_score[(f + k) % PARTS][k];
        end
      end
    end

    best_part = 2'd0;
    for (int f = 1; f < PARTS; f++) begin
      if (choice_score[f] < choice_score[best_part]) begin
        best_part = 2'(f);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < PARTS; p++) begin
        matrix_block[p] <= '0;
      end
      matrix_wait <= '0;
      first_part <= 2'd0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        matrix_block[p] <= matrix_block_next[p];
      end
      matrix_wait <= matrix_wait_next;
      first_part <= best_part;
    end
  end

  // Busy partitions keep their clock gates open
  // The busy term passes a second register at the gates, so it is formed one
  // cycle ahead of the send. A beat on the port or in the slots opens every
  // gate, because its partition is known only after classification. The
  // credit term takes over from the cycle after the send.
  always_ff @(posedge clk) begin
    if (rst) begin
      part_busy <= '1;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        part_busy[p] <= push || a_valid || credit[p] != CREDIT_W'(CREDITS);
      end
    end
  end

  // Everything taken has left the partitions, and nothing waits to be sent
  // but a parked half 0
  assign idle = all_home & !a_valid & hold_state != HOLD_HALF1;

  // --------------------------------------------------------------------------
  // in_ready
  // --------------------------------------------------------------------------

  logic [1:0] room_count;
  logic       room;
  logic       last_may_enter;
  logic       drained;
  logic       offered_first;
  logic       boundary_wait;
  logic       ready_next;

  // The next beat is assumed to be taken whenever in_ready is high
  assign room_count = slot_count - 2'(pop) + 2'(ready_q);
  assign room = room_count <= 2'd1;

  assign last_may_enter = ready_q & track_open_next & track_kind_next == KIND_CHANNEL
                        & track_channel_last_next;

  // Only a first channel beat on offer ends the wait, because a channel beat
  // without one opens no pass and is discarded
  assign drained = all_home & !a_valid & hold_state == HOLD_EMPTY;
  assign offered_first = port_valid_q & !port_taken_q & port_kind_q == KIND_CHANNEL & port_first_q;
  assign boundary_wait = track_complete_next & !drained & !offered_first;

  assign ready_next = released & !bist_hold & room & !last_may_enter & !boundary_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      slot_overrun : assert (!(push && slot_count == 2'd2));
      read_slot_copies : assert (data_slot == read_slot && kind_slot == read_slot);
      hold_tone_matches : assert (!(hold_state == HOLD_HALF0 && hold_tone != pass_pos[POS_W-1:1]));
      half1_at_head : assert (!(send_half1 && !(a_valid && slot_half1[read_slot] && !slot_first[read_slot])));
      for (int p = 0; p < PARTS; p++) begin
        credit_above_queue : assert (credit[p] <= CREDIT_W'(CREDITS));
        send_without_credit : assert (!(credit_take[p] && credit[p] == '0));
      end
    end
  end

endmodule
