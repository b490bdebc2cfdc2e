// ============================================================================
// test_mux.sv : test-mode bypass select from kept cells
// ============================================================================

module test_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic bypass,
  output logic selected
);

  logic test_mode_n;

  // Kit cells, kept through synthesis, so that with test_mode at 0 no arc
  // from the bypass input survives into a merged gate.
  INVx1_ASAP7_75t_R u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (bypass),
    .B1 (test_mode_n),
    .B2 (functional),
    .Y  (selected)
  );

endmodule
