// ==============================================================================
// lane_miter.sv: original and mutated lane side by side
// ==============================================================================

module lane_miter #(
  parameter int QUIET_AFTER_RESET = 0,
  parameter bit TRACK_WORD        = 1'b0,
  parameter bit MARKS_DRAIN       = 1'b1
) (
  input  logic               clk,
  input  logic               rst_in,
  input  logic               valid_in,
  input  logic               drain_in,
  input  logic               first_in,
  input  logic        [5:0]  address_in,
  input  logic signed [39:0] origin_in,
  input  logic signed [39:0] step_in,
  input  logic        [15:0] conic_a_in,
  input  logic        [7:0]  opacity_in,
  input  logic        [23:0] color_in,
  input  logic        [15:0] depth_in,
  input  logic        [63:0] shared_data [5],
  input  logic        [63:0] gold_data [5],
  input  logic        [63:0] mutant_data [5],
  input  logic        [5:0]  tracked_address_in,
  input  logic        [63:0] tracked_word_in [5],
  output logic               differ
);

  // ----------------------------------------------------------------------------
  // Partition input registers
  // ----------------------------------------------------------------------------
  // A reset lasts at least four cycles, and a drain is followed by a cycle
  // without one (interface specification, section Resets, and specification,
  // section Tile slots and drains). The inputs are shaped so, rather than
  // assumed. QUIET_AFTER_RESET also keeps drains that many cycles away from
  // the end of a reset.
  logic               rst;
  logic               valid;
  logic               drain;
  logic               first;
  logic        [5:0]  address;
  logic signed [39:0] origin;
  logic signed [39:0] step;
  logic        [15:0] conic_a;
  logic        [7:0]  opacity;
  logic        [23:0] color;
  logic        [15:0] depth;
  logic        [2:0]  reset_length;
  logic        [4:0]  since_reset;
  logic               reset_next;
  logic               drain_allowed;

  assign reset_next    = rst_in | (rst & reset_length < 3'd4);
  assign drain_allowed = !(valid & drain) && 32'(since_reset) >= QUIET_AFTER_RESET;

  always_ff @(posedge clk) begin
    rst          <= reset_next;
    reset_length <= reset_next ? (reset_length == 3'd7 ? 3'd7 : reset_length + 3'd1) : 3'd0;
    since_reset  <= reset_next ? 5'd0 : (since_reset == 5'd31 ? 5'd31 : since_reset + 5'd1);
    valid        <= valid_in & (drain_allowed | ~drain_in);
    drain        <= drain_in;
    first        <= first_in;
    address      <= address_in;
    origin       <= origin_in;
    step         <= step_in;
    conic_a      <= conic_a_in;
    opacity      <= opacity_in;
    color        <= color_in;
    depth        <= depth_in;
  end

  // ----------------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------------
  logic        gold_pixel_valid;
  logic        mutant_pixel_valid;
  logic [31:0] gold_pixel;
  logic [31:0] mutant_pixel;
  logic        gold_read_enable [5];
  logic        mutant_read_enable [5];
  logic [5:0]  gold_read_address [5];
  logic [5:0]  mutant_read_address [5];
  logic        gold_write_enable [5];
  logic        mutant_write_enable [5];
  logic [5:0]  gold_write_address [5];
  logic [5:0]  mutant_write_address [5];
  logic [63:0] gold_write_data [5];
  logic [63:0] mutant_write_data [5];
  logic [63:0] gold_read_data [5];
  logic [63:0] mutant_read_data [5];

  `define LANE_PORTS(side) \
    .clk                       (clk), \
    .rst                       (rst), \
    .scan_en                   (1'b0), \
    .valid                     (valid), \
    .drain                     (drain), \
    .first                     (first), \
    .address                   (address), \
    .exponent_origin           (origin), \
    .exponent_step             (step), \
    .conic_a                   (conic_a), \
    .opacity                   (opacity), \
    .color                     (color), \
    .depth                     (depth), \
    .pixel_valid               (side``_pixel_valid), \
    .pixel                     (side``_pixel), \
    .\u_slot0.read_enable      (side``_read_enable[0]), \
    .\u_slot0.read_address     (side``_read_address[0]), \
    .\u_slot0.read_data        (side``_read_data[0]), \
    .\u_slot0.write_enable     (side``_write_enable[0]), \
    .\u_slot0.write_address    (side``_write_address[0]), \
    .\u_slot0.write_data       (side``_write_data[0]), \
    .\u_slot1.read_enable      (side``_read_enable[1]), \
    .\u_slot1.read_address     (side``_read_address[1]), \
    .\u_slot1.read_data        (side``_read_data[1]), \
    .\u_slot1.write_enable     (side``_write_enable[1]), \
    .\u_slot1.write_address    (side``_write_address[1]), \
    .\u_slot1.write_data       (side``_write_data[1]), \
    .\u_slot2.read_enable      (side``_read_enable[2]), \
    .\u_slot2.read_address     (side``_read_address[2]), \
    .\u_slot2.read_data        (side``_read_data[2]), \
    .\u_slot2.write_enable     (side``_write_enable[2]), \
    .\u_slot2.write_address    (side``_write_address[2]), \
    .\u_slot2.write_data       (side``_write_data[2]), \
    .\u_slot3.read_enable      (side``_read_enable[3]), \
    .\u_slot3.read_address     (side``_read_address[3]), \
    .\u_slot3.read_data        (side``_read_data[3]), \
    .\u_slot3.write_enable     (side``_write_enable[3]), \
    .\u_slot3.write_address    (side``_write_address[3]), \
    .\u_slot3.write_data       (side``_write_data[3]), \
    .\u_accum.read_enable      (side``_read_enable[4]), \
    .\u_accum.read_address     (side``_read_address[4]), \
    .\u_accum.read_data        (side``_read_data[4]), \
    .\u_accum.write_enable     (side``_write_enable[4]), \
    .\u_accum.write_address    (side``_write_address[4]), \
    .\u_accum.write_data       (side``_write_data[4])

  lane_gold u_gold (
    `LANE_PORTS(gold)
  );

  lane_mutant u_mutant (
    `LANE_PORTS(mutant)
  );

  // ----------------------------------------------------------------------------
  // Register files
  // ----------------------------------------------------------------------------
  // The contents are not modelled. Read data appear after the edge that took
  // the read. While both sides write alike, both hold the same words, so two
  // reads of one address return one value. A side that did not read gets a
  // value of its own, because it must not use it.
  //
  // With TRACK_WORD, one address chosen freely at the start is modelled
  // exactly, from a free initial word. A write that only the mutant makes
  // must then store the word already held there. Because the address is
  // free, the first write anywhere that would change a word is caught, and
  // until then all other words stay alike. Slot words are compared in bits
  // 48:0, the only bits that the lane writes nonzero or reads.
  logic       gold_read_taken [5];
  logic       mutant_read_taken [5];
  logic       gold_read_tracked [5];
  logic       mutant_read_tracked [5];
  logic [4:0] memory_differ;
  logic       started;
  logic [5:0] tracked_address;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) tracked_address <= tracked_address_in;
  end

  for (genvar memory = 0; memory < 5; memory++) begin : g_memory
    logic [63:0] tracked_word;
    logic [63:0] tracked_read;
    logic        extra_write;
    logic [63:0] used;

    assign used = memory == 4 ? '1 : 64'(49'h1_FFFF_FFFF_FFFF);

    assign extra_write = mutant_write_enable[memory] && !gold_write_enable[memory];

    always_ff @(posedge clk) begin
      gold_read_taken[memory]     <= gold_read_enable[memory];
      mutant_read_taken[memory]   <= mutant_read_enable[memory];
      gold_read_tracked[memory]   <= TRACK_WORD && gold_read_address[memory] == tracked_address;
      mutant_read_tracked[memory] <= TRACK_WORD && mutant_read_address[memory] == tracked_address;
      tracked_read                <= tracked_word;
      if (!started) begin
        tracked_word <= tracked_word_in[memory];
      end else if (gold_write_enable[memory] && gold_write_address[memory] == tracked_address) begin
        tracked_word <= gold_write_data[memory];
      end
    end

    assign gold_read_data[memory]   = !gold_read_taken[memory] ? gold_data[memory]
                                    : gold_read_tracked[memory] ? tracked_read : shared_data[memory];
    assign mutant_read_data[memory] = !mutant_read_taken[memory] ? mutant_data[memory]
                                    : mutant_read_tracked[memory] ? tracked_read : shared_data[memory];

    assign memory_differ[memory] = (TRACK_WORD ? gold_write_enable[memory] && !mutant_write_enable[memory]
                                               : gold_write_enable[memory] != mutant_write_enable[memory])
                                 || TRACK_WORD && extra_write && mutant_write_address[memory] == tracked_address
                                    && ((mutant_write_data[memory] ^ tracked_word) & used) != '0
                                 || gold_write_enable[memory] && mutant_write_enable[memory]
                                    && gold_write_address[memory] != mutant_write_address[memory]
                                 || gold_write_enable[memory] && mutant_write_enable[memory]
                                    && gold_write_data[memory] != mutant_write_data[memory]
                                 || gold_read_enable[memory] && mutant_read_enable[memory]
                                    && gold_read_address[memory] != mutant_read_address[memory];
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  // The partition takes every lane's pixel when lane 0 raises pixel_valid,
  // which the original lanes all raise together, so the pixel is compared
  // only then. The partition does not use the pixel_valid of lanes 1 to 3,
  // and MARKS_DRAIN is cleared for them.
  assign differ = MARKS_DRAIN && gold_pixel_valid != mutant_pixel_valid
               || gold_pixel_valid && gold_pixel != mutant_pixel
               || |memory_differ;

endmodule
