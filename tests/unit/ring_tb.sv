`timescale 1ps/1ps
// Unit testbench of the register ring: two ring nodes in one loop, each with its own core settings
module ring_tb;

  localparam int  CAND_FILTERS = 4;
  localparam int  NODES        = 2;
  localparam int  COEFF_BITS   = 2*CAND_FILTERS*28;
  localparam time CORE_PERIOD  = 952;
  localparam time RING_PERIOD  = 10000;
  localparam int  LOG_DEPTH    = 1024;

  localparam logic [6:0] STATUS = 7'h00;
  localparam logic [6:0] COMMIT = 7'h01;
  localparam logic [6:0] WIDTH  = 7'h02;
  localparam logic [6:0] HEIGHT = 7'h03;

  // Clocks
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD/2) clk = !clk;

  initial begin
    #3217;
    forever #(RING_PERIOD/2) ring_clk = !ring_clk;
  end

  // Pairs of ring node and core settings
  logic                  rst_pin_n      [NODES];
  logic                  ring_rst_pin_n [NODES];
  logic                  core_reset_n   [NODES];
  logic [7:0]            ring_link      [NODES+1];
  logic [13:0]           staging_width  [NODES];
  logic [13:0]           staging_height [NODES];
  logic [COEFF_BITS-1:0] staging_coeff  [NODES];
  logic                  commit_request [NODES];
  logic                  status_acknowledge [NODES];
  logic                  commit_acknowledge [NODES];
  logic                  status_request [NODES];
  logic [11:0]           status_word    [NODES];
  logic                  luma_event     [NODES];
  logic                  chroma_event   [NODES];
  logic                  ctu_done       [NODES];
  logic                  pending_valid  [NODES];
  logic                  take_pending   [NODES];
  logic                  take_set       [NODES];
  logic [13:0]           set_width      [NODES][2];
  logic [13:0]           set_height     [NODES][2];
  logic [COEFF_BITS-1:0] set_coeff      [NODES][2];
  logic [7:0]            set_count      [NODES][2];

  // Probes
  logic                  take_commit    [NODES];
  logic                  status_capture [NODES];
  logic                  ring_reset_n   [NODES];
  logic [13:0]           pending_width  [NODES];
  logic [13:0]           pending_height [NODES];
  logic [COEFF_BITS-1:0] pending_coeff  [NODES];
  logic [7:0]            pending_count  [NODES];

  logic [7:0] master_byte = 8'h00;

  assign ring_link[0] = master_byte;

  for (genvar n = 0; n < NODES; n++) begin : pair
    reset_sync u_core_reset (
      .clk       (clk),
      .rst_pin_n (rst_pin_n[n]),
      .rst_n     (core_reset_n[n])
    );

    ring_node #(.CAND_FILTERS(CAND_FILTERS)) u_ring_node (
      .ring_clk           (ring_clk),
      .ring_rst_n         (ring_rst_pin_n[n]),
      .scan_en            (1'b0),
      .ring_in            (ring_link[n]),
      .ring_out           (ring_link[n+1]),
      .staging_width      (staging_width[n]),
      .staging_height     (staging_height[n]),
      .staging_coeff      (staging_coeff[n]),
      .commit_request     (commit_request[n]),
      .status_acknowledge (status_acknowledge[n]),
      .commit_acknowledge (commit_acknowledge[n]),
      .status_request     (status_request[n]),
      .status_word        (status_word[n])
    );

    core_settings #(.CAND_FILTERS(CAND_FILTERS)) u_core_settings (
      .clk                  (clk),
      .rst_n                (core_reset_n[n]),
      .scan_en              (1'b0),
      .staging_width        (staging_width[n]),
      .staging_height       (staging_height[n]),
      .staging_coeff        (staging_coeff[n]),
      .commit_request       (commit_request[n]),
      .status_acknowledge   (status_acknowledge[n]),
      .commit_acknowledge   (commit_acknowledge[n]),
      .status_request       (status_request[n]),
      .status_word          (status_word[n]),
      .luma_framing_event   (luma_event[n]),
      .chroma_framing_event (chroma_event[n]),
      .ctu_done             (ctu_done[n]),
      .pending_valid        (pending_valid[n]),
      .take_pending         (take_pending[n]),
      .take_set             (take_set[n]),
      .set0_width           (set_width[n][0]),
      .set0_height          (set_height[n][0]),
      .set0_coeff           (set_coeff[n][0]),
      .set0_count           (set_count[n][0]),
      .set1_width           (set_width[n][1]),
      .set1_height          (set_height[n][1]),
      .set1_coeff           (set_coeff[n][1]),
      .set1_count           (set_count[n][1])
    );

    assign take_commit[n]    = u_core_settings.take_commit;
    assign status_capture[n] = u_ring_node.status_capture && u_ring_node.reset_n;
    assign ring_reset_n[n]   = u_ring_node.reset_n;
    assign pending_width[n]  = u_core_settings.pending_width;
    assign pending_height[n] = u_core_settings.pending_height;
    assign pending_coeff[n]  = u_core_settings.pending_coeff;
    assign pending_count[n]  = u_core_settings.pending_count;
  end

  // Error count and watchdog
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  initial begin
    #50ms;
    $fatal(1, "ERROR watchdog: bench did not finish");
  end

  // Ring master
  int unsigned ring_cycle = 0;
  logic [7:0]  returned [LOG_DEPTH];

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk)
    returned[ring_cycle % LOG_DEPTH] = ring_link[NODES];

  // Bytes are driven at the falling edge and come back NODES cycles later.
  task automatic send_bytes(input logic [7:0] bytes [$], output logic [7:0] back [$]);
    int unsigned start;

    @(negedge ring_clk);
    start = ring_cycle;
    foreach (bytes[i]) begin
      master_byte = bytes[i];
      @(negedge ring_clk);
    end
    master_byte = 8'h00;
    repeat (NODES) @(negedge ring_clk);
    back = {};
    foreach (bytes[i])
      back.push_back(returned[(start + i + NODES) % LOG_DEPTH]);
  endtask

  function automatic void frame_bytes(input bit write, input int hop, input logic [6:0] address,
                                      input logic [15:0] data, ref logic [7:0] bytes [$]);
    bytes.push_back({1'b1, write, 3'(hop), 3'b000});
    bytes.push_back({1'b0, address});
    bytes.push_back({1'b0, data[6:0]});
    bytes.push_back({1'b0, data[13:7]});
    bytes.push_back({6'b000000, data[15:14]});
  endfunction

  // One frame, checked for the hop count and the untouched fields on its way back
  task automatic access(input bit write, input int hop, input logic [6:0] address, input logic [15:0] data,
                        output bit done, output logic [15:0] read_data);
    logic [7:0] bytes [$];
    logic [7:0] back [$];

    frame_bytes(write, hop, address, data, bytes);
    send_bytes(bytes, back);
    if (back[0] != {1'b1, write, 3'(hop - NODES), 3'b000})
      fail($sformatf("header came back as %02h for hop %0d", back[0], hop));
    if (back[1] != bytes[1])
      fail($sformatf("address byte came back as %02h", back[1]));
    if (back[4][5:2] != 4'b0000)
      fail($sformatf("last byte came back as %02h", back[4]));
    done      = back[4][6];
    read_data = {back[4][1:0], back[3][6:0], back[2][6:0]};
    if (write && back[2] != bytes[2] || write && back[3] != bytes[3] || write && back[4][1:0] != bytes[4][1:0])
      fail("write data changed on the ring");
  endtask

  // Firmware view of the staging registers, per node
  logic [13:0]           shadow_width  [NODES];
  logic [13:0]           shadow_height [NODES];
  logic [COEFF_BITS-1:0] shadow_coeff  [NODES];

  task automatic clear_shadow(input int node);
    shadow_width[node]  = '0;
    shadow_height[node] = '0;
    shadow_coeff[node]  = '0;
  endtask

  function automatic logic [15:0] shadow_value(input int node, input logic [6:0] address);
    int base;

    base = (int'(address[3]) * CAND_FILTERS + int'(address[2:1])) * 28;
    if (address == WIDTH)
      return {2'b00, shadow_width[node]};
    if (address == HEIGHT)
      return {2'b00, shadow_height[node]};
    if (address[6:4] == 3'b001 && int'(address[2:1]) < CAND_FILTERS)
      return address[0] ? {4'h0, shadow_coeff[node][base+16 +: 12]} : shadow_coeff[node][base +: 16];
    return 16'h0000;
  endfunction

  task automatic write_register(input int node, input logic [6:0] address, input logic [15:0] data,
                                input bit expect_done);
    bit          done;
    logic [15:0] unused;
    int          base;

    access(1'b1, node, address, data, done, unused);
    if (done != expect_done)
      fail($sformatf("node %0d write %02h: done %0d, expected %0d", node, address, done, expect_done));
    if (done) begin
      base = (int'(address[3]) * CAND_FILTERS + int'(address[2:1])) * 28;
      if (address == WIDTH)
        shadow_width[node] = data[13:0];
      else if (address == HEIGHT)
        shadow_height[node] = data[13:0];
      else if (address[6:4] == 3'b001 && int'(address[2:1]) < CAND_FILTERS) begin
        if (address[0])
          shadow_coeff[node][base+16 +: 12] = data[11:0];
        else
          shadow_coeff[node][base +: 16] = data;
      end
    end
  endtask

  task automatic read_register(input int node, input logic [6:0] address, output logic [15:0] value);
    bit done;

    access(1'b0, node, address, 16'h0000, done, value);
    if (!done)
      fail($sformatf("node %0d read %02h: done clear", node, address));
  endtask

  task automatic check_register(input int node, input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;

    read_register(node, address, value);
    if (value !== expected)
      fail($sformatf("node %0d register %02h reads %04h, expected %04h", node, address, value, expected));
  endtask

  task automatic wait_status(input int node, input logic [15:0] mask, input logic [15:0] expected,
                             input string what);
    logic [15:0] value;

    for (int poll = 0; poll < 200; poll++) begin
      read_register(node, STATUS, value);
      if ((value & mask) == expected)
        return;
    end
    fail($sformatf("node %0d: %s never seen in STATUS (last %04h)", node, what, value));
  endtask

  // Fresh random staging values, then a commit that must complete
  task automatic load_staging(input int node);
    write_register(node, WIDTH, 16'($urandom_range(8, 8192)), 1'b1);
    write_register(node, HEIGHT, 16'($urandom_range(8, 8192)), 1'b1);
    for (int address = 'h10; address < 'h10 + 8*2; address++)
      write_register(node, 7'(address), 16'($urandom), 1'b1);
  endtask

  int copies [NODES];

  task automatic commit_and_wait(input int node);
    int copies_before;

    copies_before = copies[node];
    write_register(node, COMMIT, 16'h0001, 1'b1);
    wait_status(node, 16'h0004, 16'h0000, "busy clear after a commit");
    if (copies[node] == copies_before)
      fail($sformatf("node %0d: commit finished without a copy", node));
  endtask

  // Resets
  task automatic ring_reset_pulse(input int node, input int cycles);
    ring_rst_pin_n[node] = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_pin_n[node] = 1'b1;
    clear_shadow(node);
  endtask

  task automatic core_reset_pulse(input int node, input int cycles);
    rst_pin_n[node] = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_pin_n[node] = 1'b1;
  endtask

  // Core side: picture starts take the pending settings, CTUs and framing events feed the status
  bit auto_take    [NODES];
  bit take_request [NODES];
  bit take_choice  [NODES];
  bit ctu_stream   [NODES];
  int ctu_burst    [NODES];
  int ctu_expected [NODES];

  for (genvar n = 0; n < NODES; n++) begin : core_side
    always @(posedge clk) begin
      if (!core_reset_n[n])
        take_pending[n] <= 1'b0;
      else
        take_pending[n] <= pending_valid[n] && !take_pending[n] &&
                           (take_request[n] || auto_take[n] && $urandom_range(0, 7) == 0);
      take_set[n] <= take_request[n] ? take_choice[n] : 1'($urandom_range(0, 1));
      if (take_pending[n])
        take_request[n] = 1'b0;
    end

    always @(posedge clk) begin
      if (!core_reset_n[n])
        ctu_expected[n] = 0;
      else if (ctu_done[n])
        ctu_expected[n] = (ctu_expected[n] + 1) % 256;
      ctu_done[n] <= !ctu_done[n] && (ctu_burst[n] > 0 || ctu_stream[n] && $urandom_range(0, 40) == 0);
      if (!ctu_done[n] && ctu_burst[n] > 0)
        ctu_burst[n]--;
    end
  end

  task automatic take_once(input int node, input bit set);
    take_choice[node]  = set;
    take_request[node] = 1'b1;
    while (take_request[node])
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic pulse_event(input int node, input bit chroma);
    @(posedge clk);
    if (chroma)
      chroma_event[node] <= 1'b1;
    else
      luma_event[node] <= 1'b1;
    @(posedge clk);
    chroma_event[node] <= 1'b0;
    luma_event[node]   <= 1'b0;
  endtask

  // Crossing monitors
  // A bus qualified through two synchronizer flops is always at least one ring cycle old when it is
  // sampled, so a younger bus means the other side changed it under a live request.
  realtime               staging_changed [NODES];
  realtime               word_changed    [NODES];
  logic [13:0]           committed_width  [NODES];
  logic [13:0]           committed_height [NODES];
  logic [COEFF_BITS-1:0] committed_coeff  [NODES];

  for (genvar n = 0; n < NODES; n++) begin : monitor
    logic [COEFF_BITS+27:0] staging_seen;
    logic [11:0]            word_seen;

    always @(posedge ring_clk) begin
      #1;
      if ({staging_width[n], staging_height[n], staging_coeff[n]} !== staging_seen)
        staging_changed[n] = $realtime;
      staging_seen = {staging_width[n], staging_height[n], staging_coeff[n]};
    end

    always @(posedge clk) begin
      #1;
      if (status_word[n] !== word_seen)
        word_changed[n] = $realtime;
      word_seen = status_word[n];
    end

    always @(posedge commit_request[n]) begin
      committed_width[n]  = staging_width[n];
      committed_height[n] = staging_height[n];
      committed_coeff[n]  = staging_coeff[n];
    end

    always @(posedge clk) begin
      if (take_commit[n] && core_reset_n[n]) begin
        copies[n]++;
        if ($realtime - staging_changed[n] < RING_PERIOD)
          fail($sformatf("node %0d: staging copied %0t ps after it changed", n, $realtime - staging_changed[n]));
        if (staging_width[n] !== committed_width[n] || staging_height[n] !== committed_height[n] ||
            staging_coeff[n] !== committed_coeff[n])
          fail($sformatf("node %0d: core copied staging that differs from the committed values", n));
      end
    end

    always @(posedge clk) begin
      if (take_pending[n] && core_reset_n[n]) begin
        logic set;
        logic [13:0] width;
        logic [13:0] height;
        logic [COEFF_BITS-1:0] coeff;
        logic [7:0] count;

        set    = take_set[n];
        width  = pending_width[n];
        height = pending_height[n];
        coeff  = pending_coeff[n];
        count  = pending_count[n];
        @(negedge clk);
        if (set_width[n][set] !== width || set_height[n][set] !== height || set_coeff[n][set] !== coeff ||
            set_count[n][set] !== count)
          fail($sformatf("node %0d: set %0d differs from the pending settings it took", n, set));
      end
    end

    always @(posedge ring_clk) begin
      if (status_capture[n] && $realtime - word_changed[n] < RING_PERIOD)
        fail($sformatf("node %0d: status word captured %0t ps after it changed", n, $realtime - word_changed[n]));
    end
  end

  // Tests
  logic [15:0] value;
  bit          done;

  task automatic test_registers();
    logic [15:0] data;
    logic [6:0]  unlisted [5];

    unlisted = '{7'h04, 7'h0F, 7'h20, 7'h55, 7'h7F};

    $display("registers: writes, reads, done bits and hop counts");
    for (int node = 0; node < NODES; node++) begin
      load_staging(node);
      check_register(node, WIDTH, shadow_value(node, WIDTH));
      check_register(node, HEIGHT, shadow_value(node, HEIGHT));
      for (int address = 'h10; address < 'h20; address++)
        check_register(node, 7'(address), shadow_value(node, 7'(address)));
      check_register(node, COMMIT, 16'h0000);
    end

    // Upper bits of WIDTH and COEF_HI are not stored
    write_register(0, WIDTH, 16'hFFFF, 1'b1);
    check_register(0, WIDTH, 16'h3FFF);
    write_register(0, 7'h11, 16'hFFFF, 1'b1);
    check_register(0, 7'h11, 16'h0FFF);

    // Unlisted addresses read 0 and ignore writes, with done set
    foreach (unlisted[i]) begin
      data = 16'($urandom);
      write_register(1, unlisted[i], data, 1'b1);
      check_register(1, unlisted[i], 16'h0000);
    end
    check_register(1, WIDTH, shadow_value(1, WIDTH));

    // Frames for positions beyond the loop pass untouched
    for (int hop = NODES; hop < 8; hop++) begin
      access(1'b1, hop, WIDTH, 16'h1234, done, value);
      if (done)
        fail($sformatf("frame with hop %0d was executed", hop));
      access(1'b0, hop, WIDTH, 16'h2A55, done, value);
      if (done || value != 16'h2A55)
        fail($sformatf("read with hop %0d came back as %04h, done %0d", hop, value, done));
    end
    check_register(0, WIDTH, shadow_value(0, WIDTH));
    check_register(1, WIDTH, shadow_value(1, WIDTH));
  endtask

  task automatic test_abandon();
    logic [7:0] bytes [$];
    logic [7:0] back [$];

    $display("abandon: a header inside a frame starts a new frame");
    frame_bytes(1'b1, 0, WIDTH, 16'h0ABC, bytes);
    bytes = bytes[0:2];
    frame_bytes(1'b0, 0, WIDTH, 16'h0000, bytes);
    send_bytes(bytes, back);
    if (back[3] != {1'b1, 1'b0, 3'(0 - NODES), 3'b000})
      fail("second header did not come back decremented");
    if (!back[7][6] || {back[7][1:0], back[6][6:0], back[5][6:0]} != shadow_value(0, WIDTH))
      fail("read after an abandoned write returned the wrong data");
    check_register(0, WIDTH, shadow_value(0, WIDTH));
  endtask

  task automatic test_node_in_reset();
    $display("node in reset: bytes pass, hop decrements, the next node is still position 1");
    ring_rst_pin_n[0] = 1'b0;
    repeat (4) @(posedge ring_clk);
    write_register(0, WIDTH, 16'h0101, 1'b0);
    access(1'b0, 0, WIDTH, 16'h1357, done, value);
    if (done || value != 16'h1357)
      fail("node in reset answered a read");
    write_register(1, WIDTH, 16'h0202, 1'b1);
    check_register(1, WIDTH, 16'h0202);
    @(negedge ring_clk);
    ring_rst_pin_n[0] = 1'b1;
    clear_shadow(0);

    // First frame allowed after the reset: the header arrives 4 cycles after the pin rises
    repeat (3) @(negedge ring_clk);
    write_register(0, WIDTH, 16'h0303, 1'b1);
    check_register(0, WIDTH, 16'h0303);
    check_register(0, HEIGHT, 16'h0000);
  endtask

  task automatic test_commit();
    logic [13:0]           first_width;
    logic [COEFF_BITS-1:0] first_coeff;
    int                    copies_before;

    $display("commit: taken only when pending is empty, refused writes while busy");
    auto_take[0] = 1'b0;
    core_reset_pulse(0, 4);
    repeat (80) @(posedge clk);
    wait_status(0, 16'h0003, 16'h0000, "configured and pending clear after a core reset");

    load_staging(0);
    first_width = shadow_width[0];
    first_coeff = shadow_coeff[0];
    write_register(0, COMMIT, 16'h0001, 1'b1);
    wait_status(0, 16'h0007, 16'h0003, "configured, pending and busy clear");
    if (!pending_valid[0] || pending_width[0] != first_width || pending_coeff[0] != first_coeff)
      fail("first commit not in the pending register");

    // A second commit stays busy while the first waits for its picture
    load_staging(0);
    copies_before = copies[0];
    write_register(0, COMMIT, 16'h0001, 1'b1);
    repeat (30) @(posedge ring_clk);
    check_register(0, STATUS, 16'h0007);
    if (copies[0] != copies_before)
      fail("commit copied while pending was full");

    // Writes that are refused while busy, and those that are not
    write_register(0, WIDTH, 16'h0111, 1'b0);
    write_register(0, HEIGHT, 16'h0111, 1'b0);
    write_register(0, 7'h1D, 16'h0111, 1'b0);
    write_register(0, COMMIT, 16'h0001, 1'b0);
    write_register(0, 7'h30, 16'h0111, 1'b1);
    check_register(0, STATUS, 16'h000F);
    check_register(0, WIDTH, shadow_value(0, WIDTH));
    check_register(0, 7'h1D, shadow_value(0, 7'h1D));
    write_register(0, STATUS, 16'h0008, 1'b1);
    check_register(0, STATUS, 16'h0007);

    // The picture start frees pending, then the second commit is copied
    take_once(0, 1'b0);
    wait_status(0, 16'h0007, 16'h0003, "busy clear after the picture start");
    if (copies[0] != copies_before + 1)
      fail("second commit not copied once pending was free");
    if (set_width[0][0] != first_width || set_coeff[0][0] != first_coeff || set_count[0][0] != 8'd1)
      fail("set 0 does not hold the first commit");
    if (pending_count[0] != 8'd2 || pending_width[0] != shadow_width[0])
      fail("pending does not hold the second commit");
    take_once(0, 1'b1);
    wait_status(0, 16'h0007, 16'h0001, "pending clear after the second picture start");
    if (set_width[0][1] != shadow_width[0] || set_count[0][1] != 8'd2)
      fail("set 1 does not hold the second commit");
    if (set_width[0][0] != first_width || set_count[0][0] != 8'd1)
      fail("the second picture start changed set 0");
    auto_take[0] = 1'b1;
  endtask

  task automatic test_status();
    $display("status: CTU count, sticky framing bits and their clearing");
    ctu_stream[0] = 1'b0;
    repeat (20) @(posedge clk);
    ctu_burst[0] = 300;
    while (ctu_burst[0] > 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (ctu_expected[0] != 300 % 256)
      fail($sformatf("CTU model counted %0d", ctu_expected[0]));
    wait_status(0, 16'hFF30, {8'(ctu_expected[0]), 8'h00}, "CTU count");
    pulse_event(0, 1'b0);
    wait_status(0, 16'h0030, 16'h0010, "luma framing bit");
    pulse_event(0, 1'b1);
    wait_status(0, 16'h0030, 16'h0030, "chroma framing bit");
    repeat (20) @(posedge ring_clk);
    check_register(0, STATUS, {8'(ctu_expected[0]), 8'h31});
    write_register(0, STATUS, 16'h0010, 1'b1);
    check_register(0, STATUS, {8'(ctu_expected[0]), 8'h21});
    write_register(0, STATUS, 16'hFFFF, 1'b1);
    check_register(0, STATUS, {8'(ctu_expected[0]), 8'h01});
    check_register(1, STATUS, 16'h0000);

    // Clears that land in the same cycle as a capture setting the bit, which must leave it set
    luma_event[0]   <= 1'b1;
    chroma_event[0] <= 1'b1;
    for (int gap = 0; gap < 12; gap++) begin
      repeat (gap) @(posedge ring_clk);
      write_register(0, STATUS, 16'h0030, 1'b1);
    end
    luma_event[0]   <= 1'b0;
    chroma_event[0] <= 1'b0;
    repeat (20) @(posedge ring_clk);
    write_register(0, STATUS, 16'h0030, 1'b1);
    check_register(0, STATUS, {8'(ctu_expected[0]), 8'h01});
    if (clear_collisions == 0)
      fail("no clear met a capture that sets the bit");
  endtask

  int clear_collisions = 0;

  always @(posedge ring_clk)
    if (pair[0].u_ring_node.status_capture && pair[0].u_ring_node.status_clear[4] && status_word[0][2])
      clear_collisions++;

  // Each reset alone, or both at minimum length, at every offset across a commit handshake
  task automatic sweep_commit(input int which);
    int unsigned offset;
    int          runs;
    int          copies_at_release;
    bit          request_at_release;
    string       names [3];

    names = '{"ring reset", "core reset", "both resets"};
    runs  = 0;
    for (offset = 30000; offset < 170000; offset += (which == 1 ? 700 : 1300)) begin
      load_staging(0);
      fork
        access(1'b1, 0, COMMIT, 16'h0001, done, value);
        begin
          #(offset);
          fork
            if (which != 1)
              ring_reset_pulse(0, 4);
            if (which != 0) begin
              core_reset_pulse(0, 4);
              request_at_release = commit_request[0];
              copies_at_release  = copies[0];
            end
          join
        end
      join

      // A commit still requested when the core leaves reset must be copied
      if (which == 1 && request_at_release) begin
        repeat (10) @(posedge clk);
        if (commit_request[0] && copies[0] == copies_at_release)
          fail($sformatf("commit requested at the core's release was not copied (offset %0d)", offset));
      end

      repeat (4) @(negedge ring_clk);
      wait_status(0, 16'h0004, 16'h0000, $sformatf("busy clear after %s at %0d ps", names[which], offset));
      if (which != 1)
        check_register(0, WIDTH, 16'h0000);
      load_staging(0);
      commit_and_wait(0);
      runs++;
    end
    $display("  %s during a commit: %0d offsets", names[which], runs);
  endtask

  // Ring reset while a second commit waits for pending, with the picture start that frees pending
  // placed at every half core cycle around the reset's own edge
  task automatic sweep_waiting_commit();
    int runs;

    runs = 0;
    auto_take[0] = 1'b0;
    for (int unsigned take_time = 10000; take_time < 32000; take_time += 476) begin
      if (pending_valid[0])
        take_once(0, 1'($urandom_range(0, 1)));
      load_staging(0);
      commit_and_wait(0);
      load_staging(0);
      write_register(0, COMMIT, 16'h0001, 1'b1);
      repeat (10) @(posedge ring_clk);
      #1;
      fork
        ring_reset_pulse(0, 4);
        begin
          #(take_time);
          take_once(0, 1'($urandom_range(0, 1)));
        end
      join
      repeat (4) @(negedge ring_clk);
      wait_status(0, 16'h0004, 16'h0000, "busy clear after a ring reset with a commit waiting");
      runs++;
    end
    if (pending_valid[0])
      take_once(0, 1'($urandom_range(0, 1)));
    auto_take[0] = 1'b1;
    $display("  ring reset with a commit waiting for pending: %0d offsets", runs);
  endtask

  // Each reset alone at every offset across a status transfer
  task automatic sweep_status(input int which);
    int unsigned offset;
    int          runs;

    runs = 0;
    for (offset = 0; offset < 120000; offset += 900) begin
      ctu_stream[0] = 1'b1;
      repeat (10) @(posedge clk);
      @(posedge status_request[0]);
      #(offset);
      ctu_stream[0] = 1'b0;
      if (which == 0)
        ring_reset_pulse(0, 4);
      else
        core_reset_pulse(0, 4);
      repeat (4) @(negedge ring_clk);
      if (which == 0) begin
        read_register(0, STATUS, value);
        if ((value & 16'h003C) != 16'h0000)
          fail($sformatf("STATUS %04h after a ring reset", value));
        wait_status(0, 16'hFF03, {8'(ctu_expected[0]), 8'h01}, "status restored after a ring reset");
      end else
        wait_status(0, 16'hFF03, 16'h0000, "count and configured clear after a core reset");
      commit_and_wait(0);
      runs++;
    end
    $display("  %s during a status transfer: %0d offsets", which == 0 ? "ring reset" : "core reset", runs);
  endtask

  initial begin
    for (int n = 0; n < NODES; n++) begin
      rst_pin_n[n]      = 1'b0;
      ring_rst_pin_n[n] = 1'b0;
      luma_event[n]     = 1'b0;
      chroma_event[n]   = 1'b0;
      ctu_done[n]       = 1'b0;
      auto_take[n]      = 1'b1;
      take_request[n]   = 1'b0;
      ctu_burst[n]      = 0;
      ctu_stream[n]     = 1'b0;
      copies[n]         = 0;
      clear_shadow(n);
    end
    repeat (6) @(posedge ring_clk);
    for (int n = 0; n < NODES; n++) begin
      rst_pin_n[n]      = 1'b1;
      ring_rst_pin_n[n] = 1'b1;
    end
    repeat (6) @(posedge ring_clk);

    test_registers();
    test_abandon();
    test_node_in_reset();
    test_commit();
    test_status();
    $display("resets across the handshakes");
    sweep_commit(0);
    sweep_commit(1);
    sweep_commit(2);
    sweep_waiting_commit();
    sweep_status(0);
    sweep_status(1);

    if (errors != 0)
      $fatal(1, "ring_tb FAILED with %0d errors", errors);
    $display("ring_tb PASSED (%0d commits copied by node 0)", copies[0]);
    $finish;
  end

endmodule
