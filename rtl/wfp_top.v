module wfp_top (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          cmd_valid,
  output wire          cmd_ready,
  input  wire [47:0]   cmd_tile_base,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [47:0]   cmd_ptr_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [1:0]    cmd_format,
  input  wire [4:0]    cmd_rows,

  output wire          tile_valid,
  input  wire          tile_ready,
  output wire [1023:0] tile_data,
  output wire          tile_last,
  output wire          tile_dtype,
  output wire          tile_error,

  output wire          slc0_req_valid,
  input  wire          slc0_req_ready,
  output wire [47:0]   slc0_req_addr,
  output wire [7:0]    slc0_req_tag,
  input  wire          slc0_rsp_valid,
  output wire          slc0_rsp_ready,
  input  wire [255:0]  slc0_rsp_data,
  input  wire [7:0]    slc0_rsp_tag,
  input  wire          slc0_rsp_last,

  output wire          slc1_req_valid,
  input  wire          slc1_req_ready,
  output wire [47:0]   slc1_req_addr,
  output wire [7:0]    slc1_req_tag,
  input  wire          slc1_rsp_valid,
  output wire          slc1_rsp_ready,
  input  wire [255:0]  slc1_rsp_data,
  input  wire [7:0]    slc1_rsp_tag,
  input  wire          slc1_rsp_last,

  output wire          slc2_req_valid,
  input  wire          slc2_req_ready,
  output wire [47:0]   slc2_req_addr,
  output wire [7:0]    slc2_req_tag,
  input  wire          slc2_rsp_valid,
  output wire          slc2_rsp_ready,
  input  wire [255:0]  slc2_rsp_data,
  input  wire [7:0]    slc2_rsp_tag,
  input  wire          slc2_rsp_last,

  output wire          slc3_req_valid,
  input  wire          slc3_req_ready,
  output wire [47:0]   slc3_req_addr,
  output wire [7:0]    slc3_req_tag,
  input  wire          slc3_rsp_valid,
  output wire          slc3_rsp_ready,
  input  wire [255:0]  slc3_rsp_data,
  input  wire [7:0]    slc3_rsp_tag,
  input  wire          slc3_rsp_last,

  input  wire          pclk,
  input  wire          presetn,
  input  wire          apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  wire          apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  wire          apb_pwrite,
  input  wire [11:0]   apb_paddr,
  input  wire [31:0]   apb_pwdata,
  input  wire [3:0]    apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [2:0]    apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output wire [31:0]   apb_prdata,
  output wire          apb_pready,
  output wire          apb_pslverr,

  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [7:0]    scan_in,
  output wire [7:0]    scan_out
);

  // resets
  wire rst_sync_n;
  wire preset_sync_n;
  wire core_reset_pclk_n;
  wire bist_clear;
  reg  fetch_rst_reg;

  wfp_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_sync_n)
  );

  wfp_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (preset_sync_n)
  );

  wfp_reset_sync u_core_reset_pclk_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_pclk_n)
  );

  always @(posedge clk) begin
    fetch_rst_reg <= rst_sync_n & ~bist_clear;
  end

  // the port readies are gated by this reset, so the synchronizer output is ANDed in to drop them in the first cycle
  wire fetch_rst_n = fetch_rst_reg & rst_sync_n;

  // the slice ports lie along the north edge and the command and tile ports on the south edge, far from the west
  // strip, so each slice port and the south edge get a synchronizer of their own for the first cycle of a reset,
  // and a registered copy of fetch_rst_n that releases them a cycle after the fetch logic
  wire [3:0] slice_sync_n;
  reg  [3:0] slice_fetch_reg;
  wire [3:0] slice_rst_n;
  wire       south_sync_n;
  reg        south_fetch_reg;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_reset
      wfp_reset_sync u_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (slice_sync_n[slice])
      );

      always @(posedge clk) begin
        slice_fetch_reg[slice] <= fetch_rst_n;
      end

      assign slice_rst_n[slice] = slice_fetch_reg[slice] & slice_sync_n[slice];
    end
  endgenerate

  wfp_reset_sync u_south_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (south_sync_n)
  );

  always @(posedge clk) begin
    south_fetch_reg <= fetch_rst_n;
  end

  wire south_rst_n = south_fetch_reg & south_sync_n;

  // command queue
  wire        ctrl_enable;
  wire        bist_active;
  wire [3:0]  queue_level;
  wire        cmd_accepted;
  wire        head_valid;
  wire [47:0] head_tile_base;
  wire [1:0]  head_format;
  wire [4:0]  head_rows;
  wire        head_pop;
  wire [2:0]  peek_offset;
  wire [47:1] peek_ptr_addr;
  wire [4:0]  peek_rows;

  wfp_cmd_queue u_cmd_queue (
    .clk            (clk),
    .rst_n          (south_rst_n),
    .test_mode      (test_mode),
    .ctrl_enable    (ctrl_enable),
    .bist_active    (bist_active),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_tile_base  (cmd_tile_base),
    .cmd_ptr_addr   (cmd_ptr_addr[47:1]),
    .cmd_format     (cmd_format),
    .cmd_rows       (cmd_rows),
    .queue_level    (queue_level),
    .cmd_accepted   (cmd_accepted),
    .head_valid     (head_valid),
    .head_tile_base (head_tile_base),
    .head_format    (head_format),
    .head_rows      (head_rows),
    .head_pop       (head_pop),
    .peek_offset    (peek_offset),
    .peek_ptr_addr  (peek_ptr_addr),
    .peek_rows      (peek_rows)
  );

  // slice response buffers
  wire [3:0]    rsp_head_valid;
  wire [1023:0] rsp_head_data;
  wire [31:0]   rsp_head_tag;
  wire [3:0]    rsp_head_last;
  wire [3:0]    rsp_head_keep;
  wire [3:0]    rsp_head_pop;
  wire [3:0]    rsp_keep;
  wire [3:0]    rsp_seen;
  wire [31:0]   rsp_seen_tag;
  wire [3:0]    rsp_seen_last;

  wfp_slice_rsp u_slice_rsp0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .test_mode  (test_mode),
    .rsp_valid  (slc0_rsp_valid),
    .rsp_ready  (slc0_rsp_ready),
    .rsp_data   (slc0_rsp_data),
    .rsp_tag    (slc0_rsp_tag),
    .rsp_last   (slc0_rsp_last),
    .seen_valid (rsp_seen[0]),
    .seen_tag   (rsp_seen_tag[7:0]),
    .seen_last  (rsp_seen_last[0]),
    .seen_keep  (rsp_keep[0]),
    .head_valid (rsp_head_valid[0]),
    .head_data  (rsp_head_data[255:0]),
    .head_tag   (rsp_head_tag[7:0]),
    .head_last  (rsp_head_last[0]),
    .head_keep  (rsp_head_keep[0]),
    .head_pop   (rsp_head_pop[0])
  );

  wfp_slice_rsp u_slice_rsp1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .test_mode  (test_mode),
    .rsp_valid  (slc1_rsp_valid),
    .rsp_ready  (slc1_rsp_ready),
    .rsp_data   (slc1_rsp_data),
    .rsp_tag    (slc1_rsp_tag),
    .rsp_last   (slc1_rsp_last),
    .seen_valid (rsp_seen[1]),
    .seen_tag   (rsp_seen_tag[15:8]),
    .seen_last  (rsp_seen_last[1]),
    .seen_keep  (rsp_keep[1]),
    .head_valid (rsp_head_valid[1]),
    .head_data  (rsp_head_data[511:256]),
    .head_tag   (rsp_head_tag[15:8]),
    .head_last  (rsp_head_last[1]),
    .head_keep  (rsp_head_keep[1]),
    .head_pop   (rsp_head_pop[1])
  );

  wfp_slice_rsp u_slice_rsp2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .test_mode  (test_mode),
    .rsp_valid  (slc2_rsp_valid),
    .rsp_ready  (slc2_rsp_ready),
    .rsp_data   (slc2_rsp_data),
    .rsp_tag    (slc2_rsp_tag),
    .rsp_last   (slc2_rsp_last),
    .seen_valid (rsp_seen[2]),
    .seen_tag   (rsp_seen_tag[23:16]),
    .seen_last  (rsp_seen_last[2]),
    .seen_keep  (rsp_keep[2]),
    .head_valid (rsp_head_valid[2]),
    .head_data  (rsp_head_data[767:512]),
    .head_tag   (rsp_head_tag[23:16]),
    .head_last  (rsp_head_last[2]),
    .head_keep  (rsp_head_keep[2]),
    .head_pop   (rsp_head_pop[2])
  );

  wfp_slice_rsp u_slice_rsp3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .test_mode  (test_mode),
    .rsp_valid  (slc3_rsp_valid),
    .rsp_ready  (slc3_rsp_ready),
    .rsp_data   (slc3_rsp_data),
    .rsp_tag    (slc3_rsp_tag),
    .rsp_last   (slc3_rsp_last),
    .seen_valid (rsp_seen[3]),
    .seen_tag   (rsp_seen_tag[31:24]),
    .seen_last  (rsp_seen_last[3]),
    .seen_keep  (rsp_keep[3]),
    .head_valid (rsp_head_valid[3]),
    .head_data  (rsp_head_data[1023:768]),
    .head_tag   (rsp_head_tag[31:24]),
    .head_last  (rsp_head_last[3]),
    .head_keep  (rsp_head_keep[3]),
    .head_pop   (rsp_head_pop[3])
  );

  // crossbar
  wire [1:0]    note_valid;
  wire [15:0]   note_tag;
  wire [15:0]   note_mask;
  wire [3:0]    done_valid;
  wire [31:0]   done_tag;
  wire          ptr_valid;
  wire          ptr_ready;
  wire [7:0]    ptr_tag;
  wire          ptr_half;
  wire [255:0]  ptr_data;
  wire [3:0]    beat_valid;
  wire [23:0]   beat_slot;
  wire [3:0]    beat_half;
  wire [1023:0] beat_data;
  wire          err_protocol;

  wfp_xbar u_xbar (
    .clk            (clk),
    .rst_n          (fetch_rst_n),
    .test_mode      (test_mode),
    .head_valid     (rsp_head_valid),
    .head_data      (rsp_head_data),
    .head_tag       (rsp_head_tag),
    .head_last      (rsp_head_last),
    .head_keep      (rsp_head_keep),
    .head_pop       (rsp_head_pop),
    .req_taken      ({slc3_req_valid & slc3_req_ready, slc2_req_valid & slc2_req_ready,
                     slc1_req_valid & slc1_req_ready, slc0_req_valid & slc0_req_ready}),
    .req_taken_tag  ({slc3_req_tag, slc2_req_tag, slc1_req_tag, slc0_req_tag}),
    .rsp_seen       (rsp_seen),
    .rsp_seen_tag   (rsp_seen_tag),
    .rsp_seen_last  (rsp_seen_last),
    .rsp_keep       (rsp_keep),
    .note_valid     (note_valid),
    .note_tag       (note_tag),
    .note_mask      (note_mask),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .ptr_valid      (ptr_valid),
    .ptr_ready      (ptr_ready),
    .ptr_tag        (ptr_tag),
    .ptr_half       (ptr_half),
    .ptr_data       (ptr_data),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_half      (beat_half),
    .beat_data      (beat_data),
    .err_protocol   (err_protocol)
  );

  // walker
  wire [3:0]   desc_valid;
  wire [15:0]  desc_row;
  wire [3:0]   desc_zero;
  wire [3:0]   desc_error;
  wire [3:0]   desc_format;
  wire [23:0]  desc_slot;
  wire [23:0]  desc_offset;
  wire [27:0]  desc_length;
  wire [3:0]   desc_credit;
  wire [255:0] rel_mask;
  wire         info_valid;
  wire         info_dtype;
  wire         info_error;
  wire         walker_idle;
  wire [1:0]   table_ce;
  wire         table_we;
  wire [7:0]   table_addr;
  wire [63:0]  table_wdata;
  wire [63:0]  table_rdata;

  wfp_walker u_walker (
    .clk            (clk),
    .rst_n          (fetch_rst_n),
    .test_mode      (test_mode),
    .queue_level    (queue_level),
    .peek_offset    (peek_offset),
    .peek_ptr_addr  (peek_ptr_addr),
    .peek_rows      (peek_rows),
    .head_valid     (head_valid),
    .head_tile_base (head_tile_base),
    .head_format    (head_format),
    .head_rows      (head_rows),
    .head_pop       (head_pop),
    .req_valid      ({slc3_req_valid, slc2_req_valid, slc1_req_valid, slc0_req_valid}),
    .req_ready      ({slc3_req_ready, slc2_req_ready, slc1_req_ready, slc0_req_ready}),
    .req_addr       ({slc3_req_addr, slc2_req_addr, slc1_req_addr, slc0_req_addr}),
    .req_tag        ({slc3_req_tag, slc2_req_tag, slc1_req_tag, slc0_req_tag}),
    .note_valid     (note_valid),
    .note_tag       (note_tag),
    .note_mask      (note_mask),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .ptr_valid      (ptr_valid),
    .ptr_ready      (ptr_ready),
    .ptr_tag        (ptr_tag),
    .ptr_half       (ptr_half),
    .ptr_data       (ptr_data),
    .desc_valid     (desc_valid),
    .desc_row       (desc_row),
    .desc_zero      (desc_zero),
    .desc_error     (desc_error),
    .desc_format    (desc_format),
    .desc_slot      (desc_slot),
    .desc_offset    (desc_offset),
    .desc_length    (desc_length),
    .desc_credit    (desc_credit),
    .rel_mask       (rel_mask),
    .info_valid     (info_valid),
    .info_dtype     (info_dtype),
    .info_error     (info_error),
    .pb_ce          (table_ce),
    .pb_we          (table_we),
    .pb_addr        (table_addr),
    .pb_wdata       (table_wdata),
    .pb_rdata       (table_rdata),
    .walker_idle    (walker_idle)
  );

  // merge
  wire [3:0]    part_tile_done;
  wire [7:0]    part_tile_error;
  wire [3:0]    rd_req;
  wire [3:0]    rd_valid;
  wire [1023:0] rd_data;
  wire          merge_idle;
  wire          tile_sent;
  wire          err_row_length;
  wire          err_format;
  wire          err_row_count;

  wfp_merge u_merge (
    .clk             (clk),
    .rst_n           (south_rst_n),
    .test_mode       (test_mode),
    .info_valid      (info_valid),
    .info_dtype      (info_dtype),
    .info_error      (info_error),
    .part_tile_done  (part_tile_done),
    .part_tile_error (part_tile_error),
    .rd_req          (rd_req),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_data       (tile_data),
    .tile_last       (tile_last),
    .tile_dtype      (tile_dtype),
    .tile_error      (tile_error),
    .merge_idle      (merge_idle),
    .tile_sent       (tile_sent),
    .err_row_length  (err_row_length),
    .err_format      (err_format),
    .err_row_count   (err_row_count)
  );

  // registers and APB
  wire        req;
  wire        req_write;
  wire [9:0]  req_addr;
  wire [31:0] req_wdata;
  wire [3:0]  req_strb;
  wire        ack;
  wire [31:0] ack_rdata;
  wire        ack_slverr;
  wire        status_idle;
  wire        bist_request;
  wire        bist_grant;
  wire        bist_refuse;
  wire        bist_busy;
  wire        bist_done;
  wire        bist_pass;
  wire [25:0] bist_fail;
  wire        bist_first_valid;
  wire [4:0]  bist_first_macro;
  wire [7:0]  bist_first_addr;

  wfp_apb_slave u_apb_slave (
    .pclk              (pclk),
    .preset_sync_n     (preset_sync_n),
    .core_reset_pclk_n (core_reset_pclk_n),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_strb          (req_strb),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_slverr        (ack_slverr)
  );

  wfp_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_strb         (req_strb),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_slverr       (ack_slverr),
    .queue_level      (queue_level),
    .cmd_accepted     (cmd_accepted),
    .walker_idle      (walker_idle),
    .merge_idle       (merge_idle),
    .tile_sent        (tile_sent),
    .err_row_length   (err_row_length),
    .err_format       (err_format),
    .err_row_count    (err_row_count),
    .err_protocol     (err_protocol),
    .ctrl_enable      (ctrl_enable),
    .status_idle      (status_idle),
    .bist_request     (bist_request),
    .bist_grant       (bist_grant),
    .bist_refuse      (bist_refuse),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail),
    .bist_first_valid (bist_first_valid),
    .bist_first_macro (bist_first_macro),
    .bist_first_addr  (bist_first_addr)
  );

  // BIST
  wire        bist_run;
  wire        bist_start;
  wire [3:0]  part_bist_done;
  wire [23:0] part_bist_fail;
  wire [27:0] part_bist_addr;
  wire        ptr_even_bist_ce;
  wire        ptr_even_bist_we;
  wire [7:0]  ptr_even_bist_addr;
  wire [31:0] ptr_even_bist_wdata;
  wire        ptr_odd_bist_ce;
  wire        ptr_odd_bist_we;
  wire [7:0]  ptr_odd_bist_addr;
  wire [31:0] ptr_odd_bist_wdata;

  wfp_bist_ctrl u_bist_ctrl (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .test_mode           (test_mode),
    .request             (bist_request),
    .status_idle         (status_idle),
    .grant               (bist_grant),
    .refuse              (bist_refuse),
    .bist_active         (bist_active),
    .bist_clear          (bist_clear),
    .bist_run            (bist_run),
    .bist_start          (bist_start),
    .part_bist_done      (part_bist_done),
    .part_bist_fail      (part_bist_fail),
    .part_bist_addr      (part_bist_addr),
    .ptr_even_bist_ce    (ptr_even_bist_ce),
    .ptr_even_bist_we    (ptr_even_bist_we),
    .ptr_even_bist_addr  (ptr_even_bist_addr),
    .ptr_even_bist_wdata (ptr_even_bist_wdata),
    .ptr_even_bist_rdata (table_rdata[31:0]),
    .ptr_odd_bist_ce     (ptr_odd_bist_ce),
    .ptr_odd_bist_we     (ptr_odd_bist_we),
    .ptr_odd_bist_addr   (ptr_odd_bist_addr),
    .ptr_odd_bist_wdata  (ptr_odd_bist_wdata),
    .ptr_odd_bist_rdata  (table_rdata[63:32]),
    .busy                (bist_busy),
    .done                (bist_done),
    .pass                (bist_pass),
    .fail                (bist_fail),
    .first_valid         (bist_first_valid),
    .first_macro         (bist_first_macro),
    .first_addr          (bist_first_addr)
  );

  // pointer buffer, owned by BIST while bist_run is high
  wfp_ptr_buffer u_ptr_buffer (
    .clk        (clk),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_addr),
    .wdata      (table_wdata),
    .rdata      (table_rdata),
    .bist_sel   (bist_run),
    .bist_ce    ({ptr_odd_bist_ce, ptr_even_bist_ce}),
    .bist_we    ({ptr_odd_bist_we, ptr_even_bist_we}),
    .bist_addr  ({ptr_odd_bist_addr, ptr_even_bist_addr}),
    .bist_wdata ({ptr_odd_bist_wdata, ptr_even_bist_wdata})
  );

  // partitions, scan chains 0 to 3 through P0 then P1, 4 to 7 through P2 then P3
  wire [3:0] part0_scan_out;
  wire [3:0] part1_scan_out;
  wire [3:0] part2_scan_out;
  wire [3:0] part3_scan_out;

  wfp_part u_part0 (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (part0_scan_out),
    .beat_valid  (beat_valid[0]),
    .beat_slot   (beat_slot[5:0]),
    .beat_half   (beat_half[0]),
    .beat_data   (beat_data[255:0]),
    .desc_valid  (desc_valid[0]),
    .desc_row    (desc_row[3:0]),
    .desc_zero   (desc_zero[0]),
    .desc_error  (desc_error[0]),
    .desc_format (desc_format[0]),
    .desc_slot   (desc_slot[5:0]),
    .desc_offset (desc_offset[5:0]),
    .desc_length (desc_length[6:0]),
    .desc_credit (desc_credit[0]),
    .rel_mask    (rel_mask[63:0]),
    .tile_done   (part_tile_done[0]),
    .tile_error  (part_tile_error[1:0]),
    .rd_req      (rd_req[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data     (rd_data[255:0]),
    .bist_run    (bist_run),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[5:0]),
    .bist_addr   (part_bist_addr[6:0])
  );

  wfp_part u_part1 (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part0_scan_out),
    .scan_out    (part1_scan_out),
    .beat_valid  (beat_valid[1]),
    .beat_slot   (beat_slot[11:6]),
    .beat_half   (beat_half[1]),
    .beat_data   (beat_data[511:256]),
    .desc_valid  (desc_valid[1]),
    .desc_row    (desc_row[7:4]),
    .desc_zero   (desc_zero[1]),
    .desc_error  (desc_error[1]),
    .desc_format (desc_format[1]),
    .desc_slot   (desc_slot[11:6]),
    .desc_offset (desc_offset[11:6]),
    .desc_length (desc_length[13:7]),
    .desc_credit (desc_credit[1]),
    .rel_mask    (rel_mask[127:64]),
    .tile_done   (part_tile_done[1]),
    .tile_error  (part_tile_error[3:2]),
    .rd_req      (rd_req[1]),
    .rd_valid    (rd_valid[1]),
    .rd_data     (rd_data[511:256]),
    .bist_run    (bist_run),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[11:6]),
    .bist_addr   (part_bist_addr[13:7])
  );

  wfp_part u_part2 (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (part2_scan_out),
    .beat_valid  (beat_valid[2]),
    .beat_slot   (beat_slot[17:12]),
    .beat_half   (beat_half[2]),
    .beat_data   (beat_data[767:512]),
    .desc_valid  (desc_valid[2]),
    .desc_row    (desc_row[11:8]),
    .desc_zero   (desc_zero[2]),
    .desc_error  (desc_error[2]),
    .desc_format (desc_format[2]),
    .desc_slot   (desc_slot[17:12]),
    .desc_offset (desc_offset[17:12]),
    .desc_length (desc_length[20:14]),
    .desc_credit (desc_credit[2]),
    .rel_mask    (rel_mask[191:128]),
    .tile_done   (part_tile_done[2]),
    .tile_error  (part_tile_error[5:4]),
    .rd_req      (rd_req[2]),
    .rd_valid    (rd_valid[2]),
    .rd_data     (rd_data[767:512]),
    .bist_run    (bist_run),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[17:12]),
    .bist_addr   (part_bist_addr[20:14])
  );

  wfp_part u_part3 (
    .clk         (clk),
    .rst_n       (fetch_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part2_scan_out),
    .scan_out    (part3_scan_out),
    .beat_valid  (beat_valid[3]),
    .beat_slot   (beat_slot[23:18]),
    .beat_half   (beat_half[3]),
    .beat_data   (beat_data[1023:768]),
    .desc_valid  (desc_valid[3]),
    .desc_row    (desc_row[15:12]),
    .desc_zero   (desc_zero[3]),
    .desc_error  (desc_error[3]),
    .desc_format (desc_format[3]),
    .desc_slot   (desc_slot[23:18]),
    .desc_offset (desc_offset[23:18]),
    .desc_length (desc_length[27:21]),
    .desc_credit (desc_credit[3]),
    .rel_mask    (rel_mask[255:192]),
    .tile_done   (part_tile_done[3]),
    .tile_error  (part_tile_error[7:6]),
    .rd_req      (rd_req[3]),
    .rd_valid    (rd_valid[3]),
    .rd_data     (rd_data[1023:768]),
    .bist_run    (bist_run),
    .bist_start  (bist_start),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[23:18]),
    .bist_addr   (part_bist_addr[27:21])
  );

  assign scan_out = {part3_scan_out, part1_scan_out};

endmodule
