// a memory model whose clock an idle port stops includes this inside its body, after it declares access_clock

always @(posedge access_clock) begin
  if (wfp_tb_watch::port_quiet) begin
    $error("%m clocked while the port is idle");
  end
end
