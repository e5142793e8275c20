// =============================================================================
// mctl_pkg.sv : shared widths, encodings and register offsets
// =============================================================================

package mctl_pkg;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------

  localparam int LINE_W   = 22;
  localparam int WBL_W    = 5;
  localparam int RBL_W    = 5;
  localparam int REGION_W = 8;

  localparam logic [LINE_W-1:0] CAL_LINE = 22'h3F_FFFF;

  // ---------------------------------------------------------------------------
  // Operation word to the launcher
  // ---------------------------------------------------------------------------

  localparam int OP_W = 29;

  localparam int OP_KIND_LSB   = 27;
  localparam int OP_BANK_LSB   = 25;
  localparam int OP_ROW_LSB    = 12;
  localparam int OP_COL_LSB    = 5;
  localparam int OP_WBLINE_LSB = 0;

  localparam logic [1:0] OP_READ    = 2'd0;
  localparam logic [1:0] OP_WRITE   = 2'd1;
  localparam logic [1:0] OP_REFRESH = 2'd2;

  // ---------------------------------------------------------------------------
  // Read tags and line results
  // ---------------------------------------------------------------------------

  localparam logic [1:0] TAG_AXI   = 2'd0;
  localparam logic [1:0] TAG_RMW   = 2'd1;
  localparam logic [1:0] TAG_SCRUB = 2'd2;

  localparam logic [1:0] CLASS_NONE  = 2'd0;
  localparam logic [1:0] CLASS_CE    = 2'd1;
  localparam logic [1:0] CLASS_DE    = 2'd2;
  localparam logic [1:0] CLASS_ABORT = 2'd3;
  localparam logic [1:0] CLASS_UE    = 2'd3;

  localparam logic [1:0] SOURCE_READ  = 2'd0;
  localparam logic [1:0] SOURCE_RMW   = 2'd1;
  localparam logic [1:0] SOURCE_SCRUB = 2'd2;
  localparam logic [1:0] SOURCE_RETRY = 2'd3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Register offsets (byte addresses)
  // ---------------------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_TIMING0       = 12'h00C;
  localparam logic [11:0] REG_TIMING1       = 12'h010;
  localparam logic [11:0] REG_TIMING2       = 12'h014;
  localparam logic [11:0] REG_SCHED         = 12'h018;
  localparam logic [11:0] REG_SCRUB         = 12'h01C;
  localparam logic [11:0] REG_FILL_LINES    = 12'h020;
  localparam logic [11:0] REG_INJECT        = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h028;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h02C;
  localparam logic [11:0] REG_CE_COUNT      = 12'h030;
  localparam logic [11:0] REG_DE_COUNT      = 12'h034;
  localparam logic [11:0] REG_UE_COUNT      = 12'h038;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h03C;
  localparam logic [11:0] REG_LOG_STATUS    = 12'h040;
  localparam logic [11:0] REG_LOG_DATA_LO   = 12'h044;
  localparam logic [11:0] REG_LOG_DATA_HI   = 12'h048;
  localparam logic [11:0] REG_LOG_POP       = 12'h04C;
  localparam logic [11:0] REG_CE_INDEX      = 12'h050;
  localparam logic [11:0] REG_CE_DATA       = 12'h054;
  localparam logic [11:0] REG_CAL_RESULT    = 12'h058;
  localparam logic [11:0] REG_PATROL_POS    = 12'h05C;
  localparam logic [11:0] REG_SCRUB_COUNT   = 12'h060;
  localparam logic [11:0] REG_RETIRED_COUNT = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h4D43_0100;

  // ---------------------------------------------------------------------------
  // Calibration pattern of the reserved line
  // ---------------------------------------------------------------------------

  // Every device byte differs between beats and between devices, so a lane
  // that captures one beat early or late never matches.
  function automatic logic [7:0] cal_byte(input int device, input int beat);
    logic [7:0] value;
    value[7:4] = device[3:0];
    value[3:1] = beat[2:0];
    value[0]   = device[0] ^ beat[0];
    return value ^ 8'hA5;
  endfunction

  function automatic logic [95:0] cal_beat(input int beat);
    logic [95:0] word;
    for (int device = 0; device < 12; device++) begin
      word[8*device +: 8] = cal_byte(device, beat);
    end
    return word;
  endfunction

endpackage
