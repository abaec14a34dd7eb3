module wfp_bist_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        request,
  input  wire        status_idle,
  output wire        grant,
  output wire        refuse,
  output wire        bist_active,
  output wire        bist_clear,
  output wire        bist_run,
  output wire        bist_start,
  input  wire [3:0]  part_bist_done,
  input  wire [23:0] part_bist_fail,
  input  wire [27:0] part_bist_addr,
  output wire        ptr_even_bist_ce,
  output wire        ptr_even_bist_we,
  output wire [7:0]  ptr_even_bist_addr,
  output wire [31:0] ptr_even_bist_wdata,
  input  wire [31:0] ptr_even_bist_rdata,
  output wire        ptr_odd_bist_ce,
  output wire        ptr_odd_bist_we,
  output wire [7:0]  ptr_odd_bist_addr,
  output wire [31:0] ptr_odd_bist_wdata,
  input  wire [31:0] ptr_odd_bist_rdata,
  output wire        busy,
  output wire        done,
  output wire        pass,
  output wire [25:0] fail,
  output wire        first_valid,
  output wire [4:0]  first_macro,
  output wire [7:0]  first_addr
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] CHECK   = 3'd1;
  localparam [2:0] PREPARE = 3'd2;
  localparam [2:0] RUN     = 3'd3;
  localparam [2:0] COLLECT = 3'd4;
  localparam [2:0] CLEAR   = 3'd5;
  localparam [2:0] RELEASE = 3'd6;

  reg [2:0] state;
  reg [2:0] count;
  reg       grant_reg;
  reg       refuse_reg;
  reg       active_reg;
  reg       clear_reg;
  reg       run_reg;
  reg       start_reg;
  reg       done_reg;
  reg       rst_reg;
  reg [5:0] seen_low;
  reg       all_done;

  // sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= 3'd0;
      grant_reg  <= 1'b0;
      refuse_reg <= 1'b0;
      active_reg <= 1'b0;
      clear_reg  <= 1'b0;
      run_reg    <= 1'b0;
      start_reg  <= 1'b0;
      done_reg   <= 1'b0;
    end else begin
      grant_reg  <= 1'b0;
      refuse_reg <= request && (state != IDLE);
      clear_reg  <= 1'b0;
      start_reg  <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            state      <= CHECK;
            count      <= 3'd0;
            active_reg <= 1'b1;
          end
        end
        // the command port has closed by now, but a command taken just before may still show up as not idle
        CHECK: begin
          if (!status_idle) begin
            state      <= IDLE;
            refuse_reg <= 1'b1;
            active_reg <= 1'b0;
          end else if (count == 3'd7) begin
            state     <= PREPARE;
            grant_reg <= 1'b1;
            run_reg   <= 1'b1;
            done_reg  <= 1'b0;
          end else begin
            count <= count + 1'b1;
          end
        end
        PREPARE: begin
          state     <= RUN;
          start_reg <= 1'b1;
        end
        RUN: begin
          if (all_done) begin
            state   <= COLLECT;
            run_reg <= 1'b0;
          end
        end
        COLLECT: begin
          state     <= CLEAR;
          clear_reg <= 1'b1;
        end
        CLEAR: begin
          state <= RELEASE;
          count <= 3'd0;
        end
        RELEASE: begin
          if (count == 3'd1) begin
            state      <= IDLE;
            active_reg <= 1'b0;
            done_reg   <= 1'b1;
          end else begin
            count <= count + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // clock gate, forced on while the registered reset is low
  always @(posedge clk) begin
    rst_reg <= rst_n;
  end

  wire window = (state == PREPARE) || (state == RUN) || (state == COLLECT);
  wire bist_clk;

  wfp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (window || !rst_reg),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // pointer macro engines
  wire       even_done;
  wire       even_fail;
  wire [7:0] even_fail_addr;
  wire       even_wen;
  wire       even_ren;
  wire       odd_done;
  wire       odd_fail;
  wire [7:0] odd_fail_addr;
  wire       odd_wen;
  wire       odd_ren;

  // verilator lint_off PINCONNECTEMPTY
  wfp_march #(
    .ADDR_W (8),
    .DATA_W (32),
    .DEPTH  (256)
  ) u_march_even (
    .clk       (bist_clk),
    .rst_n     (rst_reg),
    .start     (state == PREPARE),
    .busy      (),
    .done      (even_done),
    .fail      (even_fail),
    .fail_addr (even_fail_addr),
    .mem_wen   (even_wen),
    .mem_ren   (even_ren),
    .mem_addr  (ptr_even_bist_addr),
    .mem_wdata (ptr_even_bist_wdata),
    .mem_rdata (ptr_even_bist_rdata)
  );

  wfp_march #(
    .ADDR_W (8),
    .DATA_W (32),
    .DEPTH  (256)
  ) u_march_odd (
    .clk       (bist_clk),
    .rst_n     (rst_reg),
    .start     (state == PREPARE),
    .busy      (),
    .done      (odd_done),
    .fail      (odd_fail),
    .fail_addr (odd_fail_addr),
    .mem_wen   (odd_wen),
    .mem_ren   (odd_ren),
    .mem_addr  (ptr_odd_bist_addr),
    .mem_wdata (ptr_odd_bist_wdata),
    .mem_rdata (ptr_odd_bist_rdata)
  );

  // verilator lint_on PINCONNECTEMPTY

  assign ptr_even_bist_ce = even_wen || even_ren;
  assign ptr_even_bist_we = even_wen;
  assign ptr_odd_bist_ce  = odd_wen || odd_ren;
  assign ptr_odd_bist_we  = odd_wen;

  // partition results at the pins
  reg [3:0]  part_done_reg;
  reg [23:0] part_fail_reg;
  reg [27:0] part_addr_reg;

  always @(posedge bist_clk) begin
    if (!rst_reg) begin
      part_done_reg <= 4'd0;
      part_fail_reg <= 24'd0;
      part_addr_reg <= 28'd0;
    end else begin
      part_done_reg <= part_bist_done;
      part_fail_reg <= part_bist_fail;
      part_addr_reg <= part_bist_addr;
    end
  end

  // a done left over from the last run counts only after it has been seen low
  wire [5:0] source_done = {odd_done, even_done, part_done_reg};


  always @(posedge bist_clk) begin
    if (!rst_reg || (state == PREPARE)) begin
      seen_low <= 6'd0;
      all_done <= 1'b0;
    end else if (state == RUN) begin
      seen_low <= seen_low | ~source_done;
      all_done <= &(seen_low & source_done);
    end
  end

  // first failing macro, lowest number first
  wire [25:0] fail_now = {odd_fail, even_fail, part_fail_reg};
  reg  [4:0]  first_macro_now;
  reg  [7:0]  first_addr_now;
  integer     macro;

  always @(*) begin
    first_macro_now = 5'd0;
    first_addr_now  = 8'd0;
    for (macro = 25; macro >= 0; macro = macro - 1) begin
      if (fail_now[macro]) begin
        first_macro_now = macro[4:0];
        if (macro == 25) begin
          first_addr_now = odd_fail_addr;
        end else if (macro == 24) begin
          first_addr_now = even_fail_addr;
        end else begin
          first_addr_now = {1'b0, part_addr_reg[7 * (macro / 6) +: 7]};
        end
      end
    end
  end

  // results
  reg [25:0] fail_reg;
  reg        first_valid_reg;
  reg [4:0]  first_macro_reg;
  reg [7:0]  first_addr_reg;

  always @(posedge bist_clk) begin
    if (!rst_reg || (state == PREPARE)) begin
      fail_reg        <= 26'd0;
      first_valid_reg <= 1'b0;
      first_macro_reg <= 5'd0;
      first_addr_reg  <= 8'd0;
    end else if (state == COLLECT) begin
      fail_reg        <= fail_now;
      first_valid_reg <= |fail_now;
      first_macro_reg <= first_macro_now;
      first_addr_reg  <= first_addr_now;
    end
  end

  assign grant       = grant_reg;
  assign refuse      = refuse_reg;
  assign bist_active = active_reg;
  assign bist_clear  = clear_reg;
  assign bist_run    = run_reg;
  assign bist_start  = start_reg;
  assign busy        = (state != IDLE) && (state != CHECK);
  assign done        = done_reg;
  assign pass        = done_reg && !first_valid_reg;
  assign fail        = fail_reg;
  assign first_valid = first_valid_reg;
  assign first_macro = first_macro_reg;
  assign first_addr  = first_addr_reg;

endmodule
