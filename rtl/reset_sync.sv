// Reset synchronizer with an asynchronous-assert output and a fully synchronous output.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,  // asserted at once, released with rst_sync_n or after it
  output logic rst_sync_n    // asserted and released on clock edges
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;

  // ASYNCHRONOUS ASSERTION
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // SYNCHRONOUS ASSERTION
  // These flops have no clear, so a reset that falls near an edge reaches
  // every synchronously reset flop of the domain on the same edge.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  // The two chains can resolve a release near an edge on different edges.
  // rst_async_n waits for both, so that no flop that it clears leaves reset
  // before the logic of the domain that is reset on clock edges.
  logic release_both;

  assign release_both = async_stage2 & sync_stage2;

  // Scan bypasses both synchronizers so that the test pins control reset
  assign rst_async_n = test_mode ? rst_in_n : release_both;
  assign rst_sync_n  = test_mode ? rst_in_n : sync_stage2;

endmodule
