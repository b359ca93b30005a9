// ============================================================================
// kbr_lane.sv
// Pixel lane with k-buffer insertion and blending
// ============================================================================

module kbr_lane #(
  parameter int COLUMN = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               valid,
  input  logic               drain,
  input  logic               first,
  input  logic        [5:0]  address,
  input  logic signed [39:0] exponent_origin,
  input  logic signed [39:0] exponent_step,
  input  logic        [15:0] conic_a,
  input  logic        [7:0]  opacity,
  input  logic        [23:0] color,
  input  logic        [15:0] depth,

  output logic               pixel_valid,
  output logic        [31:0] pixel
);

  // ---------------------------------------------------------------------------
  // Types and constants
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        occupied;
    logic [23:0] color;
    logic [7:0]  alpha;
    logic [15:0] depth;
  } slot_t;

  typedef struct packed {
    logic [23:0] color;
    logic [7:0]  alpha;
  } entry_t;

  typedef struct packed {
    logic [15:0] blue;
    logic [15:0] green;
    logic [15:0] red;
  } color_sum_t;

  typedef struct packed {
    logic [15:0] transmittance;
    color_sum_t  color;
  } accumulator_t;

  localparam logic [15:0]        FULL_TRANSMITTANCE = 16'd32768;
  localparam logic signed [39:0] STEP_COUNT         = 40'(COLUMN);
  localparam logic signed [39:0] CURVE_COUNT        = 40'(COLUMN * COLUMN);

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic [8:0] exponent_table(input logic [4:0] fraction);
    logic [8:0] mantissa;
    case (fraction)
      5'd0:    mantissa = 9'd256;
      5'd1:    mantissa = 9'd251;
      5'd2:    mantissa = 9'd245;
      5'd3:    mantissa = 9'd240;
      5'd4:    mantissa = 9'd235;
      5'd5:    mantissa = 9'd230;
      5'd6:    mantissa = 9'd225;
      5'd7:    mantissa = 9'd220;
      5'd8:    mantissa = 9'd215;
      5'd9:    mantissa = 9'd211;
      5'd10:   mantissa = 9'd206;
      5'd11:   mantissa = 9'd202;
      5'd12:   mantissa = 9'd197;
      5'd13:   mantissa = 9'd193;
      5'd14:   mantissa = 9'd189;
      5'd15:   mantissa = 9'd185;
      5'd16:   mantissa = 9'd181;
      5'd17:   mantissa = 9'd177;
      5'd18:   mantissa = 9'd173;
      5'd19:   mantissa = 9'd170;
      5'd20:   mantissa = 9'd166;
      5'd21:   mantissa = 9'd162;
      5'd22:   mantissa = 9'd159;
      5'd23:   mantissa = 9'd156;
      5'd24:   mantissa = 9'd152;
      5'd25:   mantissa = 9'd149;
      5'd26:   mantissa = 9'd146;
      5'd27:   mantissa = 9'd143;
      5'd28:   mantissa = 9'd140;
      5'd29:   mantissa = 9'd137;
      5'd30:   mantissa = 9'd134;
      default: mantissa = 9'd131;
    endcase
    return mantissa;
  endfunction

  function automatic logic [15:0] weight_of(input logic [15:0] transmittance, input logic [7:0] alpha);
    logic [23:0] product;
    product = {8'b0, transmittance} * {16'b0, alpha};
    return product[23:8];
  endfunction

  // T - ((T * a) >> 8) written as one product, so the loop holds no subtraction
  function automatic logic [15:0] remaining_of(input logic [15:0] transmittance, input logic [8:0] complement);
    logic [24:0] product;
    product = {9'b0, transmittance} * {16'b0, complement} + 25'd255;
    return product[23:8];
  endfunction

  function automatic color_sum_t contribution_of(input logic [15:0] weight, input logic [23:0] entry_color);
    logic [23:0] red_product;
    logic [23:0] green_product;
    logic [23:0] blue_product;
    color_sum_t  result;
    red_product   = {8'b0, weight} * {16'b0, entry_color[7:0]};
    green_product = {8'b0, weight} * {16'b0, entry_color[15:8]};
    blue_product  = {8'b0, weight} * {16'b0, entry_color[23:16]};
    result.red    = red_product[22:7];
    result.green  = green_product[22:7];
    result.blue   = blue_product[22:7];
    return result;
  endfunction

  function automatic color_sum_t sum_of(input color_sum_t sum, input color_sum_t term);
    color_sum_t result;
    result.red   = sum.red + term.red;
    result.green = sum.green + term.green;
    result.blue  = sum.blue + term.blue;
    return result;
  endfunction

  function automatic logic ahead_of(input slot_t slot, input logic [15:0] new_depth);
    return slot.occupied & (slot.depth <= new_depth);
  endfunction

  // An empty slot is always written as zero, so its alpha blends as nothing.
  function automatic entry_t entry_of(input slot_t slot);
    entry_t entry;
    entry.color = slot.color;
    entry.alpha = slot.alpha;
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Operation pipeline
  // ---------------------------------------------------------------------------
  // A name ending in _N is loaded at the Nth edge after the partition input
  // register. Stage 4 inserts, stage 5 updates the transmittance, stage 6
  // forms the colour terms and stage 7 adds them. Drains leave at stage 11.
  logic       update_stage  [1:9];
  logic       drain_stage   [1:10];
  logic       valid_stage   [1:9];
  logic       first_stage   [1:8];
  logic [5:0] address_stage [1:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 9; stage++) begin
        update_stage[stage] <= 1'b0;
      end
      for (int stage = 1; stage <= 10; stage++) begin
        drain_stage[stage] <= 1'b0;
      end
    end else begin
      update_stage[1] <= valid & ~drain;
      drain_stage[1]  <= valid & drain;
      for (int stage = 2; stage <= 9; stage++) begin
        update_stage[stage] <= update_stage[stage-1];
      end
      for (int stage = 2; stage <= 10; stage++) begin
        drain_stage[stage] <= drain_stage[stage-1];
      end
    end
  end

  always_comb begin
    for (int stage = 1; stage <= 9; stage++) begin
      valid_stage[stage] = update_stage[stage] | drain_stage[stage];
    end
  end

  always_ff @(posedge clk) begin
    first_stage[1]   <= first;
    address_stage[1] <= address;
    for (int stage = 2; stage <= 8; stage++) begin
      first_stage[stage]   <= first_stage[stage-1];
      address_stage[stage] <= address_stage[stage-1];
    end
  end

  // The drain blends share one unit over two cycles, which needs a free
  // cycle after every drain. The sequencer asserts that spacing where it
  // issues drains, because a check here would also see the random state
  // ahead of the first reset.

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic clock_front;
  logic clock_operand;
  logic clock_insert;
  logic clock_blend;
  logic clock_history;
  logic clock_drain;
  logic front_enable;
  logic history_enable;
  logic drain_enable;

  assign front_enable   = valid | valid_stage[1] | valid_stage[2];
  assign history_enable = valid_stage[6] | valid_stage[7] | valid_stage[8] | valid_stage[9];
  assign drain_enable   = drain_stage[5] | drain_stage[6] | drain_stage[7] | drain_stage[8] | drain_stage[9] | drain_stage[10];

  kbr_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (clock_front)
  );

  kbr_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (clock_operand)
  );

  kbr_clock_gate u_gate_insert (
    .clk         (clk),
    .enable      (valid_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_insert)
  );

  kbr_clock_gate u_gate_blend (
    .clk         (clk),
    .enable      (valid_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (clock_blend)
  );

  kbr_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (clock_history)
  );

  kbr_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (clock_drain)
  );

  // ---------------------------------------------------------------------------
  // Alpha
  // ---------------------------------------------------------------------------
  logic signed [39:0] partial_1;
  logic        [15:0] conic_a_1;
  logic        [7:0]  opacity_1;
  logic        [23:0] color_1;
  logic        [15:0] depth_1;
  logic signed [39:0] curve;
  logic signed [39:0] exponent;
  logic               kill_2;
  logic        [2:0]  shift_2;
  logic        [4:0]  fraction_2;
  logic        [7:0]  opacity_2;
  logic        [23:0] color_2;
  logic        [15:0] depth_2;
  logic        [15:0] scaled;
  logic        [7:0]  coarse_3;
  logic        [2:0]  shift_3;
  logic        [23:0] color_3;
  logic        [15:0] depth_3;
  logic        [15:0] depth_next_3;
  logic        [15:0] depth_bypass_3;

  // The sum is split over two stages, so that the first holds little more
  // than the wires from the partition input registers.
  always_ff @(posedge clock_front) begin
    partial_1 <= exponent_origin + STEP_COUNT * exponent_step;
    conic_a_1 <= conic_a;
    opacity_1 <= opacity;
    color_1   <= color;
    depth_1   <= depth;
  end

  assign curve    = {16'b0, conic_a_1, 8'b0};
  assign exponent = partial_1 + CURVE_COUNT * curve;

  // A negative exponent counts as zero, and one of 2^23 or more gives no alpha.
  always_ff @(posedge clock_front) begin
    kill_2     <= ~exponent[39] & (|exponent[38:23]);
    shift_2    <= exponent[39] ? 3'd0 : exponent[22:20];
    fraction_2 <= exponent[39] ? 5'd0 : exponent[19:15];
    opacity_2  <= opacity_1;
    color_2    <= color_1;
    depth_2    <= depth_1;
  end

  assign scaled = {8'b0, opacity_2} * {7'b0, exponent_table(fraction_2)};

  always_ff @(posedge clock_front) begin
    coarse_3 <= kill_2 ? 8'd0 : scaled[15:8];
    shift_3  <= shift_2;
    color_3  <= color_2;
    depth_3  <= depth_2;
  end

  // Copies of the depth for the compares against the pipeline, to keep
  // their fanout off the insertion loop.
  always_ff @(posedge clock_front) begin
    depth_next_3   <= depth_2;
    depth_bypass_3 <= depth_2;
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  logic         slot_read_enable;
  logic         slot_write_enable;
  logic         accumulator_read_enable;
  logic         accumulator_write_enable;
  logic [63:0]  slot_read_data [4];
  logic [63:0]  accumulator_read_data;
  slot_t        slots_5 [4];
  logic         inserted_5;
  logic         evicted_8;
  logic [15:0]  transmittance_8;
  color_sum_t   color_sum_8;

  assign slot_read_enable         = valid_stage[2] & ~first_stage[2];
  assign accumulator_read_enable  = valid_stage[3] & ~first_stage[3];
  assign slot_write_enable        = update_stage[5] & (first_stage[5] | inserted_5);
  assign accumulator_write_enable = update_stage[8] & (first_stage[8] | evicted_8);

  kbr_rf_64x64 u_slot0 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[0]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[0]})
  );

  kbr_rf_64x64 u_slot1 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[1]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[1]})
  );

  kbr_rf_64x64 u_slot2 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[2]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[2]})
  );

  kbr_rf_64x64 u_slot3 (
    .clk           (clk),
    .read_enable   (slot_read_enable),
    .read_address  (address_stage[2]),
    .read_data     (slot_read_data[3]),
    .write_enable  (slot_write_enable),
    .write_address (address_stage[5]),
    .write_data    ({15'b0, slots_5[3]})
  );

  kbr_rf_64x64 u_accum (
    .clk           (clk),
    .read_enable   (accumulator_read_enable),
    .read_address  (address_stage[3]),
    .read_data     (accumulator_read_data),
    .write_enable  (accumulator_write_enable),
    .write_address (address_stage[8]),
    .write_data    ({transmittance_8, color_sum_8})
  );

  // ---------------------------------------------------------------------------
  // Bypass selection
  // ---------------------------------------------------------------------------
  // The slots are written three edges after their read and the accumulator
  // five, so a match with one of the last three or five operations is served
  // from the pipeline. Only updates are sources, because a drain changes no
  // state. The address compares are made a stage early and registered.
  logic [5:1] hit_early;
  logic [5:1] hit;
  logic [3:0] take_newer_3;
  logic [3:0] take_older_3;
  logic [5:1] hit_4;
  logic [5:1] hit_5;
  logic [2:1] hit_6;

  always_comb begin
    for (int distance = 1; distance <= 5; distance++) begin
      hit_early[distance] = update_stage[2+distance] & (address_stage[2+distance] == address_stage[2]) & ~first_stage[2];
    end
  end

  always_ff @(posedge clock_front) begin
    hit          <= hit_early;
    take_newer_3 <= {4{hit_early[2]}};
    take_older_3 <= {4{~hit_early[2] & ~first_stage[2]}};
  end

  // ---------------------------------------------------------------------------
  // Stage 4: operands
  // ---------------------------------------------------------------------------
  // Each select of the insertion loop has its own register per slot and
  // field group, so none drives more than one group of multiplexers.
  slot_t       slots_6 [4];
  slot_t       read_slots_4 [4];
  slot_t       bypass_slots_4 [4];
  slot_t       bypass_source [4];
  logic [3:0]  bypass_ahead;
  logic [3:0]  bypass_ahead_4;
  logic [1:0]  loop_select_4 [4];
  logic [1:0]  bypass_select_4 [4];
  logic [7:0]  alpha;
  logic [7:0]  alpha_4;
  logic        insert_4;
  logic [23:0] color_4;
  logic [15:0] depth_4;

  assign alpha = coarse_3 >> shift_3;

  // A first touch clears both takes, which gives the empty slot.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      bypass_source[slot] = ({49{take_newer_3[slot]}} & slots_5[slot]) | ({49{take_older_3[slot]}} & slots_6[slot]);
      bypass_ahead[slot]  = (take_newer_3[slot] & ahead_of(slots_5[slot], depth_bypass_3)) | (take_older_3[slot] & ahead_of(slots_6[slot], depth_bypass_3));
    end
  end

  always_ff @(posedge clock_operand) begin
    for (int slot = 0; slot < 4; slot++) begin
      read_slots_4[slot]    <= slot_read_data[slot][48:0];
      bypass_slots_4[slot]  <= bypass_source[slot];
      bypass_ahead_4[slot]  <= bypass_ahead[slot];
      loop_select_4[slot]   <= {2{hit[1]}};
      bypass_select_4[slot] <= {2{first_stage[3] | hit[2] | hit[3]}};
    end
    hit_4    <= hit;
    alpha_4  <= alpha;
    insert_4 <= update_stage[3] & (|alpha);
    color_4  <= color_3;
    depth_4  <= depth_3;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: insertion loop
  // ---------------------------------------------------------------------------
  // The compares of the previous result against this operation's depth were
  // made in the previous cycle (loop_ahead_5), so the loop holds two 2:1
  // multiplexers, the select decode and the AND-OR shift.
  slot_t      current [4];
  slot_t      next_slots [4];
  slot_t      incoming;
  logic [3:0] loop_ahead_5;
  logic [3:0] read_ahead;
  logic [3:0] ahead;
  logic [3:0] ahead_next;
  logic [3:0] next_ahead;
  logic       incoming_ahead_next;
  logic [3:0] take_current;
  logic [3:0] take_above;
  logic [3:0] take_below;
  logic [3:0] take_incoming;
  logic       full;
  logic       evict;
  entry_t     blend_entry;
  logic [8:0] blend_complement;

  assign incoming = '{occupied: 1'b1, color: color_4, alpha: alpha_4, depth: depth_4};

  for (genvar slot = 0; slot < 4; slot++) begin : g_current
    slot_t other;

    assign other.occupied      = bypass_select_4[slot][0] ? bypass_slots_4[slot].occupied : read_slots_4[slot].occupied;
    assign other.depth         = bypass_select_4[slot][0] ? bypass_slots_4[slot].depth : read_slots_4[slot].depth;
    assign other.alpha         = bypass_select_4[slot][1] ? bypass_slots_4[slot].alpha : read_slots_4[slot].alpha;
    assign other.color         = bypass_select_4[slot][1] ? bypass_slots_4[slot].color : read_slots_4[slot].color;
    assign current[slot].occupied = loop_select_4[slot][0] ? slots_5[slot].occupied : other.occupied;
    assign current[slot].depth    = loop_select_4[slot][0] ? slots_5[slot].depth : other.depth;
    assign current[slot].alpha    = loop_select_4[slot][1] ? slots_5[slot].alpha : other.alpha;
    assign current[slot].color    = loop_select_4[slot][1] ? slots_5[slot].color : other.color;

    assign read_ahead[slot] = ahead_of(read_slots_4[slot], depth_4);
    assign ahead[slot]      = loop_select_4[slot][0] ? loop_ahead_5[slot] : bypass_select_4[slot][0] ? bypass_ahead_4[slot] : read_ahead[slot];
    assign ahead_next[slot] = ahead_of(current[slot], depth_next_3);
  end

  assign full                = current[3].occupied;
  assign evict               = insert_4 & full;
  assign incoming_ahead_next = depth_4 <= depth_next_3;

  // One-hot shift selects. With a full k-buffer the entries at or before
  // the new depth move one slot down, otherwise the later ones move up.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic ahead_above;
      logic ahead_below;
      ahead_above         = (slot == 3) ? 1'b0 : ahead[(slot == 3) ? 3 : slot + 1];
      ahead_below         = (slot == 0) ? 1'b1 : ahead[(slot == 0) ? 0 : slot - 1];
      take_above[slot]    = insert_4 & full & ahead_above;
      take_below[slot]    = insert_4 & ~full & ~ahead[slot] & ~ahead_below;
      take_incoming[slot] = insert_4 & (full ? (ahead[slot] & ~ahead_above) : (~ahead[slot] & ahead_below));
      take_current[slot]  = ~(take_above[slot] | take_below[slot] | take_incoming[slot]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_t above;
      slot_t below;
      logic  above_next;
      logic  below_next;
      above            = current[(slot == 3) ? 3 : slot + 1];
      below            = current[(slot == 0) ? 0 : slot - 1];
      above_next       = ahead_next[(slot == 3) ? 3 : slot + 1];
      below_next       = ahead_next[(slot == 0) ? 0 : slot - 1];
      next_slots[slot] = ({49{take_current[slot]}} & current[slot])
                       | ({49{take_above[slot]}} & above)
                       | ({49{take_below[slot]}} & below)
                       | ({49{take_incoming[slot]}} & incoming);
      next_ahead[slot] = (take_current[slot] & ahead_next[slot])
                       | (take_above[slot] & above_next)
                       | (take_below[slot] & below_next)
                       | (take_incoming[slot] & incoming_ahead_next);
    end
  end

  // A full k-buffer gives up its nearest entry, or the new splat if that is nearer still.
  always_comb begin
    blend_entry = entry_of(current[0]);
    if (!drain_stage[4] && !(evict && ahead[0])) begin
      blend_entry.color = color_4;
      blend_entry.alpha = evict ? alpha_4 : 8'd0;
    end
  end

  assign blend_complement = 9'd256 - {1'b0, blend_entry.alpha};

  // ---------------------------------------------------------------------------
  // Stage 5: transmittance loop
  // ---------------------------------------------------------------------------
  logic [23:0]  blend_color_5;
  logic [7:0]   blend_alpha_5;
  logic [8:0]   blend_complement_5;
  logic         evicted_5;
  accumulator_t read_accumulator_5;
  logic [15:0]  transmittance_bypass_5;
  logic         transmittance_loop_5;
  logic         transmittance_other_5;
  logic [15:0]  transmittance_6;
  logic [15:0]  transmittance_7;
  logic [15:0]  transmittance_9;
  logic [15:0]  transmittance_other;
  logic [15:0]  transmittance_now;

  always_ff @(posedge clock_insert) begin
    for (int slot = 0; slot < 4; slot++) begin
      slots_5[slot] <= next_slots[slot];
    end
    loop_ahead_5           <= next_ahead;
    blend_color_5          <= blend_entry.color;
    blend_alpha_5          <= blend_entry.alpha;
    blend_complement_5     <= blend_complement;
    inserted_5             <= insert_4;
    evicted_5              <= evict;
    hit_5                  <= hit_4;
    read_accumulator_5     <= accumulator_read_data;
    transmittance_loop_5   <= hit_4[1];
    transmittance_other_5  <= first_stage[4] | (|hit_4[5:2]);
    transmittance_bypass_5 <= first_stage[4] ? FULL_TRANSMITTANCE : hit_4[2] ? transmittance_6 : hit_4[3] ? transmittance_7 : hit_4[4] ? transmittance_8 : transmittance_9;
  end

  assign transmittance_other = transmittance_other_5 ? transmittance_bypass_5 : read_accumulator_5.transmittance;
  assign transmittance_now   = transmittance_loop_5 ? transmittance_6 : transmittance_other;

  // ---------------------------------------------------------------------------
  // Stage 6: colour terms
  // ---------------------------------------------------------------------------
  logic [15:0] weight_6 [3];
  logic [23:0] blend_color_6;
  logic        evicted_6;
  color_sum_t  color_older_6;
  color_sum_t  color_sum_9;
  color_sum_t  color_sum_10;

  always_ff @(posedge clock_blend) begin
    for (int slot = 0; slot < 4; slot++) begin
      slots_6[slot] <= slots_5[slot];
    end
    transmittance_6        <= remaining_of(transmittance_now, blend_complement_5);
    for (int channel = 0; channel < 3; channel++) begin
      weight_6[channel] <= weight_of(transmittance_now, blend_alpha_5);
    end
    blend_color_6          <= blend_color_5;
    evicted_6              <= evicted_5;
    hit_6                  <= hit_5[2:1];
    color_older_6          <= first_stage[5] ? '0 : hit_5[3] ? color_sum_8 : hit_5[4] ? color_sum_9 : hit_5[5] ? color_sum_10 : read_accumulator_5.color;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: colour loop
  // ---------------------------------------------------------------------------
  // Each channel has its own 16-bit adder and its own copy of the loop select.
  color_sum_t  contribution_7;
  color_sum_t  color_bypass_7;
  logic [2:0]  color_loop_7;
  logic        evicted_7;
  logic [15:0] red_now;
  logic [15:0] green_now;
  logic [15:0] blue_now;

  always_ff @(posedge clock_history) begin
    contribution_7  <= '{blue:  contribution_of(weight_6[2], blend_color_6).blue,
                         green: contribution_of(weight_6[1], blend_color_6).green,
                         red:   contribution_of(weight_6[0], blend_color_6).red};
    color_bypass_7  <= hit_6[2] ? color_sum_8 : color_older_6;
    color_loop_7    <= {3{hit_6[1]}};
    evicted_7       <= evicted_6;
    transmittance_7 <= transmittance_6;
  end

  assign red_now   = color_loop_7[0] ? color_sum_8.red : color_bypass_7.red;
  assign green_now = color_loop_7[1] ? color_sum_8.green : color_bypass_7.green;
  assign blue_now  = color_loop_7[2] ? color_sum_8.blue : color_bypass_7.blue;

  always_ff @(posedge clock_history) begin
    color_sum_8.red   <= red_now + contribution_7.red;
    color_sum_8.green <= green_now + contribution_7.green;
    color_sum_8.blue  <= blue_now + contribution_7.blue;
    transmittance_8   <= transmittance_7;
    evicted_8         <= evicted_7;
    color_sum_9       <= color_sum_8;
    transmittance_9   <= transmittance_8;
    color_sum_10      <= color_sum_9;
  end

  // ---------------------------------------------------------------------------
  // Drain blends of slots 1 to 3
  // ---------------------------------------------------------------------------
  // Slot 0 of a drain is blended by the two loops above. Slots 1 and 2 share
  // one blend unit in consecutive cycles and slot 3 has its own. Each step
  // forms the weight and transmittance in one stage, the colour terms in the
  // next and adds them in the one after.
  entry_t      pair_entry;
  entry_t      third_entry;
  logic        pair_repeat;
  logic [2:0]  sum_repeat;
  logic [15:0] pair_transmittance_in;
  logic [15:0] pair_weight_in;
  logic [15:0] pair_transmittance;
  logic [15:0] pair_weight;
  logic [23:0] pair_color;
  color_sum_t  pair_product;
  color_sum_t  pair_sum_in;
  color_sum_t  pair_sum;
  logic [15:0] third_weight_in;
  logic [15:0] third_transmittance;
  logic [15:0] third_weight;
  logic [23:0] third_color;
  color_sum_t  third_product;
  color_sum_t  drain_total;
  logic [15:0] coverage;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_repeat <= '0;
      sum_repeat  <= '0;
    end else begin
      pair_repeat <= drain_stage[6];
      sum_repeat  <= {3{drain_stage[8]}};
    end
  end

  assign pair_transmittance_in = pair_repeat ? pair_transmittance : transmittance_6;
  assign pair_weight_in        = weight_of(pair_transmittance_in, pair_entry.alpha);
  assign third_weight_in       = weight_of(pair_transmittance, third_entry.alpha);

  // The pair unit's entry is chosen a cycle ahead: slot 1 while the drain
  // enters stage 6, slot 2 while it enters stage 7.
  always_ff @(posedge clock_drain) begin
    pair_entry <= drain_stage[6] ? entry_of(slots_6[2]) : entry_of(slots_5[1]);
  end

  assign pair_sum_in.red   = sum_repeat[0] ? pair_sum.red : color_sum_8.red;
  assign pair_sum_in.green = sum_repeat[1] ? pair_sum.green : color_sum_8.green;
  assign pair_sum_in.blue  = sum_repeat[2] ? pair_sum.blue : color_sum_8.blue;

  always_ff @(posedge clock_drain) begin
    if (drain_stage[6]) begin
      third_entry <= entry_of(slots_6[3]);
    end
    if (drain_stage[8]) begin
      third_transmittance <= pair_transmittance - third_weight_in;
      third_weight        <= third_weight_in;
      third_color         <= third_entry.color;
    end
    pair_transmittance <= pair_transmittance_in - pair_weight_in;
    pair_weight        <= pair_weight_in;
    pair_color         <= pair_entry.color;
    pair_product       <= contribution_of(pair_weight, pair_color);
    third_product      <= contribution_of(third_weight, third_color);
    pair_sum           <= sum_of(pair_sum_in, pair_product);
    pixel              <= {(coverage[15] ? 8'd255 : coverage[14:7]), drain_total.blue[15:8], drain_total.green[15:8], drain_total.red[15:8]};
  end

  assign drain_total = sum_of(pair_sum, third_product);
  assign coverage    = FULL_TRANSMITTANCE - third_transmittance;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= drain_stage[10];
    end
  end

endmodule
