// ---------------------------------------------------------------------------
// avp_pkg.sv  register map and shared constants
// ---------------------------------------------------------------------------

package avp_pkg;

  // ---------------------------------------------------------------------------
  // Register byte addresses
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH           = 12'h004;
  localparam logic [11:0] ADDR_MATCH_CODE        = 12'h010;
  localparam logic [11:0] ADDR_MATCH_VENDOR      = 12'h014;
  localparam logic [11:0] ADDR_CONTROL           = 12'h020;
  localparam logic [11:0] ADDR_STATUS            = 12'h024;
  localparam logic [11:0] ADDR_TIMEOUT           = 12'h028;
  localparam logic [11:0] ADDR_INT_STATUS        = 12'h02C;
  localparam logic [11:0] ADDR_INT_ENABLE        = 12'h030;
  localparam logic [11:0] ADDR_MATCH_WRITE       = 12'h040;
  localparam logic [11:0] ADDR_MATCH_SELECT      = 12'h044;
  localparam logic [11:0] ADDR_MATCH_READ_CODE   = 12'h048;
  localparam logic [11:0] ADDR_MATCH_READ_VENDOR = 12'h04C;
  localparam logic [11:0] ADDR_MATCH_READ_CTRL   = 12'h050;
  localparam logic [11:0] ADDR_MESSAGES          = 12'h080;
  localparam logic [11:0] ADDR_MALFORMED         = 12'h084;
  localparam logic [11:0] ADDR_REQUESTS          = 12'h088;
  localparam logic [11:0] ADDR_ANSWERS           = 12'h08C;
  localparam logic [11:0] ADDR_PAIRED            = 12'h090;
  localparam logic [11:0] ADDR_UNMATCHED         = 12'h094;
  localparam logic [11:0] ADDR_EVICTED           = 12'h098;
  localparam logic [11:0] ADDR_TIMEOUTS          = 12'h09C;
  localparam logic [11:0] ADDR_RECORDS           = 12'h0A0;

  // Core registers all lie below 0x100, so bits [7:2] name one.
  localparam int          CORE_ADDR_BITS         = 6;

  // ---------------------------------------------------------------------------
  // Register values
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE               = 32'h4156_5031;
  localparam logic [14:0] TIMEOUT_RESET          = 15'd4096;
  localparam logic [14:0] TIMEOUT_MAX            = 15'd30000;

  // INT_STATUS and INT_ENABLE bits
  localparam int          INT_MALFORMED          = 0;
  localparam int          INT_TIMEOUT            = 1;
  localparam int          INT_EVICTED            = 2;
  localparam int          INT_CLEAR_DONE         = 3;

endpackage
