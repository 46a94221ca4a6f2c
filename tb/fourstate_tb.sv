// Four-state start: no control output of mlsd is unknown once resets have acted.
`timescale 1ns/1ps
module fourstate_tb;

  localparam real CORE_NS = 8.333;
  localparam int STIMULUS_LINES = 16384;
  localparam int CHECK_CYCLES = 6000;  // core cycles checked after reset

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic [6:0] s_axis_tdest;
  logic [23:0] s_axis_tuser;
  logic s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [6:0] m_axis_tdest;
  logic [23:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;

  logic [99:0] stimulus [0:STIMULUS_LINES-1];
  int line;
  int checked;
  int unknown;
  int beats;
  bit released;

  mlsd dut (.*);

  // CLOCKS
  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(CORE_NS * 1.5) clk_adc = ~clk_adc;
  always #9.995 clk_pkt = ~clk_pkt;

  // STREAM
  always @(posedge clk_adc) begin
    if (released) begin
      if (s_axis_tready || !s_axis_tvalid) begin
        if (!stimulus[line][99]) begin
          line <= line + 1;
        end
      end
    end
  end

  assign s_axis_tvalid = released && !stimulus[line][99] && stimulus[line][96];
  assign s_axis_tlast  = stimulus[line][95];
  assign s_axis_tdest  = stimulus[line][94:88];
  assign s_axis_tuser  = stimulus[line][87:64];
  assign s_axis_tdata  = stimulus[line][63:0];

  // CHECK
  always @(posedge clk_core) begin
    if (released) begin
      checked <= checked + 1;
      if (m_axis_tvalid === 1'b1) begin
        beats <= beats + 1;
      end
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        unknown <= unknown + 1;
        $display("unknown control output at %0t: s_axis_tready=%b m_axis_tvalid=%b", $time, s_axis_tready, m_axis_tvalid);
      end else if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdest, m_axis_tuser})) begin
        unknown <= unknown + 1;
        $display("unknown beat control at %0t: tlast=%b tdest=%h tuser=%h", $time, m_axis_tlast, m_axis_tdest, m_axis_tuser);
      end
    end
  end

  initial begin
    line = 0;
    checked = 0;
    unknown = 0;
    beats = 0;
    released = 1'b0;
    $readmemh("tests/cases/steady.in.hex", stimulus);
    if ($isunknown(stimulus[0])) begin
      $display("FOURSTATE FAIL: stimulus not read");
      $finish;
    end
    #200;
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    // Resets act through two-flop synchronizers
    repeat (8) @(posedge clk_adc);
    released = 1'b1;
    wait (checked == CHECK_CYCLES);
    if (unknown != 0) begin
      $display("FOURSTATE FAIL: %0d unknown control outputs", unknown);
    end else if (beats == 0) begin
      $display("FOURSTATE FAIL: no output beat in %0d core cycles", checked);
    end else begin
      $display("FOURSTATE PASS: %0d core cycles, %0d output beats, no unknown control output", checked, beats);
    end
    $finish;
  end

endmodule
