// ==============================================================================
// orphan_check.sv: no orphan reaches the sequencer
// ==============================================================================
//
// Lemma of the proof of top mutant 8, the rule that seq_check.sv takes: a
// splat that is not a header reaches the sequencer only while the
// sequencer's tile is open. The spine (ingest, setup, sequencer) runs with
// every other module cut out; the two staging memories of the ingest are
// modelled here in their header and last bits, which are all that the
// property reads, and their other read data are free. A reset comes first,
// and any inputs follow, with further resets.
//
// The records in flight, oldest first, stand in the setup's six stages, the
// prefetch buffer, the landing register and the staging memories. Along that
// order, every record that is not a header follows a record that is not the
// last of its tile; the oldest one follows the last record that the
// sequencer took, whose last bit the sequencer's tile_open_q holds inverted;
// and the ingest's tile_open_q holds the newest one's last bit inverted. The
// ingest writes no orphan, and the memories and buffers keep the order, so
// k-induction proves this chain together with the pointer relations of the
// ingest. The control case lets the ingest write orphans too.

module orphan_check (
  input logic         clk,
  input logic         core_rst,
  input logic         scan_en,
  input logic [125:0] free_data_0,
  input logic [125:0] free_data_1,
  input logic [1:0]   free_flags_0,
  input logic [1:0]   free_flags_1
);
  logic         ingest_open;
  logic         beat_valid;
  logic         ready;
  logic         sequencer_open;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [9:0]   stored;
  logic         landing;
  logic         landing_bank;
  logic [2:0]   prefetch_count;
  logic [1:0]   prefetch_write;
  logic [7:0]   prefetch_read;
  logic [127:0] entry [4];
  logic [6:1]   valid;
  logic [106:0] fields [1:6];
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_write_data [2];
  logic [127:0] bank_read_data [2];

  spine u_spine (
    .clk                                  (clk),
    .scan_en                              (scan_en),
    .\u_clock_reset.core_rst              (core_rst),
    .\u_ingest.u_bank0.enable             (bank_enable[0]),
    .\u_ingest.u_bank0.write_enable       (bank_write[0]),
    .\u_ingest.u_bank0.address            (bank_address[0]),
    .\u_ingest.u_bank0.write_data         (bank_write_data[0]),
    .\u_ingest.u_bank0.read_data          (bank_read_data[0]),
    .\u_ingest.u_bank1.enable             (bank_enable[1]),
    .\u_ingest.u_bank1.write_enable       (bank_write[1]),
    .\u_ingest.u_bank1.address            (bank_address[1]),
    .\u_ingest.u_bank1.write_data         (bank_write_data[1]),
    .\u_ingest.u_bank1.read_data          (bank_read_data[1]),
    .\probe_u_ingest.tile_open_q          (ingest_open),
    .\probe_u_ingest.beat_valid_q         (beat_valid),
    .\probe_u_ingest.ready_q              (ready),
    .\probe_u_sequencer.tile_open_q       (sequencer_open),
    .\probe_u_ingest.write_pointer_q      (write_pointer),
    .\probe_u_ingest.read_pointer_q       (read_pointer),
    .\probe_u_ingest.stored_q             (stored),
    .\probe_u_ingest.landing_q            (landing),
    .\probe_u_ingest.landing_bank_q       (landing_bank),
    .\probe_u_ingest.prefetch_count_q     (prefetch_count),
    .\probe_u_ingest.prefetch_write_q     (prefetch_write),
    .\probe_u_ingest.prefetch_read_q      (prefetch_read),
    .\probe_u_ingest.g_entry.entry_q      (entry[0]),
    .\probe_u_ingest.g_entry_1.entry_q    (entry[1]),
    .\probe_u_ingest.g_entry_2.entry_q    (entry[2]),
    .\probe_u_ingest.g_entry_3.entry_q    (entry[3]),
    .\probe_u_setup.valid_q               (valid),
    .\probe_u_setup.fields1_q             (fields[1]),
    .\probe_u_setup.fields2_q             (fields[2]),
    .\probe_u_setup.fields3_q             (fields[3]),
    .\probe_u_setup.fields4_q             (fields[4]),
    .\probe_u_setup.fields5_q             (fields[5]),
    .\probe_u_setup.fields6_q             (fields[6])
  );

  // ----------------------------------------------------------------------------
  // Staging memories, in their header and last bits. The ingest reads them
  // only at its read pointer and writes them only at its write pointer (both
  // asserted below), so they are modelled as a queue from the read pointer:
  // queue element k holds {last, header} of the record at read pointer + k. A read
  // returns queue[0] and moves the queue on by one; a write stores at the
  // write pointer's place. As in the memories' model, a write gives unknown
  // read data. Places at and beyond the stored count are never read before
  // they are written.
  // ----------------------------------------------------------------------------
  logic [1023:0] queue;
  logic [1:0] read_flags [2];
  logic [1:0] bank_read;
  logic [1:0] bank_written;
  logic       pop;
  logic [8:0] place;
  logic [1:0] written_flags;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank]    = bank_enable[bank] && !bank_write[bank];
    assign bank_written[bank] = bank_enable[bank] && bank_write[bank];
  end

  assign pop           = |bank_read;
  assign place         = 9'(stored) - 9'(pop);
  assign written_flags = bank_written[0] ? bank_write_data[0][127:126] : bank_write_data[1][127:126];

  // A packed vector, so that the queue is registers and not a memory.
  for (genvar k = 0; k < 512; k++) begin : g_queue
    always_ff @(posedge clk) begin
      if (|bank_written && 9'(k) == place) begin
        queue[2*k +: 2] <= written_flags;
      end else if (pop) begin
        queue[2*k +: 2] <= queue[2*((k + 1) % 512) +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_written[bank]) begin
        read_flags[bank] <= bank == 0 ? free_flags_0 : free_flags_1;
      end else if (bank_read[bank]) begin
        read_flags[bank] <= queue[1:0];
      end
    end
  end

  assign bank_read_data[0] = {read_flags[0], free_data_0};
  assign bank_read_data[1] = {read_flags[1], free_data_1};

  // ----------------------------------------------------------------------------
  // Invariants
  // ----------------------------------------------------------------------------
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (core_rst) reset_seen <= 1'b1;

  function automatic logic header_of(input logic [1:0] record_flags);
    return record_flags[0];
  endfunction

  function automatic logic last_of(input logic [1:0] record_flags);
    return record_flags[1];
  endfunction

  logic [1:0] slice [4];
  logic       chain_ok [12];
  logic       previous_last [13];
  logic [1:0] item [11];
  logic       item_valid [11];
  logic [1:0] oldest_stored;
  logic [1:0] newest_stored;

  always_comb begin
    for (int s = 0; s < 4; s++) slice[s] = prefetch_read[2*s +: 2];
    // setup stages 6 to 1, then the prefetch buffer from its read pointer,
    // then the landing register
    for (int s = 6; s >= 1; s--) begin
      item_valid[6 - s] = valid[s];
      item[6 - s]       = {fields[s][105], fields[s][106]};
    end
    for (int k = 0; k < 4; k++) begin
      item_valid[6 + k] = 3'(k) < prefetch_count;
      item[6 + k]       = entry[2'(slice[0] + 2'(k))][127:126];
    end
    item_valid[10] = landing;
    item[10]       = read_flags[landing_bank];
    previous_last[0] = !sequencer_open;
    for (int i = 0; i < 11; i++) begin
      chain_ok[i]          = !item_valid[i] || header_of(item[i]) || !previous_last[i];
      previous_last[i + 1] = item_valid[i] ? last_of(item[i]) : previous_last[i];
    end
    oldest_stored = queue[1:0];
    newest_stored = queue[2*(9'(stored) - 9'd1) +: 2];
    chain_ok[11]  = stored == 10'd0 || header_of(oldest_stored) || !previous_last[11];
    previous_last[12] = stored == 10'd0 ? previous_last[11] : last_of(newest_stored);
  end

  always_comb begin
    assume (!scan_en);
    if (!reset_seen) assume (core_rst);
    if (reset_seen && !core_rst) begin
      // Target: a splat that is not a header reaches the sequencer only
      // while its tile is open (the first link of the chain).
      assert (!(valid[6] && !fields[6][106]) || sequencer_open);
      // The chain
      for (int i = 0; i < 12; i++) assert (chain_ok[i]);
      assert (ingest_open == !previous_last[12]);
      // Pointers of the ingest
      assert (stored == {1'b0, 9'(write_pointer - read_pointer)});
      assert (32'(stored) + 32'(beat_valid) <= 511);
      assert (!ready || 32'(stored) + 32'(beat_valid) <= 510);
      assert (slice[1] == slice[0] && slice[2] == slice[0] && slice[3] == slice[0]);
      assert (32'(prefetch_count) + 32'(landing) <= 4);
      assert (prefetch_write == 2'(slice[0] + 2'(prefetch_count)));
      assert (!landing || landing_bank == 1'(read_pointer - 9'd1));
      // The memories are read at the read pointer and written at the write
      // pointer, one read and one write at most.
      for (int bank = 0; bank < 2; bank++) begin
        assert (!bank_read[bank] || {bank_address[bank], 1'(bank)} == read_pointer);
        assert (!bank_written[bank] || {bank_address[bank], 1'(bank)} == write_pointer);
      end
      assert (!(bank_read[0] && bank_read[1]) && !(bank_written[0] && bank_written[1]));
      assert (!pop || stored != 10'd0);
    end
  end

  // Consecutive records in the staging memories
  for (genvar k = 0; k < 511; k++) begin : g_pair
    always_comb begin
      if (reset_seen && !core_rst && 10'(k + 1) < stored) begin
        assert (header_of(queue[2*(k + 1) +: 2]) || !last_of(queue[2*k +: 2]));
      end
    end
  end
endmodule
