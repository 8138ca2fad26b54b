// Reset synchronizers and the handshakes that take the ring FIFOs in and out of reset.
module sjf_reset_ctrl (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic scan_mode,
  // CORE DOMAIN
  output logic core_reset,         // internal core reset, ahead of the reset pipeline
  output logic core_fifo_clear,
  output logic core_fifo_open,
  // RING DOMAIN
  output logic ring_fifo_clear,
  output logic ring_read_open,
  output logic ring_write_open
);

  // CORE SIDE
  logic core_pin;
  logic core_request;
  logic ring_down_seen;
  logic core_down;
  logic core_down_next;
  logic core_clear;
  logic core_clear_q;
  logic core_cleared;
  logic core_reset_q;

  // RING SIDE
  logic ring_pin;
  logic ring_request;
  logic core_request_seen;
  logic core_cleared_seen;
  logic ring_down;
  logic ring_down_next;
  logic ring_clear;
  logic ring_cleared;

  // CORE SYNCHRONIZERS
  sjf_sync u_core_pin_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_pin)
  );

  sjf_sync u_ring_down_sync (
    .clk (clk_core),
    .d   (ring_down),
    .q   (ring_down_seen)
  );

  // CORE HANDSHAKE
  // The core sides stop on the request and keep their pointers until the ring sides are seen down.
  // Neither side then reads a pointer while it jumps to zero.
  assign core_request   = !core_pin;
  assign core_down_next = core_request | ring_down_seen;
  assign core_clear     = core_down & ring_down_seen;

  // core_cleared rises one cycle after the pointers reach zero to avoid the ring side seeing it
  // ahead of them.
  always_ff @(posedge clk_core) begin
    core_down    <= core_down_next;
    core_clear_q <= core_clear;
    core_cleared <= core_clear & core_clear_q;
    core_reset_q <= core_request & (core_reset_q | ring_down_seen);
  end

  // RING SYNCHRONIZERS
  sjf_sync u_ring_pin_sync (
    .clk (clk_ring),
    .d   (rst_ring_n),
    .q   (ring_pin)
  );

  sjf_sync u_core_request_sync (
    .clk (clk_ring),
    .d   (core_request),
    .q   (core_request_seen)
  );

  sjf_sync u_core_cleared_sync (
    .clk (clk_ring),
    .d   (core_cleared),
    .q   (core_cleared_seen)
  );

  // RING HANDSHAKE
  // The ring sides clear once the core sides are seen cleared and leave one ring cycle later. The
  // core sides follow when they see that, and writes reopen only once the ring sees them leave.
  assign ring_request   = !ring_pin;
  assign ring_clear     = ring_down & core_cleared_seen;
  assign ring_down_next = ring_request | core_request_seen | (ring_down & !(ring_cleared & core_cleared_seen));

  always_ff @(posedge clk_ring) begin
    ring_down    <= ring_down_next;
    ring_cleared <= ring_clear;
  end

  // OUTPUTS
  // In scan mode the raw pins replace the synchronizers and handshakes.
  logic pin_reset;

  assign pin_reset       = !rst_core_n | !rst_ring_n;
  assign core_reset      = scan_mode ? !rst_core_n : core_reset_q;
  assign core_fifo_clear = scan_mode ? pin_reset : core_clear;
  assign core_fifo_open  = scan_mode ? !pin_reset : !core_down_next;
  assign ring_fifo_clear = scan_mode ? pin_reset : ring_clear;
  assign ring_read_open  = scan_mode ? !pin_reset : !ring_down_next;
  assign ring_write_open = scan_mode ? !pin_reset : !ring_down_next & !core_cleared_seen;

endmodule
