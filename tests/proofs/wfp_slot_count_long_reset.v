module wfp_slot_count_long_reset (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear_n,

  input  wire        add,
  input  wire [5:0]  add_slot,
  input  wire [1:0]  add_lines,
  input  wire        finish,
  input  wire [5:0]  remove_slot,
  input  wire [1:0]  remove_lines,

  output wire [63:0] release_slots,
  output wire [63:0] count_slots,
  output wire        busy
);

  // a reset that the input holds for one edge still lasts two
  reg rst_n_hold;

  always @(posedge clk) begin
    rst_n_hold <= rst_n;
  end

  // the one-edge clear after BIST comes when no descriptor arrived and no row finished on the edge before
  reg quiet;

  always @(posedge clk) begin
    quiet <= ~add & ~finish;
  end

  wire rst_n_long = rst_n & rst_n_hold & (clear_n | ~quiet);

  // the row that frees slots is registered and cleared by the same reset, as finish_valid in the row assembly
  reg finish_valid;

  always @(posedge clk) begin
    if (!rst_n_long) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= finish;
    end
  end

  wfp_slot_count u_slots (
    .clk           (clk),
    .rst_n         (rst_n_long),
    .add           (add),
    .add_slot      (add_slot),
    .add_lines     (add_lines),
    .remove        (finish_valid),
    .remove_slot   (remove_slot),
    .remove_lines  (remove_lines),
    .release_slots (release_slots),
    .count_slots   (count_slots),
    .busy          (busy)
  );

endmodule
