BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/wfp_tb
BENCH_PERIOD_NS := 0.888889
BENCH_FILES := tb/wfp_tb.sv $(wildcard rtl/*.v) $(wildcard tb/models/*.v)

# one word per run, plusargs joined by commas
#
# BIST reports the first failing address of the lowest failing macro alone. The partition's sign-off bench takes
# bist_fault_3, where that macro is in partition 0, and the top's takes bist_fault_21, where it is in partition 3.
#
# The last run's write-disturb cells in the second row macro of every partition flip only when 1 is written over 1.
# At an even bit March C- writes 1 only over 0, in both backgrounds, so BIST must not flag those macros.
#
# The bist run ends with a second BIST on two stuck-at-1 cells of one row macro, at one odd bit. March C- reads that
# bit low in its last pass, so the engine sees the higher address last and must still report the lower one.
BENCH_RUNS := \
  test=workload \
  test=latency \
  test=quarter_load \
  test=idle \
  test=formats \
  test=errors \
  test=stalls \
  test=core_reset \
  test=apb_reset \
  test=bist,bist_macro=11,mem_fault=u_part1.u_erb.g_macro[1],mem_fault_addr=20,mem_fault_bit=77,mem_fault_value=1,mem_fault1=u_part1.u_erb.g_macro[1],mem_fault1_addr=45,mem_fault1_bit=77,mem_fault1_value=1 \
  test=bist_fault,bist_macro=3,bist_fail=00810108,mem_fault=u_part0.u_lrb.g_macro[3],mem_fault_addr=37,mem_fault_bit=5,mem_fault_value=1,mem_fault1=u_part1.u_lrb.g_macro[2],mem_fault1_addr=90,mem_fault1_bit=63,mem_fault1_value=0,mem_fault2=u_part2.u_erb.g_macro[0],mem_fault2_addr=0,mem_fault2_bit=255,mem_fault2_value=1,mem_fault3=u_part3.u_erb.g_macro[1],mem_fault3_addr=37,mem_fault3_bit=200,mem_fault3_value=1 \
  test=bist_fault,bist_macro=21,bist_fail=02E00000,mem_fault=u_part3.u_lrb.g_macro[3],mem_fault_addr=100,mem_fault_bit=5,mem_fault_value=1,mem_fault1=u_part3.u_erb.g_macro[0],mem_fault1_addr=63,mem_fault1_bit=0,mem_fault1_value=1,mem_fault2=u_part3.u_erb.g_macro[1],mem_fault2_addr=37,mem_fault2_bit=200,mem_fault2_value=1,mem_fault3=u_ptr_odd,mem_fault3_addr=173,mem_fault3_bit=9,mem_fault3_value=0 \
  test=bist_fault,bist_macro=1,bist_fail=00010042,mem_fault=u_part0.u_lrb.g_macro[1],mem_fault_addr=37,mem_fault_bit=20,mem_fault_value=0,mem_fault_aggressor=3,mem_fault1=u_part1.u_lrb.g_macro[0],mem_fault1_addr=100,mem_fault1_bit=21,mem_fault1_aggressor=3,mem_fault1_kind=disturb,mem_fault2=u_part2.u_erb.g_macro[0],mem_fault2_addr=0,mem_fault2_bit=255,mem_fault2_value=1,mem_fault3=u_erb.g_macro[1],mem_fault3_addr=50,mem_fault3_bit=130,mem_fault3_value=1,mem_fault3_kind=disturb

.PHONY: bench cases

$(BENCH_BIN): $(BENCH_FILES) tb/wfp_tb_tests.svh tb/wfp_tb_watch.svh $(wildcard tb/models/*.svh)
	@test -n "$(SIM_BENCH)" || { echo "SIM_BENCH, the simulator's build command, is not set"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(SIM_BENCH) --top-module wfp_tb -Itb --Mdir $(BENCH_DIR)/obj -o wfp_tb $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# $(call bench_runs,BINARY,LOG_DIR,RUNS,EXTRA_PLUSARGS): one shell command that runs each run word on a bench build
# and ends with a failing status if any run fails. A run passes when its last line of its own is BENCH PASS and its
# log holds no failure; lines that start with "- " are the simulator's closing summary.
define bench_runs
failed=0; \
for run in $(3); do \
  name=$$(echo "$$run" | cut -d, -f1 | cut -d= -f2); \
  case "$$run" in *bist_macro=*) name="$$name"_$$(echo "$$run" | sed 's/.*bist_macro=\([0-9]*\).*/\1/');; esac; \
  log=$(2)/$$name.log; \
  start=$$(date +%s.%N); \
  $(1) $$(echo "+$$run" | sed 's/,/ +/g') $(4) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
  last=$$(grep -v '^- ' $$log | tail -n 1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
    printf 'pass  %-14s %6.2f s\n' $$name $$seconds; \
  else \
    printf 'FAIL  %-14s %6.2f s  %s\n' $$name $$seconds $$log; failed=1; \
  fi; \
  grep '^FIGURE' $$log | sed 's/^/      /'; \
done; \
test $$failed -eq 0
endef

bench: $(BENCH_BIN)
	@$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR),$(BENCH_RUNS),)

cases:
	python3 model/gen_cases.py --out tests/cases
