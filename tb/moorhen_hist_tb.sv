// Moorhen-HIST top-level testbench
`timescale 1ns / 1ps

module moorhen_hist_tb;

  // Sizes
  localparam int ScriptWords = 16384;
  localparam int GoldWords = 65536;
  localparam int Records = 256;
  localparam int Segments = 128;
  localparam int BinWords = 1024;
  localparam int MaxReported = 100;

  // Script operations, as written by model/stimulus.py
  localparam logic [7:0] OpEnd = 8'h00;
  localparam logic [7:0] OpCycle = 8'h01;
  localparam logic [7:0] OpImage = 8'h02;
  localparam logic [7:0] OpFirmware = 8'h03;
  localparam logic [7:0] OpPixReset = 8'h04;
  localparam logic [7:0] OpMcuReset = 8'h05;
  localparam logic [7:0] OpBothReset = 8'h06;
  localparam logic [7:0] OpMode = 8'h07;
  localparam logic [7:0] OpStep = 8'h08;
  localparam logic [7:0] OpStamp = 8'h09;

  localparam logic [7:0] FwCheckFrame = 8'h01;
  localparam logic [7:0] FwCheckStatus = 8'h02;
  localparam logic [7:0] FwReader = 8'h03;
  localparam logic [7:0] FwRace = 8'h04;
  localparam logic [7:0] FwIrqRace = 8'h05;
  localparam logic [7:0] FwHold = 8'h06;
  localparam logic [7:0] FwStop = 8'h07;
  localparam logic [7:0] FwRead = 8'h08;
  localparam logic [7:0] FwFigures = 8'h09;

  localparam int IrqAny = 0;
  localparam int IrqHigh = 1;
  localparam int IrqLow = 2;
  localparam int IrqNotLost = 3;

  localparam int AtOnce = 0;
  localparam int AfterAccept = 1;
  localparam int AfterMcuEdge = 2;
  localparam int BeforeAcceptEdge = 3;

  localparam logic [31:0] NoRecord = 32'hFFFF_FFFF;
  localparam logic [10:0] AddrFrame = 11'h400;
  localparam logic [10:0] AddrPackets = 11'h401;
  localparam logic [10:0] AddrStream = 11'h402;
  localparam logic [10:0] AddrInfo = 11'h403;
  localparam logic [31:0] InfoWord = 32'h0000_4044;

  localparam int SettleCycles = 300;
  localparam int ClearCycles = 256;
  localparam int ReadyCycles = 280;
  localparam int IrqEdges = 40;

  // Ports
  logic pix_clk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_eof = 1'b0;
  logic [29:0] pix_data0 = '0;
  logic [29:0] pix_data1 = '0;
  logic pkt_valid = 1'b0;
  logic pkt_sop = 1'b0;
  logic pkt_eop = 1'b0;
  logic [7:0] pkt_data = '0;
  logic mcu_clk = 1'b0;
  logic mcu_rst_n = 1'b1;
  logic mcu_req_valid = 1'b0;
  logic mcu_req_ready;
  logic [10:0] mcu_req_addr = '0;
  logic mcu_rsp_valid;
  logic mcu_rsp_ready = 1'b1;
  logic [31:0] mcu_rsp_data;
  logic mcu_rsp_error;
  logic mcu_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  moorhen_hist dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data0(pix_data0),
    .pix_data1(pix_data1),
    .pkt_valid(pkt_valid),
    .pkt_sop(pkt_sop),
    .pkt_eop(pkt_eop),
    .pkt_data(pkt_data),
    .mcu_clk(mcu_clk),
    .mcu_rst_n(mcu_rst_n),
    .mcu_req_valid(mcu_req_valid),
    .mcu_req_ready(mcu_req_ready),
    .mcu_req_addr(mcu_req_addr),
    .mcu_rsp_valid(mcu_rsp_valid),
    .mcu_rsp_ready(mcu_rsp_ready),
    .mcu_rsp_data(mcu_rsp_data),
    .mcu_rsp_error(mcu_rsp_error),
    .mcu_irq(mcu_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real pix_period = 7.272;
  real mcu_period = 20.0;
  real mcu_phase = 0.0;
  real watchdog_us = 20000.0;
  bit follow_gates = 1'b0;
  bit follow_tile_gates = 1'b0;

  // Script and expected frames
  logic [127:0] script_words [0:ScriptWords-1];
  logic [63:0] gold_words [0:GoldWords-1];
  logic [31:0] gold_bins [0:Records*BinWords-1];
  logic [31:0] gold_frame [0:Records-1];
  int gold_records = 0;

  // Frame bookkeeping, by global record index
  realtime close_time [0:Records-1];
  realtime first_pair_time [0:Records-1];
  realtime active_time [0:Records-1];
  realtime last_close_time = -1.0e9;
  int segment = 0;
  int segment_base [0:Segments-1];
  int segment_closes [0:Segments-1];
  int last_frame_seen [0:Segments-1];
  logic [31:0] packets_seen = '0;
  logic [31:0] stream_seen = '0;

  // Reset bookkeeping
  bit started = 1'b0;
  bit pix_in_reset = 1'b1;
  bit mcu_in_reset = 1'b1;
  realtime pix_assert_time = 0.0;
  realtime pix_release_time = 0.0;
  realtime pix_third_edge_time = 0.0;
  realtime pix_ready_time = 0.0;
  realtime mcu_assert_time = 0.0;
  realtime mcu_release_time = 0.0;
  int pix_reset_edges = 0;
  int mcu_release_edges = 0;
  bit pix_ready_seen = 1'b0;
  bit mcu_ready_seen = 1'b0;
  int resets_seen = 0;

  // Read channel monitor state
  bit outstanding = 1'b0;
  logic [10:0] accept_addr = '0;
  realtime accept_time = 0.0;
  int accept_segment = 0;
  int accept_count = 0;
  int response_count = 0;
  logic [31:0] response_data = '0;
  bit response_error = 1'b0;
  bit previous_stall = 1'b0;
  logic [31:0] stall_data = '0;
  bit stall_error = 1'b0;
  bit irq_previous = 1'b0;
  bit ready_previous = 1'b0;
  int mcu_resets = 0;
  int resets_at_first_ready = 0;
  int first_ready_accepts = 0;
  bit irq_watch = 1'b0;
  int irq_watch_edges = 0;
  int irq_watch_record = 0;
  bit fall_check = 1'b0;
  event accept_event;
  event close_event;

  // Drive state
  bit junk = 1'b0;
  bit backpressure = 1'b0;
  bit request_gaps = 1'b0;
  bit ready_when_due = 1'b0;
  bit drive_close = 1'b0;
  bit drive_first = 1'b0;
  bit drive_last = 1'b0;
  int drive_record = -1;
  longint pix_cycles = 0;

  // Firmware
  logic [127:0] firmware_queue [$];
  bit firmware_busy = 1'b0;
  longint reads_done = 0;
  real pixels_measured = 0.0;
  real time_measured = 0.0;
  int frames_measured = 0;
  int readouts_full = 0;
  int readouts_repeated = 0;
  bit measuring = 1'b0;

  int errors = 0;

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= MaxReported) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Stop at once when the controller hangs, since nothing after it can pass.
  task automatic hang(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Test picture, the same function as image_pixel in model/stimulus.py
  function automatic logic [29:0] image_pixel(int unsigned frame, int unsigned x, int unsigned y);
    logic [31:0] mix;
    int noise;
    int phase;
    int ramp;
    int red;
    int green;
    int blue;
    int box_x;
    mix = x * 32'h9E3779B1 + y * 32'h85EBCA77 + frame * 32'hC2B2AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    noise = int'(mix & 32'h3F) - 32;
    phase = int'((x * 3 + y * 16 + frame * 24) & 32'h7FF);
    ramp = phase < 1024 ? phase : 2047 - phase;
    red = ramp + noise;
    green = (ramp >> 1) + int'((y * 40) & 32'h1FF) + noise;
    blue = 1023 - ramp + noise;
    box_x = int'((x + 4096 - frame * 40) & 32'h3FF);
    if (box_x >= 100 && box_x < 260 && y >= 3 && y < 9) begin
      red = 880 + 2 * noise;
      green = red;
      blue = red;
    end
    red = red < 0 ? 0 : (red > 1023 ? 1023 : red);
    green = green < 0 ? 0 : (green > 1023 ? 1023 : green);
    blue = blue < 0 ? 0 : (blue > 1023 ? 1023 : blue);
    return {10'(red), 10'(green), 10'(blue)};
  endfunction

  // Text of a step or figure name, 14 characters padded with spaces
  function automatic string word_text(logic [119:0] bits, bit trim);
    string text = "";
    int last = 1;
    if (trim) begin
      for (int i = 1; i < 15; i++) begin
        if (bits[8*i +: 8] != " ") begin
          last = i;
          break;
        end
      end
    end
    for (int i = 14; i >= last; i--) begin
      text = {text, string'(bits[8*i +: 8])};
    end
    return text;
  endfunction

  // Expected values

  function automatic logic [31:0] expected_word(int base, int frame, logic [10:0] addr);
    if (frame == 0) begin
      return '0;
    end
    if (addr == AddrFrame) begin
      return gold_frame[base + frame - 1];
    end
    return gold_bins[(base + frame - 1) * BinWords + int'(addr)];
  endfunction

  function automatic int closes_before(int seg, realtime limit);
    int count = 0;
    for (int f = 1; f <= segment_closes[seg]; f++) begin
      if (close_time[segment_base[seg] + f - 1] <= limit) begin
        count = f;
      end
    end
    return count;
  endfunction

  // Every response is judged here against the frames that can be readable
  // between acceptance and response.
  function automatic void check_response(logic [10:0] addr, realtime accepted, realtime answered,
                                         int seg, logic [31:0] data, bit error_flag);
    int low;
    int high;
    bit matched;
    string choices;
    if (addr >= 11'h404) begin
      if (!error_flag || data != 0) begin
        fail($sformatf("read of unmapped 0x%03h gave data 0x%08h error %0d, expected error",
                       addr, data, error_flag));
      end
      return;
    end
    if (error_flag) begin
      if (data != 0) begin
        fail($sformatf("error response to 0x%03h carries data 0x%08h", addr, data));
      end
      if (!(resets_seen > 0 && pix_assert_time <= answered
            && (pix_reset_edges < 3 || accepted <= pix_third_edge_time))) begin
        fail($sformatf("unexpected mcu_rsp_error for 0x%03h accepted at %0.3f ns",
                       addr, accepted));
      end
      return;
    end
    if (resets_seen > 0 && accepted >= pix_assert_time && !pix_ready_seen) begin
      fail($sformatf("read of 0x%03h accepted at %0.3f ns during the pixel-side reset got data",
                     addr, accepted));
      return;
    end
    if (resets_seen > 0 && accepted >= pix_assert_time && accepted < pix_ready_time) begin
      fail($sformatf("read of 0x%03h accepted at %0.3f ns during the pixel-side reset got data",
                     addr, accepted));
      return;
    end
    if (addr == AddrInfo) begin
      if (data != InfoWord) begin
        fail($sformatf("INFO read 0x%08h, expected 0x%08h", data, InfoWord));
      end
      return;
    end
    if (addr == AddrPackets || addr == AddrStream) begin
      logic [31:0] last = addr == AddrPackets ? packets_seen : stream_seen;
      if (seg != segment) begin
        return;
      end
      if (data[15:0] < last[15:0] || data[31:16] < last[31:16]) begin
        fail($sformatf("status 0x%03h went back from 0x%08h to 0x%08h", addr, last, data));
      end
      if (addr == AddrPackets) begin
        packets_seen = data;
      end else begin
        stream_seen = data;
      end
      return;
    end
    // A frame that closed over 40 mcu_clk cycles before acceptance has raised
    // mcu_irq, so the read returns that frame or a later one.
    high = closes_before(seg, answered);
    low = closes_before(seg, accepted - (IrqEdges + 2) * mcu_period);
    if (last_frame_seen[seg] > low) begin
      low = last_frame_seen[seg];
    end
    matched = 1'b0;
    choices = "";
    for (int f = low; f <= high; f++) begin
      logic [31:0] expected = expected_word(segment_base[seg], f, addr);
      choices = {choices, $sformatf(" 0x%08h (frame %0d)", expected, f)};
      if (data == expected) begin
        matched = 1'b1;
        if (addr == AddrFrame) begin
          last_frame_seen[seg] = f;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("read of 0x%03h accepted at %0.3f ns gave 0x%08h, expected%s",
                     addr, accepted, data, choices));
    end
  endfunction

  // Script and gold loading

  initial begin : load
    string text;
    logic [63:0] entry;
    int record;
    int ppm;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    follow_gates = $test$plusargs("root_gates");
    follow_tile_gates = $test$plusargs("tile_gates");
    if ($value$plusargs("period_ns=%s", text)) begin
      pix_period = text.atoreal();
    end
    void'($urandom(seed));
    ppm = int'($urandom % 501) - 250;
    mcu_phase = real'($urandom % 20000) / 1000.0;
    mcu_period = 20.0 * (1.0 + real'(ppm) * 1.0e-6);
    for (int i = 0; i < ScriptWords; i++) begin
      script_words[i] = '0;
    end
    for (int i = 0; i < GoldWords; i++) begin
      gold_words[i] = '0;
    end
    for (int i = 0; i < Records * BinWords; i++) begin
      gold_bins[i] = '0;
    end
    for (int i = 0; i < Records; i++) begin
      gold_frame[i] = '0;
      close_time[i] = 1.0e12;
      first_pair_time[i] = 0.0;
      active_time[i] = 0.0;
    end
    for (int i = 0; i < Segments; i++) begin
      segment_base[i] = 0;
      segment_closes[i] = 0;
      last_frame_seen[i] = 0;
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, script_words);
    $readmemh({"tests/cases/", test_name, ".gold.hex"}, gold_words);
    record = -1;
    for (int i = 0; i < GoldWords; i++) begin
      entry = gold_words[i];
      if (entry[63:60] == 4'h1) begin
        record++;
        if (record >= Records || int'(entry[47:32]) != record) begin
          fail($sformatf("gold file record %0d out of order", record));
          break;
        end
        gold_frame[record] = entry[31:0];
      end else if (entry[63:60] == 4'h2 && record >= 0) begin
        gold_bins[record * BinWords + int'(entry[42:32])] = entry[31:0];
      end else begin
        break;
      end
    end
    gold_records = record + 1;
    $display("run %s: seed %0d, pix_clk %0.3f ns, mcu_clk %0.6f ns from %0.3f ns, %0d frames",
             test_name, seed, pix_period, mcu_period, mcu_phase, gold_records);
    if (script_words[0][127:120] == OpEnd) begin
      fail({"no script for run ", test_name});
    end
  end

  // Clocks

  initial begin : pix_clock
    #1;
    forever begin
      #(pix_period / 2.0) pix_clk = ~pix_clk;
    end
  end

  initial begin : mcu_clock
    automatic longint edges = 0;
    #1;
    #(mcu_phase);
    forever begin
      edges++;
      #(1.0 + mcu_phase + real'(edges) * mcu_period / 2.0 - $realtime) mcu_clk = ~mcu_clk;
    end
  end

  initial begin : watchdog
    #(watchdog_us * 1000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Pixel-side bookkeeping at the sampling edge

  always @(posedge pix_clk) begin
    pix_cycles++;
    if (drive_first && drive_record >= 0) begin
      first_pair_time[drive_record] = $realtime;
    end
    if (drive_last && drive_record >= 0) begin
      active_time[drive_record] = $realtime - first_pair_time[drive_record] + pix_period;
    end
    if (drive_close) begin
      int record;
      record = segment_base[segment] + segment_closes[segment];
      if (record < Records) begin
        close_time[record] = $realtime;
      end
      segment_closes[segment]++;
      last_close_time = $realtime;
      irq_watch = !mcu_in_reset;
      irq_watch_edges = 0;
      irq_watch_record = record;
      ->close_event;
    end
  end

  // Reset bookkeeping

  function automatic void pixel_reset_begins();
    int next = segment + 1;
    if (next >= Segments) begin
      fail("too many pixel-side resets for the bench");
      next = Segments - 1;
    end
    segment_base[next] = segment_base[segment] + segment_closes[segment];
    segment_closes[next] = 0;
    last_frame_seen[next] = 0;
    segment = next;
    packets_seen = '0;
    stream_seen = '0;
    pix_assert_time = $realtime;
    pix_reset_edges = 0;
    pix_ready_seen = 1'b0;
    pix_in_reset = 1'b1;
    irq_watch = 1'b0;
    stream_quiet = 1'b0;
    resets_seen++;
  endfunction

  task automatic assert_pix_reset();
    pix_rst_n = 1'b0;
    pixel_reset_begins();
  endtask

  task automatic release_pix_reset();
    pix_rst_n = 1'b1;
    pix_in_reset = 1'b0;
    pix_release_time = $realtime;
  endtask

  task automatic assert_mcu_reset();
    mcu_rst_n = 1'b0;
    mcu_resets++;
    mcu_in_reset = 1'b1;
    mcu_assert_time = $realtime;
    irq_watch = 1'b0;
    fall_check = 1'b0;
    if (outstanding) begin
      $display("  %0.3f ns: request for 0x%03h dropped by mcu_rst_n", $realtime, accept_addr);
    end
    outstanding = 1'b0;
    previous_stall = 1'b0;
  endtask

  task automatic release_mcu_reset();
    mcu_rst_n = 1'b1;
    mcu_in_reset = 1'b0;
    mcu_release_time = $realtime;
    mcu_release_edges = 0;
    mcu_ready_seen = 1'b0;
  endtask

  // The mcu_ side must clear at once when mcu_rst_n falls.
  always @(negedge mcu_rst_n) begin
    #0.1;
    if (started && (mcu_req_ready !== 1'b0 || mcu_rsp_valid !== 1'b0 || mcu_irq !== 1'b0)) begin
      fail($sformatf("mcu_rst_n asserted but ready %b rsp_valid %b irq %b", mcu_req_ready,
                     mcu_rsp_valid, mcu_irq));
    end
  end

  // Read channel monitor

  always @(posedge mcu_clk) begin
    bit ready;
    bit response;
    bit taken;
    bit accepted;
    ready = mcu_req_ready;
    response = mcu_rsp_valid;
    taken = response && mcu_rsp_ready;
    accepted = mcu_req_valid && ready;
    if (resets_seen > 0) begin
      pix_reset_edges++;
      if (pix_reset_edges == 3) begin
        pix_third_edge_time = $realtime;
      end
    end
    if (!started) begin
      // Judge nothing before the first reset has acted.
    end else if (!mcu_rst_n) begin
      if (ready !== 1'b0 || response !== 1'b0 || mcu_irq !== 1'b0) begin
        fail("mcu_ outputs not low while mcu_rst_n is asserted");
      end
    end else begin
      mcu_release_edges++;

      // Ready around the resets
      if (ready === 1'b1) begin
        if (!mcu_ready_seen && mcu_release_edges > 0) begin
          mcu_ready_seen = 1'b1;
        end
        if (pix_reset_edges > 3 && !pix_ready_seen) begin
          if (pix_in_reset || $realtime < pix_release_time + ClearCycles * pix_period) begin
            fail($sformatf("mcu_req_ready high %0d mcu_clk edges after pix_rst_n fell",
                           pix_reset_edges));
          end else begin
            pix_ready_seen = 1'b1;
            pix_ready_time = $realtime;
          end
        end
      end
      if (!mcu_ready_seen && !outstanding && mcu_release_edges == 7 && pix_ready_seen
          && !pix_in_reset) begin
        fail("mcu_req_ready did not rise within 6 mcu_clk edges of the mcu_rst_n release");
      end
      if (!pix_ready_seen && !pix_in_reset && !outstanding && mcu_release_edges > 7
          && $realtime > pix_release_time + ReadyCycles * pix_period + 7 * mcu_period) begin
        fail("mcu_req_ready did not return after the pixel-side reset");
        pix_ready_seen = 1'b1;
        pix_ready_time = $realtime;
      end

      // Handshake
      if (outstanding && ready !== 1'b0) begin
        fail("mcu_req_ready high while a request is outstanding");
      end
      if (response === 1'b1 && !outstanding) begin
        fail("mcu_rsp_valid without an outstanding request");
      end
      if (previous_stall && (response !== 1'b1 || mcu_rsp_data !== stall_data
                             || mcu_rsp_error !== stall_error)) begin
        fail("response changed before it was taken");
      end
      if (outstanding && pix_reset_edges == 8 && response !== 1'b1
          && accept_time <= pix_third_edge_time) begin
        fail("outstanding request not answered after pix_rst_n fell");
      end
      if (mcu_irq === 1'bx || ready === 1'bx || response === 1'bx) begin
        fail("unknown value on an mcu_ output");
      end
      if (taken && outstanding) begin
        response_data = mcu_rsp_data;
        response_error = mcu_rsp_error;
        check_response(accept_addr, accept_time, $realtime, accept_segment, response_data,
                       response_error);
        outstanding = 1'b0;
        response_count++;
      end
      previous_stall = response === 1'b1 && !taken;
      stall_data = mcu_rsp_data;
      stall_error = mcu_rsp_error;
      if (accepted) begin
        if (resets_seen > 0 && !pix_ready_seen && pix_reset_edges > 3) begin
          fail($sformatf("request for 0x%03h accepted while the pixel side is in reset",
                         mcu_req_addr));
        end
        if (!ready_previous && resets_seen + mcu_resets != resets_at_first_ready) begin
          resets_at_first_ready = resets_seen + mcu_resets;
          first_ready_accepts++;
        end
        outstanding = 1'b1;
        accept_addr = mcu_req_addr;
        accept_time = $realtime;
        accept_segment = segment;
        accept_count++;
        if (!mcu_req_addr[10]) begin
          read_serial[mcu_req_addr[9:8]]++;
        end
        if (mcu_req_addr == AddrFrame) begin
          fall_check = $realtime - last_close_time > (IrqEdges + 2) * mcu_period;
        end
        ->accept_event;
      end

      // Interrupt
      if (fall_check && !accepted) begin
        if (mcu_irq === 1'b1 && $realtime - last_close_time > (IrqEdges + 3) * mcu_period) begin
          fail("mcu_irq did not fall in the cycle after a FRAME request was accepted");
        end
        fall_check = 1'b0;
      end
      if (mcu_irq === 1'b1 && !irq_previous
          && $realtime - last_close_time > (IrqEdges + 1) * mcu_period) begin
        fail("mcu_irq rose with no frame closed in the 40 mcu_clk cycles before");
      end
      if (irq_watch) begin
        irq_watch_edges++;
        if (mcu_irq === 1'b1) begin
          irq_watch = 1'b0;
        end else if (irq_watch_edges > IrqEdges + 1) begin
          fail($sformatf("mcu_irq did not rise within 40 mcu_clk cycles of frame record %0d",
                         irq_watch_record));
          irq_watch = 1'b0;
        end
      end
    end
    irq_previous = mcu_irq === 1'b1 && mcu_rst_n;
    ready_previous = ready === 1'b1 && mcu_rst_n;
  end

  // Root clock gates
  // Idle tiles must be stopped at their root gate (Clock gating in the
  // specification), which no port of the block shows. The probe in
  // tests/root_gate_probe.sv reaches inside dut and reports every edge of the
  // four root gates to root_gate_edge. It is bound only in the runs with
  // +root_gates, because a probe on every gate cell triples the run time.
  localparam int StreamQuietCycles = 400;
  localparam int ReadQuietCycles = 40;
  localparam int WakeEdges = 4;

  realtime stream_activity_time = 0.0;
  realtime read_activity_time [0:3] = '{default: 0.0};
  realtime wake_time [0:3] = '{default: 0.0};
  bit wake_pending [0:3] = '{default: 1'b0};
  bit gate_reported [0:3] = '{default: 1'b0};
  bit gate_found [0:3] = '{default: 1'b0};
  int idle_edges [0:3] = '{default: 0};
  longint idle_cycles [0:3] = '{default: 0};
  int wakes_checked = 0;

  // Local gate state, used by the probe in tests/tile_gate_probe.sv
  bit stream_quiet = 1'b0;
  bit local_reported [0:3] = '{default: 1'b0};
  int read_serial [0:3] = '{default: 0};
  int local_found [0:3] = '{default: 0};
  int read_gates_found [0:3] = '{default: 0};
  int read_gate_edges [0:3] = '{default: 0};
  int local_edges [0:3] = '{default: 0};
  longint quiet_cycles = 0;

  // A tile is idle once the stream and its reads have been quiet long enough.
  // A close keeps a tile busy for its drain, swap and clear (about 285 cycles
  // from the pins), and a copy slot can follow the last pair by 272 cycles,
  // so 400 quiet cycles leave every tile with nothing in flight.
  function automatic bit tile_idle(int tile);
    return started && pix_rst_n && !pix_in_reset && mcu_rst_n
           && $realtime - stream_activity_time > StreamQuietCycles * pix_period
           && $realtime - read_activity_time[tile] > ReadQuietCycles * pix_period;
  endfunction

  // Mark activity and arm the wake-up check at the sampling edge
  // A frame's first pair sampled at edge c is in S2 at c + 2, sets the gate's
  // enable flop at c + 3, and the tile clock runs from edge c + 4.
  always @(posedge pix_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (wake_pending[t] && $realtime > wake_time[t] + pix_period / 2.0) begin
        fail($sformatf("tile %0d clock did not start %0d edges after a first pair", t,
                       WakeEdges));
        wake_pending[t] = 1'b0;
      end
      if (follow_gates && pix_valid && pix_sof && tile_idle(t)) begin
        wake_time[t] = $realtime + WakeEdges * pix_period;
        wake_pending[t] = 1'b1;
      end
      if (tile_idle(t)) begin
        idle_cycles[t]++;
      end
      if (!mcu_rst_n || (outstanding && !accept_addr[10] && int'(accept_addr[9:8]) == t)) begin
        read_activity_time[t] = $realtime;
      end
    end
    if (!started || !pix_rst_n || pix_in_reset || pix_valid || pkt_valid) begin
      stream_activity_time = $realtime;
      gate_reported = '{default: 1'b0};
      local_reported = '{default: 1'b0};
    end
    stream_quiet = follow_tile_gates && started && pix_rst_n && !pix_in_reset
                   && $realtime - stream_activity_time > StreamQuietCycles * pix_period;
    if (stream_quiet) begin
      quiet_cycles++;
    end
  end

  // Check an edge of a tile clock against the idle state
  function automatic void root_gate_edge(int tile);
    if (wake_pending[tile]) begin
      if ($realtime < wake_time[tile] - pix_period / 2.0) begin
        fail($sformatf("tile %0d clock started %0.0f edges after a first pair, expected %0d",
                       tile, WakeEdges - (wake_time[tile] - $realtime) / pix_period, WakeEdges));
      end
      wake_pending[tile] = 1'b0;
      wakes_checked++;
    end else if (tile_idle(tile)) begin
      idle_edges[tile]++;
      if (!gate_reported[tile]) begin
        fail($sformatf("tile %0d clock runs with nothing in flight", tile));
        gate_reported[tile] = 1'b1;
      end
    end
  endfunction

  // Local clock gates of the tiles
  // The local gates cover the tile's slot and pipeline stages (Clock gating in
  // the specification), so a gate opens only when its registers take work.
  // Once the stream has been quiet for 400 cycles, a tile clock runs only for
  // bin reads, which use the read path alone: the request register, the SRAM
  // data registers, the lane select and the sum register (Reads in the
  // specification). Each of those gates opens once for a read, and every
  // other local gate stays closed. The probe in tests/tile_gate_probe.sv
  // reports the edges, in the runs with +tile_gates.
  function automatic void tile_gate_found(int tile, bit read_path);
    local_found[tile]++;
    if (read_path) begin
      read_gates_found[tile]++;
    end
  endfunction

  // Check an edge of a local gate against the reads of its tile, and return
  // the read that the edge served
  function automatic int tile_gate_edge(int tile, string name, bit read_path, int last_read);
    if (!stream_quiet || !pix_rst_n) begin
      return last_read;
    end
    if (!read_path) begin
      local_edges[tile]++;
      if (!local_reported[tile]) begin
        fail($sformatf("tile %0d gate %s opens with the stream quiet for %0d cycles", tile, name,
                       StreamQuietCycles));
        local_reported[tile] = 1'b1;
      end
      return last_read;
    end
    read_gate_edges[tile]++;
    if (last_read == read_serial[tile]) begin
      local_edges[tile]++;
      if (!local_reported[tile]) begin
        fail($sformatf("tile %0d gate %s opens twice for one bin read", tile, name));
        local_reported[tile] = 1'b1;
      end
    end
    return read_serial[tile];
  endfunction

  // Response ready: high, or at random with backpressure. In the mode
  // ready_when_due the controller also holds it low at every edge where no
  // request of its own is outstanding, as a controller does that raises
  // ready only while it waits for an answer, which the Read channel section
  // of the Moorhen-HIST interface allows.
  always @(negedge mcu_clk) begin
    bit level;
    level = backpressure ? ($urandom % 4 != 0) : 1'b1;
    mcu_rsp_ready <= level && (!ready_when_due || outstanding);
  end

  // Ready after a response
  // Once a response has been taken, mcu_req_ready is high again within
  // ReturnEdges mcu_clk edges, whatever mcu_rsp_ready does after the take
  // (Moorhen-HIST interface, Read channel, which gives the worst case). A
  // take is judged when neither reset is asserted and mcu_req_ready has risen
  // since the last pixel-side reset; a reset before the return ends the watch.
  localparam int ReturnEdges = 4;
  bit return_watch = 1'b0;
  int return_edges = 0;
  int return_longest = 0;
  int returns_checked = 0;

  always @(posedge mcu_clk) begin
    bit judged;
    judged = started && mcu_rst_n && pix_rst_n && !pix_in_reset
             && (resets_seen == 0 || pix_ready_seen);
    if (!judged) begin
      return_watch = 1'b0;
    end else if (return_watch) begin
      return_edges++;
      if (mcu_req_ready === 1'b1) begin
        return_watch = 1'b0;
        returns_checked++;
        if (return_edges > return_longest) begin
          return_longest = return_edges;
        end
      end else if (return_edges >= ReturnEdges) begin
        fail($sformatf("mcu_req_ready not high within %0d mcu_clk edges of a response taken",
                       ReturnEdges));
        return_watch = 1'b0;
      end
    end
    if (judged && mcu_rsp_valid === 1'b1 && mcu_rsp_ready === 1'b1) begin
      return_watch = 1'b1;
      return_edges = 0;
    end
  end

  // Firmware reads

  task automatic mcu_read(input logic [10:0] addr, output logic [31:0] data,
                          output bit error_flag, output bit ok);
    int accepts;
    int responses;
    int waited;
    ok = 1'b0;
    data = '0;
    error_flag = 1'b0;
    while (!mcu_rst_n) begin
      @(negedge mcu_clk);
    end
    if (request_gaps) begin
      repeat ($urandom % 3) @(negedge mcu_clk);
    end
    accepts = accept_count;
    mcu_req_valid = 1'b1;
    mcu_req_addr = addr;
    waited = 0;
    while (accept_count == accepts) begin
      @(negedge mcu_clk);
      waited++;
      if (!mcu_rst_n) begin
        mcu_req_valid = 1'b0;
        return;
      end
      if (waited == 4000) begin
        hang($sformatf("request for 0x%03h not accepted in 4000 mcu_clk cycles", addr));
        mcu_req_valid = 1'b0;
        return;
      end
    end
    mcu_req_valid = 1'b0;
    mcu_req_addr = 11'($urandom);
    responses = response_count;
    waited = 0;
    while (response_count == responses) begin
      @(negedge mcu_clk);
      waited++;
      if (!mcu_rst_n || accept_count != accepts + 1) begin
        return;
      end
      if (waited == 1000) begin
        hang($sformatf("no response for 0x%03h in 1000 mcu_clk cycles", addr));
        return;
      end
    end
    data = response_data;
    error_flag = response_error;
    ok = 1'b1;
    reads_done++;
  endtask

  function automatic bit queue_waiting();
    return firmware_queue.size() != 0;
  endfunction

  task automatic check_irq_level(int mode, logic [31:0] frame_word);
    bit irq_level = mcu_irq === 1'b1;
    if (mode == IrqHigh && !irq_level) begin
      fail($sformatf("mcu_irq low, expected high for frame %0d", frame_word[15:0]));
    end
    if (mode == IrqLow && irq_level) begin
      fail("mcu_irq high with no new frame");
    end
    if (mode == IrqNotLost && !irq_level && last_frame_seen[segment] != int'(frame_word[15:0])) begin
      fail($sformatf("interrupt lost: mcu_irq low, firmware last saw frame %0d, latest is %0d",
                     last_frame_seen[segment], frame_word[15:0]));
    end
  endtask

  task automatic read_expect(logic [10:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error_flag;
    bit ok;
    mcu_read(addr, data, error_flag, ok);
    if (!ok || error_flag || data !== expected) begin
      fail($sformatf("%s read 0x%08h (error %0d), expected 0x%08h", what, data, error_flag,
                     expected));
    end
  endtask

  task automatic check_frame(logic [127:0] command);
    int record = int'(command[95:64]);
    int full = int'(command[35:32]);
    int window0 = int'(command[39:36]);
    int samples = int'(command[59:48]);
    int also = int'(command[31:0]);
    int latest = segment_base[segment] + segment_closes[segment] - 1;
    logic [31:0] frame_word;
    logic [31:0] data;
    bit error_flag;
    bit ok;
    bit want [0:BinWords-1];
    int bin_reads = 0;
    real tile0_pixels = 0.0;
    if (command[31:0] == NoRecord) begin
      also = -1;
    end
    if (command[95:64] == NoRecord) begin
      record = -1;
    end
    if (record != (segment_closes[segment] == 0 ? -1 : latest)) begin
      fail($sformatf("bench out of step: expected record %0d, bench at %0d", record, latest));
    end
    frame_word = record < 0 ? '0 : gold_frame[record];
    check_irq_level(int'(command[97:96]), frame_word);
    read_expect(AddrFrame, frame_word, "FRAME");
    for (int a = 0; a < BinWords; a++) begin
      want[a] = full[a / 256] || (window0[a / 256] && a % 256 < 64)
                || (record >= 0 && gold_bins[record * BinWords + a] != 0)
                || (also >= 0 && gold_bins[also * BinWords + a] != 0);
    end
    for (int i = 0; i < samples; i++) begin
      want[$urandom % BinWords] = 1'b1;
    end
    for (int a = 0; a < BinWords; a++) begin
      if (want[a]) begin
        mcu_read(11'(a), data, error_flag, ok);
        bin_reads++;
        if (a < 256) begin
          tile0_pixels += real'(data);
        end
      end
    end
    read_expect(AddrFrame, frame_word, "second FRAME");
    if (full == 15) begin
      readouts_full++;
    end
    if (measuring && full[0] && record >= 0 && active_time[record] > 0.0) begin
      pixels_measured += tile0_pixels;
      time_measured += active_time[record];
      frames_measured++;
    end
    $display("  %0.3f ns: frame %0d checked, %0d bins read, %0d errors so far", $realtime,
             frame_word[15:0], bin_reads, errors);
  endtask

  task automatic check_status(logic [127:0] command);
    logic [10:0] unmapped;
    check_irq_level(int'(command[97:96]), command[31:0]);
    read_expect(AddrPackets, command[95:64], "PACKETS");
    read_expect(AddrStream, command[63:32], "STREAM");
    read_expect(AddrFrame, command[31:0], "FRAME");
    read_expect(AddrInfo, InfoWord, "INFO");
    unmapped = 11'h404 + 11'($urandom % 1020);
    begin
      logic [31:0] data;
      bit error_flag;
      bit ok;
      mcu_read(unmapped, data, error_flag, ok);
    end
    $display("  %0.3f ns: status PACKETS 0x%08h STREAM 0x%08h FRAME 0x%08h checked, %0d errors so far",
             $realtime, command[95:64], command[63:32], command[31:0], errors);
  endtask

  task automatic reader(logic [127:0] command);
    int tile = int'(command[65:64]);
    bit measure = command[96];
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    logic [31:0] values [0:255];
    bit error_flag;
    bit ok;
    bit clean;
    measuring = measure;
    while (!queue_waiting()) begin
      if (mcu_irq !== 1'b1 || !mcu_rst_n) begin
        @(negedge mcu_clk);
        continue;
      end
      mcu_read(AddrFrame, first, error_flag, ok);
      clean = ok && !error_flag;
      for (int b = 0; b < 256; b++) begin
        mcu_read(11'(tile * 256 + b), data, error_flag, ok);
        values[b] = data;
        clean = clean && ok && !error_flag;
      end
      mcu_read(AddrFrame, second, error_flag, ok);
      clean = clean && ok && !error_flag;
      if (clean && first == second && first[18]) begin
        int record = segment_base[segment] + int'(first[15:0]) - 1;
        real pixels = 0.0;
        for (int b = 0; b < 256; b++) begin
          if (values[b] != gold_bins[record * BinWords + tile * 256 + b]) begin
            fail($sformatf("frame %0d tile %0d bin %0d read 0x%08h between two FRAME reads, expected 0x%08h",
                           first[15:0], tile, b, values[b],
                           gold_bins[record * BinWords + tile * 256 + b]));
          end
          pixels += real'(values[b]);
        end
        $display("  %0.3f ns: frame %0d tile %0d read back, %0.0f pixels counted", $realtime,
                 first[15:0], tile, pixels);
        if (measure && tile == 0 && active_time[record] > 0.0) begin
          pixels_measured += pixels;
          time_measured += active_time[record];
          frames_measured++;
        end
        tile = (tile + 1) % 4;
      end else if (clean) begin
        readouts_repeated++;
        $display("  %0.3f ns: frame changed during the readout of tile %0d, repeating", $realtime,
                 tile);
      end
    end
  endtask

  task automatic race(logic [127:0] command);
    logic [10:0] addresses [0:2];
    int gap = int'(command[110:96]);
    int index = 0;
    logic [31:0] data;
    bit error_flag;
    bit ok;
    addresses[0] = command[74:64];
    addresses[1] = command[42:32];
    addresses[2] = command[10:0];
    while (!queue_waiting()) begin
      logic [10:0] addr = addresses[index];
      if (command[95:64] == NoRecord) begin
        addr = ($urandom % 8 == 0) ? 11'h400 + 11'($urandom % 6) : 11'($urandom % 1024);
      end
      mcu_read(addr, data, error_flag, ok);
      index = (index + 1) % 3;
      repeat (gap) @(negedge mcu_clk);
      if (!mcu_rst_n) begin
        @(negedge mcu_clk);
      end
    end
  endtask

  bit irq_race_armed = 1'b0;

  task automatic irq_race(logic [127:0] command);
    real delay = real'(command[95:64]) / 1000.0;
    logic [31:0] data;
    bit error_flag;
    bit ok;
    irq_race_armed = 1'b1;
    @(close_event);
    #(delay);
    @(negedge mcu_clk);
    mcu_read(AddrFrame, data, error_flag, ok);
  endtask

  task automatic hold(logic [127:0] command);
    logic [10:0] addresses [0:1];
    int index = 0;
    logic [31:0] data;
    bit error_flag;
    bit ok;
    addresses[0] = command[74:64];
    addresses[1] = command[42:32];
    while (!queue_waiting()) begin
      mcu_read(addresses[index], data, error_flag, ok);
      index = 1 - index;
      if (!mcu_rst_n) begin
        @(negedge mcu_clk);
      end
    end
  endtask

  task automatic figures();
    if (frames_measured == 0 || time_measured <= 0.0) begin
      fail("no frame of the luma tile was read back consistently, so no throughput");
      return;
    end
    $display("FIGURE mpixel_per_s %0.3f", pixels_measured / time_measured * 1000.0);
    $display("FIGURE frames_measured %0d", frames_measured);
    $display("  %0d tile readouts repeated because the frame changed", readouts_repeated);
  endtask

  initial begin : firmware
    logic [127:0] command;
    logic [31:0] data;
    bit error_flag;
    bit ok;
    wait (started);
    forever begin
      @(negedge mcu_clk);
      if (firmware_queue.size() == 0) begin
        continue;
      end
      command = firmware_queue.pop_front();
      firmware_busy = 1'b1;
      case (command[119:112])
        FwCheckFrame: check_frame(command);
        FwCheckStatus: check_status(command);
        FwReader: reader(command);
        FwRace: race(command);
        FwIrqRace: irq_race(command);
        FwHold: hold(command);
        FwStop: ;
        FwRead: mcu_read(command[74:64], data, error_flag, ok);
        FwFigures: figures();
        default: fail($sformatf("unknown firmware command %0h", command[119:112]));
      endcase
      firmware_busy = 1'b0;
    end
  end

  // Pixel and packet driver

  task automatic drive_idle();
    pix_valid <= 1'b0;
    pkt_valid <= 1'b0;
    if (junk) begin
      pix_sof <= 1'($urandom);
      pix_eol <= 1'($urandom);
      pix_eof <= 1'($urandom);
      pix_data0 <= 30'($urandom);
      pix_data1 <= 30'($urandom);
      pkt_sop <= 1'($urandom);
      pkt_eop <= 1'($urandom);
      pkt_data <= 8'($urandom);
    end else begin
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
      pix_eof <= 1'b0;
      pix_data0 <= '0;
      pix_data1 <= '0;
      pkt_sop <= 1'b0;
      pkt_eop <= 1'b0;
      pkt_data <= '0;
    end
  endtask

  task automatic idle_cycle();
    @(negedge pix_clk);
    drive_close <= 1'b0;
    drive_first <= 1'b0;
    drive_last <= 1'b0;
    drive_idle();
  endtask

  task automatic play_cycle(logic [127:0] word, bit marks);
    @(negedge pix_clk);
    drive_idle();
    drive_close <= marks && word[71];
    drive_first <= 1'b0;
    drive_last <= 1'b0;
    if (word[87]) begin
      pix_valid <= 1'b1;
      pix_sof <= word[86];
      pix_eol <= word[85];
      pix_eof <= word[84];
      pix_data0 <= word[29:0];
      pix_data1 <= word[61:32];
    end
    if (word[82]) begin
      pkt_valid <= 1'b1;
      pkt_sop <= word[81];
      pkt_eop <= word[80];
      pkt_data <= word[79:72];
    end
  endtask

  task automatic play_image(logic [127:0] word);
    int lines = int'(word[103:88]);
    int pairs = int'(word[87:72]);
    int unsigned frame = word[63:32];
    for (int y = 0; y < lines; y++) begin
      for (int p = 0; p < pairs; p++) begin
        bit last = y == lines - 1 && p == pairs - 1;
        @(negedge pix_clk);
        drive_idle();
        pix_valid <= 1'b1;
        pix_sof <= y == 0 && p == 0;
        pix_eol <= p == pairs - 1;
        pix_eof <= last;
        pix_data0 <= image_pixel(frame, 2 * p, y);
        pix_data1 <= image_pixel(frame, 2 * p + 1, y);
        drive_first <= y == 0 && p == 0;
        drive_last <= last;
        drive_close <= last && word[71];
        drive_record <= word[31:0] == NoRecord ? -1 : int'(word[31:0]);
      end
    end
  endtask

  // Idle the stream while the player waits on the mcu_ side or on a reset.
  // The player hands over just after driving an idle cycle of its own, so
  // the idler never overwrites a pair that the player drove at the same edge.
  bit idler_on = 1'b0;

  always @(negedge pix_clk) begin
    if (idler_on) begin
      drive_close <= 1'b0;
      drive_first <= 1'b0;
      drive_last <= 1'b0;
      drive_idle();
    end
  end

  task automatic wait_trigger(int trigger, real delay);
    case (trigger)
      AfterAccept: @(accept_event);
      AfterMcuEdge: @(posedge mcu_clk);
      BeforeAcceptEdge: begin
        do begin
          @(negedge mcu_clk);
        end while (!(mcu_req_valid && mcu_req_ready === 1'b1 && mcu_rst_n && !outstanding));
        delay = mcu_period / 2.0 - delay;
      end
      default: @(negedge pix_clk);
    endcase
    #(delay);
  endtask

  task automatic pix_reset_operation(logic [127:0] word);
    real length = real'(word[111:96]);
    idle_cycle();
    idler_on = 1'b1;
    wait_trigger(int'(word[119:112]), real'(word[95:64]) / 1000.0);
    assert_pix_reset();
    $display("  %0.3f ns: pix_rst_n asserted for %0.0f ns", $realtime, length);
    #(length);
    release_pix_reset();
    repeat (SettleCycles) @(negedge pix_clk);
    idler_on = 1'b0;
  endtask

  // A forked mcu_rst_n pulse runs here while the stream goes on.
  real forked_length = 0.0;
  event forked_mcu_reset;

  initial begin : mcu_reset_pulser
    forever begin
      @(forked_mcu_reset);
      assert_mcu_reset();
      $display("  %0.3f ns: mcu_rst_n asserted for %0.0f ns in traffic", $realtime,
               forked_length);
      #(forked_length);
      release_mcu_reset();
    end
  end

  task automatic mcu_reset_operation(logic [127:0] word);
    real length = real'(word[110:96]);
    if (word[111]) begin
      forked_length = length;
      ->forked_mcu_reset;
      return;
    end
    idle_cycle();
    idler_on = 1'b1;
    wait_trigger(int'(word[119:112]), real'(word[95:64]) / 1000.0);
    assert_mcu_reset();
    $display("  %0.3f ns: mcu_rst_n asserted for %0.0f ns", $realtime, length);
    #(length);
    release_mcu_reset();
    repeat (8) @(negedge pix_clk);
    idler_on = 1'b0;
  endtask

  // Both resets, with mcu_rst_n offset from pix_rst_n. The four edges are
  // taken in time order.
  task automatic both_reset_operation(logic [127:0] word);
    real pix_length = real'(word[111:96]);
    real mcu_length = real'(word[63:48]);
    real offset = real'($signed(word[31:0])) / 1000.0;
    real at [0:3];
    bit done [0:3];
    real now;
    idle_cycle();
    idler_on = 1'b1;
    wait_trigger(int'(word[119:112]), real'(word[95:64]) / 1000.0);
    at[0] = offset < 0.0 ? -offset : 0.0;
    at[1] = at[0] + pix_length;
    at[2] = offset > 0.0 ? offset : 0.0;
    at[3] = at[2] + mcu_length;
    done = '{default: 1'b0};
    now = 0.0;
    for (int step = 0; step < 4; step++) begin
      int next = -1;
      for (int i = 0; i < 4; i++) begin
        if (!done[i] && (next < 0 || at[i] < at[next])) begin
          next = i;
        end
      end
      #(at[next] - now);
      now = at[next];
      done[next] = 1'b1;
      case (next)
        0: assert_pix_reset();
        1: release_pix_reset();
        2: assert_mcu_reset();
        default: release_mcu_reset();
      endcase
    end
    $display("  %0.3f ns: both resets released, mcu_rst_n %0.1f ns after pix_rst_n", $realtime,
             offset);
    repeat (SettleCycles) @(negedge pix_clk);
    idler_on = 1'b0;
  endtask

  initial begin : player
    logic [127:0] word;
    string step_text;
    automatic int index = 0;
    automatic bit running = 1'b1;
    step_text = "";
    #1;

    // Both resets from the start, judged only after they have acted
    pix_rst_n = 1'b0;
    mcu_rst_n = 1'b0;
    pix_in_reset = 1'b1;
    mcu_in_reset = 1'b1;
    #(200.0 + real'($urandom % 200));
    started = 1'b1;
    mcu_assert_time = $realtime;
    pix_assert_time = $realtime;
    resets_seen = 1;
    pix_reset_edges = 0;
    release_pix_reset();
    #(real'($urandom % 40));
    release_mcu_reset();
    repeat (SettleCycles) idle_cycle();
    pix_cycles = 0;

    while (running) begin
      word = script_words[index];
      index++;
      case (word[127:120])
        OpCycle: begin
          int repeats;
          repeats = int'(word[103:88]);
          for (int r = 0; r < repeats; r++) begin
            play_cycle(word, r == repeats - 1);
          end
          repeat (int'(word[119:104])) idle_cycle();
        end
        OpImage: begin
          play_image(word);
          repeat (int'(word[119:104])) idle_cycle();
        end
        OpFirmware: begin
          firmware_queue.push_back(word);
          if (word[119:112] == FwIrqRace) begin
            while (!irq_race_armed) begin
              idle_cycle();
            end
            irq_race_armed = 1'b0;
          end
          if (word[111]) begin
            while (firmware_queue.size() != 0 || firmware_busy) begin
              idle_cycle();
            end
          end
        end
        OpPixReset: pix_reset_operation(word);
        OpMcuReset: mcu_reset_operation(word);
        OpBothReset: both_reset_operation(word);
        OpMode: begin
          junk = word[0];
          backpressure = word[1];
          request_gaps = word[2];
          ready_when_due = word[3];
        end
        OpStep: begin
          step_text = {step_text, word_text(word[119:0], !word[0])};
          if (!word[0]) begin
            $display("%0.3f ns: %s", $realtime, step_text);
            step_text = "";
          end
        end
        OpStamp: $display("FIGURE %s %0.1f", word_text(word[119:0], 1'b1), $realtime);
        OpEnd: running = 1'b0;
        default: begin
          fail($sformatf("unknown script operation %0h at word %0d", word[127:120], index - 1));
          running = 1'b0;
        end
      endcase
    end

    // Let the firmware finish, then judge the run
    while (firmware_queue.size() != 0 || firmware_busy) begin
      idle_cycle();
    end
    repeat (20) idle_cycle();
    if (segment_base[segment] + segment_closes[segment] != gold_records) begin
      fail($sformatf("script closed %0d frames, gold file has %0d",
                     segment_base[segment] + segment_closes[segment], gold_records));
    end
    if (test_name == "workload") begin
      $display("FIGURE cycles %0d", pix_cycles);
    end
    $display("%0d resets, %0d requests taken at the first edge with mcu_req_ready high after one",
             resets_seen + mcu_resets, first_ready_accepts);
    if (follow_gates) begin
      for (int t = 0; t < 4; t++) begin
        if (!gate_found[t]) begin
          fail($sformatf("no root clock gate found for tile %0d", t));
        end
      end
      $display("tiles idle for %0d, %0d, %0d and %0d cycles, with %0d, %0d, %0d and %0d clock edges",
               idle_cycles[0], idle_cycles[1], idle_cycles[2], idle_cycles[3], idle_edges[0],
               idle_edges[1], idle_edges[2], idle_edges[3]);
      $display("%0d tile wake-ups checked", wakes_checked);
    end
    if (follow_tile_gates) begin
      $display("stream quiet for %0d cycles", quiet_cycles);
      for (int t = 0; t < 4; t++) begin
        if (local_found[t] == 0 || read_gates_found[t] == 0) begin
          fail($sformatf("no local clock gate of the read path found in tile %0d", t));
        end
        $display("tile %0d: %0d local gates, %0d on the read path, %0d bin reads, %0d read path edges with the stream quiet, %0d edges out of turn",
                 t, local_found[t], read_gates_found[t], read_serial[t], read_gate_edges[t],
                 local_edges[t]);
      end
    end
    $display("%0d responses taken and judged, mcu_req_ready high again after at most %0d mcu_clk edges",
             returns_checked, return_longest);
    $display("%0d reads, %0d pixel cycles, %0d errors", reads_done, pix_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
