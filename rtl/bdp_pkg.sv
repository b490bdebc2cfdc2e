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
  parameter int EXP_MIN        = -8;
  parameter int EXP_MAX        = 5;
  parameter int UPDATE_K       = 3;
  parameter int FLOAT_BITS     = 18;
  parameter int ROTATE_GUARD   = 3;
  parameter int JACOBI_EXP_MIN = -16;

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

  // Top level
  parameter int          COLUMNS          = 4;
  parameter int          JOB_BEATS        = 32;
  parameter int          WGT_SLOT_BITS    = 4;
  parameter int          WGT_FIFO_DEPTH   = 1 << WGT_SLOT_BITS;
  parameter logic [2:0]  MAX_SWEEPS_RESET = 3'd6;

  // Bank states
  parameter logic [2:0]  BANK_FREE        = 3'd0;
  parameter logic [2:0]  BANK_LOADING     = 3'd1;
  parameter logic [2:0]  BANK_READY       = 3'd2;
  parameter logic [2:0]  BANK_ACTIVE      = 3'd3;
  parameter logic [2:0]  BANK_DONE        = 3'd4;
  parameter logic [2:0]  BANK_UNLOADING   = 3'd5;

  // Bank owners
  parameter logic [1:0]  OWNER_NONE       = 2'd0;
  parameter logic [1:0]  OWNER_FEEDER     = 2'd1;
  parameter logic [1:0]  OWNER_TILE       = 2'd2;
  parameter logic [1:0]  OWNER_GATHER     = 2'd3;

  // Tile datapath
  parameter int          BUFFERS          = 4;
  parameter int          PRODUCT_BITS     = 33;
  parameter int          WIDE_BITS        = 52;
  parameter int          NORM_BITS        = 40;
  parameter int          REFLECTORS       = 12;

  // Lane operand sources
  parameter logic [2:0]  SRC_ZERO         = 3'd0;
  parameter logic [2:0]  SRC_BROADCAST    = 3'd1;
  parameter logic [2:0]  SRC_READ         = 3'd2;
  parameter logic [2:0]  SRC_BUF0         = 3'd4;
  parameter logic [2:0]  SRC_BUF1         = 3'd5;
  parameter logic [2:0]  SRC_BUF2         = 3'd6;
  parameter logic [2:0]  SRC_BUF3         = 3'd7;

  // First term of the lane write-back sum
  parameter logic [1:0]  X_ZERO           = 2'd0;
  parameter logic [1:0]  X_ELEMENT        = 2'd1;
  parameter logic [1:0]  X_PREVIOUS       = 2'd2;

endpackage
