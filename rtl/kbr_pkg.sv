// ============================================================================
// kbr_pkg.sv
// Constants shared by the spine units
// ============================================================================

package kbr_pkg;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  localparam logic [31:0] KBR_ID = 32'h4B42_5201;

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h04;
  localparam logic [7:0] REG_CMD           = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h0C;
  localparam logic [7:0] REG_IRQ_STATUS    = 8'h10;
  localparam logic [7:0] REG_TILES_IN      = 8'h14;
  localparam logic [7:0] REG_SPLATS_IN     = 8'h18;
  localparam logic [7:0] REG_TILES_OUT     = 8'h1C;
  localparam logic [7:0] REG_GROUP_UPDATES = 8'h20;
  localparam logic [7:0] REG_DRAIN_STALLS  = 8'h24;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Pixel output
  // --------------------------------------------------------------------------

  localparam int BEATS_PER_TILE = 32;
  localparam int FLUSH_BEATS    = 128;

endpackage
