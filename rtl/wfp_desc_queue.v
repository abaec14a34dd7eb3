module wfp_desc_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        push,
  input  wire [1:0]  push_row,
  input  wire        push_zero,
  input  wire        push_error,
  input  wire        push_format,
  input  wire [5:0]  push_slot,
  input  wire [5:0]  push_offset,
  input  wire [6:0]  push_length,
  input  wire [1:0]  push_lines,

  output wire        head_valid,
  output wire [1:0]  head_row,
  output wire        head_zero,
  output wire        head_error,
  output wire        head_format,
  output wire [5:0]  head_slot,
  output wire [5:0]  head_offset,
  output wire [6:0]  head_length,
  output wire [1:0]  head_lines,
  input  wire        pop
);

  reg [25:0] entry [0:15];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  level;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      level <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      level <= level + {4'd0, push} - {4'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_lines, push_length, push_offset, push_slot, push_format, push_error, push_zero, push_row};
    end
  end

  wire [25:0] head = entry[read_pointer];

  assign head_valid = level != 5'd0;
  assign head_row = head[1:0];
  assign head_zero = head[2];
  assign head_error = head[3];
  assign head_format = head[4];
  assign head_slot = head[10:5];
  assign head_offset = head[16:11];
  assign head_length = head[23:17];
  assign head_lines = head[25:24];

endmodule
