// ==============================================================================
// lane_taint.sv: one lane with a taint point, for the difference-tracking proofs
// ==============================================================================
//
// The lane is elaborated once, with the mutant's changed signal replaced by a
// taint point (kbr_taint_point in boxes.v). tests/mutants/taint.py then adds a
// taint bit to every signal, high where the mutant's value may differ from
// the original's, and connects the ports named observe_, observed_,
// override_, overridden_ and taint_ (see there). This wrapper shapes the
// inputs, models the register files and states the property: bad stays 0 in
// every cycle.

module lane_taint #(
  parameter bit TRACK_WORD  = 1'b0,
  parameter bit MARKS_DRAIN = 1'b1,
  parameter int MIN_RESET   = 4,
  parameter bit EXTRA_WRITES_OK = 1'b0,
  parameter bit ONLY_WORDS  = 1'b0,
  // Stale operation after reset (top mutant 8), see the section below.
  parameter bit STALE_OP    = 1'b0,
  parameter int QUIET       = 0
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
  // Taint point of the lane
  output logic               taint_orig,
  output logic               taint_mutant,
  output logic               taint_difference,
  input  logic               taint_out,
  // Taints read
  output logic        [32:0]  observe_pixel,
  input  logic        [32:0]  observed_pixel,
  output logic        [4:0]   observe_read_enable,
  input  logic        [4:0]   observed_read_enable,
  output logic        [29:0]  observe_read_address,
  input  logic        [29:0]  observed_read_address,
  output logic        [4:0]   observe_write_enable,
  input  logic        [4:0]   observed_write_enable,
  output logic        [29:0]  observe_write_address,
  input  logic        [29:0]  observed_write_address,
  output logic        [319:0] observe_write_data,
  input  logic        [319:0] observed_write_data,
  // Taints set: the read data of the register files
  output logic        [319:0] override_read_data,
  output logic        [319:0] override_read_data_taint,
  input  logic        [319:0] overridden_read_data,
  output logic               bad
);

  // ----------------------------------------------------------------------------
  // Partition input registers
  // ----------------------------------------------------------------------------
  // A reset lasts at least four cycles, and a drain is followed by a cycle
  // without one (interface specification, section Resets, and specification,
  // section Tile slots and drains). The inputs are shaped so, rather than
  // assumed, as in lane_miter.sv. MIN_RESET below 4 serves a control case.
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

  // With STALE_OP, the inputs also keep these rules of the partition and the
  // spine around a reset (section "Stale operation" below): the partition's
  // operation register clears in reset, so no operation reaches the lane in
  // the cycle after a reset cycle, and none reaches it in the first QUIET
  // cycles after a reset.
  logic        valid_next;
  logic [5:0]  quiet_count;
  logic        quiet;
  logic [5:0]  tracked_address;

  assign valid_next = valid_in & (drain_allowed | ~drain_in)
                    & !(STALE_OP && (rst || 32'(quiet_count) + 1 < QUIET));
  assign quiet      = 32'(quiet_count) < QUIET;

  always_ff @(posedge clk) begin
    rst          <= reset_next;
    reset_length <= reset_next ? (reset_length == 3'd7 ? 3'd7 : reset_length + 3'd1) : 3'd0;
    valid        <= valid_next;
    quiet_count  <= rst ? 6'd0 : (quiet_count == 6'd63 ? 6'd63 : quiet_count + 6'd1);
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
  logic [95:0] address_stage;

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
    .probe_address_stage       (address_stage),
    .\u_taint.orig             (taint_orig),
    .\u_taint.mutant           (taint_mutant),
    .\u_taint.out              (taint_out)
  );

  assign taint_difference     = taint_orig ^ taint_mutant;
  assign observe_pixel        = {pixel_valid, pixel};
  assign observe_read_enable  = read_enable;
  assign observe_write_enable = write_enable;

  // ----------------------------------------------------------------------------
  // Register files
  // ----------------------------------------------------------------------------
  // Values as in lane_miter.sv: read data appear after the edge that took the
  // read; a word read is free, except at the tracked address with TRACK_WORD,
  // which is modelled from a free initial word. Read data are untainted only
  // after an untainted read at an untainted address; after any other cycle
  // both versions may see different words.
  //
  // A tainted write is a difference of the memory, and fails the property,
  // with one exception under TRACK_WORD: a write that only one version makes,
  // at the tracked address, of the word already held there (bits 48:0 for
  // the slot memories). Because the tracked address is free, the first write
  // anywhere that would make the words differ fails, and until then all
  // other words are alike in both versions.
  logic       started;
  logic [4:0] memory_bad;
  logic [4:0] word_changed;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) tracked_address <= tracked_address_in;
  end

  for (genvar memory = 0; memory < 5; memory++) begin : g_memory
    logic [63:0] tracked_word;
    logic [63:0] tracked_read;
    logic [63:0] used;
    logic        read_taken;
    logic        read_tracked;
    logic        read_tainted;
    logic        enable_taint;
    logic        address_taint;
    logic        data_taint;

    assign used = memory == 4 ? '1 : 64'(49'h1_FFFF_FFFF_FFFF);

    assign observe_read_address[6*memory +: 6]   = read_address[memory];
    assign observe_write_address[6*memory +: 6]  = write_address[memory];
    assign observe_write_data[64*memory +: 64]   = write_data[memory] & used;

    // STALE_OP: a reset makes every word stale, which covers whatever the
    // stale operation writes. After a reset, the spine's first-touch bits
    // make the first operation at each address a first touch, which reads
    // nothing, and an update among them rewrites the word when it reaches
    // the write stage. So a read can return a stale word only while the
    // first update since the reset at its address is still on its way to the
    // write: at stages 3 to 5 for the slots, read at stage 2, and at stages
    // 4 to 8 for the accumulator, read at stage 3. Read data are tainted
    // whenever an update with its first-touch bit at the read address stands
    // there, which includes that case. Outside the first QUIET cycles after a
    // reset, where only the stale operation writes, every write must be
    // untainted (memory_bad), so no other stale word arises.
    logic stale_read;

    always_comb begin
      stale_read = 1'b0;
      for (int stage = 3; stage <= 8; stage++) begin
        if ((memory == 4 ? stage >= 4 : stage <= 5) && update_stage[stage] && first_stage[stage]
            && address_stage[6*stage +: 6] == read_address[memory]) begin
          stale_read = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      read_taken   <= read_enable[memory];
      read_tracked <= TRACK_WORD && read_address[memory] == tracked_address;
      read_tainted <= observed_read_enable[memory] || !read_enable[memory]
                   || |observed_read_address[6*memory +: 6]
                   || STALE_OP && stale_read;
      tracked_read <= tracked_word;
      if (!started) begin
        tracked_word <= tracked_word_in[64*memory +: 64];
      end else if (write_enable[memory] && write_address[memory] == tracked_address) begin
        tracked_word <= write_data[memory];
      end
    end

    assign override_read_data[64*memory +: 64] = !read_taken ? free_data[64*memory +: 64]
                                               : read_tracked ? tracked_read : shared_data[64*memory +: 64];
    assign override_read_data_taint[64*memory +: 64] = {64{read_tainted}};
    assign read_data[memory] = overridden_read_data[64*memory +: 64];

    assign enable_taint  = observed_write_enable[memory];
    assign address_taint = |observed_write_address[6*memory +: 6];
    assign data_taint    = |observed_write_data[64*memory +: 64];

    assign memory_bad[memory] = STALE_OP
                             ? !quiet && (write_enable[memory] || enable_taint)
                               && (enable_taint || address_taint || data_taint)
                             : (write_enable[memory] || enable_taint) && (address_taint || data_taint)
                               || !EXTRA_WRITES_OK && enable_taint && (!TRACK_WORD || word_changed[memory]);
    assign word_changed[memory] = write_address[memory] == tracked_address
                               && ((write_data[memory] ^ tracked_word) & used) != '0;
  end

  // ----------------------------------------------------------------------------
  // Property
  // ----------------------------------------------------------------------------
  // The partition takes every lane's pixel when lane 0 raises pixel_valid,
  // which the original lanes all raise together, so the pixel must be
  // untainted then. The partition does not use the pixel_valid of lanes 1 to
  // 3, and MARKS_DRAIN is cleared for them where a case needs it.
  //
  // A mutant that changes only a write enable is proved in two parts. With
  // EXTRA_WRITES_OK, a write that only one version makes, of untainted
  // address and data, is allowed: the part shows that nothing else differs,
  // as long as the register files hold the same words. With ONLY_WORDS and
  // TRACK_WORD, the property is only that such a write stores the word
  // already held, which shows that the register files do hold the same words.
  //
  // Stale operation (STALE_OP): the partition of top mutant 8 sets its
  // operation register in reset, so the lane takes the last operation again
  // in the first cycle after reset (the taint point sits on the lane's valid
  // input). The partition's dr_valid then rises once more alone, which
  // kbr_broadcast does not use, so only a pixel that the original marks
  // valid must be untainted, with its pixel_valid. Stale words of the
  // register files are handled in section Register files.
  assign bad = ONLY_WORDS ? |(observed_write_enable & word_changed)
             : STALE_OP   ? pixel_valid && |observed_pixel || |memory_bad
                          : MARKS_DRAIN && observed_pixel[32]
                            || pixel_valid && |observed_pixel[31:0]
                            || |memory_bad;

endmodule
