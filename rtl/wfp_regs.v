module wfp_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        req,
  input  wire        req_write,
  input  wire [9:0]  req_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [31:0] req_wdata,
  input  wire [3:0]  req_strb,
  // verilator lint_on UNUSEDSIGNAL
  output wire        ack,
  output wire [31:0] ack_rdata,
  output wire        ack_slverr,
  input  wire [3:0]  queue_level,
  input  wire        cmd_accepted,
  input  wire        walker_idle,
  input  wire        merge_idle,
  input  wire        tile_sent,
  input  wire        err_row_length,
  input  wire        err_format,
  input  wire        err_row_count,
  input  wire        err_protocol,
  output wire        ctrl_enable,
  output wire        status_idle,
  output wire        bist_request,
  input  wire        bist_grant,
  input  wire        bist_refuse,
  input  wire        bist_busy,
  input  wire        bist_done,
  input  wire        bist_pass,
  input  wire [25:0] bist_fail,
  input  wire        bist_first_valid,
  input  wire [4:0]  bist_first_macro,
  input  wire [7:0]  bist_first_addr
);

  localparam [31:0] ID_VALUE = 32'h5746_5031;

  // word offsets
  localparam [9:0] ADDR_ID         = 10'h000;
  localparam [9:0] ADDR_CTRL       = 10'h001;
  localparam [9:0] ADDR_STATUS     = 10'h002;
  localparam [9:0] ADDR_ERROR      = 10'h003;
  localparam [9:0] ADDR_TILES      = 10'h004;
  localparam [9:0] ADDR_COMMANDS   = 10'h005;
  localparam [9:0] ADDR_BIST_FAIL  = 10'h008;
  localparam [9:0] ADDR_BIST_FIRST = 10'h009;

  // handshake states
  localparam [1:0] WAIT_LOW  = 2'd0;
  localparam [1:0] IDLE      = 2'd1;
  localparam [1:0] BIST_WAIT = 2'd2;
  localparam [1:0] ACKED     = 2'd3;

  reg [1:0]  state;
  reg        ack_reg;
  reg [31:0] rdata_reg;
  reg        slverr_reg;
  reg        bist_request_reg;
  reg        enable_reg;
  reg [3:0]  error_reg;
  reg [15:0] tiles_low;
  reg [15:0] tiles_high;
  reg        tiles_carry;
  reg [15:0] commands_low;
  reg [15:0] commands_high;
  reg        commands_carry;
  reg [7:0]  owed_reg;
  reg        idle_reg;

  wire req_sync;

  wfp_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  // access decode
  wire access     = (state == IDLE) && req_sync;
  wire hit_ctrl   = (req_addr == ADDR_CTRL);
  wire hit_error  = (req_addr == ADDR_ERROR);
  wire bist_write = req_write && hit_ctrl && req_strb[1] && req_wdata[8];
  wire mapped     = (req_addr == ADDR_ID) || hit_ctrl || (req_addr == ADDR_STATUS) || hit_error ||
                    (req_addr == ADDR_TILES) || (req_addr == ADDR_COMMANDS) ||
                    (req_addr == ADDR_BIST_FAIL) || (req_addr == ADDR_BIST_FIRST);

  // a bist start keeps its enable bit from the access, because an apb reset may clear the payload
  // before the grant
  reg start_enable_write;
  reg start_enable_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_enable_write <= 1'b0;
      start_enable_value <= 1'b0;
    end else if (access && bist_write) begin
      start_enable_write <= req_strb[0];
      start_enable_value <= req_wdata[0];
    end
  end

  wire granted_enable = (state == BIST_WAIT) && bist_grant && start_enable_write;
  wire enable_write   = (access && !bist_write && req_write && hit_ctrl && req_strb[0]) || granted_enable;
  wire [3:0] error_clear = (access && req_write && hit_error && req_strb[0]) ? req_wdata[3:0] : 4'd0;
  wire [3:0] error_set   = {err_row_count, err_format, err_row_length, err_protocol};

  // read data
  reg [31:0] read_value;
  always @(*) begin
    case (req_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'd0, enable_reg};
      ADDR_STATUS:     read_value = {20'd0, queue_level, 4'd0, bist_pass, bist_done, bist_busy, idle_reg};
      ADDR_ERROR:      read_value = {28'd0, error_reg};
      ADDR_TILES:      read_value = {tiles_high + tiles_carry, tiles_low};
      ADDR_COMMANDS:   read_value = {commands_high + commands_carry, commands_low};
      ADDR_BIST_FAIL:  read_value = {6'd0, bist_fail};
      ADDR_BIST_FIRST: read_value = {bist_first_valid, 10'd0, bist_first_macro, 8'd0, bist_first_addr};
      default:         read_value = 32'd0;
    endcase
  end

  // request and acknowledge
  always @(posedge clk) begin
    if (!rst_n) begin
      state            <= WAIT_LOW;
      ack_reg          <= 1'b0;
      rdata_reg        <= 32'd0;
      slverr_reg       <= 1'b0;
      bist_request_reg <= 1'b0;
    end else begin
      bist_request_reg <= 1'b0;
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            if (bist_write) begin
              state            <= BIST_WAIT;
              bist_request_reg <= 1'b1;
            end else begin
              state      <= ACKED;
              ack_reg    <= 1'b1;
              slverr_reg <= !mapped;
              rdata_reg  <= req_write ? 32'd0 : read_value;
            end
          end
        end
        BIST_WAIT: begin
          if (bist_grant || bist_refuse) begin
            state      <= ACKED;
            ack_reg    <= 1'b1;
            slverr_reg <= bist_refuse;
            rdata_reg  <= 32'd0;
          end
        end
        default: begin
          if (!req_sync) begin
            state   <= IDLE;
            ack_reg <= 1'b0;
          end
        end
      endcase
    end
  end

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_reg <= 1'b1;
    end else if (enable_write) begin
      enable_reg <= granted_enable ? start_enable_value : req_wdata[0];
    end
  end

  // error flags, a set wins over a clear
  always @(posedge clk) begin
    if (!rst_n) begin
      error_reg <= 4'd0;
    end else begin
      error_reg <= (error_reg & ~error_clear) | error_set;
    end
  end

  // the upper counter halves follow one cycle late, and reads add the pending carry
  always @(posedge clk) begin
    if (!rst_n) begin
      tiles_low      <= 16'd0;
      tiles_high     <= 16'd0;
      tiles_carry    <= 1'b0;
      commands_low   <= 16'd0;
      commands_high  <= 16'd0;
      commands_carry <= 1'b0;
    end else begin
      tiles_carry    <= tile_sent && (tiles_low == 16'hFFFF);
      commands_carry <= cmd_accepted && (commands_low == 16'hFFFF);
      tiles_high     <= tiles_high + tiles_carry;
      commands_high  <= commands_high + commands_carry;
      if (tile_sent) begin
        tiles_low <= tiles_low + 1'b1;
      end
      if (cmd_accepted) begin
        commands_low <= commands_low + 1'b1;
      end
    end
  end

  // idle also waits for every accepted command's tile, so a tile still held in the partitions keeps BIST out
  always @(posedge clk) begin
    if (!rst_n) begin
      owed_reg <= 8'd0;
      idle_reg <= 1'b0;
    end else begin
      if (cmd_accepted && !tile_sent) begin
        owed_reg <= owed_reg + 1'b1;
      end else if (tile_sent && !cmd_accepted) begin
        owed_reg <= owed_reg - 1'b1;
      end
      idle_reg <= (queue_level == 4'd0) && walker_idle && merge_idle && (owed_reg == 8'd0) &&
                  !cmd_accepted && !tile_sent;
    end
  end

  assign ack          = ack_reg;
  assign ack_rdata    = rdata_reg;
  assign ack_slverr   = slverr_reg;
  assign ctrl_enable  = enable_reg;
  assign status_idle  = idle_reg;
  assign bist_request = bist_request_reg;

endmodule
