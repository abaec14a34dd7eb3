module wfp_slot_count (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        add,
  input  wire [5:0]  add_slot,
  input  wire [1:0]  add_lines,
  input  wire        remove,
  input  wire [5:0]  remove_slot,
  input  wire [1:0]  remove_lines,

  output wire [63:0] release_slots,
  output wire [63:0] count_slots,
  output wire        busy
);

  // descriptor uses are counted one cycle after the pin register, well before any beat of their lines
  reg       add_q;
  reg [5:0] add_slot_q;
  reg [1:0] add_lines_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      add_q <= 1'b0;
    end else begin
      add_q <= add & (add_lines != 2'd0);
    end
  end

  always @(posedge clk) begin
    add_slot_q <= add_slot;
    add_lines_q <= add_lines;
  end

  wire [63:0] add_first = add_q ? 64'd1 << add_slot_q : 64'd0;
  wire [63:0] remove_first = (remove && remove_lines != 2'd0) ? 64'd1 << remove_slot : 64'd0;

  // a row uses one to three consecutive slots, wrapping at 64
  wire [63:0] add_set = add_first
                      | ({64{add_lines_q[1]}} & {add_first[62:0], add_first[63]})
                      | ({64{add_lines_q == 2'd3}} & {add_first[61:0], add_first[63:62]});
  wire [63:0] remove_set = remove_first
                         | ({64{remove_lines[1]}} & {remove_first[62:0], remove_first[63]})
                         | ({64{remove_lines == 2'd3}} & {remove_first[61:0], remove_first[63:62]});

  reg [3:0] count [0:63];

  genvar s;
  generate
    for (s = 0; s < 64; s = s + 1) begin : g_slot
      always @(posedge clk) begin
        if (!rst_n) begin
          count[s] <= 4'd0;
        end else if (add_set[s] != remove_set[s]) begin
          count[s] <= add_set[s] ? count[s] + 4'd1 : count[s] - 4'd1;
        end
      end

      assign release_slots[s] = remove_set[s] & ~add_set[s] & (count[s] == 4'd1);
    end
  endgenerate

  assign count_slots = add_set;
  assign busy = add_q;

endmodule
