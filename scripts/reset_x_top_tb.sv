`timescale 1ns / 1ps

module reset_x_top_tb;

  localparam real CLK_HALF_NS = 0.4444445;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int PRESET_CYCLES = 4;
  // the shortest legal reset, in cycles of its own clock
  localparam int ACTED_CYCLES = 3;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #1.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // control inputs idle from the first nanosecond, every payload left unknown
  logic          cmd_valid = 1'bx;
  logic [47:0]   cmd_tile_base = 'x;
  logic [47:0]   cmd_ptr_addr = 'x;
  logic [1:0]    cmd_format = 'x;
  logic [4:0]    cmd_rows = 'x;
  logic          tile_ready = 1'bx;
  logic          apb_psel = 1'bx;
  logic          apb_penable = 1'bx;
  logic          apb_pwrite = 1'bx;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  logic [3:0]    apb_pstrb = 'x;
  logic [2:0]    apb_pprot = 'x;
  logic          scan_en = 1'bx;
  logic          test_mode = 1'bx;
  logic [7:0]    scan_in = 'x;
  logic [3:0]    req_ready = 'x;
  logic [3:0]    rsp_valid = 'x;
  logic [255:0]  rsp_data [4];
  logic [7:0]    rsp_tag [4];
  logic [3:0]    rsp_last = 'x;

  logic          cmd_ready;
  logic          tile_valid;
  logic [1023:0] tile_data;
  logic          tile_last;
  logic          tile_dtype;
  logic          tile_error;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [7:0]    scan_out;
  logic [3:0]    req_valid;
  logic [47:0]   req_addr [4];
  logic [7:0]    req_tag [4];
  logic [3:0]    rsp_ready;

  initial begin
    for (int k = 0; k < 4; k++) begin
      rsp_data[k] = 'x;
      rsp_tag[k] = 'x;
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

  // both resets asserted together from the unknown start, each released after its own clock's cycles
  int clk_edges_in_reset = 0;
  int pclk_edges_in_reset = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int failures = 0;
  string reported [string];

  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    cmd_valid = 1'b0;
    tile_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    req_ready = '1;
    rsp_valid = '0;
  end

  initial begin
    #1;
    repeat (PRESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  initial begin
    #1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("clk outputs checked at %0d edges, pclk outputs at %0d", clk_checks, pclk_checks);
    if (failures != 0 || clk_checks == 0 || pclk_checks == 0) begin
      $display("RESET X FAIL: %0d unknown samples", failures);
      $error("unknown control outputs after reset");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      clk_edges_in_reset++;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      pclk_edges_in_reset++;
    end
  end

  task automatic sample(string name, logic [3:0] value, int width);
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
    if (clk_edges_in_reset >= ACTED_CYCLES) begin
      clk_checks++;
      sample("cmd_ready", cmd_ready, 1);
      sample("tile_valid", tile_valid, 1);
      sample("tile_last", tile_last, 1);
      sample("tile_error", tile_error, 1);
      for (int k = 0; k < 4; k++) begin
        sample($sformatf("slc%0d_req_valid", k), req_valid[k], 1);
        sample($sformatf("slc%0d_rsp_ready", k), rsp_ready[k], 1);
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges_in_reset >= ACTED_CYCLES) begin
      pclk_checks++;
      sample("apb_pready", apb_pready, 1);
      sample("apb_pslverr", apb_pslverr, 1);
    end
  end

endmodule
