.PHONY: equiv-crc equiv-crc-fault

CRC_DIR = $(CHECK_DIR)/equiv_crc
CRC_PROOF = UNIT_TOP=edprx_frame_crc UNIT_RTL_FILES="$(RTL_FILES)" UNIT_REGISTERS=112 $(EQUIV_UNIT_RUN)
CRC_FAULT_REGISTERS = crc_b[15] running[2][15]

# the frame CRC unit cut from the synthesized and layout netlists, each proved against its RTL
equiv-crc:
	@test -f $(SYNTH_NETLIST) || { echo "equiv-crc: FAIL, no netlist $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(CRC_DIR)/synth
	@rm -f $(CRC_DIR)/synth/status
	@echo "equiv-crc synth: netlist $(SYNTH_NETLIST)"
	@python3 scripts/frame_crc_cut.py $(SYNTH_NETLIST) $(CRC_DIR)/synth/cut.v \
		&& $(CRC_PROOF) synth $(CRC_DIR)/synth $(CRC_DIR)/synth/cut.v 600; \
		echo $$? > $(CRC_DIR)/synth/status
	$(call layout_netlist,equiv_crc/layout)
	@python3 scripts/frame_crc_cut.py $(CRC_DIR)/layout/netlist.v $(CRC_DIR)/layout/cut.v
	@$(CRC_PROOF) layout $(CRC_DIR)/layout $(CRC_DIR)/layout/cut.v 600
	@test "$$(cat $(CRC_DIR)/synth/status)" = 0 || { echo "equiv-crc: FAIL, synthesis netlist"; exit 1; }
	@echo "equiv-crc: PASS"

# one XOR of the synthesized cut turned into an XNOR, which the proof must find
equiv-crc-fault:
	@test -f $(SYNTH_NETLIST) || { echo "equiv-crc-fault: FAIL, no netlist $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(CRC_DIR)/fault
	@python3 scripts/frame_crc_cut.py $(SYNTH_NETLIST) $(CRC_DIR)/fault/cut.v
	@python3 tests/equiv/plant_fault.py $(CRC_DIR)/fault/cut.v $(CRC_DIR)/fault/faulty.v $(CRC_FAULT_REGISTERS)
	@$(CRC_PROOF) fault $(CRC_DIR)/fault $(CRC_DIR)/fault/faulty.v 600; \
	status=$$?; \
	found=$$(grep -xF $(foreach register,$(CRC_FAULT_REGISTERS),-e '$(register)') $(CRC_DIR)/fault/differences.txt | head -1); \
	if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
		echo "equiv-crc-fault: PASS, the planted fault was found at $$found"; \
	else \
		echo "equiv-crc-fault: FAIL, the planted fault was not found at $(CRC_FAULT_REGISTERS)"; \
		exit 1; \
	fi
