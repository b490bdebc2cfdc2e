// ============================================================================
// bdp_pkg.sv : Shiraz-BDP shared parameters
// ============================================================================

package bdp_pkg;

  // Sizing
  parameter int LANES       = 4;
  parameter int TILES       = 8;
  parameter int ELEM_BITS   = 16;
  parameter int WORD_BITS   = 128;
  parameter int ADDR_BITS   = 8;
  parameter int ACC_BITS    = 48;

  // Arithmetic contract shared with the reference model
  parameter int EXP_MIN     = -8;
  parameter int EXP_MAX     = 5;
  parameter int UPDATE_K    = 3;
  parameter int FLOAT_BITS  = 18;

  // Register map (byte addresses)
  parameter logic [11:0] REG_ID         = 12'h000;
  parameter logic [11:0] REG_CTRL       = 12'h004;
  parameter logic [11:0] REG_STATUS     = 12'h008;
  parameter logic [11:0] REG_EPS        = 12'h00C;
  parameter logic [11:0] REG_MAX_SWEEPS = 12'h010;
  parameter logic [11:0] REG_SUBBANDS   = 12'h014;
  parameter logic [11:0] REG_JOBS       = 12'h018;
  parameter logic [11:0] REG_ERR_SUBBAND = 12'h01C;
  parameter logic [11:0] REG_DROPPED    = 12'h020;
  parameter logic [11:0] REG_SAT_JOBS   = 12'h024;

  parameter logic [31:0] ID_VALUE       = 32'h5B0D_0100;
  parameter logic [15:0] EPS_RESET      = 16'h0040;

endpackage
