`timescale 1ns/1fs

module sjf_four_state_tb;

  import sjf_pkg::*;

  // CLOCKS AND RESET TIMES
  localparam real CORE_PERIOD_NS    = 0.909;
  localparam real RING_PERIOD_NS    = 10.0;
  localparam real RING_PHASE_NS     = 3.3;     // keeps the two clock edges apart
  localparam real CORE_RESET_MIN_NS = 60.0;
  localparam real RING_RESET_MIN_NS = 50.0;
  localparam int  CORE_SETTLE       = 20;      // core cycles from rst_core_n rising to s_axis_tready
  localparam int  RING_SETTLE       = 8;       // ring cycles from the last reset rising to ring_in_ready

  // RUN PLAN
  localparam real UNKNOWN_INPUTS_NS = 25.0;    // inputs other than clocks and resets stay X this long
  localparam real IDLE_NS           = 400.0;

  // DESIGN PORTS
  logic                clk_core = 1'b0;
  logic                clk_ring = 1'b0;
  logic                rst_core_n = 1'b0;
  logic                rst_ring_n = 1'b0;
  logic [319:0]        s_axis_tdata;
  logic [39:0]         s_axis_tkeep;
  logic                s_axis_tuser;
  logic                s_axis_tlast;
  logic                s_axis_tvalid;
  logic                s_axis_tready;
  logic [127:0]        m_axis_tdata;
  logic [15:0]         m_axis_tkeep;
  logic                m_axis_tlast;
  logic                m_axis_tvalid;
  logic                m_axis_tready;
  logic                ring_in_valid;
  logic                ring_in_ready;
  logic [RING_W-1:0]   ring_in_data;
  logic                ring_out_valid;
  logic [RING_W-1:0]   ring_out_data;
  logic                scan_en;
  logic                scan_mode;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                scan_ring_in;
  logic                scan_ring_out;

  sjf_top u_top (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (scan_ring_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = !clk_ring;
  end

  // OUTPUT SAMPLING
  // Outputs are sampled on the falling edge of their own clock, away from the edge that moves them.
  localparam int OUTPUTS = 8;

  string output_name [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                                   "scan_out", "ring_in_ready", "ring_out_valid", "scan_ring_out"};
  int    unknown_count [OUTPUTS];
  real   core_check_from = 1.0e9;
  real   ring_check_from = 1.0e9;
  int    core_samples;
  int    ring_samples;
  int    unknown_samples;
  real   first_unknown_ns;
  string unknown_names;

  task automatic sample(input int index, input logic unknown, input string value);
    if (unknown) begin
      if (unknown_samples == 0)
        first_unknown_ns = $realtime;
      unknown_samples++;
      unknown_count[index]++;
      if (unknown_samples <= 10)
        $display("%10.3f ns  %s = %s", $realtime, output_name[index], value);
    end
  endtask

  always @(negedge clk_core) begin
    if ($realtime >= core_check_from) begin
      core_samples++;
      sample(0, $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      sample(1, $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      sample(2, $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      sample(3, $isunknown(m_axis_tkeep), $sformatf("%b", m_axis_tkeep));
      sample(4, $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  always @(negedge clk_ring) begin
    if ($realtime >= ring_check_from) begin
      ring_samples++;
      sample(5, $isunknown(ring_in_ready), $sformatf("%b", ring_in_ready));
      sample(6, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      sample(7, $isunknown(scan_ring_out), $sformatf("%b", scan_ring_out));
    end
  end

  // INPUTS
  task automatic unknown_inputs();
    s_axis_tdata  = 'x;
    s_axis_tkeep  = 'x;
    s_axis_tuser  = 1'bx;
    s_axis_tlast  = 1'bx;
    s_axis_tvalid = 1'bx;
    m_axis_tready = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;
    scan_en       = 1'bx;
    scan_mode     = 1'bx;
    scan_in       = 'x;
    scan_ring_in  = 1'bx;
  endtask

  task automatic idle_inputs();
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    scan_ring_in  = 1'b0;
  endtask

  // RESET SEQUENCE
  // Both resets start low together with unknown inputs and are released at their minimum lengths.
  // A core-only and a ring-only reset follow while the checks keep running.
  initial begin
    unknown_inputs();
    #(UNKNOWN_INPUTS_NS);
    idle_inputs();

    #(RING_RESET_MIN_NS - UNKNOWN_INPUTS_NS);
    rst_ring_n = 1'b1;
    #(CORE_RESET_MIN_NS - RING_RESET_MIN_NS);
    rst_core_n = 1'b1;
    core_check_from = $realtime + CORE_SETTLE * CORE_PERIOD_NS;
    ring_check_from = $realtime + RING_SETTLE * RING_PERIOD_NS;
    #(IDLE_NS);

    rst_core_n = 1'b0;
    #(CORE_RESET_MIN_NS);
    rst_core_n = 1'b1;
    #(IDLE_NS);

    rst_ring_n = 1'b0;
    #(RING_RESET_MIN_NS);
    rst_ring_n = 1'b1;
    #(IDLE_NS);

    if (unknown_samples == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("FOUR-STATE PASS: no control output unknown in %0d core and %0d ring samples up to %0.1f ns",
               core_samples, ring_samples, $realtime);
      $finish;
    end

    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        unknown_names = {unknown_names, " ", output_name[index]};
    $display("FOUR-STATE FAIL: %0d unknown samples in %0d core and %0d ring samples, first at %0.3f ns, outputs:%s",
             unknown_samples, core_samples, ring_samples, first_unknown_ns, unknown_names);
    $fatal;
  end

endmodule
