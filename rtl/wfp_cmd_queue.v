module wfp_cmd_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        ctrl_enable,
  input  wire        bist_active,

  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [47:0] cmd_tile_base,
  input  wire [47:1] cmd_ptr_addr,
  input  wire [1:0]  cmd_format,
  input  wire [4:0]  cmd_rows,

  output wire [3:0]  queue_level,
  output reg         cmd_accepted,

  output wire        head_valid,
  output wire [47:0] head_tile_base,
  output wire [1:0]  head_format,
  output wire [4:0]  head_rows,
  input  wire        head_pop,

  input  wire [2:0]  peek_offset,
  output wire [47:1] peek_ptr_addr,
  output wire [4:0]  peek_rows
);

  reg  [2:0]  head;
  reg  [2:0]  tail;
  reg  [3:0]  count;
  reg         room;

  wire [47:0] entry_base   [0:7];
  wire [47:1] entry_ptr    [0:7];
  wire [1:0]  entry_format [0:7];
  wire [4:0]  entry_rows   [0:7];

  // the registered flag covers only the fill level, so enable and bist act at once
  assign cmd_ready = room & ctrl_enable & ~bist_active & rst_n;

  wire push = cmd_valid & cmd_ready;
  wire pop  = head_pop & head_valid;

  wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      head         <= 3'd0;
      tail         <= 3'd0;
      count        <= 4'd0;
      room         <= 1'b0;
      cmd_accepted <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count        <= count_next;
      room         <= count_next != 4'd8;
      cmd_accepted <= push;
    end
  end

  // entry storage, one clock gate per entry
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [2:0] INDEX = i;

      wire entry_clk;
      wire entry_load = push & (tail == INDEX);

      wfp_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      reg [47:0] base;
      reg [47:1] ptr;
      reg [1:0]  format;
      reg [4:0]  rows;

      always @(posedge entry_clk) begin
        base   <= cmd_tile_base;
        ptr    <= cmd_ptr_addr;
        format <= cmd_format;
        rows   <= cmd_rows;
      end

      assign entry_base[i]   = base;
      assign entry_ptr[i]    = ptr;
      assign entry_format[i] = format;
      assign entry_rows[i]   = rows;
    end
  endgenerate

  assign queue_level    = count;
  assign head_valid     = count != 4'd0;
  assign head_tile_base = entry_base[head];
  assign head_format    = entry_format[head];
  assign head_rows      = entry_rows[head];

  wire [2:0] peek_index = head + peek_offset;

  assign peek_ptr_addr = entry_ptr[peek_index];
  assign peek_rows     = entry_rows[peek_index];

endmodule
