.PHONY: synth floorplan pdn spares place picture check-floorplan cts route final gds route-picture pin-table FORCE

FLOW_DIR := build/edprx
FLOW_LOGS := $(FLOW_DIR)/logs
export FLOW_DIR

# kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(SRAM_LEFS) $(SRAM_SLOW_LIBS)
FAST_FILES := $(FAST_LIB) $(SRAM_FAST_LIBS)
export SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# threads for every stage
FLOW_THREADS ?= 8
export SYNTH_THREADS := $(FLOW_THREADS)
export PNR_THREADS := $(FLOW_THREADS)

export DESIGN_TOP := edprx
export FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) $(wildcard constraints/*.tcl)

# synthesis
LANE_FIFO_DEPTH ?= 47
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
export RTL_FILES
export RTL_PARAMS := LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_EFFORT
export SYNTH_DIR := $(FLOW_DIR)/synth
export SYNTH_NETLIST := $(FLOW_DIR)/synth.v
export AREA_TABLE := $(SYNTH_DIR)/area.txt

# floorplan: die of 4:3, sized in the specification from the routed area
export DIE_WIDTH ?= 2736.0
export DIE_HEIGHT ?= 2052.0

# spare cells: groups in all, about 1% of the standard-cell area, the register domain's floor,
# and the grid pitch in um
export SPARE_GROUPS ?= 90
export SPARE_REG_GROUPS ?= 4
export SPARE_PITCH ?= 200

# placement
export PLACE_DENSITY ?= 0.62

# clock trees and repair
export CTS_MAX_SKEW ?= 0.3
# clock arrival window within which a tree driver takes loads that a macro separates from their own
export SPLIT_WINDOW ?= 0.05
export SRAM_CLOCK_LEAD ?= 0.35
export SRAM_LEAD_CAP ?= 0.4
export RESET_SKEW_WINDOW ?= 0.45
export RESET_ECO_WINDOW ?= 0.25
export RESET_PIN_WINDOW ?= 0.45
export RESET_SKEW_LIMIT := 0.6
# reset trees whose buffers the routing stage makes the strongest, by clock
export RESET_STRONG_TREES ?= clk_core
export HOLD_MARGIN ?= 0.1
# setup slack above which the clock tree stage takes out placement's setup buffers, and the hold
# slack beyond HOLD_MARGIN that a path must keep without a hold cell for the routing stage to
# take the cell out
export REBUFFER_SLACK ?= 2.0
export HOLD_SPARE ?= 0.05

# routing: global route reserve by layer, the span from which clock and reset nets route first,
# setup slack kept in hand on the extracted wires, and fill without decap cells
export ROUTE_ADJUSTMENTS ?= Metal2 0.05 Metal3 0.05 Metal4 0.0 Metal5 0.0
export ROUTE_FIRST_SPAN ?= 200
# longest net that the routing stage's repairs leave without repeaters, in um
export ROUTE_MAX_WIRE ?= 1200
export SETUP_MARGIN ?= 0.4
# skew limit of the specification over every clock pin of a domain, and the margin that the
# routing stage keeps below it at SRAM clock pins
export CLOCK_SKEW_LIMIT := 0.6
export CLOCK_TRIM_MARGIN ?= 0.05
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

FLOORPLAN_DEF := $(FLOW_DIR)/floorplan.def
PDN_DEF := $(FLOW_DIR)/pdn.def
SPARES_DEF := $(FLOW_DIR)/spares.def
PLACE_DB := $(FLOW_DIR)/place.odb
PLACE_DEF := $(FLOW_DIR)/place.def
PICTURE := $(FLOW_DIR)/edprx.png
CTS_DEF := $(FLOW_DIR)/cts.def
ROUTE_DEF := $(FLOW_DIR)/route.def
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
ROUTE_PICTURE := runs/edprx.png

# A stage's key holds the hashes of its inputs and settings, and is rewritten only when
# they change, so that a stage reruns on a change of content and never on a new date.
define write_key
	@mkdir -p $(@D) $(FLOW_LOGS)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_logged
	@echo "$(1): log in $(FLOW_LOGS)/$(1).log"
	@$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
pdn: $(PDN_DEF)
spares: $(SPARES_DEF)
place: $(PLACE_DEF)
picture: $(PICTURE)
cts: $(CTS_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
route-picture: $(ROUTE_PICTURE)

$(FLOW_DIR)/synth.key: $(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) flow/area.tcl $(KIT_FILES) FORCE
	$(call write_key,$(SYNTH_VERSION) $(RTL_PARAMS) $(RTL_FILES) $(SYNTH_EFFORT) $(DONT_USE_CELLS),$(filter-out FORCE,$^))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(call run_logged,synth,$(synth_run))
	$(call run_logged,area,$(call pnr_run,flow/area.tcl))
	@cat $(AREA_TABLE)

$(FLOW_DIR)/floorplan.key: $(SYNTH_NETLIST) flow/floorplan.tcl $(CONSTRAINTS) $(KIT_FILES) FORCE
	$(call write_key,$(PNR_VERSION) $(DIE_WIDTH) $(DIE_HEIGHT),$(filter-out FORCE,$^))

$(FLOORPLAN_DEF): $(FLOW_DIR)/floorplan.key
	$(call run_logged,floorplan,$(call pnr_run,flow/floorplan.tcl))

$(FLOW_DIR)/pdn.key: $(FLOORPLAN_DEF) flow/pdn.tcl FORCE
	$(call write_key,$(PNR_VERSION),$(FLOW_DIR)/floorplan.key flow/pdn.tcl)

$(PDN_DEF): $(FLOW_DIR)/pdn.key
	$(call run_logged,pdn,$(call pnr_run,flow/pdn.tcl))

$(FLOW_DIR)/spares.key: $(PDN_DEF) flow/spares.tcl flow/entry_block.tcl $(CONSTRAINTS) FORCE
	$(call write_key,$(PNR_VERSION) $(SPARE_GROUPS) $(SPARE_REG_GROUPS) $(SPARE_PITCH) $(PLACE_DENSITY),$(FLOW_DIR)/pdn.key flow/spares.tcl flow/entry_block.tcl $(CONSTRAINTS))

$(SPARES_DEF): $(FLOW_DIR)/spares.key
	$(call run_logged,spares,$(call pnr_run,flow/spares.tcl))
	@grep -E "^domain|^spare groups" $(FLOW_LOGS)/spares.log

$(FLOW_DIR)/place.key: $(SPARES_DEF) flow/place.tcl flow/entry_block.tcl flow/report.tcl $(CONSTRAINTS) FORCE
	$(call write_key,$(PNR_VERSION) $(PLACE_DENSITY),$(FLOW_DIR)/spares.key flow/place.tcl flow/entry_block.tcl flow/report.tcl $(CONSTRAINTS))

$(PLACE_DEF): $(FLOW_DIR)/place.key
	$(call run_logged,place,$(call pnr_run,flow/place.tcl))
	$(call run_logged,place_func,REPORT_DB=$(PLACE_DB) REPORT_SDC=$(FUNC_SDC) $(call pnr_run,flow/report.tcl))
	$(call run_logged,place_shift,REPORT_DB=$(PLACE_DB) REPORT_SDC=$(SHIFT_SDC) $(call pnr_run,flow/report.tcl))
	@grep -A7 "^setup by clock" $(FLOW_LOGS)/place_func.log $(FLOW_LOGS)/place_shift.log

$(FLOW_DIR)/picture.key: $(PLACE_DEF) flow/picture.tcl FORCE
	$(call write_key,,$(FLOW_DIR)/place.key flow/picture.tcl)

# the picture is drawn by OpenROAD, which reads the placed design as DEF
$(PICTURE): $(FLOW_DIR)/picture.key
	$(call run_logged,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=800 openroad -exit -no_splash flow/picture.tcl)

$(FLOW_DIR)/cts.key: $(PLACE_DEF) flow/cts.tcl flow/reset_pad.tcl $(CONSTRAINTS) $(FAST_FILES) FORCE
	$(call write_key,$(PNR_VERSION) $(CTS_MAX_SKEW) $(SPLIT_WINDOW) $(SRAM_CLOCK_LEAD) $(SRAM_LEAD_CAP) $(RESET_SKEW_WINDOW) $(HOLD_MARGIN) $(REBUFFER_SLACK) $(SETUP_MARGIN),$(FLOW_DIR)/place.key flow/cts.tcl flow/reset_pad.tcl $(CONSTRAINTS) $(FAST_FILES))

$(CTS_DEF): $(FLOW_DIR)/cts.key
	$(call run_logged,cts,$(call pnr_run,flow/cts.tcl))
	@sed -n '/^clock .*budget/,/^link data inputs/p' $(FLOW_LOGS)/cts.log

$(FLOW_DIR)/route.key: $(CTS_DEF) flow/route.tcl $(ROUTE_FIRST_HOOK) flow/reset_pad.tcl flow/kit_cuts.tcl flow/scale_spef.py FORCE
	$(call write_key,$(PNR_VERSION) $(ROUTE_ADJUSTMENTS) $(ROUTE_FIRST_SPAN) $(ROUTE_MAX_WIRE) $(SETUP_MARGIN) $(CLOCK_SKEW_LIMIT) $(CLOCK_TRIM_MARGIN) $(HOLD_MARGIN) $(HOLD_SPARE) $(RESET_ECO_WINDOW) $(RESET_PIN_WINDOW) $(RESET_SKEW_LIMIT) $(RESET_STRONG_TREES),$(FLOW_DIR)/cts.key flow/route.tcl $(ROUTE_FIRST_HOOK) flow/reset_pad.tcl flow/kit_cuts.tcl flow/scale_spef.py)

$(ROUTE_DEF): $(FLOW_DIR)/route.key
	$(call run_logged,route,$(call pnr_run,flow/route.tcl))
	@grep -A9 GRT-0096 $(FLOW_LOGS)/route.log | head -10
	@grep -E "^worst slack|^tns" $(FLOW_LOGS)/route.log | tail -3

$(FLOW_DIR)/final.key: $(ROUTE_DEF) flow/finish.tcl flow/kit_cuts.tcl FORCE
	$(call write_key,$(PNR_VERSION) $(FILL_CELLS),$(FLOW_DIR)/route.key flow/finish.tcl flow/kit_cuts.tcl)

$(FINAL_DEF): $(FLOW_DIR)/final.key
	$(call run_logged,final,$(call pnr_run,flow/finish.tcl))
	@grep -E "^worst slack|^tns" $(FLOW_LOGS)/final.log

$(FLOW_DIR)/gds.key: $(FINAL_DEF) flow/gds.py $(SC_GDS) $(SRAM_GDS) FORCE
	$(call write_key,,$(FLOW_DIR)/final.key flow/gds.py $(SC_GDS) $(SRAM_GDS))

# the kit's views are merged into the routed design by KLayout
$(FINAL_GDS): $(FLOW_DIR)/gds.key
	$(call run_logged,gds,GDS_DEF=$(FINAL_DEF) GDS_FILE=$@ GDS_CELLS="$(SC_GDS) $(SRAM_GDS)" klayout -zz -r flow/gds.py)

$(ROUTE_PICTURE): $(FLOW_DIR)/final.key flow/picture.tcl
	$(call run_logged,route_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=800 openroad -exit -no_splash flow/picture.tcl)

check-floorplan: $(PLACE_DEF)
	openroad -python -exit -no_splash scripts/check_floorplan.py $(PLACE_DEF) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)

FORCE:

# the pin table from a released routed DEF, named by PIN_DEF (release 1.1's build/edprx/final.def)
pin-table:
	@test -f "$(PIN_DEF)" || { echo "pin-table: name the released DEF with PIN_DEF"; exit 1; }
	PIN_DEF=$(PIN_DEF) PIN_TABLE=constraints/pins.tcl $(call pnr_run,flow/pin_table.tcl)
