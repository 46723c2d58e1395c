// Statistics queue: each finished block is written as one record into its component's SRAM, six slots of
// 32 words per component, and records are read out to the DMA in the order they were written.
// The writer copies the held snapshot one word a cycle through a staging register. The reader keeps a
// three-entry output buffer, enough to cover the read latency, so stats_valid stays high through a record
// at full rate while stats_ready only steers the buffer.
module stats_queue #(
  parameter int CAND_FILTERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       record_valid,
  input  logic [36*32-1:0]           record_sum,
  input  logic [CAND_FILTERS*32-1:0] record_error,
  input  logic [2:0]                 record_best,
  output logic                       record_release,

  input  logic                       header_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                header_fields,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       slot_free_cb,
  output logic                       slot_free_cr,
  output logic                       ctu_done,

  output logic [63:0]                stats_data,
  output logic                       stats_last,
  output logic                       stats_valid,
  input  logic                       stats_ready
);

  localparam int          ERROR_WORDS  = (CAND_FILTERS + 1) / 2;
  localparam int          RECORD_WORDS = 19 + ERROR_WORDS;
  localparam logic [4:0]  LAST_WORD    = 5'(RECORD_WORDS - 1);
  localparam logic [15:0] MARKER       = 16'hCCA5;
  localparam int          SLOTS        = 6;

  // Header
  // Marker, word count and best index are filled in here, so those fields are not kept.
  logic [39:15] header_upper;
  logic [11:0]  header_lower;
  logic         header_held;
  logic         write_component;

  assign write_component = header_upper[15];

  always_ff @(posedge clk)
    if (header_load) begin
      header_upper <= header_fields[39:15];
      header_lower <= header_fields[11:0];
    end

  // Record words
  logic [63:0]               record_words [RECORD_WORDS];
  logic [ERROR_WORDS*64-1:0] error_padded;

  assign error_padded = (ERROR_WORDS*64)'(record_error);

  always_comb begin
    record_words[0] = {MARKER, 8'(RECORD_WORDS), header_upper, record_best, header_lower};
    for (int word = 1; word <= 18; word++)
      record_words[word] = record_sum[(word-1)*64 +: 64];
    for (int word = 0; word < ERROR_WORDS; word++)
      record_words[19+word] = error_padded[word*64 +: 64];
  end

  // Writer
  // Words are fetched from the snapshot into a staging register and written from there, so the SRAM
  // write data always comes straight from flops.
  logic        record_ready;
  logic [4:0]  fetch_word;
  logic        fetch;
  logic        stage_valid;
  logic [63:0] stage_data;
  logic [4:0]  stage_word;
  logic [2:0]  write_slot_cb;
  logic [2:0]  write_slot_cr;
  logic        write_fire;
  logic        record_done;

  assign record_ready = header_held && record_valid;
  assign fetch        = record_ready && fetch_word != 5'(RECORD_WORDS) && (!stage_valid || write_fire);
  assign record_done  = write_fire && stage_word == LAST_WORD;

  always_ff @(posedge clk)
    if (fetch) begin
      stage_data <= record_words[fetch_word];
      stage_word <= fetch_word;
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_held    <= 1'b0;
      fetch_word     <= '0;
      stage_valid    <= 1'b0;
      write_slot_cb  <= '0;
      write_slot_cr  <= '0;
      record_release <= 1'b0;
      ctu_done       <= 1'b0;
    end else begin
      if (header_load)
        header_held <= 1'b1;
      else if (record_done)
        header_held <= 1'b0;

      if (record_done)
        fetch_word <= '0;
      else if (fetch)
        fetch_word <= fetch_word + 5'd1;

      if (fetch)
        stage_valid <= 1'b1;
      else if (write_fire)
        stage_valid <= 1'b0;

      if (record_done && !write_component)
        write_slot_cb <= write_slot_cb == 3'(SLOTS - 1) ? 3'd0 : write_slot_cb + 3'd1;
      if (record_done && write_component)
        write_slot_cr <= write_slot_cr == 3'(SLOTS - 1) ? 3'd0 : write_slot_cr + 3'd1;

      record_release <= record_done;
      ctu_done       <= record_done && write_component;
    end
  end

  // Record order
  // Completed records queue their component here, so the reader follows the processing order
  // whatever the pattern of Cb and Cr.
  logic [2*SLOTS-1:0] order_component;
  logic [3:0]         order_head;
  logic [3:0]         order_tail;
  logic [3:0]         order_count;
  logic               order_pop;

  always_ff @(posedge clk)
    if (record_done)
      order_component[order_tail] <= write_component;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (record_done)
        order_tail <= order_tail == 4'(2*SLOTS - 1) ? 4'd0 : order_tail + 4'd1;
      if (order_pop)
        order_head <= order_head == 4'(2*SLOTS - 1) ? 4'd0 : order_head + 4'd1;
      order_count <= order_count + 4'(record_done) - 4'(order_pop);
    end
  end

  // Reader
  // A record is started only when no write of the same component is waiting, so the write goes first
  // at the record boundary. Inside a record a read that has room in the output buffer takes the SRAM,
  // because a write there would stall the DMA mid-record. The writer still gets every cycle in which
  // the buffer is full.
  logic       reader_active;
  logic       reader_component;
  logic [2:0] reader_slot;
  logic [4:0] read_word;
  logic [2:0] read_slot_cb;
  logic [2:0] read_slot_cr;
  logic       head_component;
  logic       buffer_room;
  logic       read_issue;
  logic       read_last;
  logic [2:0] out_valid;
  logic       in_flight;
  logic       in_flight_component;
  logic       in_flight_last;

  assign head_component = order_component[order_head];
  assign order_pop      = !reader_active && order_count != 4'd0 &&
                          !(record_ready && write_component == head_component);
  assign buffer_room    = !out_valid[2] && !(out_valid[1] && in_flight);
  assign read_issue     = reader_active && buffer_room;
  assign read_last      = read_issue && read_word == LAST_WORD;
  assign write_fire     = stage_valid && !(read_issue && reader_component == write_component);

  always_ff @(posedge clk) begin
    if (order_pop) begin
      reader_component <= head_component;
      reader_slot      <= head_component ? read_slot_cr : read_slot_cb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active  <= 1'b0;
      read_word      <= '0;
      read_slot_cb   <= '0;
      read_slot_cr   <= '0;
      in_flight      <= 1'b0;
      in_flight_last <= 1'b0;
    end else begin
      if (order_pop)
        reader_active <= 1'b1;
      else if (read_last)
        reader_active <= 1'b0;

      if (order_pop)
        read_word <= '0;
      else if (read_issue)
        read_word <= read_word + 5'd1;

      if (read_last && !reader_component)
        read_slot_cb <= read_slot_cb == 3'(SLOTS - 1) ? 3'd0 : read_slot_cb + 3'd1;
      if (read_last && reader_component)
        read_slot_cr <= read_slot_cr == 3'(SLOTS - 1) ? 3'd0 : read_slot_cr + 3'd1;

      in_flight      <= read_issue;
      in_flight_last <= read_last;
    end
  end

  always_ff @(posedge clk)
    in_flight_component <= reader_component;

  // Slot accounting
  logic [2:0] stored_cb;
  logic [2:0] stored_cr;
  logic [2:0] stored_cb_next;
  logic [2:0] stored_cr_next;

  assign stored_cb_next = stored_cb + 3'(header_load && !header_fields[15]) - 3'(read_last && !reader_component);
  assign stored_cr_next = stored_cr + 3'(header_load && header_fields[15]) - 3'(read_last && reader_component);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_cb    <= '0;
      stored_cr    <= '0;
      slot_free_cb <= 1'b0;
      slot_free_cr <= 1'b0;
    end else begin
      stored_cb    <= stored_cb_next;
      stored_cr    <= stored_cr_next;
      slot_free_cb <= stored_cb_next < 3'(SLOTS);
      slot_free_cr <= stored_cr_next < 3'(SLOTS);
    end
  end

  // SRAM ports
  logic        read_cb;
  logic        read_cr;
  logic        write_cb;
  logic        write_cr;
  logic [7:0]  read_address;
  logic [7:0]  write_address;
  logic [63:0] cb_read_data;
  logic [63:0] cr_read_data;

  assign read_cb       = read_issue && !reader_component;
  assign read_cr       = read_issue && reader_component;
  assign write_cb      = write_fire && !write_component;
  assign write_cr      = write_fire && write_component;
  assign read_address  = {reader_slot, read_word};
  assign write_address = {write_component ? write_slot_cr : write_slot_cb, stage_word};

  sram_256x64 u_queue_cb (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_cb || write_cb),
    .write      (write_cb),
    .address    (write_cb ? write_address : read_address),
    .write_data (stage_data),
    .read_data  (cb_read_data)
  );

  sram_256x64 u_queue_cr (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_cr || write_cr),
    .write      (write_cr),
    .address    (write_cr ? write_address : read_address),
    .write_data (stage_data),
    .read_data  (cr_read_data)
  );

  // Output buffer
  // Entry 0 drives the port. The SRAM does not hold its read data, so a word is taken in the cycle
  // after its read, into the first entry that is free once this cycle's pop is done.
  logic [63:0] out_data [3];
  logic [2:0]  out_last;
  logic [63:0] incoming;
  logic        pop;
  logic [2:0]  shifted_valid;
  logic [2:0]  load_incoming;

  assign incoming = in_flight_component ? cr_read_data : cb_read_data;
  assign pop      = out_valid[0] && stats_ready;

  always_comb begin
    shifted_valid = pop ? {1'b0, out_valid[2:1]} : out_valid;
    for (int entry = 0; entry < 3; entry++)
      load_incoming[entry] = in_flight && !shifted_valid[entry] && (entry == 0 || shifted_valid[entry-1]);
  end

  // The last flags are reset so that stats_last is known from reset on, like the other controls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_last  <= '0;
    end else begin
      out_valid <= shifted_valid | load_incoming;
      out_last  <= ((pop ? {1'b0, out_last[2:1]} : out_last) & ~load_incoming) | ({3{in_flight_last}} & load_incoming);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (load_incoming[entry])
        out_data[entry] <= incoming;
      else if (pop && entry < 2)
        out_data[entry] <= out_data[entry+1];
    end
  end

  assign stats_data  = out_data[0];
  assign stats_last  = out_last[0];
  assign stats_valid = out_valid[0];

`ifndef SYNTHESIS
  // Invariants
  one_access_per_sram: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_cb && write_cb) && !(read_cr && write_cr));
  header_after_release: assert property (@(posedge clk) disable iff (!rst_n)
    header_load |-> !header_held);
  header_needs_slot: assert property (@(posedge clk) disable iff (!rst_n)
    header_load |-> (header_fields[15] ? slot_free_cr : slot_free_cb));
  word_has_room: assert property (@(posedge clk) disable iff (!rst_n)
    in_flight |-> !(&shifted_valid));
  output_held: assert property (@(posedge clk) disable iff (!rst_n)
    stats_valid && !stats_ready |=> stats_valid && $stable(stats_data) && $stable(stats_last));
  valid_through_record: assert property (@(posedge clk) disable iff (!rst_n)
    stats_valid && stats_ready && !stats_last |=> stats_valid);
  stored_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    stored_cb <= 3'(SLOTS) && stored_cr <= 3'(SLOTS));
`endif

endmodule
