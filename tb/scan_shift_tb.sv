// Scan shift through all 16 chains of the stitched mlsd netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real SCAN_NS = 40.0;
  localparam int MAX_CYCLES = 4096;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_adc_n = 1'b1;    // resets stay released in shift
  logic rst_core_n = 1'b1;
  logic rst_pkt_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [6:0] s_axis_tdest = '0;
  logic [23:0] s_axis_tuser = '0;
  wire  s_axis_tready;
  wire  [15:0] m_axis_tdata;
  wire  m_axis_tvalid;
  wire  m_axis_tlast;
  wire  [6:0] m_axis_tdest;
  wire  [23:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;

  logic [15:0] stimulus [0:MAX_CYCLES-1];
  int cycles;
  int response;
  string stimulus_file;
  string response_file;

  mlsd dut (.*);

  // SHIFT
  // The input changes on the falling edge and the output is sampled a
  // quarter period before the rising edge, away from every flop's edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN TB ERROR: +stimulus, +response and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN TB ERROR: %0d cycles out of range", cycles);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN TB ERROR: cannot write %s", response_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      if ($isunknown(scan_in)) begin
        $display("SCAN TB ERROR: stimulus line %0d unknown", cycle);
        $finish;
      end
      #(SCAN_NS / 4.0);
      $fdisplay(response, "out %b", scan_out);
      #(SCAN_NS / 4.0) clk_scan = 1'b1;
      #(SCAN_NS / 2.0) clk_scan = 1'b0;
    end
    $fclose(response);
    $display("SCAN TB DONE %0d cycles", cycles);
    $finish;
  end

endmodule
