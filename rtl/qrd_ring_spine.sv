// ============================================================================
// qrd_ring_spine.sv
// Ring node 0, spine registers and ring tail
// ============================================================================

module qrd_ring_spine (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,

  // Ring
  input  logic [7:0]  ring_in,
  output logic [7:0]  head_out,
  input  logic [7:0]  tail_in,
  output logic [7:0]  ring_out,

  // Core status, registers in the core domain
  input  logic        bist_done,
  input  logic        bist_started,
  input  logic        core_ready,
  input  logic [15:0] bist_cycles,

  // Control, synchronized into the core domain
  output logic        bist_start,
  output logic        gate_en
);

  localparam logic [2:0] REG_CTRL      = 3'd0;
  localparam logic [2:0] REG_STATUS    = 3'd1;
  localparam logic [2:0] REG_CYCLES_LO = 3'd2;
  localparam logic [2:0] REG_CYCLES_HI = 3'd3;

  logic [2:0]  reg_addr;
  logic        reg_write;
  logic [7:0]  reg_wdata;
  logic [7:0]  reg_rdata;
  logic [1:0]  control;
  logic        start_raise;
  logic        start_taken;
  logic        start_request;
  logic        start_pending;
  logic        status_done;
  logic        status_started;
  logic        status_ready;
  logic [15:0] status_cycles;
  logic        status_running;
  logic        status_ended;
  logic        view_busy;
  logic        view_done;

  // --------------------------------------------------------------------------
  // Node 0
  // --------------------------------------------------------------------------

  qrd_ring_node u_node (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .node_id   (3'd0),
    .ring_in   (ring_in),
    .ring_out  (head_out),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // CTRL register
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control <= 2'b10;
    end else if (reg_write && reg_addr == REG_CTRL) begin
      control <= reg_wdata[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Start request
  // --------------------------------------------------------------------------

  assign start_raise = reg_write && reg_addr == REG_CTRL && reg_wdata[0] && !control[0];
  assign start_taken = start_raise && status_ready && !view_busy;

  // A rising bist_start goes to the core only while STATUS shows the core
  // ready and no test busy. STATUS then shows the test busy from the write
  // on, until the core reports it running or a core reset has dropped it,
  // because the core's own status reaches the ring several cycles later.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      start_request <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (reg_write && reg_addr == REG_CTRL && !reg_wdata[0]) begin
        start_request <= 1'b0;
      end else if (start_taken) begin
        start_request <= 1'b1;
      end
      if (start_taken) begin
        start_pending <= 1'b1;
      end else if (status_running || !status_ready) begin
        start_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status from the core
  // --------------------------------------------------------------------------

  // started and done change one bit at a time, so every capture is a state
  // that the core held. The cycle count changes with done and holds until
  // the next start. It is read after a STATUS read that shows done, at
  // least two ring cycles later, by which time every bit has crossed.
  qrd_sync #(
    .WIDTH (19)
  ) u_status_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   ({bist_cycles, core_ready, bist_started, bist_done}),
    .q   ({status_cycles, status_ready, status_started, status_done})
  );

  assign status_running = status_started && !status_done;
  assign status_ended = status_started && status_done;
  assign view_busy = start_pending || status_running;
  assign view_done = !start_pending && status_ended;

  // Register read
  always_comb begin
    case (reg_addr)
      REG_CTRL:      reg_rdata = {6'd0, control};
      REG_STATUS:    reg_rdata = {4'd0, status_ready, 1'b0, view_busy, view_done};
      REG_CYCLES_LO: reg_rdata = status_cycles[7:0];
      REG_CYCLES_HI: reg_rdata = status_cycles[15:8];
      default:       reg_rdata = 8'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Control to the core
  // --------------------------------------------------------------------------

  // Both bits leave the core reset at 1. gate_en then keeps its reset value,
  // and a start bit that is already set makes no edge.
  qrd_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_control_sync (
    .clk (clk),
    .rst (rst),
    .d   ({control[1], start_request}),
    .q   ({gate_en, bist_start})
  );

  // --------------------------------------------------------------------------
  // Tail stage
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out <= '0;
    end else begin
      ring_out <= tail_in;
    end
  end

endmodule
