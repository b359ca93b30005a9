// ==============================================================================
// lane_words.sv: one lane, for the word part of a write-enable mutant's proof
// ==============================================================================
//
// A mutant that changes only the write enable of a register file leaves every
// other signal alone while the register files hold the same words (shown by
// the case's "-t" half on lane_taint.sv). This wrapper shows the other half
// on the original lane alone: every write that the mutant adds or drops
// stores the word already held, so the words never differ. The mutant's
// enable is formed from registers of the lane brought out as probes.
//
//   WRITE_GROUP 0: slot write enable update_stage[5] (mutants 19 and 99),
//                  against update_stage[5] & (first_stage[5] | inserted_5)
//   WRITE_GROUP 1: accumulator write enable update_stage[8] (mutant 90),
//                  against update_stage[8] & (first_stage[8] | evicted_8)
//   WRITE_GROUP 2: slot write enable update_stage[5] & (first_stage[5] |
//                  ~inserted_5), a control (mutant 9), whose proof must fail
//
// One address, chosen freely at the start, is modelled exactly from a free
// initial word, and read data of other addresses are free. Because the
// address is free, the first write anywhere that would make the words
// differ fails the property.

module lane_words #(
  parameter int WRITE_GROUP = 0,
  // With EVICTED_SET, the property is instead that evicted_8 is set under
  // every update in stage 8: on the lane of mutant 90, which loads evicted_6
  // with 1, this gives the mutant's accumulator write enable used above.
  parameter bit EVICTED_SET = 1'b0,
  parameter int MIN_RESET   = 4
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
  input  logic        [319:0] shared_data,
  input  logic        [319:0] free_data,
  input  logic        [5:0]  tracked_address_in,
  input  logic        [319:0] tracked_word_in,
  output logic               bad
);

  // ----------------------------------------------------------------------------
  // Partition input registers
  // ----------------------------------------------------------------------------
  // A reset lasts at least four cycles, and a drain is followed by a cycle
  // without one (interface specification, section Resets, and specification,
  // section Tile slots and drains). The inputs are shaped so, rather than
  // assumed, as in lane_miter.sv.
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

  assign reset_next    = rst_in | (rst & reset_length < 3'(MIN_RESET));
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
  // Lane
  // ----------------------------------------------------------------------------
  logic        pixel_valid;
  logic [31:0] pixel;
  logic [4:0]  read_enable;
  logic [5:0]  read_address  [5];
  logic [4:0]  write_enable;
  logic [5:0]  write_address [5];
  logic [63:0] write_data    [5];
  logic [63:0] read_data     [5];
  logic [15:0] update_stage;
  logic [15:0] first_stage;
  logic        inserted_5;
  logic        evicted_8;

  lane_gold u_lane (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (1'b0),
    .valid                     (valid),
    .drain                     (drain),
    .first                     (first),
    .address                   (address),
    .exponent_origin           (origin),
    .exponent_step             (step),
    .conic_a                   (conic_a),
    .opacity                   (opacity),
    .color                     (color),
    .depth                     (depth),
    .pixel_valid               (pixel_valid),
    .pixel                     (pixel),
    .\u_slot0.read_enable      (read_enable[0]),
    .\u_slot0.read_address     (read_address[0]),
    .\u_slot0.read_data        (read_data[0]),
    .\u_slot0.write_enable     (write_enable[0]),
    .\u_slot0.write_address    (write_address[0]),
    .\u_slot0.write_data       (write_data[0]),
    .\u_slot1.read_enable      (read_enable[1]),
    .\u_slot1.read_address     (read_address[1]),
    .\u_slot1.read_data        (read_data[1]),
    .\u_slot1.write_enable     (write_enable[1]),
    .\u_slot1.write_address    (write_address[1]),
    .\u_slot1.write_data       (write_data[1]),
    .\u_slot2.read_enable      (read_enable[2]),
    .\u_slot2.read_address     (read_address[2]),
    .\u_slot2.read_data        (read_data[2]),
    .\u_slot2.write_enable     (write_enable[2]),
    .\u_slot2.write_address    (write_address[2]),
    .\u_slot2.write_data       (write_data[2]),
    .\u_slot3.read_enable      (read_enable[3]),
    .\u_slot3.read_address     (read_address[3]),
    .\u_slot3.read_data        (read_data[3]),
    .\u_slot3.write_enable     (write_enable[3]),
    .\u_slot3.write_address    (write_address[3]),
    .\u_slot3.write_data       (write_data[3]),
    .\u_accum.read_enable      (read_enable[4]),
    .\u_accum.read_address     (read_address[4]),
    .\u_accum.read_data        (read_data[4]),
    .\u_accum.write_enable     (write_enable[4]),
    .\u_accum.write_address    (write_address[4]),
    .\u_accum.write_data       (write_data[4]),
    .probe_update_stage        (update_stage),
    .probe_first_stage         (first_stage),
    .probe_inserted_5          (inserted_5),
    .probe_evicted_8           (evicted_8)
  );

  // ----------------------------------------------------------------------------
  // Register files
  // ----------------------------------------------------------------------------
  logic       started;
  logic [5:0] tracked_address;
  logic [4:0] changed;
  logic       extra;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) tracked_address <= tracked_address_in;
  end

  logic original_enable;
  logic mutant_enable;

  assign original_enable = WRITE_GROUP == 1 ? update_stage[8] & (first_stage[8] | evicted_8)
                                            : update_stage[5] & (first_stage[5] | inserted_5);
  assign mutant_enable   = WRITE_GROUP == 0 ? update_stage[5]
                         : WRITE_GROUP == 1 ? update_stage[8]
                                            : update_stage[5] & (first_stage[5] | ~inserted_5);
  // A write that one version makes and the other does not; the data are the
  // same in both.
  assign extra = original_enable ^ mutant_enable;

  for (genvar memory = 0; memory < 5; memory++) begin : g_memory
    logic [63:0] tracked_word;
    logic [63:0] tracked_read;
    logic [63:0] used;
    logic        read_taken;
    logic        read_tracked;

    assign used = memory == 4 ? '1 : 64'(49'h1_FFFF_FFFF_FFFF);

    always_ff @(posedge clk) begin
      read_taken   <= read_enable[memory];
      read_tracked <= read_address[memory] == tracked_address;
      tracked_read <= tracked_word;
      if (!started) begin
        tracked_word <= tracked_word_in[64*memory +: 64];
      end else if (write_enable[memory] && write_address[memory] == tracked_address) begin
        tracked_word <= write_data[memory];
      end
    end

    assign read_data[memory] = !read_taken ? free_data[64*memory +: 64]
                             : read_tracked ? tracked_read : shared_data[64*memory +: 64];

    assign changed[memory] = (WRITE_GROUP == 1 ? memory == 4 : memory < 4)
                          && write_address[memory] == tracked_address
                          && ((write_data[memory] ^ tracked_word) & used) != '0;
  end

  // ----------------------------------------------------------------------------
  // Property
  // ----------------------------------------------------------------------------
  assign bad = EVICTED_SET ? update_stage[8] && !evicted_8 : started && extra && |changed;

endmodule
