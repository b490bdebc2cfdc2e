// ============================================================================
// tile_float_norm.sv : 48-bit leading-zero count and normalizing shift
// ============================================================================

module tile_float_norm (
  input  logic [47:0] value,
  output logic [17:0] mag,
  output logic [5:0]  zeros
);

  // Each step keeps only the top bits that later steps can still reach
  logic [47:0] shifted32;
  logic [32:0] shifted16;
  logic [24:0] shifted8;
  logic [20:0] shifted4;
  logic [18:0] shifted2;

  assign zeros[5] = value[47:16] == '0;
  assign shifted32 = zeros[5] ? {value[15:0], 32'b0} : value;

  assign zeros[4] = shifted32[47:32] == '0;
  assign shifted16 = zeros[4] ? {shifted32[31:0], 1'b0} : shifted32[47:15];

  assign zeros[3] = shifted16[32:25] == '0;
  assign shifted8 = zeros[3] ? shifted16[24:0] : shifted16[32:8];

  assign zeros[2] = shifted8[24:21] == '0;
  assign shifted4 = zeros[2] ? shifted8[20:0] : shifted8[24:4];

  assign zeros[1] = shifted4[20:19] == '0;
  assign shifted2 = zeros[1] ? shifted4[18:0] : shifted4[20:2];

  // Bits below the top 18 are dropped, which truncates
  assign zeros[0] = !shifted2[18];
  assign mag = zeros[0] ? shifted2[17:0] : shifted2[18:1];

endmodule
