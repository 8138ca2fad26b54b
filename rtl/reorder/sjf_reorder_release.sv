// Release pointer, retire decision and output beat register of the reorder partition.
module sjf_reorder_release
  import sjf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               space,            // registered copy of beat_space

  input  logic [7:0]         window_done,      // entries P to P+7 as they will be next cycle
  input  logic [7:0]         window_survivor,
  input  logic [7:0]         window_last,

  output logic [63:0]        row_select,       // one-hot of pointer[7:2]
  output logic [3:0]         clear,            // per column
  output logic [2:0]         retired,
  output logic [SEQ_W-1:0]   pointer,

  output logic [23:0]        read_addr,        // per file
  input  logic [255:0]       read_data,

  output logic               beat_push,        // beat register loads at the end of this cycle
  output logic [1:0]         beat_records,     // records in that beat, low and high half

  output logic               beat_valid,
  output logic [127:0]       beat_data,
  output logic [15:0]        beat_keep,
  output logic               beat_last
);

  logic [1:0] pointer_low;

  assign pointer_low = pointer[1:0];

  // WINDOW REGISTER
  // The window holds entries P to P+7 of the previous cycle. Shifted by the
  // previous retire count it gives P to P+3 of this cycle, which keeps the
  // 256-entry read out of the pointer loop.
  logic [7:0] window_done_q;
  logic [7:0] window_survivor_q;
  logic [7:0] window_last_q;
  logic [4:0] shift;
  logic [4:0] shift_q;                          // one-hot of the previous retire count

  always_ff @(posedge clk) begin
    if (reset) begin
      window_done_q <= '0;
      shift_q       <= 5'b00001;
    end else begin
      window_done_q <= window_done;
      shift_q       <= shift;
    end
    window_survivor_q <= window_survivor;
    window_last_q     <= window_last;
  end

  // ENTRIES P TO P+3
  logic [3:0] done_at;
  logic [3:0] survivor_at;
  logic [3:0] last_at;

  always_comb begin
    done_at     = '0;
    survivor_at = '0;
    last_at     = '0;
    for (int k = 0; k < 4; k++) begin
      for (int step = 0; step < 5; step++) begin
        done_at[k]     = done_at[k] | (shift_q[step] & window_done_q[k+step]);
        survivor_at[k] = survivor_at[k] | (shift_q[step] & window_survivor_q[k+step]);
        last_at[k]     = last_at[k] | (shift_q[step] & window_last_q[k+step]);
      end
    end
  end

  // RETIRE DECISION
  logic [3:0] take;
  logic       two_of_three;

  assign two_of_three = (survivor_at[0] & survivor_at[1]) | (survivor_at[0] & survivor_at[2]) | (survivor_at[1] & survivor_at[2]);

  assign take[0] = space & done_at[0];
  assign take[1] = take[0] & done_at[1] & !last_at[0];
  assign take[2] = take[1] & done_at[2] & !last_at[1] & !(survivor_at[0] & survivor_at[1] & survivor_at[2]);
  assign take[3] = take[2] & done_at[3] & !last_at[2] & !(survivor_at[3] & two_of_three);

  assign retired = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);

  assign shift[0] = !take[0];
  assign shift[1] = take[0] & !take[1];
  assign shift[2] = take[1] & !take[2];
  assign shift[3] = take[2] & !take[3];
  assign shift[4] = take[3];

  // POINTER
  logic [2:0] low_sum;

  assign low_sum = {1'b0, pointer_low} + retired;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer    <= '0;
      row_select <= 64'd1;
    end else begin
      pointer[1:0] <= low_sum[1:0];
      pointer[8:2] <= pointer[8:2] + 7'(low_sum[2]);
      if (low_sum[2]) begin
        row_select <= {row_select[62:0], row_select[63]};
      end
    end
  end

  // DELAYED CLEAR
  // Entries retired in the previous cycle are cleared one cycle late, from
  // registered state only. They lie below the pointer, where no set and no
  // window read can reach them before the clear.
  logic [3:0] retired_q;                        // retired_q[m-1]: at least m retired

  assign retired_q = {shift_q[4], |shift_q[4:3], |shift_q[4:2], |shift_q[4:1]};

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      clear[column] = retired_q[2'(2'd3 - 2'(2'(column) - pointer_low))];
    end
  end

  // RECORD READ ADDRESSES
  always_comb begin
    for (int file = 0; file < 4; file++) begin
      read_addr[6*file +: 6] = pointer[7:2] + 6'(2'(file) < pointer_low);
    end
  end

  // BEAT SELECT
  logic [3:0] emit;
  logic [3:0] first_at;
  logic [3:0] second_at;
  logic [3:0] pick_low;
  logic [3:0] pick_high;
  logic [3:0] pick_low_q;
  logic [3:0] pick_high_q;
  logic       end_q;

  assign emit = take & survivor_at;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int k = 0; k < 4; k++) begin
      first_at[k]  = emit[k] & !earlier;
      second_at[k] = emit[k] & earlier;
      earlier      = earlier | emit[k];
    end
    for (int file = 0; file < 4; file++) begin
      pick_low[file]  = first_at[2'(2'(file) - pointer_low)];
      pick_high[file] = second_at[2'(2'(file) - pointer_low)];
    end
  end

  always_ff @(posedge clk) begin
    pick_low_q  <= pick_low;
    pick_high_q <= pick_high;
    end_q       <= |(take & last_at);
  end

  // BEAT PACKING
  // A half with no record comes out as zero, so an empty tlast beat carries no data.
  logic [127:0] packed_data;
  logic         keep_low;
  logic         keep_high;

  always_comb begin
    packed_data = '0;
    for (int file = 0; file < 4; file++) begin
      packed_data[63:0]   = packed_data[63:0] | ({64{pick_low_q[file]}} & read_data[64*file +: 64]);
      packed_data[127:64] = packed_data[127:64] | ({64{pick_high_q[file]}} & read_data[64*file +: 64]);
    end
  end

  // BEAT REGISTER
  assign beat_records = {|pick_high_q, |pick_low_q};
  assign beat_push    = beat_records[0] | end_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_push;
    end
    beat_data <= packed_data;
    keep_low  <= beat_records[0];
    keep_high <= beat_records[1];
    beat_last <= end_q;
  end

  assign beat_keep = {{8{keep_high}}, {8{keep_low}}};

endmodule
