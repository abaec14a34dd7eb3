module wfp_walk_fetch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire [3:0]   queue_level,
  output wire [2:0]   peek_offset,
  input  wire [47:1]  peek_ptr_addr,
  input  wire [4:0]   peek_rows,
  output wire         head_fetched,
  input  wire         head_pop,

  output wire         preq_valid,
  output wire [47:6]  preq_line,
  output wire [7:0]   preq_tag,
  input  wire         preq_take,

  input  wire         ptr_valid,
  output wire         ptr_ready,
  input  wire [7:0]   ptr_tag,
  input  wire         ptr_half,
  input  wire [255:0] ptr_data,

  input  wire [3:0]   done_valid,
  input  wire [31:0]  done_tag,

  output wire [1:0]   pb_ce,
  output wire         pb_we,
  output wire [7:0]   pb_addr,
  output wire [63:0]  pb_wdata,
  input  wire [63:0]  pb_rdata,

  output wire [4:0]   pq_count,
  output wire [15:0]  pq_head0,
  output wire [15:0]  pq_head1,
  output wire [15:0]  pq_head2,
  input  wire [1:0]   pq_pop,

  output wire         fetch_idle
);

  genvar i;

  // table parameters, entry = table[2:0]
  wire [7:0]  entry_valid;
  wire [4:0]  entry_table  [0:7];
  // halfword offset of the table in its line, bits 5:1 of its address held as [4:0]
  wire [4:0]  entry_offset [0:7];
  wire [3:0]  entry_words  [0:7];
  wire [2:0]  entry_pairs  [0:7];
  wire [1:0]  entry_stop   [0:7];
  wire [7:0]  entry_whole;
  wire [2:0]  entry_need   [0:7];
  wire [2:0]  entry_got    [0:7];
  wire [7:0]  entry_done;

  // fetch stage
  reg  [3:0]  fetch_count;
  reg  [4:0]  fetch_table;
  reg  [1:0]  line_pending;
  reg  [47:6] line_first;
  reg  [47:6] line_second;
  reg  [4:0]  line_table;

  wire        look_valid = fetch_count < queue_level;
  wire        rows_bad   = (peek_rows == 5'd0) | (peek_rows > 5'd16);
  wire [2:0]  fetch_entry = fetch_table[2:0];
  wire        table_room = ~entry_valid[fetch_entry] & (line_pending == 2'b00);
  wire        fetch_take = look_valid & (rows_bad | table_room);
  wire        table_take = fetch_take & ~rows_bad;

  // the table spans two lines when its last byte passes byte 63
  wire [5:0]  table_end   = {1'b0, peek_ptr_addr[5:1]} + {1'b0, peek_rows};
  wire        table_split = table_end > 6'd31;

  assign peek_offset  = fetch_count[2:0];
  assign head_fetched = fetch_count != 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_count  <= 4'd0;
      fetch_table  <= 5'd0;
      line_pending <= 2'b00;
    end else begin
      fetch_count <= fetch_count + {3'd0, fetch_take} - {3'd0, head_pop};
      if (table_take) begin
        fetch_table  <= fetch_table + 5'd1;
        line_pending <= {table_split, 1'b1};
      end else if (preq_take) begin
        line_pending <= line_pending[0] ? {line_pending[1], 1'b0} : 2'b00;
      end
    end
  end

  // the second line is never requested in the cycle after the fetch,
  // so its address is formed a cycle late
  always @(posedge clk) begin
    if (table_take) begin
      line_first <= peek_ptr_addr[47:6];
      line_table <= fetch_table;
    end
    line_second <= line_first + 42'd1;
  end

  assign preq_valid = line_pending != 2'b00;
  assign preq_line  = line_pending[0] ? line_first : line_second;
  assign preq_tag   = {2'b10, ~line_pending[0], line_table};

  // pointer beat hold, two entries so that a slice is rarely kept waiting behind a table write
  reg  [1:0]   hold_full;
  reg  [1:0]   hold_known;
  reg          hold_in;
  reg          hold_out;
  reg          hold_ready;
  reg          lookup_valid;
  reg          lookup_slot;
  reg  [2:0]   write_pair;
  reg  [2:0]   write_last;
  reg  [3:0]   write_low;
  reg  [3:0]   write_high;
  reg  [2:0]   write_delta;
  reg  [1:0]   write_beat;

  wire [7:0]   entry_tag  [0:1];
  wire         entry_half [0:1];
  wire [255:0] entry_data [0:1];
  wire [1:0]   entry_used;
  wire [3:0]   entry_base [0:1];
  wire [3:0]   entry_max  [0:1];

  wire         hold_load  = ptr_valid & ptr_ready;

  assign ptr_ready = ~hold_full[hold_in] & rst_n;

  // table look-up in the cycle after a beat is taken. a beat without table words is dropped.
  wire [7:0]   lookup_tag   = entry_tag[lookup_slot];
  wire [2:0]   setup_entry  = lookup_tag[2:0];
  wire [1:0]   setup_beat   = {lookup_tag[5], entry_half[lookup_slot]};
  wire         setup_match  = (lookup_tag[7:6] == 2'b10) & entry_valid[setup_entry]
                            & (entry_table[setup_entry] == lookup_tag[4:0]);
  wire [3:0]   setup_need   = {1'b0, entry_need[setup_entry] & ~entry_got[setup_entry]};
  wire         setup_used   = setup_match & setup_need[setup_beat];
  wire [5:2]   setup_base   = entry_offset[setup_entry][4:1];
  wire [3:0]   setup_max    = entry_words[setup_entry];

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= hold_load;
    end
  end

  always @(posedge clk) begin
    if (hold_load) begin
      lookup_slot <= hold_in;
    end
  end

  wire         hold_valid = hold_full[hold_out] & hold_known[hold_out];
  wire [4:0]   hold_table = entry_tag[hold_out][4:0];
  wire [1:0]   hold_beat  = {entry_tag[hold_out][5], entry_half[hold_out]};
  wire [255:0] hold_data  = entry_data[hold_out];
  wire         hold_drop  = hold_valid & ~entry_used[hold_out];
  wire         hold_check = hold_valid & entry_used[hold_out] & ~hold_ready;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_hold
      localparam ENTRY = b;

      reg  [7:0]   tag;
      reg          half;
      reg  [255:0] data;
      reg          used;
      reg  [3:0]   base;
      reg  [3:0]   max;
      wire         hold_clk;

      wfp_clock_gate u_gate (
        .clk         (clk),
        .enable      ((hold_load & (hold_in == ENTRY[0])) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        tag  <= ptr_tag;
        half <= ptr_half;
        data <= ptr_data;
      end

      always @(posedge clk) begin
        if (lookup_valid & (lookup_slot == ENTRY[0])) begin
          used <= setup_used;
          base <= setup_base;
          max  <= setup_max;
        end
      end

      assign entry_tag[b]  = tag;
      assign entry_half[b] = half;
      assign entry_data[b] = data;
      assign entry_used[b] = used;
      assign entry_base[b] = base;
      assign entry_max[b]  = max;
    end
  endgenerate

  // word range of the beat at the head of the hold
  wire [3:0]  check_max   = entry_max[hold_out];
  wire [5:0]  setup_delta = {hold_beat, 3'd0} - {2'd0, entry_base[hold_out]};
  wire [5:0]  delta_end   = setup_delta + 6'd7;
  wire [3:0]  setup_low   = setup_delta[5] ? 4'd0 : setup_delta[3:0];
  wire [3:0]  setup_high  = (!delta_end[5] && delta_end[4:0] < {1'b0, check_max}) ? delta_end[3:0] : check_max;

  wire        writing     = hold_valid & hold_ready;
  wire [3:0]  word_even   = {write_pair, 1'b0};
  wire [3:0]  word_odd    = {write_pair, 1'b1};
  wire        write_even  = (word_even >= write_low) & (word_even <= write_high);
  wire        write_odd   = (word_odd >= write_low) & (word_odd <= write_high);
  wire [2:0]  source_even = word_even[2:0] - write_delta;
  wire [2:0]  source_odd  = word_odd[2:0] - write_delta;
  wire        write_final = writing & (write_pair == write_last);
  wire [31:0] data_even   = hold_data[{source_even, 5'd0} +: 32];
  wire [31:0] data_odd    = hold_data[{source_odd, 5'd0} +: 32];

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_full  <= 2'b00;
      hold_known <= 2'b00;
      hold_in    <= 1'b0;
      hold_out   <= 1'b0;
      hold_ready <= 1'b0;
    end else begin
      if (hold_load) begin
        hold_full[hold_in]  <= 1'b1;
        hold_known[hold_in] <= 1'b0;
        hold_in             <= ~hold_in;
      end
      if (lookup_valid) begin
        hold_known[lookup_slot] <= 1'b1;
      end
      if (write_final | hold_drop) begin
        hold_full[hold_out] <= 1'b0;
        hold_out            <= ~hold_out;
        hold_ready          <= 1'b0;
      end else if (hold_check) begin
        hold_ready <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (hold_check) begin
      write_pair  <= setup_low[3:1];
      write_last  <= setup_high[3:1];
      write_low   <= setup_low;
      write_high  <= setup_high;
      write_delta <= setup_delta[2:0];
      write_beat  <= hold_beat;
    end else if (writing) begin
      write_pair <= write_pair + 3'd1;
    end
  end

  // table reads into the pointer queue
  reg  [4:0]  read_table;
  reg  [2:0]  read_pair;
  reg         flight_valid;
  reg  [1:0]  flight_first;
  reg  [2:0]  flight_count;

  wire [2:0]  read_entry  = read_table[2:0];
  wire        read_ready  = entry_valid[read_entry] & (entry_table[read_entry] == read_table)
                          & entry_whole[read_entry] & ~entry_done[read_entry];
  wire        read_odd    = entry_offset[read_entry][0];
  wire        read_final  = entry_pairs[read_entry] == read_pair;
  wire [1:0]  read_first  = (read_pair == 3'd0) ? {1'b0, read_odd} : 2'd0;
  wire [1:0]  read_stop   = read_final ? entry_stop[read_entry] : 2'd3;
  wire [2:0]  read_count  = {1'b0, read_stop} - {1'b0, read_first} + 3'd1;

  reg  [4:0]  queue_head_count;
  wire [4:0]  queue_space = 5'd12 - (flight_valid ? {2'd0, flight_count} : 5'd0);
  wire        read_go     = read_ready & ~writing & (queue_head_count <= queue_space);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_table   <= 5'd0;
      read_pair    <= 3'd0;
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_go;
      if (read_go) begin
        if (read_final) begin
          read_table <= read_table + 5'd1;
          read_pair  <= 3'd0;
        end else begin
          read_pair <= read_pair + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      flight_first <= read_first;
      flight_count <= read_count;
    end
  end

  assign pb_we    = writing;
  assign pb_ce    = writing ? {write_odd, write_even} : {read_go, read_go};
  assign pb_addr  = writing ? {hold_table, write_pair} : {read_table, read_pair};
  assign pb_wdata = {data_odd, data_even};

  // table parameter entries
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_table
      localparam [2:0] INDEX = i;

      reg        valid;
      reg [4:0]  table_id;
      reg [5:1]  offset;
      reg [4:0]  rows;
      reg [2:0]  need;
      reg [2:0]  got;
      reg [1:0]  lines_out;
      reg        read_done;
      reg [3:0]  last_word;
      reg [2:0]  last_pair;
      reg [1:0]  last_half;
      reg        whole;

      reg        fresh;
      reg        settled;
      wire [6:0] end_byte  = {1'b0, offset, 1'b0} + {1'b0, rows, 1'b1};
      wire [4:0] end_half  = {4'd0, offset[1]} + rows;
      wire       split     = end_byte[6];

      wire allocate = table_take & (fetch_entry == INDEX);
      wire written  = write_final & (hold_table[2:0] == INDEX);
      wire finished = read_go & read_final & (read_entry == INDEX);
      wire [2:0] written_bit = written ? (3'b001 << write_beat) : 3'b000;

      reg [1:0] line_done;
      integer k;

      always @(*) begin
        line_done = 2'b00;
        for (k = 0; k < 4; k = k + 1) begin
          if (done_valid[k] & done_tag[8*k+7] & (done_tag[8*k+4 -: 5] == table_id)) begin
            line_done[done_tag[8*k+5]] = 1'b1;
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid     <= 1'b0;
          lines_out <= 2'b00;
          read_done <= 1'b0;
          got       <= 3'b000;
        end else if (allocate) begin
          valid     <= 1'b1;
          lines_out <= 2'b11;
          read_done <= 1'b0;
          got       <= 3'b000;
        end else begin
          lines_out <= lines_out & ~(line_done & {2{valid}}) & {split | ~fresh, 1'b1};
          if (finished) begin
            read_done <= 1'b1;
          end
          if (written) begin
            got[write_beat] <= 1'b1;
          end
          if (valid & read_done & (lines_out == 2'b00)) begin
            valid <= 1'b0;
          end
        end
      end

      always @(posedge clk) begin
        if (allocate) begin
          table_id <= fetch_table;
          offset   <= peek_ptr_addr[5:1];
          rows     <= peek_rows;
        end
      end

      // figures of the table are formed from the entry in the cycle after allocation.
      // no beat and no line done of the table can arrive that early.
      always @(posedge clk) begin
        fresh     <= allocate;
        settled   <= ~allocate & ~fresh;
        last_word <= rows[4:1] + {3'd0, rows[0] & offset[1]};
        last_pair <= end_half[4:2];
        last_half <= end_half[1:0];
        need      <= {end_byte[6], end_byte >= 7'd32, ~offset[5]};
        whole     <= (got | written_bit) == need;
      end

      assign entry_valid[i]  = valid;
      assign entry_table[i]  = table_id;
      assign entry_offset[i] = offset;
      assign entry_words[i]  = last_word;
      assign entry_pairs[i]  = last_pair;
      assign entry_stop[i]   = last_half;
      assign entry_whole[i]  = whole & settled;
      assign entry_need[i]   = need;
      assign entry_got[i]    = got;
      assign entry_done[i]   = read_done;
    end
  endgenerate

  // pointer queue, sixteen 16-bit entries
  reg  [3:0]  queue_head;
  reg  [15:0] queue_entry [0:15];
  wire [15:0] read_half [0:3];

  assign read_half[0] = pb_rdata[15:0];
  assign read_half[1] = pb_rdata[31:16];
  assign read_half[2] = pb_rdata[47:32];
  assign read_half[3] = pb_rdata[63:48];

  wire [3:0]  queue_tail = queue_head + queue_head_count[3:0];
  wire [2:0]  push_count = flight_valid ? flight_count : 3'd0;
  wire        queue_clk;

  wfp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (flight_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_queue
      localparam [3:0] INDEX = i;

      wire [3:0] place  = INDEX - queue_tail;
      wire [1:0] source = flight_first + place[1:0];

      always @(posedge queue_clk) begin
        if ({1'b0, place} < {2'b00, push_count}) begin
          queue_entry[i] <= read_half[source];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head       <= 4'd0;
      queue_head_count <= 5'd0;
    end else begin
      queue_head       <= queue_head + {2'd0, pq_pop};
      queue_head_count <= queue_head_count + {2'd0, push_count} - {3'd0, pq_pop};
    end
  end

  assign pq_count = queue_head_count;
  assign pq_head0 = queue_entry[queue_head];
  assign pq_head1 = queue_entry[queue_head + 4'd1];
  assign pq_head2 = queue_entry[queue_head + 4'd2];

  assign fetch_idle = (fetch_count == 4'd0) & (line_pending == 2'b00) & (hold_full == 2'b00)
                    & (entry_valid == 8'd0) & (queue_head_count == 5'd0) & ~flight_valid;

endmodule
