`timescale 1ps/1ps
// Unit testbench of the statistics queue against a record source and a DMA with scripted stalls
module queue_tb;

  localparam int  CAND_FILTERS = 4;
  localparam int  WORDS        = 19 + (CAND_FILTERS + 1) / 2;
  localparam time CORE_PERIOD  = 952;

  logic clk = 1'b0;

  always #(CORE_PERIOD/2) clk = !clk;

  logic                       rst_n;
  logic                       record_valid;
  logic [36*32-1:0]           record_sum;
  logic [CAND_FILTERS*32-1:0] record_error;
  logic [2:0]                 record_best;
  logic                       record_release;
  logic                       header_load;
  logic [63:0]                header_fields;
  logic                       slot_free_cb;
  logic                       slot_free_cr;
  logic                       ctu_done;
  logic [63:0]                stats_data;
  logic                       stats_last;
  logic                       stats_valid;
  logic                       stats_ready;

  stats_queue #(.CAND_FILTERS(CAND_FILTERS)) u_stats_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .record_valid   (record_valid),
    .record_sum     (record_sum),
    .record_error   (record_error),
    .record_best    (record_best),
    .record_release (record_release),
    .header_load    (header_load),
    .header_fields  (header_fields),
    .slot_free_cb   (slot_free_cb),
    .slot_free_cr   (slot_free_cr),
    .ctu_done       (ctu_done),
    .stats_data     (stats_data),
    .stats_last     (stats_last),
    .stats_valid    (stats_valid),
    .stats_ready    (stats_ready)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  initial begin
    #20ms;
    $fatal(1, "ERROR watchdog: bench did not finish");
  end

  // Expected words, in processing order
  logic [63:0] expected [$];
  int          records_issued   = 0;
  int          records_received = 0;
  int          ctu_pulses       = 0;

  // Record source: header with the last sample, snapshot some cycles later, held until release
  bit source_enable = 1'b0;
  int source_gap    = 0;
  int source_wait   = 0;
  int ctu_index     = 0;
  bit component     = 1'b0;
  int latency       = 0;
  bit in_pipe       = 1'b0;

  always @(posedge clk) begin
    header_load <= 1'b0;
    if (!rst_n) begin
      record_valid <= 1'b0;
      in_pipe      = 1'b0;
      source_wait  = 0;
    end else begin
      if (record_release)
        record_valid <= 1'b0;

      if (in_pipe) begin
        latency--;
        if (latency == 0) begin
          record_valid <= 1'b1;
          in_pipe      = 1'b0;
        end
      end else if (source_wait > 0)
        source_wait--;
      else if (source_enable && !record_valid && (component ? slot_free_cr : slot_free_cb)) begin
        logic [63:0]                fields;
        logic [36*32-1:0]           sums;
        logic [CAND_FILTERS*32-1:0] errs;
        logic [2:0]                 best;

        fields = 64'h0;
        fields[31:30] = 2'(ctu_index / 50);
        fields[29:23] = 7'(ctu_index % 50);
        fields[22:16] = 7'(ctu_index / 7);
        fields[15]    = component;
        fields[11]    = ctu_index % 50 == 0;
        fields[10]    = ctu_index % 50 == 49;
        fields[8]     = $urandom_range(0, 9) == 0;
        fields[39:32] = 8'(ctu_index / 50 + 1);
        for (int i = 0; i < 36; i++)
          sums[i*32 +: 32] = $urandom;
        for (int i = 0; i < CAND_FILTERS; i++)
          errs[i*32 +: 32] = $urandom;
        best = 3'($urandom_range(0, CAND_FILTERS));

        expected.push_back({16'hCCA5, 8'(WORDS), fields[39:15], best, fields[11:0]});
        for (int k = 0; k < 18; k++)
          expected.push_back(sums[k*64 +: 64]);
        for (int k = 0; k < WORDS - 19; k++)
          expected.push_back({2*k+1 < CAND_FILTERS ? errs[(2*k+1)*32 +: 32] : 32'h0, errs[2*k*32 +: 32]});

        header_load   <= 1'b1;
        header_fields <= fields;
        record_sum    <= sums;
        record_error  <= errs;
        record_best   <= best;
        latency       = $urandom_range(1, 20);
        in_pipe       = 1'b1;
        source_wait   = $urandom_range(0, source_gap);
        records_issued++;
        if (component)
          ctu_index++;
        component = !component;
      end
    end
  end

  always @(posedge clk)
    if (rst_n && ctu_done)
      ctu_pulses++;

  // DMA: ready pattern by mode, every word checked against the expected queue
  int          ready_percent = 100;
  int          word_index    = 0;
  bit          held_valid    = 1'b0;
  logic [64:0] held_word;
  bit          mid_record    = 1'b0;
  int          valid_cycles  = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_index = 0;
      held_valid = 1'b0;
      mid_record = 1'b0;
    end else begin
      if (held_valid && (!stats_valid || {stats_last, stats_data} !== held_word))
        fail("word changed or withdrawn while stats_ready was low");
      if (mid_record && !stats_valid)
        fail("stats_valid fell inside a record");
      if (stats_valid)
        valid_cycles++;

      held_valid = stats_valid && !stats_ready;
      held_word  = {stats_last, stats_data};

      if (stats_valid && stats_ready) begin
        if (expected.size() == 0)
          fail("word with no record expected");
        else begin
          if (stats_data !== expected[0])
            fail($sformatf("record %0d word %0d is %016h, expected %016h", records_received, word_index,
                           stats_data, expected[0]));
          void'(expected.pop_front());
        end
        if (stats_last != (word_index == WORDS - 1))
          fail($sformatf("stats_last %0d on word %0d", stats_last, word_index));
        mid_record = !stats_last;
        word_index = stats_last ? 0 : word_index + 1;
        if (stats_last)
          records_received++;
      end
    end
    stats_ready <= $urandom_range(1, 100) <= ready_percent;
  end

  // Write against read on one SRAM
  int write_during_read  = 0;
  int read_before_write  = 0;

  always @(posedge clk) begin
    if (rst_n && u_stats_queue.reader_active) begin
      if ((u_stats_queue.write_cb && !u_stats_queue.reader_component) ||
          (u_stats_queue.write_cr && u_stats_queue.reader_component))
        write_during_read++;
      if (u_stats_queue.stage_valid && !u_stats_queue.write_fire)
        read_before_write++;
    end
  end

  task automatic drain(input int limit);
    int cycles;

    cycles = 0;
    while ((expected.size() != 0 || record_valid || in_pipe) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d words never left the queue", expected.size()));
  endtask

  initial begin
    int issued_before;
    int stalled_cycles;

    rst_n = 1'b0;
    record_valid = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Steady flow with the DMA always ready: a record leaves in 21 consecutive cycles
    $display("order and full rate with the DMA always ready");
    ready_percent = 100;
    source_gap    = 60;
    source_enable = 1'b1;
    repeat (3000) @(posedge clk);
    source_enable = 1'b0;
    drain(2000);
    if (valid_cycles != records_received * WORDS)
      fail($sformatf("%0d valid cycles for %0d records", valid_cycles, records_received));
    $display("  %0d records, %0d valid cycles", records_received, valid_cycles);

    // Records back to back and a DMA that stalls at random: writes and reads meet on one SRAM
    $display("write against read on one SRAM");
    ready_percent = 60;
    source_gap    = 0;
    source_enable = 1'b1;
    repeat (20000) @(posedge clk);
    source_enable = 1'b0;
    drain(5000);
    $display("  %0d records, %0d writes inside a read, %0d write cycles lost to a read", records_received,
             write_during_read, read_before_write);
    if (write_during_read == 0 || read_before_write == 0)
      fail("writes and reads never met on one SRAM");

    // A DMA stall fills six slots of each component, then holds the source
    $display("DMA stall");
    ready_percent = 0;
    repeat (10) @(posedge clk);
    issued_before = records_issued;
    source_enable = 1'b1;
    stalled_cycles = 0;
    while (stalled_cycles < 500) begin
      @(posedge clk);
      stalled_cycles = (slot_free_cb || slot_free_cr) ? 0 : stalled_cycles + 1;
    end
    if (records_issued - issued_before != 12)
      fail($sformatf("%0d records stored during the stall, expected 12", records_issued - issued_before));
    if (u_stats_queue.stored_cb != 3'd6 || u_stats_queue.stored_cr != 3'd6)
      fail("six slots per component not full");
    if (int'(u_stats_queue.order_count) + int'(u_stats_queue.reader_active) != 12)
      fail($sformatf("%0d complete records held", int'(u_stats_queue.order_count) + int'(u_stats_queue.reader_active)));
    ready_percent = 100;
    repeat (2000) @(posedge clk);
    source_enable = 1'b0;
    drain(5000);
    $display("  12 records held, then %0d records in all", records_received);

    // A core reset cuts the record being read, and the queue starts empty
    $display("core reset during a read");
    ready_percent = 30;
    source_gap    = 0;
    source_enable = 1'b1;
    repeat (1500) @(posedge clk);
    wait (stats_valid && word_index > 3);
    @(negedge clk);
    rst_n = 1'b0;
    source_enable = 1'b0;
    expected.delete();
    repeat (4) @(posedge clk);
    if (stats_valid)
      fail("stats_valid high in reset");
    @(negedge clk);
    rst_n = 1'b1;
    ready_percent = 80;
    source_enable = 1'b1;
    repeat (3000) @(posedge clk);
    source_enable = 1'b0;
    drain(5000);

    if (ctu_pulses == 0)
      fail("no ctu_done pulse");
    if (errors != 0)
      $fatal(1, "queue_tb FAILED with %0d errors", errors);
    $display("queue_tb PASSED (%0d records)", records_received);
    $finish;
  end

endmodule
