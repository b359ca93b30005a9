// ==============================================================================
// flush_miter.sv: original and mutated flush unit side by side
// ==============================================================================

module flush_miter (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         drain_issue_in,
  input  logic         drain_tile_start_in,
  input  logic [15:0]  drain_tile_coord_in,
  input  logic         dr_valid_in,
  input  logic [127:0] dr_pixels_in [4],
  input  logic         m_pix_tready,
  input  logic [255:0] shared_data [2],
  input  logic [255:0] gold_data [2],
  input  logic [255:0] mutant_data [2],
  output logic         differ
);

  // ----------------------------------------------------------------------------
  // Spine registers ahead of the flush
  // ----------------------------------------------------------------------------
  // A reset lasts at least four cycles, and drains are issued and return at
  // most once in two cycles (specification, section Tile slots and drains).
  logic         rst;
  logic [2:0]   reset_length;
  logic         reset_next;
  logic         drain_issue;
  logic         drain_tile_start;
  logic [15:0]  drain_tile_coord;
  logic         dr_valid;
  logic [127:0] dr_pixels [4];

  assign reset_next = rst_in | (rst & reset_length < 3'd4);

  always_ff @(posedge clk) begin
    rst              <= reset_next;
    reset_length     <= reset_next ? (reset_length == 3'd7 ? 3'd7 : reset_length + 3'd1) : 3'd0;
    drain_issue      <= drain_issue_in & ~drain_issue;
    drain_tile_start <= drain_tile_start_in;
    drain_tile_coord <= drain_tile_coord_in;
    dr_valid         <= dr_valid_in & ~dr_valid;
    dr_pixels        <= dr_pixels_in;
  end

  // ----------------------------------------------------------------------------
  // Flush units
  // ----------------------------------------------------------------------------
  logic         gold_drain_room;
  logic         mutant_drain_room;
  logic         gold_tvalid;
  logic         mutant_tvalid;
  logic [255:0] gold_tdata;
  logic [255:0] mutant_tdata;
  logic [15:0]  gold_tuser;
  logic [15:0]  mutant_tuser;
  logic         gold_tlast;
  logic         mutant_tlast;
  logic         gold_tile_out;
  logic         mutant_tile_out;
  logic         gold_enable [2];
  logic         mutant_enable [2];
  logic         gold_write_enable [2];
  logic         mutant_write_enable [2];
  logic [5:0]   gold_address [2];
  logic [5:0]   mutant_address [2];
  logic [255:0] gold_write_data [2];
  logic [255:0] mutant_write_data [2];
  logic [255:0] gold_read_data [2];
  logic [255:0] mutant_read_data [2];

  `define FLUSH_PORTS(side) \
    .clk                    (clk), \
    .rst                    (rst), \
    .scan_en                (1'b0), \
    .drain_issue            (drain_issue), \
    .drain_tile_start       (drain_tile_start), \
    .drain_tile_coord       (drain_tile_coord), \
    .drain_room             (side``_drain_room), \
    .dr_valid               (dr_valid), \
    .dr_pixels_row0         (dr_pixels[0]), \
    .dr_pixels_row1         (dr_pixels[1]), \
    .dr_pixels_row2         (dr_pixels[2]), \
    .dr_pixels_row3         (dr_pixels[3]), \
    .m_pix_tvalid           (side``_tvalid), \
    .m_pix_tready           (m_pix_tready), \
    .m_pix_tdata            (side``_tdata), \
    .m_pix_tuser            (side``_tuser), \
    .m_pix_tlast            (side``_tlast), \
    .ev_tile_out            (side``_tile_out), \
    .\u_bank0.enable        (side``_enable[0]), \
    .\u_bank0.write_enable  (side``_write_enable[0]), \
    .\u_bank0.address       (side``_address[0]), \
    .\u_bank0.write_data    (side``_write_data[0]), \
    .\u_bank0.read_data     (side``_read_data[0]), \
    .\u_bank1.enable        (side``_enable[1]), \
    .\u_bank1.write_enable  (side``_write_enable[1]), \
    .\u_bank1.address       (side``_address[1]), \
    .\u_bank1.write_data    (side``_write_data[1]), \
    .\u_bank1.read_data     (side``_read_data[1])

  flush_gold u_gold (
    `FLUSH_PORTS(gold)
  );

  flush_mutant u_mutant (
    `FLUSH_PORTS(mutant)
  );

  // ----------------------------------------------------------------------------
  // Flush memories
  // ----------------------------------------------------------------------------
  // Contents are not modelled, as in the lane proofs. A read is an enabled
  // access without a write, and its data appear after the edge.
  logic       gold_read_taken [2];
  logic       mutant_read_taken [2];
  logic [1:0] memory_differ;

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    logic gold_read;
    logic mutant_read;

    assign gold_read   = gold_enable[memory] & ~gold_write_enable[memory];
    assign mutant_read = mutant_enable[memory] & ~mutant_write_enable[memory];

    always_ff @(posedge clk) begin
      gold_read_taken[memory]   <= gold_read;
      mutant_read_taken[memory] <= mutant_read;
    end

    assign gold_read_data[memory]   = gold_read_taken[memory] ? shared_data[memory] : gold_data[memory];
    assign mutant_read_data[memory] = mutant_read_taken[memory] ? shared_data[memory] : mutant_data[memory];

    assign memory_differ[memory] = (gold_enable[memory] & gold_write_enable[memory]) != (mutant_enable[memory] & mutant_write_enable[memory])
                                 || gold_enable[memory] && gold_write_enable[memory]
                                    && (gold_address[memory] != mutant_address[memory] || gold_write_data[memory] != mutant_write_data[memory])
                                 || gold_read && mutant_read && gold_address[memory] != mutant_address[memory];
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  // The beat and its sidebands are compared while m_pix_tvalid is high, the
  // only time an AXI4-Stream slave may look at them.
  assign differ = gold_drain_room != mutant_drain_room
               || gold_tile_out != mutant_tile_out
               || gold_tvalid != mutant_tvalid
               || gold_tvalid && {gold_tdata, gold_tuser, gold_tlast} != {mutant_tdata, mutant_tuser, mutant_tlast}
               || |memory_differ;

endmodule
