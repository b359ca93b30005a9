// ==============================================================================
// lane_miter.sv: original and mutated lane side by side
// ==============================================================================

module lane_miter #(
  parameter bit TRACK_WORD        = 1'b0,
  parameter bit MARKS_DRAIN       = 1'b1,
  parameter bit INVARIANTS        = 1'b0,
  parameter bit STAGES_AGREE      = 1'b1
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
  // assumed.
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
  logic               reset_next;
  logic               drain_allowed;

  assign reset_next    = rst_in | (rst & reset_length < 3'd4);
  assign drain_allowed = !(valid & drain);

  always_ff @(posedge clk) begin
    rst          <= reset_next;
    reset_length <= reset_next ? (reset_length == 3'd7 ? 3'd7 : reset_length + 3'd1) : 3'd0;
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
  logic [15:0]  probed_update [2];
  logic [10:1]  probed_drain [2];
  logic [195:0] probed_slots [2];
  logic [3:0]   probed_loop_ahead [2];
  logic [15:0]  probed_transmittance_6 [2];
  logic [15:0]  probed_transmittance_8 [2];
  logic [47:0]  probed_color_sum_8 [2];

  `define LANE_PORTS(side, index) \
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
    .\u_accum.write_data       (side``_write_data[4]), \
    .probe_update_stage        (probed_update[index]), \
    .probe_drain_stage_1       (probed_drain[index][1]), \
    .probe_drain_stage_2       (probed_drain[index][2]), \
    .probe_drain_stage_3       (probed_drain[index][3]), \
    .probe_drain_stage_4       (probed_drain[index][4]), \
    .probe_drain_stage_5       (probed_drain[index][5]), \
    .probe_drain_stage_6       (probed_drain[index][6]), \
    .probe_drain_stage_7       (probed_drain[index][7]), \
    .probe_drain_stage_8       (probed_drain[index][8]), \
    .probe_drain_stage_9       (probed_drain[index][9]), \
    .probe_drain_stage_10      (probed_drain[index][10]), \
    .probe_slots_5             (probed_slots[index]), \
    .probe_loop_ahead_5        (probed_loop_ahead[index]), \
    .probe_transmittance_6     (probed_transmittance_6[index]), \
    .probe_transmittance_8     (probed_transmittance_8[index]), \
    .probe_color_sum_8         (probed_color_sum_8[index])

  lane_gold u_gold (
    `LANE_PORTS(gold, 0)
  );

  lane_mutant u_mutant (
    `LANE_PORTS(mutant, 1)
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
  logic [63:0] tracked_words [5];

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
    assign tracked_words[memory] = tracked_word;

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
  // Invariants
  // ----------------------------------------------------------------------------
  // The loop registers of the two versions agree while their stage holds an
  // operation of the original, and a slot or accumulator word that the
  // original leaves unwritten at the tracked address equals the word held.
  // They join differ, so they are proved in the same induction and never
  // assumed. Without them an unbroken run of hits on one pixel carries the
  // loop registers from an arbitrary start through any number of frames.
  logic [10:0] invariant_broken;
  logic [10:1] gold_valid;

  for (genvar stage = 1; stage <= 10; stage++) begin : g_valid
    assign gold_valid[stage] = probed_update[0][stage] | probed_drain[0][stage];
  end

  // Outside reset the stage flags of the two versions agree. Mutant 109 loads
  // a drain flag in reset, so the agreement is not required there.
  assign invariant_broken[10] = STAGES_AGREE && !rst
                             && (probed_update[0][9:1] != probed_update[1][9:1] || probed_drain[0] != probed_drain[1]);

  assign invariant_broken[0] = gold_valid[5] && probed_slots[0] != probed_slots[1];
  assign invariant_broken[1] = gold_valid[5] && gold_valid[4] && probed_loop_ahead[0] != probed_loop_ahead[1];
  assign invariant_broken[2] = gold_valid[6] && probed_transmittance_6[0] != probed_transmittance_6[1];
  assign invariant_broken[3] = gold_valid[8] && probed_transmittance_8[0] != probed_transmittance_8[1];
  assign invariant_broken[4] = gold_valid[8] && probed_color_sum_8[0] != probed_color_sum_8[1];

  for (genvar memory = 0; memory < 5; memory++) begin : g_held
    logic        held_stage;
    logic [63:0] used;

    assign held_stage = memory == 4 ? probed_update[0][8] : probed_update[0][5];
    assign used       = memory == 4 ? '1 : 64'(49'h1_FFFF_FFFF_FFFF);

    assign invariant_broken[5+memory] = TRACK_WORD && started && held_stage && !gold_write_enable[memory]
                                     && gold_write_address[memory] == tracked_address
                                     && ((gold_write_data[memory] ^ tracked_words[memory]) & used) != '0;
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
               || |memory_differ
               || INVARIANTS && |invariant_broken;

endmodule
