SHELL := /bin/bash
CONFIG := signoff/edprx.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: all ci bench mutants coverage early signoff model vectors unit lint

all: place

include tools/tools.mk
include tools/equiv_unit.mk
include flow/flow.mk
-include flow/views.mk
-include tests/netlist/netlist.mk
include tests/equiv/crc.mk
include tb/bench.mk
include eco/eco.mk

# landing checks
# CI's checks after the flow read the routed layout, which does not exist yet when make starts
ci:
	$(RELEASED_CHECKS) scripts/ci.sh

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

early: $(PLACE_DEF)
	$(SIGNOFF) --early $(PLACE_DEF) --out build/signoff/early

# models outside CI
model:
	$(MAKE) -C murphi

vectors:
	$(MAKE) -f model/Makefile vectors

# the whole sign-off on the layout rebuilt from committed files, then the own checks, the
# hand-off views and the link A loss simulation on sign-off's parasitics. Every step runs, and
# any failure fails the target.
SIGNOFF_DIR := build/signoff/edprx
SIGNOFF_ARGS ?=
# The checks after sign-off name the routed layout. CHECK_DEF's default below is fixed when
# make starts and exported, so a run from an empty build/ would pass the placement DEF on.
RELEASED_CHECKS = CHECK_DEF=$(FINAL_DEF) CHECK_GDS=$(FINAL_GDS)
.PHONY: signoff-released
signoff:
	@$(MAKE) --no-print-directory signoff-released && echo "make signoff: PASS" || { echo "make signoff: FAIL"; exit 1; }

signoff-released: $(FINAL_GDS)
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	spef="CHECK_SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef CHECK_SPEF_FAST=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef"; \
	$(MAKE) --no-print-directory own-checks $(RELEASED_CHECKS) IR_DIR=$(SIGNOFF_DIR)/ir $$spef || status=1; \
	$(MAKE) --no-print-directory views SIGNOFF_RUN=$(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory netlist-loss $(RELEASED_CHECKS) $$spef || status=1; \
	if [ $$status = 0 ]; then echo "make signoff-released: PASS"; else echo "make signoff-released: FAIL"; fi; \
	exit $$status

# own checks, beside sign-off
.PHONY: own-checks scan-sim xprop-sim insertion tm2-spacing equiv current-density reset-wires spare-cells

CHECK_DIR := build/checks
export CHECK_THREADS := 4
export CHECK_DEF ?= $(firstword $(wildcard $(FLOW_DIR)/final.def $(FLOW_DIR)/route.def) $(PLACE_DEF))
CHECK_GDS ?= $(wildcard $(FLOW_DIR)/final.gds)
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
FAST_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIBS ?= $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
export EQUIV_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIBS)
export EQUIV_CLOCKS := clk_core clk_lnka clk_lnkb clk_reg
export EQUIV_CONSTANTS := scan_en=0
export EQUIV_REMOVED_PORTS := scan_out

# a netlist of the layout under checks, written from its DEF
define layout_netlist
	@test -f $(CHECK_DEF) || { echo "$(1): FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/$(1)
	@echo "$(1): layout $(CHECK_DEF)"
	@NETLIST_DEF=$(CHECK_DEF) NETLIST_FILE=$(CHECK_DIR)/$(1)/netlist.v $(call pnr_run,scripts/write_netlist.tcl) \
		> $(CHECK_DIR)/$(1)/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/$(1)/netlist.log; exit 1; }
endef

own-checks:
	@scripts/own_checks.sh

scan-sim:
	$(call layout_netlist,scan)
	@python3 scripts/scan_chains.py $(CHECK_DIR)/scan/netlist.v $(CHECK_DIR)/scan/lengths.f
	@printf '%s\n' $(CELL_MODELS) $(CHECK_DIR)/scan/netlist.v tests/scan/scan_shift_tb.sv > $(CHECK_DIR)/scan/files.f
	@$(NETLIST_SIM) $(CHECK_DIR)/scan scan_shift_tb 900 $(CHECK_DIR)/scan/files.f -f $(CHECK_DIR)/scan/lengths.f

xprop-sim:
	@test -f $(SYNTH_NETLIST) || { echo "xprop: FAIL, no netlist $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/xprop
	@printf '%s\n' $(CELL_MODELS) $(SYNTH_NETLIST) tests/gates/xprop_tb.sv > $(CHECK_DIR)/xprop/files.f
	@$(NETLIST_SIM) $(CHECK_DIR)/xprop xprop_tb 600 $(CHECK_DIR)/xprop/files.f

equiv:
	@test -f $(SYNTH_NETLIST) || { echo "equiv: FAIL, no netlist $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/equiv/synth
	@echo "equiv synth: netlist $(SYNTH_NETLIST)"
	@python3 scripts/remove_port.py $(SYNTH_NETLIST) $(EQUIV_REMOVED_PORTS) $(CHECK_DIR)/equiv/synth/netlist.v
	@$(EQUIV_RUN) synth $(CHECK_DIR)/equiv/synth $(CHECK_DIR)/equiv/synth/netlist.v 600; echo $$? > $(CHECK_DIR)/equiv/synth/status
	$(call layout_netlist,equiv/layout)
	@python3 scripts/remove_port.py $(CHECK_DIR)/equiv/layout/netlist.v $(EQUIV_REMOVED_PORTS) $(CHECK_DIR)/equiv/layout/scanless.v
	@$(EQUIV_RUN) layout $(CHECK_DIR)/equiv/layout $(CHECK_DIR)/equiv/layout/scanless.v 600
	@test "$$(cat $(CHECK_DIR)/equiv/synth/status)" = 0

insertion:
	@test -f $(CHECK_DEF) || { echo "insertion: FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/insertion
	@rm -f $(CHECK_DIR)/insertion/*.txt $(CHECK_DIR)/insertion.txt
	@status=0; \
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(SLOW_LIB) $(SRAM_SLOW_LIBS)"; spef="$(CHECK_SPEF_SLOW)"; \
		else libs="$(FAST_LIB) $(SRAM_FAST_LIBS)"; spef="$(CHECK_SPEF_FAST)"; fi; \
		jobs=""; \
		for mode in func shift; do \
			if [ $$mode = func ]; then sdc=$(FUNC_SDC); else sdc=$(SHIFT_SDC); fi; \
			MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" INSERTION_DEF=$(CHECK_DEF) INSERTION_SDC=$$sdc \
				INSERTION_SPEF="$$spef" INSERTION_TABLE=$(CHECK_DIR)/insertion/$${mode}_$$corner.txt \
				timeout 900 $(call pnr_run,scripts/clock_insertion.tcl) > $(CHECK_DIR)/insertion/$${mode}_$$corner.log 2>&1 & \
			jobs="$$jobs $$!"; \
		done; \
		for job in $$jobs; do wait $$job || status=1; done; \
	done; \
	for mode in func shift; do \
		for corner in slow fast; do \
			name=$${mode}_$$corner; \
			cat $(CHECK_DIR)/insertion/$$name.txt 2>/dev/null && echo; \
			grep -e '^fail: ' -e "^insertion $$mode $$corner: " $(CHECK_DIR)/insertion/$$name.log; \
			grep -q "^insertion $$mode $$corner: " $(CHECK_DIR)/insertion/$$name.log \
				|| { tail -20 $(CHECK_DIR)/insertion/$$name.log; echo "insertion $$mode $$corner: FAIL, no result"; status=1; }; \
			echo; \
			{ cat $(CHECK_DIR)/insertion/$$name.txt && echo; } >> $(CHECK_DIR)/insertion.txt 2>/dev/null || status=1; \
		done; \
	done; \
	if [ $$status = 0 ]; then echo "insertion: PASS"; else echo "insertion: FAIL"; fi; \
	exit $$status

tm2-spacing:
	@python3 scripts/tm2_spacing.py $(or $(CHECK_GDS),$(CHECK_DEF)) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)

# the grid's currents from sign-off's static IR drop run
IR_DIR ?= build/signoff/edprx/ir
current-density:
	@python3 scripts/current_density.py $(TECH_LEF) $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv

# standard cells of a build folder by class and region, beside the own checks
CLASS_DIR ?= $(FLOW_DIR)
.PHONY: cell-classes
cell-classes:
	@test -d $(CLASS_DIR) || { echo "cell classes: FAIL, no build folder $(CLASS_DIR)"; exit 1; }
	@python3 scripts/cell_classes.py $(CLASS_DIR) $(SC_LEF) $(SRAM_LEFS) --instances $(CLASS_DIR)/cell_classes.tsv \
		> $(CLASS_DIR)/cell_classes.txt; status=$$?; cat $(CLASS_DIR)/cell_classes.txt; exit $$status

# clock and reset nets against detours round the macros, with the couplings of the flow's extraction
RESET_WIRES_SPEF ?= $(FLOW_DIR)/final.spef
reset-wires:
	@test -f $(CHECK_DEF) || { echo "reset-wires: FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@test -f $(RESET_WIRES_SPEF) || { echo "reset-wires: FAIL, no parasitics $(RESET_WIRES_SPEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/reset_wires.txt
	@RESET_WIRES_DEF=$(CHECK_DEF) RESET_WIRES_SPEF=$(RESET_WIRES_SPEF) RESET_WIRES_REPORT=$(CHECK_DIR)/reset_wires.txt \
		$(call pnr_run,scripts/reset_wires.tcl) > $(CHECK_DIR)/reset_wires.log 2>&1; status=$$?; \
	cat $(CHECK_DIR)/reset_wires.txt 2>/dev/null || { tail -20 $(CHECK_DIR)/reset_wires.log; echo "reset-wires: FAIL, no report"; exit 1; }; \
	exit $$status

# spare cell groups, and their distance from the flip-flops of their domain, with the share of
# flip-flops within SPARE_REACH um
SPARE_REACH ?= 175
spare-cells:
	@test -f $(CHECK_DEF) || { echo "spare-cells: FAIL, no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/spare_cells.txt $(CHECK_DIR)/spare_reach.txt
	@echo "spare-cells: layout $(CHECK_DEF)"
	@SPARE_DEF=$(CHECK_DEF) SPARE_REACH=$(SPARE_REACH) SPARE_LIST=$(CHECK_DIR)/spare_cells.txt \
		SPARE_REACH_REPORT=$(CHECK_DIR)/spare_reach.txt \
		$(call pnr_run,scripts/spare_cells.tcl) > $(CHECK_DIR)/spare_cells.log 2>&1; status=$$?; \
	cat $(CHECK_DIR)/spare_reach.txt 2>/dev/null || { tail -20 $(CHECK_DIR)/spare_cells.log; echo "spare-cells: FAIL, no report"; exit 1; }; \
	grep -q '^spare-cells: PASS$$' $(CHECK_DIR)/spare_reach.txt || status=1; \
	exit $$status
