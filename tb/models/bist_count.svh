// each memory model includes this inside its body, after it declares access_clock, read_access, write_access and WORDS

// March C- makes 10 reads and 10 writes of every word, five of each in either background. While the bench counts,
// the macro sees BIST's accesses alone, so any other total means a lost or a stray access.
int bist_reads = 0;
int bist_writes = 0;

always @(posedge access_clock) begin
  if (wfp_tb_watch::bist_counted) begin
    bist_reads += int'(read_access);
    bist_writes += int'(write_access);
  end
end

always @(negedge wfp_tb_watch::bist_counted) begin
  if (bist_reads != 10 * WORDS || bist_writes != 10 * WORDS) begin
    $error("%m: %0d reads and %0d writes during BIST, where March C- makes %0d of each", bist_reads, bist_writes,
           10 * WORDS);
  end
  bist_reads = 0;
  bist_writes = 0;
end
