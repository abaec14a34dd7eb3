// what the bench tells the memory models; the bench and each model include this, so it is guarded
`ifndef WFP_TB_WATCH_SVH
`define WFP_TB_WATCH_SVH

package wfp_tb_watch;
  bit port_quiet;
  bit bist_counted;
  bit faults_held;
endpackage

`endif
