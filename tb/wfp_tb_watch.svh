// clock gates and memory macros, watched at their pins in every instance

// A gate passes an edge exactly when its enable, or test mode, was high while the clock was low: so it is closed
// on cycles that load nothing and open on every cycle whose registers load. It is also closed while the bench
// holds the port quiet. The pins are judged 50 ps after the rising edge, once the gate's own latch has settled, and
// only from the bench's first reset on, since a random start leaves the gate's latch and this one apart.
module wfp_gate_watch (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  logic enable_seen;

  always_latch begin
    if (!CLK) begin
      enable_seen = ENA | wfp_tb_watch::test_mode;
    end
  end

  always @(posedge CLK) begin
    #0.05;
    if (wfp_tb_watch::armed && GCLK && !enable_seen) begin
      $error("clock gate %m open with enable %b and test enable %b in function mode", ENA, SE);
    end
    if (wfp_tb_watch::armed && !GCLK && enable_seen) begin
      $error("clock gate %m closed with enable %b and test enable %b", ENA, SE);
    end
    if (GCLK && wfp_tb_watch::port_quiet) begin
      $error("clock gate %m open while the port is idle");
    end
  end

endmodule

// March C- makes 10 reads and 10 writes of every word, five of each in either background. While the bench counts,
// a macro sees BIST's accesses alone, so any other total means a lost or a stray access.
module wfp_march_watch #(
  parameter int DEPTH = 64
) (
  input wire clk,
  input wire read,
  input wire write
);

  int reads = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (wfp_tb_watch::bist_counted) begin
      reads += int'(read);
      writes += int'(write);
    end
  end

  always @(negedge wfp_tb_watch::bist_counted) begin
    if (reads != 10 * DEPTH || writes != 10 * DEPTH) begin
      $error("macro %m: %0d reads and %0d writes during BIST, March C- makes %0d of each", reads, writes, 10 * DEPTH);
    end
    reads = 0;
    writes = 0;
  end

endmodule

bind ICGx1_ASAP7_75t_L wfp_gate_watch u_gate_watch (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);

bind fakeregfile_128x64 wfp_march_watch #(.DEPTH (128)) u_march_watch (
  .clk   (wclk),
  .read  (ren_in),
  .write (wen_in)
);

bind fakeram7_64x256 wfp_march_watch #(.DEPTH (64)) u_march_watch (
  .clk   (clk),
  .read  (ce_in & ~we_in),
  .write (ce_in & we_in)
);

bind fakeram7_256x32 wfp_march_watch #(.DEPTH (256)) u_march_watch (
  .clk   (clk),
  .read  (ce_in & ~we_in),
  .write (ce_in & we_in)
);
