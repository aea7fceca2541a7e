.PHONY: eco-picture eco eco-sources eco-synth eco-ci-bench eco-bench signoff-eco equiv-eco own-checks-eco views-eco netlist-loss-eco domain-margins-eco

# An ECO on the released routed database is named on the command line (ECO_NAME=eco2), and
# brings its patches in eco/ and its sign-off configuration signoff/edprx_ECO_NAME.toml.
ECO_NAME ?=
ifneq ($(filter eco eco-% %-eco,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error name the ECO with ECO_NAME)
endif
endif
ECO_DIR := build/$(ECO_NAME)
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL := $(ECO_DIR)/rtl
ECO_TB := $(ECO_DIR)/tb
ECO_CONFIG := signoff/edprx_$(ECO_NAME).toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(ECO_RTL)/edprx_pkg.sv $(filter-out $(ECO_RTL)/edprx_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))
ECO_SIGNOFF_DIR := build/signoff/edprx_$(ECO_NAME)
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
export ECO_DIR ECO_NAME

define eco_logged
	@mkdir -p $(ECO_LOGS)
	@echo "$(ECO_NAME) $(1): log in $(ECO_LOGS)/$(1).log"
	@$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -40 $(ECO_LOGS)/$(1).log; exit 1; }
endef

eco: $(ECO_DIR)/final.gds
eco-sources: $(ECO_DIR)/rtl.stamp $(ECO_DIR)/tb.stamp $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/synth.v

# The own checks, views and loss simulation of the ECO run with FLOW_DIR set to its folder,
# where the flow's rules take these names; they build nothing there.
ifneq ($(FLOW_DIR),$(ECO_DIR))

# patched copies of the released RTL and testbench
$(ECO_DIR)/rtl.key: $(wildcard rtl/*.sv) eco/rtl.patch FORCE
	$(call write_key,,$(filter-out FORCE,$^))

$(ECO_DIR)/rtl.stamp: $(ECO_DIR)/rtl.key
	rm -rf $(ECO_RTL)
	cp -r rtl $(ECO_RTL)
	patch -p1 --no-backup-if-mismatch -d $(ECO_RTL) < eco/rtl.patch
	touch $@

$(ECO_DIR)/tb.key: $(wildcard tb/*) eco/tb.patch FORCE
	$(call write_key,,$(filter-out FORCE,$^))

$(ECO_DIR)/tb.stamp: $(ECO_DIR)/tb.key
	rm -rf $(ECO_TB)
	cp -r tb $(ECO_TB)
	test ! -s eco/tb.patch || patch -p1 --no-backup-if-mismatch -d $(ECO_TB) < eco/tb.patch
	touch $@

# the design list of the ECO's sign-off configuration names the patched copies
$(ECO_DIR)/design.json: design.json
	@mkdir -p $(ECO_DIR)
	sed -e 's|"rtl/|"$(ECO_RTL)/|' -e 's|"tb/|"$(ECO_TB)/|' design.json > $@

# synthesis of the patched RTL, with the released design's script and settings
$(ECO_DIR)/synth.key: $(ECO_DIR)/rtl.stamp $(SYNTH_SCRIPT) $(CONSTRAINTS) flow/area.tcl $(KIT_FILES) FORCE
	$(call write_key,$(SYNTH_VERSION) $(RTL_PARAMS) $(SYNTH_EFFORT) $(DONT_USE_CELLS),$(ECO_DIR)/rtl.key $(SYNTH_SCRIPT) $(CONSTRAINTS) flow/area.tcl $(KIT_FILES))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.key
	@mkdir -p $(ECO_DIR)/synth
	$(call eco_logged,synth,env RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@ $(synth_run))

# the changed registers' cones, against the released netlist
$(ECO_DIR)/cones.key: $(ECO_DIR)/synth.v $(SYNTH_NETLIST) eco/cones.py FORCE
	$(call write_key,$(SLOW_LIB),$(ECO_DIR)/synth.key $(FLOW_DIR)/synth.key eco/cones.py)

$(ECO_DIR)/patch_data.tcl: $(ECO_DIR)/cones.key
	$(call eco_logged,cones,python3 eco/cones.py $(SYNTH_NETLIST) $(ECO_DIR)/synth.v $(CELL_VERILOG) \
		--liberty $(SLOW_LIB) --name $(ECO_NAME) --out $(ECO_DIR))
	@tail -1 $(ECO_LOGS)/cones.log

# layout stages on the released routed database, each saved
$(ECO_DIR)/patch.key: $(ECO_DIR)/patch_data.tcl $(FINAL_DEF) eco/patch.tcl eco/load.tcl FORCE
	$(call write_key,$(PNR_VERSION),$(ECO_DIR)/cones.key $(FLOW_DIR)/final.key eco/patch.tcl eco/load.tcl)

$(ECO_DIR)/patch.odb: $(ECO_DIR)/patch.key
	$(call eco_logged,patch,env ECO_START_DB=$(FLOW_DIR)/final.odb $(call pnr_run,eco/patch.tcl))
	@grep "^patch:" $(ECO_LOGS)/patch.log | cut -c1-200

$(ECO_DIR)/place.key: $(ECO_DIR)/patch.odb eco/place.tcl eco/load.tcl FORCE
	$(call write_key,$(PNR_VERSION),$(ECO_DIR)/patch.key eco/place.tcl eco/load.tcl)

$(ECO_DIR)/place.odb: $(ECO_DIR)/place.key
	$(call eco_logged,place,env ECO_FROM=patch ECO_TO=place $(call pnr_run,eco/place.tcl))
	@grep "^place:" $(ECO_LOGS)/place.log

$(ECO_DIR)/trees.key: $(ECO_DIR)/place.odb eco/trees.tcl eco/load.tcl FORCE
	$(call write_key,$(PNR_VERSION),$(ECO_DIR)/place.key eco/trees.tcl eco/load.tcl)

$(ECO_DIR)/trees.odb: $(ECO_DIR)/trees.key
	$(call eco_logged,trees,$(call pnr_run,eco/trees.tcl))
	@grep "^trees:" $(ECO_LOGS)/trees.log

$(ECO_DIR)/route.key: $(ECO_DIR)/trees.odb eco/route.tcl eco/load.tcl FORCE
	$(call write_key,$(PNR_VERSION) $(ROUTE_ADJUSTMENTS),$(ECO_DIR)/trees.key eco/route.tcl eco/load.tcl)

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.key
	$(call eco_logged,route,$(call pnr_run,eco/route.tcl))
	@grep -e "^route:" -e "DRT-0199" -e "ANT-000" $(ECO_LOGS)/route.log | tail -4

# fill and the GDS with the released design's own scripts
$(ECO_DIR)/final.key: $(ECO_DIR)/route.odb flow/finish.tcl FORCE
	$(call write_key,$(PNR_VERSION) $(FILL_CELLS),$(ECO_DIR)/route.key flow/finish.tcl)

$(ECO_DIR)/final.def: $(ECO_DIR)/final.key
	$(call eco_logged,final,env FLOW_DIR=$(ECO_DIR) $(call pnr_run,flow/finish.tcl))
	@grep -E "^worst slack|^tns" $(ECO_LOGS)/final.log

$(ECO_DIR)/gds.key: $(ECO_DIR)/final.def flow/gds.py $(SC_GDS) $(SRAM_GDS) FORCE
	$(call write_key,,$(ECO_DIR)/final.key flow/gds.py $(SC_GDS) $(SRAM_GDS))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.key
	$(call eco_logged,gds,GDS_DEF=$(ECO_DIR)/final.def GDS_FILE=$@ GDS_CELLS="$(SC_GDS) $(SRAM_GDS)" klayout -zz -r flow/gds.py)


# the ECO's routed layout, drawn as the released one is
eco-picture: $(ECO_DIR)/final.def flow/picture.tcl
	$(call eco_logged,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_FILE=runs/$(ECO_NAME).png \
		PICTURE_WIDTH=800 openroad -exit -no_splash flow/picture.tcl)

endif

# sign-off bench on the patched RTL and testbench; CI runs the first
eco-ci-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 6 --out build/signoff/$(ECO_NAME)_ci

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/$(ECO_NAME)_bench

# the own checks, views and loss simulation on the ECO's layout, with the patched RTL and
# the ECO sign-off run's parasitics
ECO_CHECKS := FLOW_DIR=$(ECO_DIR) CHECK_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" \
	CHECK_DEF=$(ECO_DIR)/final.def CHECK_GDS=$(ECO_DIR)/final.gds RESET_WIRES_SPEF=$(ECO_DIR)/final.spef \
	CHECK_SPEF_SLOW=$(ECO_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	CHECK_SPEF_FAST=$(ECO_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

equiv-eco: $(ECO_DIR)/final.gds
	@$(MAKE) --no-print-directory equiv $(ECO_CHECKS)

own-checks-eco:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) IR_DIR=$(ECO_SIGNOFF_DIR)/ir

views-eco:
	@$(MAKE) --no-print-directory views $(ECO_CHECKS) SIGNOFF_RUN=$(ECO_SIGNOFF_DIR) VIEWS_DIR=$(ECO_DIR)/views

netlist-loss-eco:
	@$(MAKE) --no-print-directory netlist-loss $(ECO_CHECKS)

# setup and hold of the domains that the patch does not touch, against the released run
ECO_KEPT_CLOCKS ?=
domain-margins-eco:
	@test -n "$(ECO_KEPT_CLOCKS)" || { echo "domain margins: FAIL, ECO_KEPT_CLOCKS names no clock"; exit 1; }
	@python3 scripts/domain_margins.py $(SIGNOFF_DIR) $(ECO_SIGNOFF_DIR) $(ECO_KEPT_CLOCKS)

signoff-eco: $(ECO_DIR)/final.gds eco-sources
	@status=0; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory domain-margins-eco || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	$(MAKE) --no-print-directory views-eco || status=1; \
	$(MAKE) --no-print-directory netlist-loss-eco || status=1; \
	if [ $$status = 0 ]; then echo "make signoff-eco: PASS"; else echo "make signoff-eco: FAIL"; fi; \
	exit $$status
