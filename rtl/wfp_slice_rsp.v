module wfp_slice_rsp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         rsp_valid,
  output wire         rsp_ready,
  input  wire [255:0] rsp_data,
  input  wire [7:0]   rsp_tag,
  input  wire         rsp_last,
  output wire         seen_valid,
  output wire [7:0]   seen_tag,
  output wire         seen_last,
  input  wire         seen_keep,

  output wire         head_valid,
  output wire [255:0] head_data,
  output wire [7:0]   head_tag,
  output wire         head_last,
  output wire         head_keep,
  input  wire         head_pop
);

  reg  [1:0]   level;
  reg          ready_reg;
  reg          write_pointer;
  reg          read_pointer;

  reg  [255:0] entry0_data;
  reg  [255:0] entry1_data;
  reg  [7:0]   head_tag_reg;
  reg          head_last_reg;
  reg          head_keep_reg;
  reg          head_judged;
  reg  [7:0]   next_tag;
  reg          next_last;
  reg          next_keep;
  reg          next_judged;

  wire         push;
  wire         pop;
  wire [1:0]   level_next;
  wire         full;
  wire         entry0_clk;
  wire         entry1_clk;

  // fill level and ready
  assign push = rsp_valid & ready_reg;
  assign pop = head_pop & head_valid;
  assign level_next = level + {1'b0, push} - {1'b0, pop};
  assign full = (level == 2'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
      ready_reg <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      level <= level_next;
      ready_reg <= (level_next != 2'd2);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // the and with rst_n covers the first reset cycle, before ready_reg clears
  assign rsp_ready = ready_reg & rst_n;

  // data entries, clocked only on a write
  wfp_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((push & ~write_pointer) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (entry0_clk)
  );

  wfp_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((push & write_pointer) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_data <= rsp_data;
  end

  always @(posedge entry1_clk) begin
    entry1_data <= rsp_data;
  end

  // the head's tag shifts into a fixed register, so the table lookup starts at a flop.
  // a full buffer takes no push, so the source of the head tag depends on the registered level only
  always @(posedge clk) begin
    if (full ? pop : (push & ((level == 2'd0) | pop))) begin
      head_tag_reg <= full ? next_tag : rsp_tag;
      head_last_reg <= full ? next_last : rsp_last;
    end
    if (push & (level == 2'd1) & ~pop) begin
      next_tag <= rsp_tag;
      next_last <= rsp_last;
    end
  end

  // the crossbar judges a beat in the cycle after it is taken, so the entry written at the last edge
  // takes its verdict from seen_keep now and keeps it from the next edge
  wire head_keep_now = head_judged ? head_keep_reg : seen_keep;
  wire next_keep_now = next_judged ? next_keep : seen_keep;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_judged <= 1'b1;
      next_judged <= 1'b1;
    end else begin
      head_judged <= ~(~full & push & ((level == 2'd0) | pop));
      next_judged <= ~(push & (level == 2'd1) & ~pop);
    end
  end

  always @(posedge clk) begin
    head_keep_reg <= (full & pop) ? next_keep_now : head_keep_now;
    next_keep <= next_keep_now;
  end

  assign head_valid = (level != 2'd0);
  assign head_data = read_pointer ? entry1_data : entry0_data;
  assign head_tag = head_tag_reg;
  assign head_last = head_last_reg;
  assign head_keep = head_keep_now;

  // the beat taken at the last edge, for the crossbar to judge
  assign seen_valid = ~head_judged | ~next_judged;
  assign seen_tag = head_judged ? next_tag : head_tag_reg;
  assign seen_last = head_judged ? next_last : head_last_reg;

endmodule
