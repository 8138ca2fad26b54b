// Clear sequencer that zeroes every Bloom filter row and the key-set valid flags once the slice is empty.
module sjf_clear_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       command,        // ring write of MODE.clear = 1
  input  logic       empty,          // no row in the slice and no bank busy
  output logic       clear_pending,
  output logic       clearing,
  output logic       clearing_next,  // clearing in the next cycle
  output logic [5:0] clear_row,
  output logic       clear_flags,
  output logic       hold_next       // clear pending or clearing in the next cycle
);

  logic start;
  logic pending_next;

  assign start = clear_pending & empty;

  // A ring write in the cycle that starts a clear leaves a second clear pending.
  assign pending_next  = command | (clear_pending & !start);
  assign clearing_next = start | (clearing & (clear_row != 6'd63));
  assign hold_next     = pending_next | clearing_next;
  assign clear_flags   = clearing & (clear_row == 6'd0);

  // Reset leaves a clear pending, so every core reset is followed by a clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b1;
      clearing      <= 1'b0;
      clear_row     <= 6'd0;
    end else begin
      clear_pending <= pending_next;
      clearing      <= clearing_next;
      if (start)
        clear_row <= 6'd0;
      else if (clearing)
        clear_row <= clear_row + 6'd1;
    end
  end

endmodule
