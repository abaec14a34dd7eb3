  bit segment_done = 1'b0;
  longint cmd_ready_last_high = -1;
  longint rst_rise_cycle = -1;
  longint first_accept_after_reset = -1;

  // lengths of the runs of cycles with cmd_ready low, each taken when it rises again
  longint cmd_ready_fell = -1;
  longint cmd_ready_closed [$];

  always @(posedge clk) begin
    if (cmd_ready === 1'b1 && cmd_ready_last_high != cycle - 1 && cmd_ready_fell >= 0) begin
      cmd_ready_closed.push_back(cycle - cmd_ready_fell);
    end
    if (cmd_ready !== 1'b1 && cmd_ready_last_high == cycle - 1) begin
      cmd_ready_fell = cycle;
    end
    if (cmd_ready === 1'b1) begin
      cmd_ready_last_high = cycle;
    end
    if (rst_n && cmd_valid && cmd_ready === 1'b1 && rst_rise_cycle >= 0 && first_accept_after_reset < 0) begin
      first_accept_after_reset = cycle;
    end
  end

  task automatic start_segment(int segment);
    segment_done = 1'b0;
    fork
      begin
        play_segment(segment);
        segment_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_segment(int limit);
    int waited;
    waited = 0;
    while (!segment_done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        hang($sformatf("commands still not accepted after %0d cycles (%0d accepted)", limit,
                       commands_accepted));
        return;
      end
    end
  endtask

  function automatic int outstanding_lines();
    int count;
    count = 0;
    for (int t = 0; t < 128; t++) begin
      count += int'(tag_busy[t]);
    end
    return count;
  endfunction

  function automatic longint now_ns();
    return longint'($realtime);
  endfunction

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    first_accept_after_reset = -1;
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic check_first_accept();
    if (first_accept_after_reset < 0) begin
      fail("no command accepted after the core reset");
    end else begin
      $display("NOTE first command after rst_n rose accepted at edge %0d", first_accept_after_reset - rst_rise_cycle);
      if (first_accept_after_reset - rst_rise_cycle != READY_EDGE) begin
        fail($sformatf("waiting command accepted at edge %0d after rst_n was first sampled high, expected %0d",
                       first_accept_after_reset - rst_rise_cycle, READY_EDGE));
      end
    end
  endtask

  task automatic wait_bist_done(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      repeat (20) @(posedge pclk);
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        fatal("BIST not done after 400 polls");
      end
    end while (!status[2]);
  endtask

  // cmd_ready is low from the controller's check state to the end of its release state. The run state ends on the
  // last engine's done, so a cycle more or less here means that some engine reported done late or early.
  localparam int BIST_CLOSED_CYCLES = 5137;

  task automatic check_bist_window();
    int waited;
    waited = 0;
    while (cmd_ready_closed.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fatal("command port still closed after BIST");
      end
    end
    $display("NOTE command port closed for %0d cycles by BIST", cmd_ready_closed[0]);
    if (cmd_ready_closed[0] != BIST_CLOSED_CYCLES) begin
      fail($sformatf("command port closed for %0d cycles by BIST, expected %0d", cmd_ready_closed[0],
                     BIST_CLOSED_CYCLES));
    end
  endtask

  // sustained workload, back-to-back tiles

  localparam int FULL_RATE_CYCLES = 16;
  localparam int RATE_TILES = 200;
  localparam int RATE_FROM_TILE = 40;

  longint tile_ends [$];

  always @(posedge clk) begin
    if (rst_n && tile_valid === 1'b1 && tile_ready === 1'b1 && tile_last === 1'b1) begin
      tile_ends.push_back(cycle);
    end
  end

  // every slice answers each line after exactly its own round trip, or after one drawn for the line
  // when all four are 0; the rate is taken after the first 40 tiles
  task automatic rate_segment(string name, int trip0, int trip1, int trip2, int trip3);
    longint cycles;
    int intervals;
    round_trip = '{trip0, trip1, trip2, trip3};
    round_trip_drawn = trip0 == 0;
    round_trips_moved = 0;
    round_trips_late = 0;
    round_trip_unblocked_longest = 0;
    tile_ends.delete();
    play_segment(0);
    wait_drained(20000);
    round_trip = '{0, 0, 0, 0};
    round_trip_drawn = 1'b0;

    if (trip0 == 0) begin
      $display("NOTE rate segment %s: round trips drawn from %0d to %0d cycles for every line", name,
               ROUND_TRIP_LOW, ROUND_TRIP_HIGH);
    end else begin
      $display("NOTE rate segment %s: round trips %0d, %0d, %0d and %0d cycles on slices 0 to 3", name,
               trip0, trip1, trip2, trip3);
    end
    $display("NOTE rate segment %s: %0d lines answered early to keep their port free, %0d waited for a port held by rsp_ready, longest round trip %0d cycles not counting those cycles",
             name, round_trips_moved, round_trips_late, round_trip_unblocked_longest);
    if (round_trip_unblocked_longest > 40) begin
      fail($sformatf("rate segment %s: slice round trip of %0d cycles, beyond the 40 at which full rate is specified",
                     name, round_trip_unblocked_longest));
    end
    if (tile_ends.size() != RATE_TILES) begin
      fail($sformatf("rate segment %s: %0d tiles, expected %0d", name, tile_ends.size(), RATE_TILES));
    end else begin
      cycles = tile_ends[RATE_TILES - 1] - tile_ends[RATE_FROM_TILE - 1];
      intervals = RATE_TILES - RATE_FROM_TILE;
      $display("FIGURE rate_%s_x100 %0d", name, (100 * cycles + intervals / 2) / intervals);
      if (cycles > FULL_RATE_CYCLES * intervals) begin
        fail($sformatf("rate segment %s: tiles %0d to %0d took %0d cycles, beyond one tile every %0d cycles",
                       name, RATE_FROM_TILE, RATE_TILES, cycles, FULL_RATE_CYCLES));
      end
    end
    check_quiet_registers();
  endtask

  task automatic test_workload();
    set_latency(4, WORKLOAD_LATENCY_HIGH);
    schedule_ports = 1'b1;
    reset_all();
    $display("FIGURE workload_start_ns %0d", now_ns());
    play_segment(0);
    wait_drained(20000);
    $display("FIGURE workload_end_ns %0d", now_ns());
    $display("FIGURE stream_cycles %0d", last_tile_cycle - first_tile_cycle);
    $display("FIGURE stream_intervals %0d", tiles_in_run - 1);
    if (last_tile_cycle - first_tile_cycle > FULL_RATE_CYCLES * (tiles_in_run - 1)) begin
      fail($sformatf("%0d tiles took %0d cycles, beyond one tile every %0d cycles", tiles_in_run,
                     last_tile_cycle - first_tile_cycle, FULL_RATE_CYCLES));
    end
    $display("NOTE longest slice round trip %0d cycles, not counting the port's cycles held by rsp_ready",
             round_trip_unblocked_longest);
    if (round_trip_unblocked_longest > 40) begin
      fail($sformatf("slice round trip of %0d cycles, beyond the 40 at which full rate is specified",
                     round_trip_unblocked_longest));
    end
    check_quiet_registers();
  endtask

  // unequal round trips on the slices; not one of sign-off's runs, make check-rate runs it
  task automatic test_rate();
    set_latency(4, WORKLOAD_LATENCY_HIGH);
    schedule_ports = 1'b1;
    reset_all();
    rate_segment("40_40_20_20", 40, 40, 20, 20);
    rate_segment("40_30_40_30", 40, 30, 40, 30);
    rate_segment("10_40_40_40", 10, 40, 40, 40);
    rate_segment("drawn_2_39", 0, 0, 0, 0);
  endtask

  // isolated tiles with adverse return orders

  localparam int LATENCY_LIMIT = 28;

  task automatic test_latency();
    longint worst;
    longint latency;
    int entry;
    set_latency(4, 24);
    reset_all();
    worst = 0;
    for (int s = 0; s < step_count; s++) begin
      entry = step_entry(s);
      hold_wanted = 0;
      for (int h = 0; h < MAX_HOLDS && holds[h] != '1; h++) begin
        if (int'(holds[h][47:32]) == entry) begin
          hold_wanted++;
        end
      end
      hold_arrived = 0;
      hold_released = hold_wanted == 0;
      lines_returned = 0;
      hold_lines = entry_weight_lines(entry) + entry_pointer_lines(entry);
      hold_entry = entry;
      send_command(entry);
      wait_tiles(s + 1, 4000);
      latency = last_tile_cycle - last_response_cycle;
      $display("NOTE latency entry %0d: %0d cycles", entry, latency);
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("latency of entry %0d is %0d cycles, over the limit of %0d", entry, latency, LATENCY_LIMIT));
      end
      if (latency > worst) begin
        worst = latency;
      end
      hold_entry = -1;
      repeat (60) @(posedge clk);
    end
    $display("FIGURE latency_cycles %0d", worst);
    wait_drained(2000);
    check_quiet_registers();
  endtask

  // one tile every 64 cycles

  task automatic test_quarter_load();
    set_latency(8, 30);
    reset_all();
    $display("FIGURE quarter_start_ns %0d", now_ns());
    play_segment(0);
    wait_drained(20000);
    $display("FIGURE quarter_end_ns %0d", now_ns());
    check_quiet_registers();
  endtask

  // enabled and idle, then a burst into idle partitions

  task automatic test_idle();
    set_latency(8, 30);
    reset_all();
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_CTRL, 32'h1, 32'h101, "CTRL after reset");
    $display("FIGURE idle_start_ns %0d", now_ns());
    wfp_tb_watch::port_quiet = 1'b1;
    repeat (2500) @(posedge clk);
    wfp_tb_watch::port_quiet = 1'b0;
    $display("FIGURE idle_end_ns %0d", now_ns());
    if (weight_requests + pointer_requests != 0 || tiles_in_run != 0) begin
      fail("requests or tiles while idle");
    end
    play_segment(0);
    wait_drained(20000);
    check_quiet_registers();
  endtask

  // densities, formats, row counts, out-of-order slices with pauses

  task automatic test_formats();
    set_latency(2, 40);
    pause_percent = 25;
    request_stall_percent = 10;
    tile_ready_percent = 85;
    reset_all();
    play_segment(0);
    play_segment(1);
    wait_drained(40000);
    check_quiet_registers();

    play_segment(2);
    wait_drained(40000);
    check_quiet_registers();

    reuse_segments(3);
  endtask

  // malformed tables, bad indices, register map, stray responses

  task automatic check_error_register(string what);
    apb_expect(REG_ERROR, {28'h0, error_expected}, 32'h0000_000F, what);
  endtask

  // copies of a line's beats at chosen edges
  localparam int STRAY_SEGMENT = 6;
  localparam int STRAY_FOLLOW_SEGMENT = 7;

  function automatic int segment_entry(int segment);
    for (int s = 0; s < step_count; s++) begin
      if (step_segment(s) == segment) begin
        return step_entry(s);
      end
    end
    return -1;
  endfunction

  task automatic stray_case(int number, string what, int port, bit after_last, int delay, int gap,
                            int copy_gap, bit same_data, bit protocol_expected);
    int entry;
    int line;
    int errors_before;
    int hangs_before;
    int waited;
    longint copy_edge;
    longint copy_end;

    // line 1 of the tile, on slice 1, whose beat 0 goes to partition 0 alone
    entry = segment_entry(STRAY_SEGMENT);
    if (entry < 0) begin
      fatal("no command in the stray response segment");
    end
    stray_address = {entry_base(entry)[47:6], 6'd0} + 48'd64;
    line = image_line(stray_address);
    stray_gap = gap;
    stray_after_last = after_last;
    stray_delay = delay;
    stray_port = port;
    stray_copy_gap = copy_gap;
    stray_copy_line = same_data ? line : line + 1;
    stray_requested = -1;
    stray_reused = -1;
    stray_line_port = -1;
    stray_copy_port = -1;
    stray_earlier_owed = -1;
    for (int i = 0; i < 4; i++) begin
      stray_edges[i] = -1;
    end
    errors_before = errors;
    hangs_before = hangs;
    $display("NOTE stray case %0d: %s", number, what);
    stray_armed = 1'b1;
    play_segment(STRAY_SEGMENT);

    // placement, once the line and its copy are sent
    waited = 0;
    while (stray_edges[1] < 0 || stray_edges[copy_gap > 0 ? 3 : 2] < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        hang($sformatf("stray case %0d: line and copy not sent after %0d cycles (beats at %0d %0d %0d %0d)",
                       number, waited, stray_edges[0], stray_edges[1], stray_edges[2], stray_edges[3]));
        return;
      end
    end
    @(posedge clk);
    copy_edge = (after_last ? stray_edges[1] : stray_edges[0]) + delay;
    copy_end = copy_gap > 0 ? stray_edges[3] : stray_edges[2];
    $display("NOTE stray case %0d: line %0d tag %h, request at edge %0d, beats on slice %0d at %0d and %0d, copy on slice %0d at %0d and %0d",
             number, line, stray_tag, stray_requested, stray_line_port, stray_edges[0], stray_edges[1],
             stray_copy_port, stray_edges[2], stray_edges[3]);
    if (stray_requested < 0 || stray_line_port != 1 || stray_copy_port != port
        || stray_edges[1] != stray_edges[0] + gap || stray_edges[2] != copy_edge
        || (copy_gap > 0 && stray_edges[3] != stray_edges[2] + copy_gap)) begin
      fail($sformatf("stray case %0d: beats not at the planned edges", number));
    end
    if (stray_earlier_owed != 0) begin
      fail($sformatf("stray case %0d: %0d lines requested before line %0d still owed at its beat 0", number,
                     stray_earlier_owed, line));
    end
    if (stray_reused >= 0 && stray_reused <= copy_end) begin
      fail($sformatf("stray case %0d: tag %h requested again at edge %0d, before the copy ended", number,
                     stray_tag, stray_reused));
    end

    wait_drained(10000);
    if (hangs != hangs_before) begin
      return;
    end
    if (protocol_expected) begin
      error_expected |= 4'h1;
    end
    check_error_register($sformatf("ERROR after stray case %0d", number));
    clear_errors(4'h1);

    // one-row commands spaced out, so that partition 0 sets up each row before its line returns and
    // reads back any beat that a copy left valid in a released slot
    play_segment(STRAY_FOLLOW_SEGMENT);
    play_segment(STRAY_FOLLOW_SEGMENT + 1);
    wait_drained(40000);
    check_error_register($sformatf("ERROR after the lines that follow stray case %0d", number));
    $display("NOTE stray case %0d: tag %h next requested at edge %0d, %0d errors in the case and the lines after it",
             number, stray_tag, stray_reused, errors - errors_before);
  endtask

  // beats whose tag differs from an owed line's in bit 6 alone
  localparam int ALIASED_DELAY = 4;

  bit         owed_watch = 1'b0;
  bit         owed_pointer;
  logic [7:0] owed_tag;
  int         owed_port;
  longint     owed_requested;
  longint     owed_beats [2];
  longint     aliased_beats [2];

  always @(posedge clk) begin
    if (rst_n && owed_watch) begin
      for (int k = 0; k < 4; k++) begin
        if (owed_requested >= 0 && rsp_valid[k] && rsp_ready[k]) begin
          if (rsp_tag[k] == owed_tag && owed_beats[int'(rsp_last[k])] < 0) begin
            owed_beats[int'(rsp_last[k])] = cycle;
          end
          if (rsp_tag[k] == (owed_tag | 8'h40) && aliased_beats[int'(rsp_last[k])] < 0) begin
            aliased_beats[int'(rsp_last[k])] = cycle;
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (owed_requested < 0 && req_valid[k] && req_ready[k] && req_tag[k][7] == owed_pointer) begin
          owed_tag = req_tag[k];
          owed_port = k;
          owed_requested = cycle;
        end
      end
    end
  end

  // the first weight or table line of the command is owed for at least the drawn latency, and the
  // aliased beats go on the next slice a few edges after its request, so both land inside its window
  task automatic aliased_case(int number, string what, bit pointer, bit send_beat_zero, bit send_last);
    int port;
    int injected_before;
    int hangs_before;
    int waited;
    longint aliased_first;
    longint aliased_end;

    owed_pointer = pointer;
    owed_requested = -1;
    owed_beats = '{-1, -1};
    aliased_beats = '{-1, -1};
    injected_before = injected_done;
    hangs_before = hangs;
    $display("NOTE aliased tag case %0d: %s", number, what);
    owed_watch = 1'b1;
    play_segment(STRAY_SEGMENT);

    waited = 0;
    while (owed_requested < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        owed_watch = 1'b0;
        hang($sformatf("aliased tag case %0d: no %s line requested", number, pointer ? "table" : "weight"));
        return;
      end
    end
    repeat (ALIASED_DELAY) @(posedge clk);

    port = (owed_port + 1) % 4;
    inject_response(port, owed_tag | 8'h40);
    pending[port][$].single_beat = !send_last;
    pending[port][$].last_only = !send_beat_zero;

    waited = 0;
    while (injected_done == injected_before) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        owed_watch = 1'b0;
        hang($sformatf("aliased tag case %0d: beats of tag %h not taken", number, owed_tag | 8'h40));
        return;
      end
    end

    // placement, as soon as the aliased beats are taken
    @(posedge clk);
    $display("NOTE aliased tag case %0d: tag %h requested on slice %0d at edge %0d, tag %h on slice %0d at %0d and %0d",
             number, owed_tag, owed_port, owed_requested, owed_tag | 8'h40, port, aliased_beats[0],
             aliased_beats[1]);
    aliased_first = send_beat_zero ? aliased_beats[0] : aliased_beats[1];
    aliased_end = send_last ? aliased_beats[1] : aliased_beats[0];
    if (aliased_first <= owed_requested || aliased_end < aliased_first
        || (owed_beats[0] >= 0 && aliased_end >= owed_beats[0])
        || (!send_beat_zero && aliased_beats[0] >= 0) || (!send_last && aliased_beats[1] >= 0)) begin
      fail($sformatf("aliased tag case %0d: beats not inside the window of tag %h before its own", number,
                     owed_tag));
    end

    wait_drained(10000);
    owed_watch = 1'b0;
    if (hangs != hangs_before) begin
      return;
    end
    $display("NOTE aliased tag case %0d: beats of tag %h at %0d and %0d", number, owed_tag, owed_beats[0],
             owed_beats[1]);

    error_expected |= 4'h1;
    check_error_register($sformatf("ERROR after aliased tag case %0d", number));
    clear_errors(4'h1);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [7:0] tag;
    bit slverr;
    bit aborted;
    int hangs_before;
    int waited;
    set_latency(2, 30);
    pause_percent = 10;
    hangs_recover = 1'b1;
    reset_all();

    // register map after reset
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after reset");
    apb_expect(REG_STATUS, 32'h1, 32'h0000_0F07, "STATUS after reset");
    apb_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after reset");
    apb_expect(REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after reset");
    apb_expect(REG_COMMANDS, 32'h0, 32'hFFFF_FFFF, "COMMANDS after reset");
    apb_expect(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after reset");
    apb_expect(REG_BIST_FIRST, 32'h0, 32'hFFFF_FFFF, "BIST_FIRST after reset");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h018 : i == 1 ? 12'h01C : i == 2 ? 12'h028 : 12'hFFC;
      apb_transfer(1'b0, address, 32'h0, 4'h0, value, slverr, aborted);
      if (!slverr || value !== 32'h0) begin
        fail($sformatf("read of unused offset %h: pslverr %b data %h", address, slverr, value));
      end
    end
    apb_transfer(1'b1, 12'h030, 32'hFFFF_FFFF, 4'hF, value, slverr, aborted);
    if (!slverr) begin
      fail("write to unused offset 030 without pslverr");
    end
    apb_transfer(1'b1, REG_STATUS, 32'hFFFF_FFFF, 4'hF, value, slverr, aborted);
    if (slverr) begin
      fail("write to STATUS (read-only) ended with pslverr");
    end
    apb_transfer(1'b1, REG_TILES, 32'hFFFF_FFFF, 4'hF, value, slverr, aborted);
    if (slverr) begin
      fail("write to TILES (read-only) ended with pslverr");
    end
    apb_expect(REG_STATUS, 32'h1, 32'h0000_0F07, "STATUS after a write to it");
    apb_expect(REG_TILES, 32'h0, 32'hFFFF_FFFF, "TILES after a write to it");
    apb_transfer(1'b1, REG_CTRL, 32'h0, 4'h0, value, slverr, aborted);
    apb_transfer(1'b1, REG_CTRL, 32'h0, 4'hE, value, slverr, aborted);
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writes with enable strobed off");

    // commands wait while CTRL.enable is 0
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after clearing enable");
    start_segment(0);
    repeat (200) @(posedge clk);
    if (commands_accepted != 0 || cmd_ready !== 1'b0) begin
      fail("command accepted while CTRL.enable is 0");
    end
    apb_write(REG_CTRL, 32'h1);
    wait_segment(5000);
    wait_drained(10000);
    check_error_register("ERROR after malformed tables");
    clear_errors(4'h2);
    check_error_register("ERROR after clearing row_length");

    play_segment(1);
    wait_drained(10000);
    check_error_register("ERROR after short rows");
    apb_write(REG_ERROR, 32'h0);
    check_error_register("ERROR after writing zeros");
    clear_errors(4'hF);

    play_segment(2);
    wait_drained(10000);
    check_error_register("ERROR after bad 2:4 indices");
    clear_errors(4'hF);

    play_segment(3);
    wait_drained(10000);
    check_error_register("ERROR after bad row counts");
    clear_errors(4'hF);
    check_error_register("ERROR after clearing all");

    // stray responses while idle, one weight tag and one pointer tag
    inject_response(1, 8'h05);
    inject_response(2, 8'h9F);
    repeat (50) @(posedge clk);
    if (injected_done != 2) begin
      fail($sformatf("stray responses not taken: %0d of 2", injected_done));
    end
    error_expected |= 4'h1;
    check_error_register("ERROR after stray responses");
    clear_errors(4'h1);

    // a stray response in traffic, on a slot far from the ones in use
    hangs_before = hangs;
    start_segment(4);
    waited = 0;
    while (weight_requests < 20 && hangs == hangs_before) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        hang($sformatf("only %0d weight lines requested after %0d cycles", weight_requests, waited));
      end
    end
    if (hangs == hangs_before) begin
      tag = {2'b00, 6'(last_weight_slot + 32)};
      if (tag_busy[tag]) begin
        fail($sformatf("slot %h outstanding, 32 slots after the newest", tag));
      end
      inject_response(3, tag);
      wait_segment(10000);
      wait_drained(10000);
    end
    if (hangs == hangs_before) begin
      if (injected_done != 3) begin
        fail("stray response in traffic not taken");
      end
      error_expected |= 4'h1;
      check_error_register("ERROR after a stray response in traffic");
    end
    clear_errors(4'hF);

    play_segment(5);
    wait_drained(10000);
    check_quiet_registers();

    set_latency(6, 12);
    stray_case(1, "beats 0 and 1 of a copy on slice 1, one and four edges after the line's beat 1",
               1, 1'b1, 1, 2, 3, 1'b0, 1'b1);
    stray_case(2, "beats 0 and 1 of a copy on slice 3, one and four edges after the line's beat 1",
               3, 1'b1, 1, 2, 3, 1'b0, 1'b1);
    stray_case(3, "a copy of beat 0 on slice 2 ten edges after it, beat 1 held to edge 20",
               2, 1'b0, 10, 20, 0, 1'b1, 1'b1);
    check_quiet_registers();

    set_latency(30, 40);
    pause_percent = 0;
    aliased_case(1, "beat 0 of tag 40|x on the next slice while weight line x is owed", 1'b0, 1'b1, 1'b0);
    aliased_case(2, "beats 0 and 1 of tag 40|x on the next slice while weight line x is owed", 1'b0, 1'b1, 1'b1);
    aliased_case(3, "beat 0 of tag C0|x on the next slice while table line 80|x is owed", 1'b1, 1'b1, 1'b0);
    aliased_case(4, "beats 0 and 1 of tag C0|x on the next slice while table line 80|x is owed", 1'b1, 1'b1, 1'b1);
    aliased_case(5, "beat 1 alone of tag 40|x on the next slice while weight line x is owed", 1'b0, 1'b0, 1'b1);
    aliased_case(6, "beat 1 alone of tag C0|x on the next slice while table line 80|x is owed", 1'b1, 1'b0, 1'b1);
    check_quiet_registers();

    // tiles after the aliased beats
    play_segment(STRAY_FOLLOW_SEGMENT + 1);
    wait_drained(40000);
    check_quiet_registers();
  endtask

  // long round trips, a late slice, pauses, both ports stalled

  task automatic test_stalls();
    logic [31:0] status;
    longint blocked;
    longint waited;
    longint read_start;
    int reads;
    bit full_read;
    set_latency(60, 80);
    reset_all();
    play_segment(0);
    wait_drained(20000);
    $display("NOTE round trips of 60 to 80 cycles: %0d tiles in %0d cycles", tiles_in_run - 1,
             last_tile_cycle - first_tile_cycle);

    set_latency(2, 40);
    latency_low[2] = 100;
    latency_high[2] = 200;
    pause_percent = 40;
    pause_longest = 6;
    long_pause_percent = 3;
    request_stall_percent = 30;
    tile_ready_percent = 60;
    tile_hold = 1'b1;
    start_segment(1);
    // a walker held by slice 2 may still take a command during the read, so the queue is
    // known full only when cmd_ready stays low from the start of a read to its end
    reads = 0;
    full_read = 1'b0;
    waited = 0;
    while (!full_read) begin
      blocked = 0;
      while (blocked < 100) begin
        @(posedge clk);
        blocked = (cmd_valid && cmd_ready === 1'b0) ? blocked + 1 : 0;
        if (++waited > 20000) begin
          fatal("command port never stayed closed through a STATUS read with the tile port held");
        end
      end
      read_start = cycle;
      apb_read(REG_STATUS, status);
      reads++;
      full_read = cmd_ready_last_high < read_start;
      if (status[0]) begin
        fail($sformatf("STATUS %h with the tile port held: idle set", status));
      end
      if (full_read && status[11:8] != 4'd8) begin
        fail($sformatf("STATUS %h with cmd_ready low through the read: expected a full queue", status));
      end
    end
    if (reads > 1) begin
      $display("NOTE cmd_ready rose during %0d STATUS reads before one saw the queue full", reads - 1);
    end
    tile_hold = 1'b0;
    wait_segment(40000);
    wait_drained(40000);
    check_quiet_registers();

    set_latency(2, 40);
    pause_percent = 10;
    pause_longest = 3;
    long_pause_percent = 0;
    request_stall_percent = 0;
    tile_ready_percent = 100;
    play_segment(2);
    wait_drained(20000);
    check_quiet_registers();

    play_segment(3);
    wait_drained(20000);
    check_quiet_registers();

    // the ring again, first after a core reset: slot 0 is then the held line's, and no line has ended yet
    core_reset_assert();
    repeat (5) @(negedge clk);
    core_reset_release();
    play_segment(2);
    wait_drained(20000);
    check_quiet_registers();
  endtask

  // core reset alone, in traffic and during apb accesses

  localparam int TRAFFIC_RESET_PASSES = 6;

  task automatic test_core_reset();
    logic [31:0] value;
    bit slverr;
    bit slverr_inside;
    int refused;
    realtime sweep_start;
    realtime read_ns;
    realtime delay_ns;
    bit aborted;
    int waited;
    set_latency(4, 30);
    pause_percent = 20;
    reset_all();

    // in the middle of a tile transfer, with lines outstanding
    start_segment(0);
    waited = 0;
    // early enough in the segment that commands still wait in front of the port
    while (!(tiles_in_run >= 2 && beat_index == 3 && tile_valid === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fatal("no tile transfer to interrupt");
      end
    end
    core_reset_assert();
    repeat (12) @(negedge clk);
    core_reset_release();

    // apb access in the first pclk cycle after the reset
    apb_transfer(1'b0, REG_CTRL, 32'h0, 4'h0, value, slverr, aborted);
    if (slverr ? value !== 32'h0 : value !== 32'h1) begin
      fail($sformatf("CTRL read just after the core reset: pslverr %b data %h", slverr, value));
    end
    wait_segment(20000);
    wait_drained(20000);
    check_first_accept();
    check_quiet_registers();

    // short reset during an apb read, in traffic with lines outstanding
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before a short core reset");
    start_segment(1);
    waited = 0;
    while (outstanding_lines() < 10) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fatal("no weight lines outstanding to interrupt");
      end
    end
    fork
      apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, value, slverr, aborted);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.1;
        core_reset_assert();
        repeat (3) @(negedge clk);
        core_reset_release();
      end
    join
    if (!slverr || value !== 32'h0) begin
      fail($sformatf("ID read during a short core reset: pslverr %b data %h", slverr, value));
    end
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a short core reset");
    wait_segment(20000);
    wait_drained(20000);
    check_quiet_registers();

    // short resets swept across the handshake of idle reads, coarsely and then in fine steps up to
    // the edge at which an undisturbed read raises apb_pready, where the response crosses back.
    // The reset falls just after a clk edge, so the clk half still holds the read data at that edge.
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before a timed read");
    fork
      apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, value, slverr, aborted);
      begin
        @(posedge pclk);
        sweep_start = $realtime;
      end
    join
    read_ns = apb_completed_time - sweep_start;
    refused = 0;
    for (int step = 0; step < 24; step++) begin
      delay_ns = step < 12 ? 10.0 + 5.0 * step : read_ns - 12.2 + 0.2 * (step - 12);
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before a swept core reset");
      fork
        apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, value, slverr, aborted);
        begin
          @(posedge pclk);
          #(delay_ns);
          @(posedge clk);
          #0.2;
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          core_reset_release();
        end
      join
      if (slverr ? value !== 32'h0 : value !== ID_VALUE) begin
        fail($sformatf("ID read with a core reset %0.1f ns into it: pslverr %b data %h", delay_ns, slverr,
                       value));
      end
      refused += int'(slverr);
      wait (rst_n);
      repeat (4) @(posedge pclk);
    end
    $display("NOTE %0d of 24 reads ended with pslverr as the core reset swept across them", refused);

    // long reset during an apb write, with commands waiting
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID before a long core reset");
    fork
      begin
        apb_transfer(1'b1, REG_CTRL, 32'h0, 4'hF, value, slverr, aborted);
        if (!rst_n) begin
          apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, value, slverr_inside, aborted);
          if (!slverr_inside || value !== 32'h0) begin
            fail($sformatf("ID read inside a long core reset: pslverr %b data %h", slverr_inside, value));
          end
        end else begin
          fail("CTRL write during a long core reset did not end before the reset did");
        end
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.1;
        core_reset_assert();
        start_segment(2);
        repeat (300) @(negedge clk);
        core_reset_release();
      end
    join
    if (!slverr) begin
      fail("CTRL write during a long core reset ended without pslverr");
    end
    apb_transfer(1'b0, REG_CTRL, 32'h0, 4'h0, value, slverr, aborted);
    if (slverr ? value !== 32'h0 : value !== 32'h1) begin
      fail($sformatf("CTRL read just after the long core reset: pslverr %b data %h", slverr, value));
    end
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a long core reset");
    wait_segment(20000);
    wait_drained(20000);
    check_first_accept();
    check_quiet_registers();

    // short resets at random points of a stream, then a whole stream that numbers every slot again
    for (int pass = 0; pass < TRAFFIC_RESET_PASSES; pass++) begin
      start_segment(0);
      for (int r = 0; r < 3; r++) begin
        repeat (random_range(20, 150)) @(posedge clk);
        core_reset_assert();
        repeat (3) @(negedge clk);
        core_reset_release();
      end
      wait_segment(20000);
      wait_drained(20000);
    end
    play_segment(0);
    wait_drained(20000);
    check_quiet_registers();

    $display("NOTE readies checked at the release of %0d core resets", releases_checked);
    if (releases_checked != 28 + 3 * TRAFFIC_RESET_PASSES) begin
      fail($sformatf("readies checked at %0d core reset releases, expected %0d", releases_checked,
                     28 + 3 * TRAFFIC_RESET_PASSES));
    end
  endtask

  // bist start cut by an apb reset

  localparam real BIST_CUT_NS [6] = '{1.0, 2.0, 3.0, 4.0, 6.0, 9.0};
  localparam int BIST_CUT_POLLS = 60;

  task automatic bist_start_cut(real offset_ns);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] control;
    bit slverr;
    bit aborted;
    bit ran;
    bit reopened;
    int polls;
    string outcome;
    reset_all();
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL before a BIST start cut by an apb reset");
    cmd_ready_closed.delete();

    fork
      apb_transfer(1'b1, REG_CTRL, 32'h100, 4'hF, value, slverr, aborted);
      begin
        @(posedge apb_penable);
        #(offset_ns);
        presetn = 1'b0;
        #40.0;
        presetn = 1'b1;
      end
    join
    repeat (4) @(posedge pclk);

    // wait out a BIST that was started
    polls = 0;
    apb_read(REG_STATUS, status);
    while (status[1] && polls < BIST_CUT_POLLS) begin
      repeat (20) @(posedge pclk);
      apb_read(REG_STATUS, status);
      polls++;
    end
    repeat (200) @(posedge clk);
    apb_read(REG_STATUS, status);
    apb_read(REG_CTRL, control);

    ran = status[2];
    reopened = cmd_ready_closed.size() != 0 || cmd_ready !== 1'b0;
    if (status[1]) begin
      outcome = "BIST still busy";
    end else if (ran) begin
      outcome = $sformatf("BIST ran (pass %b), CTRL %h, cmd_ready %0s after it", status[3], control,
                          reopened ? "high" : "low");
    end else begin
      outcome = $sformatf("no BIST, CTRL %h", control);
    end
    $display("NOTE BIST start cut by presetn %0.1f ns into the access phase, pclk %0.1f ns: %s", offset_ns,
             2.0 * pclk_half_ns, outcome);
    if (status[1] || (ran && (!status[3] || control !== 32'h0 || reopened))
        || (!ran && control !== 32'h1)) begin
      fail($sformatf("BIST start cut by presetn %0.1f ns into the access phase, pclk %0.1f ns: %s", offset_ns,
                     2.0 * pclk_half_ns, outcome));
    end
  endtask

  // apb reset alone, in traffic and during an access

  task automatic test_apb_reset();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    set_latency(4, 30);
    reset_all();
    play_segment(0);
    wait_drained(5000);
    check_error_register("ERROR after a bad row count");

    start_segment(1);
    wait_tiles(5, 20000);
    fork
      apb_transfer(1'b1, REG_ERROR, 32'h8, 4'hF, value, slverr, aborted);
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!aborted) begin
      fail("ERROR write finished before the apb reset reached it");
    end

    // first pclk cycle after the reset
    apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, value, slverr, aborted);
    if (slverr || aborted || value !== ID_VALUE) begin
      fail($sformatf("ID read just after the apb reset: pslverr %b data %h", slverr, value));
    end
    // the interrupted clear may or may not have been done
    apb_read(REG_ERROR, value);
    if (!value[3]) begin
      error_expected &= ~4'h8;
    end
    wait_segment(20000);
    wait_drained(20000);
    if (tiles_lost != 0) begin
      fail("tiles lost across an apb reset");
    end
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the apb reset");
    check_quiet_registers();

    // a BIST start of 0x100 is done once with CTRL.enable written from bit 0, or not at all
    for (int pass = 0; pass < 2; pass++) begin
      pclk_half_ns = pass == 0 ? 5.0 : 5.5;
      foreach (BIST_CUT_NS[i]) begin
        bist_start_cut(BIST_CUT_NS[i]);
      end
    end
    pclk_half_ns = 5.0;
  endtask

  // BIST on an idle port with the run's faulty cells, +bist_macro the lowest failing macro and +bist_fail every
  // failing macro when there is more than one. BIST_FIRST must give +mem_fault_addr, the lowest of the faulty
  // addresses in that macro, where March C- meets its first mismatch. With counted set, every macro counts its
  // accesses during BIST.
  task automatic run_faulty_bist(bit counted);
    logic [31:0] status;
    logic [31:0] failing;
    int macro;
    int address;
    if (!$value$plusargs("bist_macro=%d", macro) || !$value$plusargs("mem_fault_addr=%d", address)) begin
      fatal($sformatf("test %s needs +bist_macro and +mem_fault_addr", test_name));
    end
    if (!$value$plusargs("bist_fail=%h", failing)) begin
      failing = 32'h1 << macro;
    end
    cmd_ready_closed.delete();
    wfp_tb_watch::bist_counted = counted;
    apb_write(REG_CTRL, 32'h101);
    wait_bist_done(status);
    wfp_tb_watch::bist_counted = 1'b0;
    check_bist_window();
    if (status[3:1] != 3'b010) begin
      fail($sformatf("STATUS %h after BIST with a fault: expected done and not pass", status));
    end
    apb_expect(REG_BIST_FAIL, failing, 32'h03FF_FFFF, "BIST_FAIL");
    apb_expect(REG_BIST_FIRST, {1'b1, 10'h0, 5'(macro), 8'h0, 8'(address)}, 32'h801F_00FF, "BIST_FIRST");
  endtask

  // bist refused in traffic, then run when idle with traffic after it, then run again with faulty cells

  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] status;
    bit slverr;
    bit aborted;
    longint started;
    longint asked;
    int accepted;
    int waited;
    set_latency(4, 30);
    wfp_tb_watch::faults_held = 1'b1;
    reset_all();

    tile_hold = 1'b1;
    start_segment(0);
    while (commands_accepted < 8) begin
      @(posedge clk);
    end
    apb_transfer(1'b1, REG_CTRL, 32'h100, 4'hF, value, slverr, aborted);
    if (!slverr) begin
      fail("BIST start in traffic was not refused");
    end
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a refused BIST start");
    apb_expect(REG_STATUS, 32'h0, 32'h0000_0007, "STATUS after a refused BIST start");
    tile_hold = 1'b0;
    wait_segment(20000);
    wait_drained(20000);
    check_quiet_registers();

    // a finished tile held at the tile port keeps the port from idle
    tile_hold = 1'b1;
    send_command(step_entry(0));
    waited = 0;
    while (!slices_empty() || weight_requests != weight_expected) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fatal("lines of the held tile never returned");
      end
    end
    repeat (200) @(posedge clk);
    apb_expect(REG_STATUS, 32'h0, 32'h0000_0001, "STATUS with a tile held at the tile port");
    apb_transfer(1'b1, REG_CTRL, 32'h101, 4'hF, value, slverr, aborted);
    if (!slverr) begin
      fail("BIST start with a tile held at the tile port was not refused");
    end
    tile_hold = 1'b0;
    wait_drained(5000);
    check_quiet_registers();

    cmd_ready_closed.delete();
    apb_write(REG_CTRL, 32'h101);
    started = cycle;
    accepted = commands_accepted;
    start_segment(1);
    asked = cycle;
    apb_read(REG_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("STATUS %h just after the BIST start: bist_busy is 0", status));
    end else if (cmd_ready_last_high >= started && cmd_ready_last_high <= asked) begin
      fail("cmd_ready high while BIST runs");
    end else if (commands_accepted != accepted) begin
      fail("command accepted while BIST runs");
    end
    apb_transfer(1'b1, REG_CTRL, 32'h101, 4'hF, value, slverr, aborted);
    if (!slverr) begin
      fail("BIST start during BIST was not refused");
    end
    wait_bist_done(status);
    $display("NOTE BIST done after about %0d cycles", cycle - started);
    check_bist_window();
    if (status[3:1] != 3'b110) begin
      fail($sformatf("STATUS %h after BIST: expected done and pass", status));
    end
    apb_expect(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a clean BIST");
    apb_expect(REG_BIST_FIRST, 32'h0, 32'hFFFF_FFFF, "BIST_FIRST after a clean BIST");
    apb_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after BIST");
    wait_segment(20000);
    wait_drained(20000);
    check_quiet_registers();

    // the faulty cells lie in one macro, whose engine must keep the first failing address through later mismatches
    wfp_tb_watch::faults_held = 1'b0;
    run_faulty_bist(1'b0);
  endtask

  // bist with faulty cells, every macro's accesses counted

  task automatic test_bist_fault();
    set_latency(4, 30);
    reset_all();
    run_faulty_bist(1'b1);

    core_reset_assert();
    repeat (10) @(negedge clk);
    core_reset_release();
    repeat (4) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h1, 32'h0000_000F, "STATUS after a core reset");
    apb_expect(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a core reset");
    apb_expect(REG_BIST_FIRST, 32'h0, 32'hFFFF_FFFF, "BIST_FIRST after a core reset");
  endtask

  // partition 1's row registers taken again by full rows

  // with these round trips a row register is taken in the very cycle in which a line buffer read would go out
  // for the lane that its last row left unused, had that lane taken a beat. A change to the design's cycle timing
  // can move that cycle, and the sets must then be found again.
  localparam int REUSE_TRIPS = 5;
  localparam int REUSE_TRIP [REUSE_TRIPS][4] = '{'{37, 22, 33, 33}, '{35, 39, 18, 32}, '{28, 27, 19, 22},
                                                 '{34, 27, 36, 35}, '{13, 32, 28, 21}};

  task automatic reuse_segments(int segment);
    pause_percent = 0;
    long_pause_percent = 0;
    request_stall_percent = 0;
    tile_ready_percent = 100;
    for (int t = 0; t < REUSE_TRIPS; t++) begin
      core_reset_assert();
      repeat (10) @(negedge clk);
      core_reset_release();
      repeat (4) @(posedge pclk);
      round_trip = REUSE_TRIP[t];
      play_segment(segment);
      wait_drained(20000);
      check_quiet_registers();
    end
    round_trip = '{0, 0, 0, 0};
  endtask
