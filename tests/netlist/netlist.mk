.PHONY: netlist-loss netlist-loss-stuck netlist-loss-inputs

NETLIST_LOSS_DIR = $(CHECK_DIR)/netlist_loss
NETLIST_LOSS_CASE ?= tests/cases/rgb24_small
NETLIST_LOSS_SPEF ?= $(or $(CHECK_SPEF_SLOW),$(wildcard $(FLOW_DIR)/final.spef))
NETLIST_LOSS_ARGUMENTS = -I $(NETLIST_LOSS_DIR) +case=$(NETLIST_LOSS_CASE) +frames=$(NETLIST_LOSS_DIR)/frames.hex

# routed netlist, its link A root clock gate, the case's frame schedule and the layout's delays
netlist-loss-inputs:
	$(call layout_netlist,netlist_loss)
	@GATE_NETLIST=$(NETLIST_LOSS_DIR)/netlist.v GATE_PROBE=$(NETLIST_LOSS_DIR)/gate_probe.svh \
		GATE_NAMES=$(NETLIST_LOSS_DIR)/gate.txt $(call pnr_run,scripts/netlist_loss_gate.tcl) \
		> $(NETLIST_LOSS_DIR)/gate.log 2>&1 || { tail -20 $(NETLIST_LOSS_DIR)/gate.log; exit 1; }
	@grep "^link A root clock gate" $(NETLIST_LOSS_DIR)/gate.log
	@python3 tests/netlist/frame_starts.py $(NETLIST_LOSS_CASE).toml > $(NETLIST_LOSS_DIR)/frames.hex
	@printf '%s\n' $(CELL_MODELS) $(NETLIST_LOSS_DIR)/netlist.v tests/netlist/netlist_loss_tb.sv \
		> $(NETLIST_LOSS_DIR)/files.f
	@test -f "$(NETLIST_LOSS_SPEF)" || { echo "netlist loss: FAIL, no extracted parasitics"; exit 1; }
	@mkdir -p $(NETLIST_LOSS_DIR)/sdf
	@SDF_DEF=$(CHECK_DEF) SDF_SPEF=$(NETLIST_LOSS_SPEF) SDF_DIR=$(NETLIST_LOSS_DIR)/sdf \
		$(call pnr_run,flow/sdf.tcl) > $(NETLIST_LOSS_DIR)/sdf/sdf.log 2>&1 \
		|| { tail -20 $(NETLIST_LOSS_DIR)/sdf/sdf.log; exit 1; }
	@echo "netlist loss: SDF from $(NETLIST_LOSS_SPEF) at slow and fast"

# without delays, then with the layout's delays, late link data at slow and early at fast
netlist-loss: netlist-loss-inputs
	@status=0; \
	echo "netlist loss, no delays"; \
	$(NETLIST_SIM) $(NETLIST_LOSS_DIR)/zero netlist_loss_tb 600 $(NETLIST_LOSS_DIR)/files.f \
		$(NETLIST_LOSS_ARGUMENTS) || status=1; \
	for run in slow:3.3 fast:0.4; do \
		corner=$${run%:*}; \
		echo "netlist loss, $$corner delays, link data $${run#*:} ns after its clock"; \
		$(NETLIST_LOSS_SIM) $(NETLIST_LOSS_DIR)/$$corner netlist_loss_tb 900 $(NETLIST_LOSS_DIR)/files.f \
			$(NETLIST_LOSS_ARGUMENTS) +sdf=$(NETLIST_LOSS_DIR)/sdf/$$corner.sdf \
			+link_data_delay=$${run#*:} || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "netlist-loss: PASS"; else echo "netlist-loss: FAIL"; fi; \
	exit $$status

# a copy whose link A gate enable is tied high must fail on the gate alone
netlist-loss-stuck: netlist-loss-inputs
	@mkdir -p $(NETLIST_LOSS_DIR)/stuck
	@python3 tests/netlist/stuck_gate.py $(NETLIST_LOSS_DIR)/netlist.v \
		$$(cut -d' ' -f1 $(NETLIST_LOSS_DIR)/gate.txt) $(NETLIST_LOSS_DIR)/stuck/netlist.v
	@sed 's#^$(NETLIST_LOSS_DIR)/netlist.v$$#$(NETLIST_LOSS_DIR)/stuck/netlist.v#' $(NETLIST_LOSS_DIR)/files.f \
		> $(NETLIST_LOSS_DIR)/stuck/files.f
	@if $(NETLIST_SIM) $(NETLIST_LOSS_DIR)/stuck netlist_loss_tb 600 $(NETLIST_LOSS_DIR)/stuck/files.f \
		$(NETLIST_LOSS_ARGUMENTS) > $(NETLIST_LOSS_DIR)/stuck/result.txt; then \
		cat $(NETLIST_LOSS_DIR)/stuck/result.txt; \
		echo "netlist-loss-stuck: FAIL, the bench passed a gate that never closes"; exit 1; \
	fi
	@grep -e "^gating delay" -e "gate passed" $(NETLIST_LOSS_DIR)/stuck/result.txt
	@grep -q "gate passed" $(NETLIST_LOSS_DIR)/stuck/result.txt \
		|| { echo "netlist-loss-stuck: FAIL, the bench did not fail on the gate"; exit 1; }
	@echo "netlist-loss-stuck: PASS, the gating check fails on a gate that never closes"
