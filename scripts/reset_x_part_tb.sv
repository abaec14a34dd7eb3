`timescale 1ns / 1ps

module reset_x_part_tb;

  localparam real CLK_HALF_NS = 0.4444445;
  localparam int RESET_CYCLES = 16;
  // the shortest legal reset, in cycles of its own clock
  localparam int ACTED_CYCLES = 3;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'bx;

  always #(CLK_HALF_NS) clk = ~clk;

  // control inputs idle from the first nanosecond, every payload left unknown
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [3:0]   scan_in = 'x;
  logic         beat_valid = 1'bx;
  logic [5:0]   beat_slot = 'x;
  logic         beat_half = 1'bx;
  logic [255:0] beat_data = 'x;
  logic         desc_valid = 1'bx;
  logic [3:0]   desc_row = 'x;
  logic         desc_zero = 1'bx;
  logic         desc_error = 1'bx;
  logic         desc_format = 1'bx;
  logic [5:0]   desc_slot = 'x;
  logic [5:0]   desc_offset = 'x;
  logic [6:0]   desc_length = 'x;
  logic         rd_req = 1'bx;
  logic         bist_run = 1'bx;
  logic         bist_start = 1'bx;

  logic [3:0]   scan_out;
  logic         desc_credit;
  logic [63:0]  rel_mask;
  logic         tile_done;
  logic [1:0]   tile_error;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         bist_done;
  logic [5:0]   bist_fail;
  logic [6:0]   bist_addr;

  wfp_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .beat_valid  (beat_valid),
    .beat_slot   (beat_slot),
    .beat_half   (beat_half),
    .beat_data   (beat_data),
    .desc_valid  (desc_valid),
    .desc_row    (desc_row),
    .desc_zero   (desc_zero),
    .desc_error  (desc_error),
    .desc_format (desc_format),
    .desc_slot   (desc_slot),
    .desc_offset (desc_offset),
    .desc_length (desc_length),
    .desc_credit (desc_credit),
    .rel_mask    (rel_mask),
    .tile_done   (tile_done),
    .tile_error  (tile_error),
    .rd_req      (rd_req),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .bist_run    (bist_run),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_addr   (bist_addr)
  );

  // the synchronized core reset, asserted from the unknown start in the low phase of clk
  int edges_in_reset = 0;
  int checks = 0;
  int failures = 0;
  string reported [string];

  initial begin
    #1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    beat_valid = 1'b0;
    desc_valid = 1'b0;
    rd_req = 1'b0;
    bist_run = 1'b0;
    bist_start = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("outputs checked at %0d edges", checks);
    if (failures != 0 || checks == 0) begin
      $display("RESET X FAIL: %0d unknown samples", failures);
      $error("unknown control outputs after reset");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges_in_reset++;
    end
  end

  task automatic sample(string name, logic [63:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        string key;
        key = width > 1 ? $sformatf("%s[%0d]", name, i) : name;
        failures++;
        if (!reported.exists(key)) begin
          reported[key] = "";
          $display("FAIL: %s is %b at %0t ps", key, value[i], $time);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (edges_in_reset >= ACTED_CYCLES) begin
      checks++;
      sample("desc_credit", desc_credit, 1);
      sample("rel_mask", rel_mask, 64);
      sample("tile_done", tile_done, 1);
      sample("tile_error", tile_error, 2);
      sample("rd_valid", rd_valid, 1);
      sample("bist_done", bist_done, 1);
    end
  end

endmodule
