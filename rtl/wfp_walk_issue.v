module wfp_walk_issue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         preq_valid,
  input  wire [47:6]  preq_line,
  input  wire [7:0]   preq_tag,
  output wire         preq_take,

  input  wire [1:0]   line_valid,
  input  wire [83:0]  line_address,
  input  wire [11:0]  line_slot,
  input  wire [15:0]  line_mask,
  output wire [1:0]   line_take,

  output wire [1:0]   note_valid,
  output wire [15:0]  note_tag,
  output wire [15:0]  note_mask,

  output wire [3:0]   req_valid,
  input  wire [3:0]   req_ready,
  output wire [191:0] req_addr,
  output wire [31:0]  req_tag,

  output wire         issue_idle
);

  genvar k;

  wire [3:0]  room;
  wire [3:0]  stage_busy;

  // candidates: pointer line first, then the two oldest weight lines in order
  wire [1:0]  slice_p  = preq_line[7:6];
  wire [1:0]  slice_w0 = line_address[1:0];
  wire [1:0]  slice_w1 = line_address[43:42];

  wire        load_p  = preq_valid & room[slice_p];
  wire        load_w0 = line_valid[0] & room[slice_w0] & ~(load_p & (slice_p == slice_w0));
  wire        load_w1 = line_valid[1] & load_w0 & ~load_p & room[slice_w1] & (slice_w1 != slice_w0);

  assign preq_take = load_p;
  assign line_take = {load_w1, load_w0};

  wire [7:0]  tag_w0 = {2'b00, line_slot[5:0]};
  wire [7:0]  tag_w1 = {2'b00, line_slot[11:6]};

  // issue register between the walker and the slice stages at the north edge
  reg  [1:0]  issue_valid;
  reg  [1:0]  issue_slice [0:1];
  reg  [47:6] issue_line  [0:1];
  reg  [7:0]  issue_tag   [0:1];
  reg  [7:0]  issue_mask  [0:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 2'b00;
    end else begin
      issue_valid <= {load_p ? load_w0 : load_w1, load_p | load_w0};
    end
  end

  always @(posedge clk) begin
    issue_slice[0] <= load_p ? slice_p : slice_w0;
    issue_line[0]  <= load_p ? preq_line : line_address[41:0];
    issue_tag[0]   <= load_p ? preq_tag : tag_w0;
    issue_mask[0]  <= load_p ? 8'd0 : line_mask[7:0];
    issue_slice[1] <= load_p ? slice_w0 : slice_w1;
    issue_line[1]  <= load_p ? line_address[41:0] : line_address[83:42];
    issue_tag[1]   <= load_p ? tag_w0 : tag_w1;
    issue_mask[1]  <= load_p ? line_mask[7:0] : line_mask[15:8];
  end

  // the crossbar hears of a line in the cycle it enters its slice stage
  assign note_valid = issue_valid;
  assign note_tag   = {issue_tag[1], issue_tag[0]};
  assign note_mask  = {issue_mask[1], issue_mask[0]};

  // one two-entry output stage per slice; ready only moves the read pointer
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slice
      localparam [1:0] SLICE = k;

      reg  [1:0]  occupancy;
      reg         popped;
      reg  [1:0]  full;
      reg         write_ptr;
      reg         read_ptr;
      wire [47:6] entry_line [0:1];
      wire [7:0]  entry_tag  [0:1];

      wire        issued  = (load_p & (slice_p == SLICE)) | (load_w0 & (slice_w0 == SLICE))
                          | (load_w1 & (slice_w1 == SLICE));
      wire        from_0  = issue_valid[0] & (issue_slice[0] == SLICE);
      wire        from_1  = issue_valid[1] & (issue_slice[1] == SLICE);
      wire        load    = from_0 | from_1;
      wire [47:6] load_line = from_0 ? issue_line[0] : issue_line[1];
      wire [7:0]  load_tag  = from_0 ? issue_tag[0] : issue_tag[1];
      wire        pop       = full[read_ptr] & req_ready[k];

      // occupancy counts the issue register too and sees a pop one cycle late
      always @(posedge clk) begin
        if (!rst_n) begin
          occupancy <= 2'd0;
          popped    <= 1'b0;
          full      <= 2'b00;
          write_ptr <= 1'b0;
          read_ptr  <= 1'b0;
        end else begin
          occupancy <= occupancy + {1'b0, issued} - {1'b0, popped};
          popped    <= pop;
          if (load) begin
            full[write_ptr] <= 1'b1;
            write_ptr       <= ~write_ptr;
          end
          if (pop) begin
            full[read_ptr] <= 1'b0;
            read_ptr       <= ~read_ptr;
          end
        end
      end

      genvar e;
      for (e = 0; e < 2; e = e + 1) begin : g_entry
        localparam ENTRY = e;

        reg  [47:6] line;
        reg  [7:0]  tag;
        wire        entry_clk;

        wfp_clock_gate u_gate (
          .clk         (clk),
          .enable      ((load & (write_ptr == ENTRY[0])) | ~rst_n),
          .test_enable (test_mode),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          line <= load_line;
          tag  <= load_tag;
        end

        assign entry_line[e] = line;
        assign entry_tag[e]  = tag;
      end

      assign room[k]       = occupancy != 2'd2;
      assign stage_busy[k] = (occupancy != 2'd0) | popped;

      assign req_valid[k]         = full[read_ptr] & rst_n;
      assign req_addr[48*k +: 48] = {entry_line[read_ptr], 6'd0};
      assign req_tag[8*k +: 8]    = entry_tag[read_ptr];
    end
  endgenerate

  assign issue_idle = (stage_busy == 4'd0) & (issue_valid == 2'b00);

endmodule
