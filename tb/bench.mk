# testbench at another lane FIFO depth (bench-depth4, bench-depth48), on a copy of the top whose
# default depth is changed, since the bench may not override the design's parameters
.SECONDARY:

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')

build/bench%/edprx.sv: rtl/edprx.sv
	@mkdir -p $(@D)
	sed 's/\(parameter int LANE_FIFO_DEPTH = \)[0-9]*/\1$*/' $< > $@
	@grep -q 'parameter int LANE_FIFO_DEPTH = $*$$' $@ || { rm -f $@; echo "bench-depth$*: FAIL, no default depth in $<"; exit 1; }

BENCH_RTL_FILES := $(call design_list,["files"])
BENCH_TB := $(call design_list,["bench"]["files"])
BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(BENCH_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/models/sg13g2_slgcp_1.v

build/bench%/obj/edprx_tb: build/bench%/edprx.sv $(BENCH_RTL_FILES) $(BENCH_TB) $(BENCH_MODELS) design.json
	verilator --binary --timing -j 8 -Wno-fatal -DFUNCTIONAL --top-module edprx_tb -GLANE_FIFO_DEPTH=$* \
		$(patsubst rtl/edprx.sv,build/bench$*/edprx.sv,$(BENCH_RTL_FILES)) $(BENCH_MODELS) $(BENCH_TB) \
		-Mdir build/bench$*/obj -o edprx_tb \
		> build/bench$*/build.log 2>&1 || { tail -20 build/bench$*/build.log; echo "bench-depth$*: FAIL, build"; exit 1; }

# every run of the sign-off set, with the first clock's period as the sign-off command adds it.
# Verilator's own closing lines start with a dash and are not counted as the last line.
bench-depth%: build/bench%/obj/edprx_tb
	@python3 -c 'import json; d = json.load(open("design.json")); [print(p, "+period_ns=%g" % d["clocks"][0]["period_ns"]) for p in d["bench"]["plusargs"]]' \
		> build/bench$*/runs.txt
	@status=0; \
	while read -r args; do \
		log=build/bench$*/$$(echo $$args | sed 's/+period_ns=.*//; s/+//g; s/ *$$//; s/ /,/g').log; \
		start=$$(date +%s.%N); \
		timeout 600 $< $$args > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=PASS; \
		else result=FAIL; status=1; fi; \
		printf '%-40s %6.2f s  %s\n' "$$args" $$seconds $$result; \
	done < build/bench$*/runs.txt; \
	if [ $$status = 0 ]; then echo "bench-depth$*: PASS"; else echo "bench-depth$*: FAIL"; fi; \
	exit $$status
