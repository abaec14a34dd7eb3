module wfp_xbar_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] last_grant;

  wire [WIDTH-1:0] above;
  wire [WIDTH-1:0] masked;
  wire [WIDTH-1:0] pick_masked;
  wire [WIDTH-1:0] pick_any;

  // lowest request above the last grant, else the lowest request
  assign above = ~(last_grant | (last_grant - 1'b1));
  assign masked = request & above;
  assign pick_masked = masked & (~masked + 1'b1);
  assign pick_any = request & (~request + 1'b1);
  assign grant = (masked != {WIDTH{1'b0}}) ? pick_masked : pick_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= {WIDTH{1'b0}};
    end else if (grant != {WIDTH{1'b0}}) begin
      last_grant <= grant;
    end
  end

endmodule
