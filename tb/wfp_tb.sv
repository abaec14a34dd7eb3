`timescale 1ns / 1ps

`include "tb/wfp_tb_watch.svh"

module wfp_tb;

  localparam logic [47:0] WINDOW_BASE = 48'hB5E3_6C90_0000;
  localparam int WINDOW_LINES = 16384;
  localparam int MAX_ENTRIES = 512;
  localparam int MAX_STEPS = 256;
  localparam int MAX_HOLDS = 64;
  localparam logic [31:0] ID_VALUE = 32'h5746_5031;

  // kinds of line hold in holds.hex
  localparam int HOLD_LINE = 0;
  localparam int HOLD_SECOND_BEAT = 1;
  localparam int HOLD_SECOND_BEAT_RING = 2;
  localparam int HOLD_LINES_TIMEOUT = 5000;

  // edge, counted from the first rising edge of clk that samples rst_n high as edge 0, at which
  // cmd_ready and every slc*_rsp_ready are first sampled high
  localparam int READY_EDGE = 5;

  // the sustained run's slice latency, drawn up to this bound, keeps round trips within 40 cycles
  localparam int WORKLOAD_LATENCY_HIGH = 39;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_TILES = 12'h010;
  localparam logic [11:0] REG_COMMANDS = 12'h014;
  localparam logic [11:0] REG_BIST_FAIL = 12'h020;
  localparam logic [11:0] REG_BIST_FIRST = 12'h024;

  // clocks and resets

  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888889;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real pclk_half_ns = 5.0;

  // pclk starts at an odd offset so its edges drift against clk
  initial begin
    #3.217;
    forever #(pclk_half_ns) pclk = ~pclk;
  end

  // ports

  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic [47:0]   cmd_tile_base = '0;
  logic [47:0]   cmd_ptr_addr = '0;
  logic [1:0]    cmd_format = '0;
  logic [4:0]    cmd_rows = '0;

  logic          tile_valid;
  logic          tile_ready = 1'b0;
  logic [1023:0] tile_data;
  logic          tile_last;
  logic          tile_dtype;
  logic          tile_error;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  logic          req_valid [4];
  logic          req_ready [4];
  logic [47:0]   req_addr [4];
  logic [7:0]    req_tag [4];
  logic          rsp_valid [4];
  logic          rsp_ready [4];
  logic [255:0]  rsp_data [4];
  logic [7:0]    rsp_tag [4];
  logic          rsp_last [4];

  int            cmd_entry = 0;
  logic          cmd_valid_next = 1'b0;
  logic [47:0]   cmd_tile_base_next = '0;
  logic [47:0]   cmd_ptr_addr_next = '0;
  logic [1:0]    cmd_format_next = '0;
  logic [4:0]    cmd_rows_next = '0;
  int            cmd_entry_next = 0;
  logic          tile_ready_next = 1'b0;
  logic          req_ready_next [4];
  logic          rsp_valid_next [4];
  logic [255:0]  rsp_data_next [4];
  logic [7:0]    rsp_tag_next [4];
  logic          rsp_last_next [4];

  initial begin
    for (int k = 0; k < 4; k++) begin
      req_ready[k] = 1'b0;
      rsp_valid[k] = 1'b0;
      rsp_data[k] = '0;
      rsp_tag[k] = '0;
      rsp_last[k] = 1'b0;
      req_ready_next[k] = 1'b0;
      rsp_valid_next[k] = 1'b0;
      rsp_data_next[k] = '0;
      rsp_tag_next[k] = '0;
      rsp_last_next[k] = 1'b0;
    end
  end

  wfp_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .slc0_req_valid  (req_valid[0]),
    .slc0_req_ready  (req_ready[0]),
    .slc0_req_addr   (req_addr[0]),
    .slc0_req_tag    (req_tag[0]),
    .slc0_rsp_valid  (rsp_valid[0]),
    .slc0_rsp_ready  (rsp_ready[0]),
    .slc0_rsp_data   (rsp_data[0]),
    .slc0_rsp_tag    (rsp_tag[0]),
    .slc0_rsp_last   (rsp_last[0]),
    .slc1_req_valid  (req_valid[1]),
    .slc1_req_ready  (req_ready[1]),
    .slc1_req_addr   (req_addr[1]),
    .slc1_req_tag    (req_tag[1]),
    .slc1_rsp_valid  (rsp_valid[1]),
    .slc1_rsp_ready  (rsp_ready[1]),
    .slc1_rsp_data   (rsp_data[1]),
    .slc1_rsp_tag    (rsp_tag[1]),
    .slc1_rsp_last   (rsp_last[1]),
    .slc2_req_valid  (req_valid[2]),
    .slc2_req_ready  (req_ready[2]),
    .slc2_req_addr   (req_addr[2]),
    .slc2_req_tag    (req_tag[2]),
    .slc2_rsp_valid  (rsp_valid[2]),
    .slc2_rsp_ready  (rsp_ready[2]),
    .slc2_rsp_data   (rsp_data[2]),
    .slc2_rsp_tag    (rsp_tag[2]),
    .slc2_rsp_last   (rsp_last[2]),
    .slc3_req_valid  (req_valid[3]),
    .slc3_req_ready  (req_ready[3]),
    .slc3_req_addr   (req_addr[3]),
    .slc3_req_tag    (req_tag[3]),
    .slc3_rsp_valid  (rsp_valid[3]),
    .slc3_rsp_ready  (rsp_ready[3]),
    .slc3_rsp_data   (rsp_data[3]),
    .slc3_rsp_tag    (rsp_tag[3]),
    .slc3_rsp_last   (rsp_last[3]),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_tile_base   (cmd_tile_base),
    .cmd_ptr_addr    (cmd_ptr_addr),
    .cmd_format      (cmd_format),
    .cmd_rows        (cmd_rows),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_data       (tile_data),
    .tile_last       (tile_last),
    .tile_dtype      (tile_dtype),
    .tile_error      (tile_error),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // every input changes on the falling edge, clear of the clock gates' rising edges
  always @(negedge clk) begin
    cmd_valid <= cmd_valid_next;
    cmd_tile_base <= cmd_tile_base_next;
    cmd_ptr_addr <= cmd_ptr_addr_next;
    cmd_format <= cmd_format_next;
    cmd_rows <= cmd_rows_next;
    cmd_entry <= cmd_entry_next;
    tile_ready <= tile_ready_next;
    for (int k = 0; k < 4; k++) begin
      req_ready[k] <= req_ready_next[k];
      rsp_valid[k] <= rsp_valid_next[k];
      rsp_data[k] <= rsp_data_next[k];
      rsp_tag[k] <= rsp_tag_next[k];
      rsp_last[k] <= rsp_last_next[k];
    end
  end

  // test inputs

  string test_name;
  logic [515:0]  image [0:WINDOW_LINES-1];
  logic [127:0]  entries [0:MAX_ENTRIES-1];
  logic [1023:0] expected_beats [0:8*MAX_ENTRIES-1];
  logic [63:0]   holds [0:MAX_HOLDS-1];
  logic [39:0]   steps [0:MAX_STEPS-1];
  int entry_count;
  int step_count;

  function automatic logic [47:0] entry_base(int entry);
    return entries[entry][47:0];
  endfunction

  function automatic logic [47:0] entry_ptr(int entry);
    return entries[entry][95:48];
  endfunction

  function automatic logic [1:0] entry_format(int entry);
    return entries[entry][97:96];
  endfunction

  function automatic logic [4:0] entry_rows(int entry);
    return entries[entry][102:98];
  endfunction

  function automatic logic entry_error(int entry);
    return entries[entry][103];
  endfunction

  // placed as in the ERROR register
  function automatic logic [3:0] entry_flags(int entry);
    return {entries[entry][106:104], 1'b0};
  endfunction

  function automatic int entry_weight_lines(int entry);
    return int'(entries[entry][119:112]);
  endfunction

  function automatic int entry_pointer_lines(int entry);
    return int'(entries[entry][127:120]);
  endfunction

  function automatic int step_entry(int step);
    return int'(steps[step][15:0]);
  endfunction

  function automatic int step_delay(int step);
    return int'(steps[step][31:16]);
  endfunction

  function automatic int step_segment(int step);
    return int'(steps[step][39:32]);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < WINDOW_LINES; i++) begin
      image[i] = '0;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      entries[i] = '1;
    end
    for (int i = 0; i < MAX_HOLDS; i++) begin
      holds[i] = '1;
    end
    for (int i = 0; i < MAX_STEPS; i++) begin
      steps[i] = '1;
    end
    $readmemh("tests/cases/memory.hex", image);
    $readmemh("tests/cases/entries.hex", entries);
    $readmemh("tests/cases/tiles.hex", expected_beats);
    $readmemh("tests/cases/holds.hex", holds);
    $readmemh({"tests/cases/run_", test_name, ".hex"}, steps);
    entry_count = 0;
    while (entry_count < MAX_ENTRIES && entries[entry_count] != '1) begin
      entry_count++;
    end
    step_count = 0;
    while (step_count < MAX_STEPS && steps[step_count] != '1) begin
      step_count++;
    end
  end

  // random numbers, own generator so every simulator draws the same sequence

  int unsigned random_state;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ seed;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // bookkeeping

  longint cycle = 0;
  int errors = 0;
  int reports = 0;
  bit checks_armed = 1'b0;
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // rst_n starts low without an edge, so from a random start the reset synchronizers are cleared only
  // by the first clk edge; the readies are judged in reset from the next edge on
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_acted <= 1'b1;
    end
  end

  task automatic fail(string message);
    errors++;
    reports++;
    if (reports <= 40) begin
      $display("ERROR test=%s time=%0.1f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
    end
  endtask

  task automatic fatal(string message);
    errors++;
    $display("ERROR test=%s time=%0.1f ns cycle=%0d: %s", test_name, $realtime, cycle, message);
    $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
    $fatal(1, "bench failed");
  endtask

  // slice models

  typedef struct packed {
    logic [47:0] addr;
    logic [7:0]  tag;
    longint      accepted;
    longint      due;
    int          line;
    int          release_offset;
    bit          held;
    bit          was_held;
    bit          fake;
    int          second_beat_hold;
    int          second_beat_lines;
    int          second_beat_cycles;
    int          requests_at_accept;
    int          stalls_at_accept;
    int          round_trip;
    bit          scripted;
    int          beat_gap;
    bit          single_beat;
    bit          last_only;
    logic [255:0] wait_tags;
  } line_request_t;

  line_request_t pending [4][$];
  line_request_t current [4];
  bit  presenting [4];
  int  beat [4];
  int  pause_left [4];
  bit  second_beat_held [4];
  int  second_beat_wait [4];
  longint second_beat_since [4];
  int  second_beat_tiles [4];
  bit  tag_busy [256];
  longint tag_requested [256];

  int latency_low [4];
  int latency_high [4];
  int pause_percent = 0;
  int pause_longest = 3;
  int long_pause_percent = 0;
  int request_stall_percent = 0;

  // exact round trips, a slice's own or drawn for every line; none set leaves the drawn latency
  int round_trip [4];
  bit round_trip_drawn = 1'b0;
  localparam int ROUND_TRIP_LOW = 2;
  localparam int ROUND_TRIP_HIGH = 39;
  int unsigned round_trip_state = 32'h9E37_79B9;
  int round_trips_moved = 0;
  int round_trips_late = 0;

  int weight_requests = 0;
  int pointer_requests = 0;
  int weight_expected = 0;
  int pointer_expected = 0;
  int port_beats [4];
  int port_stalls [4];
  longint round_trip_longest = 0;
  longint round_trip_own_longest = 0;
  longint round_trip_unblocked_longest = 0;
  bit     schedule_ports = 1'b0;
  bit     pick_reserved [4][longint];
  int line_stalls [4];
  longint last_response_cycle = 0;
  int last_weight_slot = 0;
  int injected_done = 0;

  // scripted line and its copy. The line at stray_address is returned once every line requested before
  // it is back, and its copy follows stray_delay edges after the line's beat 0, or its beat 1 with
  // stray_after_last. A copy gap of 0 sends beat 0 alone. No other line starts from the time the line
  // could go until both are done, because a full slice buffer would move their beats off the planned edges.
  bit          stray_armed = 1'b0;
  logic [47:0] stray_address;
  int          stray_gap;
  bit          stray_after_last;
  int          stray_delay;
  int          stray_port;
  int          stray_copy_gap;
  int          stray_copy_line;
  logic [7:0]  stray_tag;
  int          stray_line_port;
  int          stray_copy_port;
  longint      stray_requested = -1;
  longint      stray_reused = -1;
  longint      stray_edges [4];
  bit          stray_quiet = 1'b0;
  int          stray_earlier_owed = -1;

  int  hold_entry = -1;
  int  hold_wanted = 0;
  int  hold_arrived = 0;
  int  hold_lines = 0;
  bit  hold_released = 1'b0;
  int  lines_returned = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      latency_low[k] = 8;
      latency_high[k] = 30;
      presenting[k] = 1'b0;
      beat[k] = 0;
      pause_left[k] = 0;
      second_beat_held[k] = 1'b0;
      port_beats[k] = 0;
      port_stalls[k] = 0;
      line_stalls[k] = 0;
      round_trip[k] = 0;
      current[k] = '0;
    end
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_requested[t] = -1;
    end
  end

  function automatic int image_line(logic [47:0] addr);
    logic [47:0] offset;
    if (addr[47:20] != WINDOW_BASE[47:20]) begin
      return -1;
    end
    offset = addr - WINDOW_BASE;
    if (image[int'(offset[19:6])][515:512] != 4'h1) begin
      return -1;
    end
    return int'(offset[19:6]);
  endfunction

  // a scheduled port gives each line a start cycle of its own, so that queueing behind other lines
  // does not stretch the round trip beyond the drawn latency
  function automatic bit pick_busy(int k, longint start);
    return pick_reserved[k].exists(start - 1) || pick_reserved[k].exists(start) || pick_reserved[k].exists(start + 1);
  endfunction

  function automatic longint reserve_pick(int k, longint wanted, longint earliest);
    longint start;
    start = wanted;
    while (start >= earliest && pick_busy(k, start)) begin
      start--;
    end
    if (start < earliest) begin
      start = wanted + 1;
      while (pick_busy(k, start)) begin
        start++;
      end
    end
    pick_reserved[k][start] = 1'b1;
    return start;
  endfunction

  // own generator, so the drawn round trips do not move with the cycles spent before them
  function automatic int draw_round_trip();
    round_trip_state ^= round_trip_state << 13;
    round_trip_state ^= round_trip_state >> 17;
    round_trip_state ^= round_trip_state << 5;
    return ROUND_TRIP_LOW + int'(round_trip_state % (ROUND_TRIP_HIGH - ROUND_TRIP_LOW + 1));
  endfunction

  task automatic accept_request(int k);
    line_request_t request;
    request.addr = req_addr[k];
    request.tag = req_tag[k];
    request.accepted = cycle;
    request.line = image_line(req_addr[k]);
    request.release_offset = 0;
    request.held = 1'b0;
    request.was_held = 1'b0;
    request.fake = 1'b0;
    request.second_beat_hold = -1;
    request.second_beat_lines = 0;
    request.second_beat_cycles = 0;
    request.requests_at_accept = 0;
    request.stalls_at_accept = port_stalls[k];
    request.scripted = 1'b0;
    request.beat_gap = 0;
    request.single_beat = 1'b0;
    request.last_only = 1'b0;
    request.wait_tags = '0;
    request.round_trip = 0;
    // a line picked at cycle p has its second beat accepted at p + 2. A line whose pick would meet
    // another line's beats on the port is picked at the nearest free cycle before, never after.
    if (round_trip_drawn || round_trip[k] > 0) begin
      request.round_trip = round_trip_drawn ? draw_round_trip() : round_trip[k];
      request.due = reserve_pick(k, cycle + request.round_trip - 2, cycle);
      if (request.due != cycle + request.round_trip - 2) begin
        round_trips_moved++;
      end
    end else begin
      request.due = cycle + random_range(latency_low[k], latency_high[k]) - 1;
      if (schedule_ports) begin
        request.due = reserve_pick(k, request.due, cycle + latency_low[k] - 1);
      end
    end

    if (req_addr[k][5:0] != 6'd0 || req_addr[k][7:6] != k[1:0]) begin
      fail($sformatf("slice %0d request address %h is not a line of this slice", k, req_addr[k]));
    end
    if (request.line < 0) begin
      fail($sformatf("slice %0d request address %h is outside the memory image", k, req_addr[k]));
      request.line = 0;
    end
    if (req_tag[k][6]) begin
      fail($sformatf("slice %0d request tag %h has bit 6 set", k, req_tag[k]));
    end
    if (tag_busy[req_tag[k]]) begin
      fail($sformatf("slice %0d request tag %h is still outstanding", k, req_tag[k]));
    end

    if (stray_armed && !req_tag[k][7] && req_addr[k] == stray_address) begin
      stray_armed = 1'b0;
      request.scripted = 1'b1;
      request.beat_gap = stray_gap;
      request.wait_tags = busy_tags();
      stray_tag = req_tag[k];
      stray_line_port = k;
      stray_requested = cycle;
    end else if (stray_requested >= 0 && stray_reused < 0 && req_tag[k] == stray_tag) begin
      stray_reused = cycle;
    end
    tag_busy[req_tag[k]] = 1'b1;
    tag_requested[req_tag[k]] = cycle;

    if (req_tag[k][7]) begin
      pointer_requests++;
    end else begin
      weight_requests++;
      last_weight_slot = int'(req_tag[k][5:0]);
    end

    for (int h = 0; h < MAX_HOLDS && holds[h] != '1; h++) begin
      if (int'(holds[h][55:48]) != HOLD_LINE && int'(holds[h][31:16]) == request.line && !req_tag[k][7]) begin
        request.second_beat_hold = int'(holds[h][55:48]);
        request.second_beat_lines = int'(holds[h][63:56]);
        request.second_beat_cycles = int'(holds[h][15:0]);
        request.requests_at_accept = weight_requests;
      end
    end

    if (hold_entry >= 0) begin
      for (int h = 0; h < MAX_HOLDS && holds[h] != '1; h++) begin
        if (int'(holds[h][55:48]) == HOLD_LINE && int'(holds[h][47:32]) == hold_entry
            && int'(holds[h][31:16]) == request.line && !req_tag[k][7]) begin
          request.held = 1'b1;
          request.was_held = 1'b1;
          request.release_offset = int'(holds[h][15:0]);
          hold_arrived++;
        end
      end
    end

    pending[k].push_back(request);
  endtask

  longint hold_release_cycle = 0;
  longint first_beat_cycle [4];

  task automatic release_holds();
    hold_release_cycle = cycle;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < pending[k].size(); i++) begin
        if (pending[k][i].held) begin
          pending[k][i].held = 1'b0;
          pending[k][i].due = cycle + pending[k][i].release_offset;
        end
      end
    end
  endtask

  // beat 1 of a line is held until a number of further lines has been requested, then for a number
  // of cycles; with the ring kind the walker must not request more than that number meanwhile
  task automatic update_second_beat_hold(int k);
    int further;
    further = weight_requests - current[k].requests_at_accept;
    if (current[k].second_beat_hold == HOLD_SECOND_BEAT_RING && further > current[k].second_beat_lines) begin
      fail($sformatf("%0d weight lines requested after line %0d (tag %h) while its beat 1 is held, at most %0d expected",
                     further, current[k].line, current[k].tag, current[k].second_beat_lines));
      second_beat_wait[k] = 0;
    end
    if (second_beat_wait[k] < 0) begin
      if (further >= current[k].second_beat_lines) begin
        second_beat_wait[k] = current[k].second_beat_cycles;
      end else if (cycle - second_beat_since[k] > HOLD_LINES_TIMEOUT) begin
        fail($sformatf("only %0d of %0d further weight lines requested in %0d cycles while beat 1 of line %0d is held",
                       further, current[k].second_beat_lines, HOLD_LINES_TIMEOUT, current[k].line));
        second_beat_wait[k] = 0;
      end
    end else if (second_beat_wait[k] > 0) begin
      second_beat_wait[k]--;
    end else begin
      second_beat_held[k] = 1'b0;
      $display("NOTE beat 1 of line %0d (tag %h) held on slice %0d for %0d cycles, %0d further weight lines and %0d tiles meanwhile",
               current[k].line, current[k].tag, k, cycle - second_beat_since[k], further,
               tiles_delivered - second_beat_tiles[k]);
    end
  endtask

  // weight and table tags alike
  function automatic logic [255:0] busy_tags();
    logic [255:0] tags;
    for (int t = 0; t < 256; t++) begin
      tags[t] = tag_busy[t];
    end
    return tags;
  endfunction

  function automatic int lines_owed_before(longint accepted);
    int count;
    count = 0;
    for (int t = 0; t < 256; t++) begin
      if (tag_busy[t] && tag_requested[t] < accepted) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit others_presenting(int k);
    for (int j = 0; j < 4; j++) begin
      if (j != k && presenting[j]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a scripted copy goes first
  task automatic pick_line(int k);
    int chosen;
    bit copy;
    bit chosen_copy;
    chosen = -1;
    chosen_copy = 1'b0;
    for (int i = 0; i < pending[k].size(); i++) begin
      copy = pending[k][i].scripted && pending[k][i].fake;
      if (pending[k][i].held || pending[k][i].due > cycle || (stray_quiet && !pending[k][i].scripted)) begin
        continue;
      end
      if (pending[k][i].scripted && !copy) begin
        if ((pending[k][i].wait_tags & busy_tags()) != '0) begin
          continue;
        end
        stray_quiet = 1'b1;
        if (others_presenting(k)) begin
          continue;
        end
      end
      if (chosen < 0 || (copy && !chosen_copy)
          || (copy == chosen_copy && pending[k][i].due < pending[k][chosen].due)) begin
        chosen = i;
        chosen_copy = copy;
      end
    end
    if (chosen_copy) begin
      stray_copy_port = k;
    end
    if (chosen >= 0) begin
      current[k] = pending[k][chosen];
      line_stalls[k] = 0;
      pending[k].delete(chosen);
      presenting[k] = 1'b1;
      beat[k] = int'(current[k].last_only);
      pause_left[k] = 0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 1'b0;
      end
    end

    if (rst_n && hold_entry >= 0 && !hold_released && hold_arrived == hold_wanted
        && lines_returned + hold_wanted >= hold_lines) begin
      hold_released = 1'b1;
      release_holds();
    end

    // the copy is queued before any port picks at this edge
    for (int k = 0; k < 4; k++) begin
      if (rst_n && rsp_valid[k] && rsp_ready[k] && presenting[k] && current[k].scripted && !current[k].fake
          && beat[k] == int'(stray_after_last)) begin
        queue_stray_copy();
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        stray_quiet = 1'b0;
        if (reset_acted && rsp_ready[k] === 1'b1) begin
          fail($sformatf("slc%0d_rsp_ready high while rst_n is low", k));
        end
        pending[k].delete();
        presenting[k] = 1'b0;
        pause_left[k] = 0;
        second_beat_held[k] = 1'b0;
        rsp_valid_next[k] = 1'b0;
        req_ready_next[k] = 1'b0;
      end else begin
        if (pause_left[k] > 0) begin
          pause_left[k]--;
        end

        if (rsp_valid[k] && !rsp_ready[k]) begin
          port_stalls[k]++;
          line_stalls[k]++;
        end

        // response beat taken
        if (rsp_valid[k] && rsp_ready[k]) begin
          port_beats[k]++;
          last_response_cycle = cycle;
          if (current[k].scripted) begin
            stray_edges[2 * int'(current[k].fake) + beat[k]] = cycle;
            if (!current[k].fake && beat[k] == 0) begin
              stray_earlier_owed = lines_owed_before(current[k].accepted);
            end
            if (stray_edges[1] >= 0 && stray_edges[stray_copy_gap > 0 ? 3 : 2] >= 0) begin
              stray_quiet = 1'b0;
            end
          end
          if (beat[k] == 0 && current[k].single_beat) begin
            presenting[k] = 1'b0;
            injected_done++;
          end else if (beat[k] == 0) begin
            first_beat_cycle[k] = cycle;
            beat[k] = 1;
            if (current[k].beat_gap > 0) begin
              pause_left[k] = current[k].beat_gap - 1;
            end else begin
              if (chance(pause_percent)) begin
                pause_left[k] = random_range(1, pause_longest);
              end
              if (chance(long_pause_percent)) begin
                pause_left[k] = random_range(80, 160);
              end
            end
            if (current[k].second_beat_hold >= 0) begin
              second_beat_held[k] = 1'b1;
              second_beat_wait[k] = -1;
              second_beat_since[k] = cycle;
              second_beat_tiles[k] = tiles_delivered;
            end
          end else begin
            presenting[k] = 1'b0;
            if (current[k].was_held) begin
              $display("NOTE held line %0d returned on slice %0d in cycles %0d and %0d after its release",
                       current[k].line, k, first_beat_cycle[k] - hold_release_cycle - 1,
                       cycle - hold_release_cycle - 1);
            end
            if (current[k].fake) begin
              injected_done++;
            end else begin
              tag_busy[current[k].tag] = 1'b0;
              lines_returned++;
              if (cycle - current[k].accepted > round_trip_longest) begin
                round_trip_longest = cycle - current[k].accepted;
              end
              if (cycle - current[k].accepted - line_stalls[k] > round_trip_own_longest) begin
                round_trip_own_longest = cycle - current[k].accepted - line_stalls[k];
              end
              if (cycle - current[k].accepted - (port_stalls[k] - current[k].stalls_at_accept)
                  > round_trip_unblocked_longest) begin
                round_trip_unblocked_longest = cycle - current[k].accepted
                                               - (port_stalls[k] - current[k].stalls_at_accept);
              end
              if (current[k].round_trip > 0 && cycle - line_stalls[k] > current[k].due + 2) begin
                round_trips_late++;
              end
            end
          end
        end

        if (req_valid[k] && req_ready[k]) begin
          accept_request(k);
        end

        if (second_beat_held[k]) begin
          update_second_beat_hold(k);
        end

        if (!presenting[k]) begin
          pick_line(k);
        end

        rsp_valid_next[k] = presenting[k] && pause_left[k] == 0 && !second_beat_held[k];
        rsp_tag_next[k] = current[k].tag;
        rsp_last_next[k] = beat[k] == 1;
        rsp_data_next[k] = beat[k] == 1 ? image[current[k].line][511:256] : image[current[k].line][255:0];
        req_ready_next[k] = !chance(request_stall_percent);
      end
    end
  end

  // a full buffer holds the port's last two beats. Weight beats drain within a few cycles, since every
  // partition output serves the four slices in turn; a pointer beat waits for the walker and is left out.
  localparam int WEIGHT_WAIT_LIMIT = 6;

  int  beats_since_reset [4];
  bit  pointer_in_buffer [4][2];
  int  ready_low_cycles [4];
  int  ready_low_longest = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      beats_since_reset[k] = 0;
      pointer_in_buffer[k] = '{1'b0, 1'b0};
      ready_low_cycles[k] = 0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        beats_since_reset[k] = 0;
        ready_low_cycles[k] = 0;
      end else begin
        if (rsp_ready[k] === 1'b0 && beats_since_reset[k] >= 2 && !pointer_in_buffer[k][0]
            && !pointer_in_buffer[k][1]) begin
          ready_low_cycles[k]++;
          if (ready_low_cycles[k] > ready_low_longest) begin
            ready_low_longest = ready_low_cycles[k];
          end
          if (ready_low_cycles[k] == WEIGHT_WAIT_LIMIT + 1) begin
            fail($sformatf("slc%0d_rsp_ready low for more than %0d cycles with only weight beats in its buffer",
                           k, WEIGHT_WAIT_LIMIT));
          end
        end else begin
          ready_low_cycles[k] = 0;
        end
        if (rsp_valid[k] && rsp_ready[k] === 1'b1) begin
          pointer_in_buffer[k][1] = pointer_in_buffer[k][0];
          pointer_in_buffer[k][0] = rsp_tag[k][7];
          beats_since_reset[k]++;
        end
      end
    end
  end

  task automatic inject_response(int k, logic [7:0] tag);
    line_request_t request;
    request.addr = WINDOW_BASE;
    request.tag = tag;
    request.accepted = cycle;
    request.due = cycle;
    request.line = int'(random_next() % WINDOW_LINES);
    request.release_offset = 0;
    request.held = 1'b0;
    request.was_held = 1'b0;
    request.fake = 1'b1;
    request.second_beat_hold = -1;
    request.second_beat_lines = 0;
    request.second_beat_cycles = 0;
    request.requests_at_accept = 0;
    request.stalls_at_accept = port_stalls[k];
    request.round_trip = 0;
    request.scripted = 1'b0;
    request.beat_gap = 0;
    request.single_beat = 1'b0;
    request.last_only = 1'b0;
    request.wait_tags = '0;
    pending[k].push_back(request);
  endtask

  task automatic queue_stray_copy();
    line_request_t request;
    request = '0;
    request.addr = stray_address;
    request.tag = stray_tag;
    request.accepted = cycle;
    request.due = cycle + stray_delay - 1;
    request.line = stray_copy_line;
    request.fake = 1'b1;
    request.second_beat_hold = -1;
    request.stalls_at_accept = port_stalls[stray_port];
    request.scripted = 1'b1;
    request.beat_gap = stray_copy_gap;
    request.single_beat = stray_copy_gap == 0;
    pending[stray_port].push_back(request);
  endtask

  function automatic bit slices_empty();
    for (int k = 0; k < 4; k++) begin
      if (presenting[k] || pending[k].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // command driver

  // the driving processes only wait on counters kept by the edge monitors, because the simulator
  // may resume a process after the edge's nonblocking updates and it would then see the wrong values
  int cmd_handshakes = 0;
  int segments_playing = 0;
  bit commands_abandoned = 1'b0;

  task automatic present_command(int entry);
    int start;
    start = cmd_handshakes;
    cmd_valid_next = 1'b1;
    cmd_tile_base_next = entry_base(entry);
    cmd_ptr_addr_next = entry_ptr(entry);
    cmd_format_next = entry_format(entry);
    cmd_rows_next = entry_rows(entry);
    cmd_entry_next = entry;
    wait (cmd_handshakes != start || commands_abandoned);
  endtask

  task automatic idle_command();
    cmd_valid_next = 1'b0;
    cmd_tile_base_next = '0;
    cmd_ptr_addr_next = '0;
    cmd_format_next = '0;
    cmd_rows_next = '0;
  endtask

  task automatic send_command(int entry);
    @(posedge clk);
    present_command(entry);
    idle_command();
  endtask

  task automatic play_segment(int segment);
    segments_playing++;
    @(posedge clk);
    for (int s = 0; s < step_count && !commands_abandoned; s++) begin
      if (step_segment(s) == segment) begin
        if (step_delay(s) > 0) begin
          idle_command();
          repeat (step_delay(s)) @(posedge clk);
        end
        present_command(step_entry(s));
      end
    end
    idle_command();
    segments_playing--;
  endtask

  // tile port checker

  int expect_queue [$];
  int beat_index = 0;
  int tiles_delivered = 0;
  int commands_accepted = 0;
  int tiles_in_run = 0;
  int tiles_lost = 0;
  longint first_tile_cycle = -1;
  longint last_tile_cycle = -1;
  logic [3:0] error_expected = '0;
  int tile_ready_percent = 100;
  bit tile_hold = 1'b0;

  logic          tile_waiting = 1'b0;
  logic [1023:0] tile_held_data;
  logic [2:0]    tile_held_flags;

  task automatic check_beat();
    int entry;
    logic [1023:0] expected;
    entry = expect_queue[0];
    expected = expected_beats[8 * entry + beat_index];
    for (int half = 0; half < 2; half++) begin
      if (tile_data[512*half +: 512] !== expected[512*half +: 512]) begin
        fail($sformatf("tile %0d (entry %0d) beat %0d row %0d: expected %h got %h",
                       tiles_in_run, entry, beat_index, 2 * beat_index + half,
                       expected[512*half +: 512], tile_data[512*half +: 512]));
      end
    end
    if (tile_last !== (beat_index == 7)) begin
      fail($sformatf("tile %0d (entry %0d) beat %0d: tile_last is %b", tiles_in_run, entry,
                     beat_index, tile_last));
    end
    if (tile_dtype !== entry_format(entry)[1]) begin
      fail($sformatf("tile %0d (entry %0d) beat %0d: tile_dtype is %b, expected %b", tiles_in_run,
                     entry, beat_index, tile_dtype, entry_format(entry)[1]));
    end
    if (tile_error !== entry_error(entry)) begin
      fail($sformatf("tile %0d (entry %0d) beat %0d: tile_error is %b, expected %b", tiles_in_run,
                     entry, beat_index, tile_error, entry_error(entry)));
    end
    if (beat_index == 7) begin
      void'(expect_queue.pop_front());
      beat_index = 0;
      tiles_delivered++;
      tiles_in_run++;
      error_expected |= entry_flags(entry);
      if (first_tile_cycle < 0) begin
        first_tile_cycle = cycle;
      end
      last_tile_cycle = cycle;
    end else begin
      beat_index++;
    end
  endtask

  always @(posedge clk) begin
    tile_ready_next = !tile_hold && chance(tile_ready_percent);
    if (!rst_n) begin
      if (expect_queue.size() != 0) begin
        tiles_lost += expect_queue.size();
      end
      expect_queue.delete();
      beat_index = 0;
      tiles_delivered = 0;
      commands_accepted = 0;
      weight_requests = 0;
      pointer_requests = 0;
      weight_expected = 0;
      pointer_expected = 0;
      error_expected = '0;
      tile_waiting = 1'b0;
      if (reset_acted && cmd_ready === 1'b1) begin
        fail("cmd_ready high while rst_n is low");
      end
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_handshakes++;
        expect_queue.push_back(cmd_entry);
        commands_accepted++;
        weight_expected += entry_weight_lines(cmd_entry);
        pointer_expected += entry_pointer_lines(cmd_entry);
      end

      if (tile_waiting && (tile_valid !== 1'b1 || tile_data !== tile_held_data
                           || {tile_last, tile_dtype, tile_error} !== tile_held_flags)) begin
        fail("tile port payload changed or valid fell before the transfer");
      end
      tile_waiting = tile_valid === 1'b1 && tile_ready !== 1'b1;
      tile_held_data = tile_data;
      tile_held_flags = {tile_last, tile_dtype, tile_error};

      if (tile_valid && tile_ready) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("tile beat with no tile expected (data %h)", tile_data));
        end else begin
          check_beat();
        end
      end
    end
  end

  // request stability and reset behaviour of the outputs

  logic        request_waiting [4];
  logic [55:0] request_held [4];
  bit          rst_was_low = 1'b1;

  initial begin
    for (int k = 0; k < 4; k++) begin
      request_waiting[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        if (rst_was_low && checks_armed && req_valid[k] !== 1'b0) begin
          fail($sformatf("slc%0d_req_valid not low in reset", k));
        end
        request_waiting[k] = 1'b0;
      end else begin
        if (request_waiting[k] && (req_valid[k] !== 1'b1 || {req_addr[k], req_tag[k]} !== request_held[k])) begin
          fail($sformatf("slc%0d request changed or valid fell before the transfer", k));
        end
        request_waiting[k] = req_valid[k] === 1'b1 && req_ready[k] !== 1'b1;
        request_held[k] = {req_addr[k], req_tag[k]};
      end
    end
    if (!rst_n && rst_was_low && checks_armed && tile_valid !== 1'b0) begin
      fail("tile_valid not low in reset");
    end
    rst_was_low = !rst_n;
  end

  // readies after a core reset, from the ports alone

  int  release_edge = -1;
  bit  release_watch = 1'b0;
  int  releases_checked = 0;

  function automatic bit readies_all(logic value);
    if (cmd_ready !== value) begin
      return 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      if (rsp_ready[k] !== value) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      release_watch = 1'b1;
      release_edge = -1;
    end else if (release_watch) begin
      release_edge++;
      if (release_edge < READY_EDGE && !readies_all(1'b0)) begin
        fail($sformatf("a ready is high at edge %0d after rst_n was first sampled high (cmd_ready %b, rsp_ready %b%b%b%b)",
                       release_edge, cmd_ready, rsp_ready[0], rsp_ready[1], rsp_ready[2], rsp_ready[3]));
        release_watch = 1'b0;
      end else if (release_edge == READY_EDGE) begin
        if (!readies_all(1'b1)) begin
          fail($sformatf("readies not all high at edge %0d after rst_n was first sampled high (cmd_ready %b, rsp_ready %b%b%b%b)",
                         release_edge, cmd_ready, rsp_ready[0], rsp_ready[1], rsp_ready[2], rsp_ready[3]));
        end
        releases_checked++;
        release_watch = 1'b0;
      end
    end
  end

  // unknown control outputs, once reset has acted

  always @(posedge clk) begin
    if (checks_armed) begin
      if ($isunknown({cmd_ready, tile_valid})) begin
        fail($sformatf("unknown control output: cmd_ready %b tile_valid %b", cmd_ready, tile_valid));
      end
      if (tile_valid === 1'b1 && $isunknown({tile_last, tile_dtype, tile_error, tile_data})) begin
        fail("unknown tile_last, tile_dtype, tile_error or tile_data with tile_valid");
      end
      for (int k = 0; k < 4; k++) begin
        if ($isunknown({req_valid[k], rsp_ready[k]})) begin
          fail($sformatf("unknown control output on slice %0d: req_valid %b rsp_ready %b", k,
                         req_valid[k], rsp_ready[k]));
        end
        if (req_valid[k] === 1'b1 && $isunknown({req_addr[k], req_tag[k]})) begin
          fail($sformatf("unknown slc%0d_req_addr or tag with valid", k));
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (checks_armed) begin
      if ($isunknown(apb_pready)) begin
        fail("unknown apb_pready");
      end
      if (apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata})) begin
        fail("unknown apb_pslverr or apb_prdata with apb_pready");
      end
    end
    if (!presetn && checks_armed && apb_pready === 1'b1) begin
      fail("apb_pready high while presetn is low");
    end
  end

  // apb master

  int apb_completions = 0;
  logic [31:0] apb_completed_data;
  bit apb_completed_error;
  logic [11:0] apb_pending_address;
  realtime apb_completed_time;

  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_completed_data = apb_prdata;
      apb_completed_error = apb_pslverr;
      apb_completed_time = $realtime;
      apb_completions++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit slverr, output bit aborted);
    int start;
    @(negedge pclk);
    start = apb_completions;
    apb_pending_address = address;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(random_next());
    @(negedge pclk);
    apb_penable = 1'b1;
    wait (apb_completions != start || !presetn);
    aborted = apb_completions == start;
    read_data = aborted ? 32'h0 : apb_completed_data;
    slverr = aborted ? 1'b0 : apb_completed_error;
    if (!aborted) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, 4'h0, value, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("apb read of %h ended with pslverr %b", address, slverr));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit slverr;
    bit aborted;
    apb_transfer(1'b1, address, value, 4'hF, ignored, slverr, aborted);
    if (slverr || aborted) begin
      fail($sformatf("apb write of %h to %h ended with pslverr %b", value, address, slverr));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h, expected %h (mask %h)", what, value, expected, mask));
    end
  endtask

  // run control

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (6) @(posedge clk);
    checks_armed = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // test=errors sets hangs_recover, so that a time-out fails its own case and the cases after it still run
  bit hangs_recover = 1'b0;
  int hangs = 0;

  task automatic hang(string message);
    if (!hangs_recover) begin
      fatal(message);
    end
    fail(message);
    hangs++;
    recover_from_hang();
  endtask

  // rst_n is held low for eight edges, and no access follows until the readies are back and two pclk
  // edges have sampled rst_n high, since an access pending at either of those ends with pslverr
  task automatic recover_from_hang();
    commands_abandoned = 1'b1;
    stray_armed = 1'b0;
    core_reset_assert();
    repeat (8) @(negedge clk);
    wait (segments_playing == 0);
    commands_abandoned = 1'b0;
    core_reset_release();
    repeat (READY_EDGE + 1) @(posedge clk);
    repeat (3) @(posedge pclk);
    $display("NOTE test=%s cycle=%0d: core reset after the time-out, %0d tiles lost in resets so far",
             test_name, cycle, tiles_lost);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (expect_queue.size() != 0 || !slices_empty() || cmd_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        hang($sformatf("%0d tiles still expected after %0d cycles (%0d commands accepted, %0d tiles delivered)",
                       expect_queue.size(), limit, commands_accepted, tiles_delivered));
        return;
      end
    end
    repeat (20) @(posedge clk);
    if (tile_valid === 1'b1) begin
      fail("tile_valid high with no tile expected");
    end
  endtask

  task automatic wait_tiles(int count, int limit);
    int waited;
    waited = 0;
    while (tiles_in_run < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("only %0d of %0d tiles after %0d cycles", tiles_in_run, count, limit));
      end
    end
  endtask

  task automatic check_quiet_registers();
    logic [31:0] value;
    wfp_tb_watch::port_quiet = 1'b1;
    apb_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0F03, "STATUS when idle");
    apb_expect(REG_TILES, tiles_delivered, 32'hFFFF_FFFF, "TILES");
    apb_expect(REG_COMMANDS, commands_accepted, 32'hFFFF_FFFF, "COMMANDS");
    apb_expect(REG_ERROR, {28'h0, error_expected}, 32'h0000_000F, "ERROR");
    wfp_tb_watch::port_quiet = 1'b0;
  endtask

  task automatic clear_errors(logic [3:0] bits);
    apb_write(REG_ERROR, {28'h0, bits});
    error_expected &= ~bits;
  endtask

  task automatic finish_run();
    if (weight_requests != weight_expected || pointer_requests != pointer_expected) begin
      fail($sformatf("line requests: %0d weight and %0d pointer, expected %0d and %0d",
                     weight_requests, pointer_requests, weight_expected, pointer_expected));
    end
    $display("NOTE test=%s tiles %0d, lost in reset %0d, longest slice round trip %0d cycles (%0d without the cycles of that line held by rsp_ready)",
             test_name, tiles_in_run, tiles_lost, round_trip_longest, round_trip_own_longest);
    $display("NOTE response beats per port %0d %0d %0d %0d, cycles held by rsp_ready %0d %0d %0d %0d",
             port_beats[0], port_beats[1], port_beats[2], port_beats[3], port_stalls[0], port_stalls[1],
             port_stalls[2], port_stalls[3]);
    $display("NOTE longest rsp_ready low with only weight beats buffered: %0d cycles", ready_low_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
      $fatal(1, "bench failed");
    end
  endtask

  task automatic set_latency(int low, int high);
    for (int k = 0; k < 4; k++) begin
      latency_low[k] = low;
      latency_high[k] = high;
    end
  endtask

  // watchdog

  initial begin
    #400_000;
    fatal($sformatf("watchdog: run took longer than 400 us (%0d tiles delivered, %0d expected, %0d weight and %0d pointer requests, %0d response beats, last apb access to %h)",
                    tiles_in_run, expect_queue.size(), weight_requests, pointer_requests,
                    port_beats[0] + port_beats[1] + port_beats[2] + port_beats[3], apb_pending_address));
  end

  `include "wfp_tb_tests.svh"

  initial begin
    #1;
    if (entry_count == 0 || (step_count == 0 && test_name != "bist_fault")) begin
      fatal($sformatf("no test inputs for test %s", test_name));
    end
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "latency": test_latency();
      "quarter_load": test_quarter_load();
      "idle": test_idle();
      "formats": test_formats();
      "errors": test_errors();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
