// ============================================================================
// qrd_bist_ctrl.sv
// March C- self-test controller for all macros
// ============================================================================

module qrd_bist_ctrl
  import qrd_pkg::*;
#(
  parameter int OPEN_CYCLES  = 2,
  parameter int FLUSH_CYCLES = 8,
  parameter int CLOSE_CYCLES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic                   idle,

  // Core control
  output logic                   hold,
  output logic                   active,
  output logic                   finish,

  // Broadcast to the partitions
  output logic                   bist_mode,
  output logic                   bist_clear,
  output logic                   bist_valid,
  output logic                   bist_write,
  output logic [SRAM_ADDR_W-1:0] bist_addr,
  output logic [BIST_PAT_W-1:0]  bist_pattern,

  // Status
  output logic                   done,
  output logic                   started,
  output logic [15:0]            cycles
);

  localparam int ELEMENTS = 6;
  localparam int WAIT_W   = $clog2(FLUSH_CYCLES + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_OPEN,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_FLUSH,
    STATE_CLOSE
  } state_t;

  state_t                 state;
  logic                   start_prev;
  logic                   start_edge;
  logic [WAIT_W-1:0]      wait_count;
  logic                   busy;
  logic [15:0]            count;
  logic                   count_full;
  logic                   background;
  logic [2:0]             element;
  logic [SRAM_ADDR_W-1:0] address;
  logic                   operation;

  // --------------------------------------------------------------------------
  // Start edge
  // --------------------------------------------------------------------------

  // The previous value leaves reset at 1, so a start bit that is already set
  // when a core reset ends starts nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_prev <= 1'b1;
    end else begin
      start_prev <= start;
    end
  end

  assign start_edge = start & !start_prev;

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------

  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic element_last_operation;
  logic element_down;
  logic operation_write;
  logic operation_inverted;

  assign element_last_operation = element == 3'd0 || element == 3'd5 || operation;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign operation_write = element == 3'd0 || (element != 3'd5 && operation);
  assign operation_inverted = ((element == 3'd1 || element == 3'd3) && operation)
                            || ((element == 3'd2 || element == 3'd4) && !operation);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_edge) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (idle) begin
            state <= STATE_OPEN;
            wait_count <= WAIT_W'(OPEN_CYCLES - 1);
          end
        end
        STATE_OPEN: begin
          if (wait_count == '0) begin
            state <= STATE_CLEAR;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        STATE_CLEAR: begin
          state <= STATE_MARCH;
          background <= 1'b0;
          element <= '0;
          address <= '0;
          operation <= 1'b0;
        end
        STATE_MARCH: begin
          if (!element_last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            address <= address + 1'b1;
            if (address == '1) begin
              if (element != 3'(ELEMENTS - 1)) begin
                element <= element + 1'b1;
              end else begin
                element <= '0;
                background <= 1'b1;
                if (background) begin
                  state <= STATE_FLUSH;
                  wait_count <= WAIT_W'(FLUSH_CYCLES - 1);
                end
              end
            end
          end
        end
        STATE_FLUSH: begin
          if (wait_count == '0) begin
            state <= STATE_CLOSE;
            wait_count <= WAIT_W'(CLOSE_CYCLES - 1);
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        STATE_CLOSE: begin
          if (wait_count == '0) begin
            state <= STATE_IDLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign finish = state == STATE_CLOSE && wait_count == '0;
  assign hold = state != STATE_IDLE;
  assign active = state != STATE_IDLE && state != STATE_DRAIN;

  // --------------------------------------------------------------------------
  // Registered operation ports
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= '0;
    end else begin
      bist_mode <= state == STATE_CLEAR || state == STATE_MARCH || state == STATE_FLUSH;
      bist_clear <= state == STATE_CLEAR;
      bist_valid <= state == STATE_MARCH;
      bist_write <= state == STATE_MARCH && operation_write;
      bist_addr <= element_down ? ~address : address;
      bist_pattern <= {operation_inverted, background};
    end
  end

  // --------------------------------------------------------------------------
  // Status and cycle count
  // --------------------------------------------------------------------------

  // started and done cross to the ring as one code that changes a single
  // bit at each start and end: 00 before the first test, 10 running, 11
  // ended. busy would change together with done, so it stays inside.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      count_full <= 1'b0;
      cycles <= '0;
      done <= 1'b0;
      busy <= 1'b0;
      started <= 1'b0;
    end else begin
      if (state == STATE_IDLE && start_edge) begin
        count <= 16'd1;
        count_full <= 1'b0;
        done <= 1'b0;
        busy <= 1'b1;
        started <= 1'b1;
      end else if (busy && !count_full) begin
        count <= count + 1'b1;
        count_full <= count == 16'hfffe;
      end
      if (finish) begin
        cycles <= count_full ? count : count + 1'b1;
        done <= 1'b1;
        busy <= 1'b0;
      end
    end
  end

endmodule
