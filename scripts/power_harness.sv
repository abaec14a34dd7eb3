`timescale 1ns / 1ps

module power_harness;

  wfp_tb bench ();

  string dump_file;
  real finish_ns;

  // the bench writes no files, so its activity is dumped from here, from time zero to +finish_ns
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("finish_ns=%f", finish_ns)) begin
      #(finish_ns);
      $finish;
    end
  end

  // traffic inside the window given by +window_start_ns and +window_end_ns, counted mid-cycle
  real window_start_ns;
  real window_end_ns;
  bit window_given;
  longint cycles = 0;
  longint commands = 0;
  longint tile_beats = 0;
  longint tiles = 0;
  longint tile_waiting = 0;
  longint requests [4];
  longint beats [4];
  longint request_cycles [4];
  longint beat_cycles [4];

  initial begin
    window_given = $value$plusargs("window_start_ns=%f", window_start_ns)
                   && $value$plusargs("window_end_ns=%f", window_end_ns);
    for (int k = 0; k < 4; k++) begin
      requests[k] = 0;
      beats[k] = 0;
      request_cycles[k] = 0;
      beat_cycles[k] = 0;
    end
  end

  always @(negedge bench.clk) begin
    if (window_given && $realtime >= window_start_ns && $realtime < window_end_ns) begin
      cycles++;
      commands += longint'(bench.cmd_valid && bench.cmd_ready === 1'b1);
      tile_beats += longint'(bench.tile_valid === 1'b1 && bench.tile_ready);
      tiles += longint'(bench.tile_valid === 1'b1 && bench.tile_ready && bench.tile_last === 1'b1);
      tile_waiting += longint'(bench.tile_valid === 1'b1 && !bench.tile_ready);
      for (int k = 0; k < 4; k++) begin
        request_cycles[k] += longint'(bench.req_valid[k] === 1'b1);
        requests[k] += longint'(bench.req_valid[k] === 1'b1 && bench.req_ready[k]);
        beat_cycles[k] += longint'(bench.rsp_valid[k]);
        beats[k] += longint'(bench.rsp_valid[k] && bench.rsp_ready[k] === 1'b1);
      end
    end
  end

  final begin
    if (window_given) begin
      $display("WINDOW ns %0.0f %0.0f cycles %0d", window_start_ns, window_end_ns, cycles);
      $display("WINDOW engine commands %0d tiles %0d tile_beats %0d tile_waiting_cycles %0d", commands, tiles,
               tile_beats, tile_waiting);
      for (int k = 0; k < 4; k++) begin
        $display("WINDOW slice %0d requests %0d request_cycles %0d beats %0d beat_cycles %0d", k, requests[k],
                 request_cycles[k], beats[k], beat_cycles[k]);
      end
    end
  end

endmodule

// edges of a macro's clock with its enable high inside the window, one count for each clock and enable pair
module macro_use #(parameter string MASTER = "") (
  input wire clock_a,
  input wire enable_a,
  input wire clock_b,
  input wire enable_b
);

  real window_start_ns;
  real window_end_ns;
  bit window_given;
  longint edges = 0;

  initial begin
    window_given = $value$plusargs("window_start_ns=%f", window_start_ns)
                   && $value$plusargs("window_end_ns=%f", window_end_ns);
  end

  function automatic bit inside_window();
    return window_given && $realtime >= window_start_ns && $realtime < window_end_ns;
  endfunction

  always @(posedge clock_a) begin
    edges += longint'(enable_a === 1'b1 && inside_window());
  end

  always @(posedge clock_b) begin
    edges += longint'(enable_b === 1'b1 && inside_window());
  end

  final begin
    if (window_given) begin
      $display("MACRO %s %0d %m", MASTER, edges);
    end
  end

endmodule

bind fakeram7_64x256 macro_use #(.MASTER("fakeram7_64x256")) u_power_use (
  .clock_a(clk), .enable_a(ce_in), .clock_b(1'b0), .enable_b(1'b0));
bind fakeram7_256x32 macro_use #(.MASTER("fakeram7_256x32")) u_power_use (
  .clock_a(clk), .enable_a(ce_in), .clock_b(1'b0), .enable_b(1'b0));
bind fakeregfile_128x64 macro_use #(.MASTER("fakeregfile_128x64")) u_power_use (
  .clock_a(wclk), .enable_a(wen_in), .clock_b(rclk), .enable_b(ren_in));
