// ============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage_1;
  logic stage_2;
  logic retime_1;
  logic retime_2;

  // Synchronizer: asserted asynchronously, released on clk
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // The synchronizer output falls at any time when the reset is asserted.
  // Two plain flops make assertion synchronous too, so that no synchronous
  // reset sees an edge inside its setup window.
  always_ff @(posedge clk) begin
    retime_1 <= stage_2;
    retime_2 <= retime_1;
  end

  // Scan controls the reset directly in test mode
  test_mux u_test_mux (
    .test_mode  (test_mode),
    .functional (retime_2),
    .bypass     (async_rst_n),
    .selected   (sync_rst_n)
  );

endmodule
