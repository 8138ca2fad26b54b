// Four record files, the record of seq s in file s[1:0] at address s[7:2].
module sjf_reorder_records (
  input  logic         clk,

  input  logic [1:0]   write_valid,      // per lane, survivors only
  input  logic [13:0]  write_seq,        // seq[7:1] per lane
  input  logic [127:0] write_record,

  input  logic [23:0]  read_addr,        // per file
  output logic [255:0] read_data
);

  // Lane 0 writes files 0 and 2 and lane 1 writes files 1 and 3, so the two writes of a cycle never meet.
  for (genvar file = 0; file < 4; file++) begin : g_file
    localparam int LANE = file % 2;
    localparam int HALF = file / 2;

    logic write_enable;

    assign write_enable = write_valid[LANE] & (write_seq[7*LANE] == 1'(HALF));

    sjf_record_ram u_ram (
      .clk   (clk),
      .wen   (write_enable),
      .waddr (write_seq[7*LANE+1 +: 6]),
      .wdata (write_record[64*LANE +: 64]),
      .ren   (1'b1),
      .raddr (read_addr[6*file +: 6]),
      .rdata (read_data[64*file +: 64])
    );
  end

endmodule
