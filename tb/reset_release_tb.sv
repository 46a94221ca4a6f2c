// Reset release of both stream ports with the two chains of a reset synchronizer released on different edges.
`timescale 1ns/1ps
module reset_release_tb;

  localparam real CORE_NS = 8.333;
  localparam real ADC_NS = 3.0 * CORE_NS;
  localparam real PKT_NS = 19.9;

  // Ways in which the two chains of one synchronizer leave reset
  localparam int TOGETHER    = 0;
  localparam int ASYNC_FIRST = 1;  // the synchronous chain misses the first edge
  localparam int SYNC_FIRST  = 2;  // the asynchronous chain misses the first edge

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
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [6:0] s_axis_tdest = '0;
  logic [23:0] s_axis_tuser = '0;
  logic s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [6:0] m_axis_tdest;
  logic [23:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;

  int errors = 0;
  int handshakes = 0;
  int input_apart = 0;   // clk_adc edges on which the synchronizer's two chains differ
  int output_apart = 0;  // the same on clk_pkt
  int beats = 0;

  mlsd dut (.*);

  // CLOCKS
  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(ADC_NS / 2.0) clk_adc = ~clk_adc;
  initial begin
    #3.1;
    forever #(PKT_NS / 2.0) clk_pkt = ~clk_pkt;
  end

  // CHECKS
  // A beat taken while the input register is held is lost, and a beat
  // offered while the output register is held was never loaded.
  always @(posedge clk_adc) begin
    if (dut.u_rst_adc.async_stage2 !== dut.u_rst_adc.sync_stage2) input_apart += 1;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      handshakes += 1;
      if (dut.adc_rst_sync_n !== 1'b1) begin
        errors += 1;
        $display("ERROR at %0.3f ns: s_axis_tready high while the input register is in reset, the beat is lost", $realtime);
      end
    end
  end

  always @(posedge clk_pkt) begin
    if (dut.u_out.u_rst_pkt.async_stage2 !== dut.u_out.u_rst_pkt.sync_stage2) output_apart += 1;
    if (m_axis_tvalid === 1'b1) begin
      beats += 1;
      if (dut.u_out.pkt_rst_sync_n !== 1'b1) begin
        errors += 1;
        $display("ERROR at %0.3f ns: m_axis_tvalid high while the output register is in reset", $realtime);
      end
    end
  end

  // RELEASES
  // Zero-delay simulation releases both chains on the same edge. Holding one
  // first stage at 0 over the first edge stands for a release inside the
  // window between the recovery time of one first stage and the setup time
  // of the other, or for a metastable sample that resolves to 0.
  task automatic release_adc(int order);
    @(posedge clk_adc);
    #(ADC_NS - 1.0);
    if (order == ASYNC_FIRST) force dut.u_rst_adc.sync_stage1 = 1'b0;
    if (order == SYNC_FIRST) force dut.u_rst_adc.async_stage1 = 1'b0;
    rst_adc_n = 1'b1;
    @(posedge clk_adc);
    #1.0;
    release dut.u_rst_adc.sync_stage1;
    release dut.u_rst_adc.async_stage1;
  endtask

  task automatic release_pkt(int order);
    @(posedge clk_pkt);
    #(PKT_NS - 1.0);
    if (order == ASYNC_FIRST) force dut.u_out.u_rst_pkt.sync_stage1 = 1'b0;
    if (order == SYNC_FIRST) force dut.u_out.u_rst_pkt.async_stage1 = 1'b0;
    rst_pkt_n = 1'b1;
    @(posedge clk_pkt);
    #1.0;
    release dut.u_out.u_rst_pkt.sync_stage1;
    release dut.u_out.u_rst_pkt.async_stage1;
  endtask

  // A frame start waits on the port through rst_adc_n and must be taken
  // once, after the input register has left reset.
  task automatic input_case(int order);
    int count_before;
    @(negedge clk_adc);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 24'd1;
    rst_adc_n = 1'b0;
    #150.0;
    count_before = handshakes;
    release_adc(order);
    while (handshakes == count_before) @(negedge clk_adc);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 24'd0;
    repeat (20) @(posedge clk_adc);
  endtask

  // Blocks keep coming while rst_pkt_n is held, and beats must follow the release.
  task automatic output_case(int order);
    int count_before;
    @(negedge clk_pkt);
    rst_pkt_n = 1'b0;
    #150.0;
    release_pkt(order);
    count_before = beats;
    repeat (200) @(posedge clk_pkt);
    if (beats == count_before) begin
      errors += 1;
      $display("ERROR: no beat on m_axis within 200 clk_pkt cycles of the rst_pkt_n release (order %0d)", order);
    end
  endtask

  initial begin
    #200.0;
    rst_adc_n = 1'b1;
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
    wait (s_axis_tready === 1'b1);
    repeat (4) @(posedge clk_adc);

    // INPUT PORT
    for (int order = TOGETHER; order <= SYNC_FIRST; order++) input_case(order);

    // OUTPUT PORT
    // The last frame start started the engine, which runs free on empty input.
    repeat (3000) @(posedge clk_core);
    for (int order = TOGETHER; order <= SYNC_FIRST; order++) output_case(order);

    if (input_apart == 0 || output_apart == 0) begin
      errors += 1;
      $display("ERROR: the two chains never came apart (clk_adc %0d edges, clk_pkt %0d edges)", input_apart, output_apart);
    end
    if (errors == 0) $display("RESET RELEASE PASS: %0d handshakes, %0d output beats", handshakes, beats);
    else $display("RESET RELEASE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
