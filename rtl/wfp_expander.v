module wfp_expander #(
  parameter WIDTH    = 32,
  parameter PREFIX_W = 5,
  parameter CHUNKS   = 2
) (
  input  wire                        clk,
  input  wire                        clk_free,
  input  wire                        rst_n,
  input  wire                        test_mode,

  input  wire                        chunk_valid,
  input  wire [1:0]                  chunk_index,
  input  wire [8*WIDTH-1:0]          chunk_window,
  input  wire [WIDTH*PREFIX_W-1:0]   chunk_prefix,
  input  wire [WIDTH-1:0]            chunk_mask,
  input  wire [7:0]                  chunk_left,
  input  wire [1:0]                  chunk_row,
  input  wire                        chunk_half,
  input  wire [1:0]                  chunk_error,

  output reg                         write_valid,
  output reg                         write_word,
  output reg  [1:0]                  write_row,
  output reg                         write_half,
  output reg  [1:0]                  write_error,
  output wire [255:0]                write_data,

  output wire                        busy
);

  // chunk that completes word 0; the last chunk completes word 1
  localparam integer FIRST_WORD = 31 / WIDTH;
  localparam integer LAST_WORD = CHUNKS - 1;
  localparam [1:0]   FIRST_WORD_CHUNK = FIRST_WORD[1:0];
  localparam [1:0]   LAST_CHUNK = LAST_WORD[1:0];

  // each lane picks among the bytes at or below it, since its prefix count cannot exceed its lane number
  wire [8*WIDTH-1:0] expanded;

  genvar lane;
  generate
    for (lane = 0; lane < WIDTH; lane = lane + 1) begin : g_lane
      wire [PREFIX_W-1:0] select = chunk_prefix[PREFIX_W*lane +: PREFIX_W];
      reg  [7:0]          picked;
      integer candidate;

      always @* begin
        picked = chunk_window[7:0];
        for (candidate = 1; candidate <= lane; candidate = candidate + 1) begin
          if (select == candidate[PREFIX_W-1:0]) begin
            picked = chunk_window[8*candidate +: 8];
          end
        end
      end

      wire                fetched = ~chunk_left[7] & ({{(8-PREFIX_W){1'b0}}, select} < chunk_left);

      assign expanded[8*lane +: 8] = (chunk_mask[lane] & fetched) ? picked : 8'h00;
    end
  endgenerate

  // gearbox to 256-bit words
  wire [511:0] staging;

  genvar chunk;
  generate
    for (chunk = 0; chunk < CHUNKS; chunk = chunk + 1) begin : g_chunk
      localparam LOW  = chunk * WIDTH;
      localparam SIZE = (64 - LOW < WIDTH) ? 64 - LOW : WIDTH;

      wire             chunk_clk;
      reg [8*SIZE-1:0] held;

      wfp_clock_gate u_gate (
        .clk         (clk_free),
        .enable      ((chunk_valid & (chunk_index == chunk)) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (chunk_clk)
      );

      always @(posedge chunk_clk) begin
        held <= expanded[8*SIZE-1:0];
      end

      assign staging[8*LOW +: 8*SIZE] = held;
    end
  endgenerate

  wire word_done = chunk_valid & ((chunk_index == FIRST_WORD_CHUNK) | (chunk_index == LAST_CHUNK));

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_done;
    end
  end

  always @(posedge clk) begin
    if (word_done) begin
      write_word <= chunk_index == LAST_CHUNK;
      write_row <= chunk_row;
      write_half <= chunk_half;
      write_error <= chunk_error;
    end
  end

  assign write_data = write_word ? staging[511:256] : staging[255:0];

  assign busy = write_valid;

endmodule
