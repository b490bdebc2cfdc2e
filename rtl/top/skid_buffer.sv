// ============================================================================
// skid_buffer.sv : two-entry stream register with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             advance;
  logic             main_fill;
  logic             main_load;
  logic             main_clk;
  logic             spare_clk;

  assign in_ready = !spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  assign accept = in_valid && !spare_valid;
  assign advance = !main_valid || out_ready;
  assign main_fill = spare_valid || accept;
  assign main_load = advance && main_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= spare_valid || accept;
      end
      spare_valid <= !advance && (spare_valid || accept);
    end
  end

  // Data registers
  // out_ready reaches no gate enable: a gate is clocked ahead of the
  // registers that set the port budget, and its enable misses that budget.
  // The main register holds through its own select while the spare is
  // written on every accepted word and read only while spare_valid is set.
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_fill),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
