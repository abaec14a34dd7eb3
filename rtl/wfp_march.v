module wfp_march #(
  parameter ADDR_W = 7,
  parameter DATA_W = 64,
  parameter DEPTH  = 128
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              start,
  output wire              busy,
  output wire              done,
  output wire              fail,
  output wire [ADDR_W-1:0] fail_addr,
  output wire              mem_wen,
  output wire              mem_ren,
  output wire [ADDR_W-1:0] mem_addr,
  output wire [DATA_W-1:0] mem_wdata,
  input  wire [DATA_W-1:0] mem_rdata
);

  localparam [ADDR_W-1:0] FIRST_ADDR  = {ADDR_W{1'b0}};
  localparam integer      LAST        = DEPTH - 1;
  localparam [ADDR_W-1:0] LAST_ADDR   = LAST[ADDR_W-1:0];
  localparam [DATA_W-1:0] ALTERNATING = {(DATA_W + 1) / 2{2'b01}};

  // march elements
  localparam [2:0] UP_W0    = 3'd0;
  localparam [2:0] UP_R0_W1 = 3'd1;
  localparam [2:0] UP_R1_W0 = 3'd2;
  localparam [2:0] DN_R0_W1 = 3'd3;
  localparam [2:0] DN_R1_W0 = 3'd4;
  localparam [2:0] UP_R0    = 3'd5;

  reg              running;
  reg              alternate;
  reg [2:0]        element;
  reg              second;
  reg [ADDR_W-1:0] address;
  reg              at_end;
  reg              finishing;
  reg              done_reg;
  reg              fail_reg;
  reg [ADDR_W-1:0] fail_addr_reg;
  reg              check_valid;
  reg              check_alternate;
  reg              check_invert;
  reg [ADDR_W-1:0] check_addr;

  // operation decode
  wire two_ops      = (element != UP_W0) && (element != UP_R0);
  wire down         = (element == DN_R0_W1) || (element == DN_R1_W0);
  wire op_read      = running && !second && (element != UP_W0);
  wire op_write     = running && (second || (element == UP_W0));
  wire read_invert  = (element == UP_R1_W0) || (element == DN_R1_W0);
  wire write_invert = (element == UP_R0_W1) || (element == DN_R0_W1);
  wire op_invert    = op_write ? write_invert : read_invert;
  wire near_end     = down ? (address == FIRST_ADDR + 1'b1) : (address == LAST_ADDR - 1'b1);

  // at_end is set one word ahead of the element's end to keep the compare off the address path
  always @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      alternate <= 1'b0;
      element   <= UP_W0;
      second    <= 1'b0;
      address   <= FIRST_ADDR;
      at_end    <= 1'b0;
      finishing <= 1'b0;
    end else if (start) begin
      running   <= 1'b1;
      alternate <= 1'b0;
      element   <= UP_W0;
      second    <= 1'b0;
      address   <= FIRST_ADDR;
      at_end    <= (DEPTH == 1);
      finishing <= 1'b0;
    end else if (running) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else if (!at_end) begin
        second <= 1'b0;
        at_end <= near_end;
        if (down) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end else if (element == UP_R0 && alternate) begin
        running   <= 1'b0;
        finishing <= 1'b1;
      end else if (element == UP_R0) begin
        element   <= UP_W0;
        address   <= FIRST_ADDR;
        at_end    <= (DEPTH == 1);
        alternate <= 1'b1;
      end else begin
        second  <= 1'b0;
        element <= element + 1'b1;
        at_end  <= (DEPTH == 1);
        if (element == UP_R1_W0 || element == DN_R0_W1) begin
          address <= LAST_ADDR;
        end else begin
          address <= FIRST_ADDR;
        end
      end
    end else begin
      finishing <= 1'b0;
    end
  end

  // read check, one cycle behind the read
  always @(posedge clk) begin
    if (!rst_n || start) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= op_read;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      check_alternate <= 1'b0;
      check_invert    <= 1'b0;
      check_addr      <= FIRST_ADDR;
    end else if (op_read) begin
      check_alternate <= alternate;
      check_invert    <= read_invert;
      check_addr      <= address;
    end
  end

  wire [DATA_W-1:0] expected = (check_alternate ? ALTERNATING : {DATA_W{1'b0}}) ^ {DATA_W{check_invert}};
  wire              mismatch = check_valid && (mem_rdata != expected);

  always @(posedge clk) begin
    if (!rst_n || start) begin
      fail_reg      <= 1'b0;
      fail_addr_reg <= FIRST_ADDR;
    end else if (mismatch && !fail_reg) begin
      fail_reg      <= 1'b1;
      fail_addr_reg <= check_addr;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      done_reg <= 1'b0;
    end else if (finishing) begin
      done_reg <= 1'b1;
    end
  end

  assign busy      = running || finishing;
  assign done      = done_reg;
  assign fail      = fail_reg;
  assign fail_addr = fail_addr_reg;
  assign mem_wen   = op_write;
  assign mem_ren   = op_read;
  assign mem_addr  = address;
  assign mem_wdata = (alternate ? ALTERNATING : {DATA_W{1'b0}}) ^ {DATA_W{op_invert}};

endmodule
