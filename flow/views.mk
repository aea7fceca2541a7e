.PHONY: views views-source views-layout views-abstract views-models views-constraints views-insertion views-spares check-views

# sign-off run whose parasitics go into the views
SIGNOFF_RUN ?= build/signoff/edprx
VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_NAME := $(VIEWS_DIR)/$(DESIGN_TOP)
FINAL_DB := $(FLOW_DIR)/final.odb
SLOW_SPEF := $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
FAST_SPEF := $(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef

export VIEWS_THREADS := 4
export VIEWS_DB := $(VIEWS_NAME).odb

define views_logged
	@echo "views $(1): log in $(VIEWS_LOGS)/$(1).log"
	@start=$$(date +%s); $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -30 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
		echo "views $(1): $$(( $$(date +%s) - start )) s"
endef

views: views-insertion views-spares
	rm -rf $(VIEWS_WORK)
	@set -o pipefail; python3 scripts/check_views.py views $(VIEWS_DIR) $(FINAL_DEF) | tee $(VIEWS_LOGS)/check.log
	@ls -l $(VIEWS_DIR) $(VIEWS_DIR)/insertion

# The layout is taken as it stands and never rebuilt here, because the views must be those of
# the layout that sign-off judged.
views-source:
	@for file in $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS); do \
		test -s $$file || { echo "views: FAIL, no $$file"; exit 1; }; \
	done
	@test $(FINAL_GDS) -nt $(FINAL_DEF) || { echo "views: FAIL, $(FINAL_GDS) is older than $(FINAL_DEF)"; exit 1; }
	@python3 scripts/check_views.py source $(SIGNOFF_RUN) $(FINAL_DEF)

# copies, since the flow rewrites its files in place and a hard link would follow
views-layout: views-source
	rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)/constraints $(VIEWS_DIR)/insertion
	cp $(FINAL_DB) $(VIEWS_NAME).odb
	cp $(FINAL_DEF) $(VIEWS_NAME).def
	cp $(FINAL_GDS) $(VIEWS_NAME).gds
	cp $(SLOW_SPEF) $(VIEWS_NAME)_slow_1p08V_125C.spef
	cp $(FAST_SPEF) $(VIEWS_NAME)_fast_1p32V_m40C.spef

# The database is written back as DEF, which must equal the signed-off DEF byte for byte,
# since sign-off records only the DEF.
views-abstract: views-layout
	$(call views_logged,abstract,VIEWS_LEF=$(VIEWS_NAME).lef VIEWS_NETLIST=$(VIEWS_NAME).v \
		VIEWS_PG_NETLIST=$(VIEWS_NAME).pg.v VIEWS_DB_DEF=$(VIEWS_WORK)/database.def \
		$(call pnr_run,flow/views_abstract.tcl))
	@grep "^abstract:" $(VIEWS_LOGS)/abstract.log
	@cmp -s $(VIEWS_WORK)/database.def $(VIEWS_NAME).def \
		|| { echo "views: FAIL, $(FINAL_DB) is not the layout of $(FINAL_DEF)"; exit 1; }
	@echo "views abstract: the database equals the DEF"

# The models are written one corner a session, because with both corners loaded the fast model
# takes the slow clock-to-output. Their constraints drop the input driving cell, which the
# model would otherwise add into every arc.
views-models: views-abstract
	@for file in $(notdir $(CONSTRAINTS)); do \
		sed '/^\s*set_driving_cell\b/d' constraints/$$file > $(VIEWS_WORK)/constraints/$$file; \
	done
	@! grep -n set_driving_cell $(VIEWS_WORK)/constraints/*
	$(call views_logged,model_slow,VIEWS_CORNER=slow_1p08V_125C VIEWS_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIBS)" \
		VIEWS_SPEF=$(VIEWS_NAME)_slow_1p08V_125C.spef VIEWS_SDC=$(VIEWS_WORK)/constraints/func.sdc \
		VIEWS_MODEL=$(VIEWS_NAME)_slow_1p08V_125C.lib $(call pnr_run,flow/views_model.tcl))
	$(call views_logged,model_fast,VIEWS_CORNER=fast_1p32V_m40C VIEWS_LIBS="$(FAST_LIB) $(SRAM_FAST_LIBS)" \
		VIEWS_SPEF=$(VIEWS_NAME)_fast_1p32V_m40C.spef VIEWS_SDC=$(VIEWS_WORK)/constraints/func.sdc \
		VIEWS_MODEL=$(VIEWS_NAME)_fast_1p32V_m40C.lib $(call pnr_run,flow/views_model.tcl))
	@grep -H "^worst slack" $(VIEWS_LOGS)/model_*.log

# port budgets are resolved against the clock arrivals at the slow corner
views-constraints: views-models
	$(call views_logged,sdc_func,VIEWS_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIBS)" \
		VIEWS_SPEF=$(VIEWS_NAME)_slow_1p08V_125C.spef VIEWS_SDC=$(FUNC_SDC) \
		VIEWS_MODE_SDC=$(VIEWS_NAME)_func.sdc $(call pnr_run,flow/views_sdc.tcl))
	$(call views_logged,sdc_shift,VIEWS_LIBS="$(SLOW_LIB) $(SRAM_SLOW_LIBS)" \
		VIEWS_SPEF=$(VIEWS_NAME)_slow_1p08V_125C.spef VIEWS_SDC=$(SHIFT_SDC) \
		VIEWS_MODE_SDC=$(VIEWS_NAME)_shift.sdc $(call pnr_run,flow/views_sdc.tcl))
	@grep -H "^worst slack" $(VIEWS_LOGS)/sdc_*.log

# The tables are handed off as measured, also where a delay misses its limit, since that miss
# is the insertion check's own failure. Only tables that this run wrote are taken.
views-insertion: views-constraints
	@touch $(VIEWS_WORK)/insertion.stamp
	@echo "views insertion: log in $(VIEWS_LOGS)/insertion.log"
	@$(MAKE) --no-print-directory insertion CHECK_DEF=$(FINAL_DEF) CHECK_SPEF_SLOW=$(SLOW_SPEF) \
		CHECK_SPEF_FAST=$(FAST_SPEF) > $(VIEWS_LOGS)/insertion.log 2>&1 \
		|| echo "views insertion: the insertion check fails, and its tables are handed off as measured"
	@grep -h -e "^fail: " -e "^insertion .*: " $(VIEWS_LOGS)/insertion.log
	@tables=$$(find $(CHECK_DIR)/insertion -maxdepth 1 -name '*.txt' -newer $(VIEWS_WORK)/insertion.stamp); \
	test -n "$$tables" || { echo "views: FAIL, no insertion table written in $(CHECK_DIR)/insertion"; exit 1; }; \
	cp $$tables $(VIEWS_DIR)/insertion/

# The list is handed off as found, also where the groups fail the spare cell check, since that
# is the check's own failure.
views-spares: views-layout
	@echo "views spares: log in $(VIEWS_LOGS)/spares.log"
	@SPARE_DEF=$(VIEWS_NAME).def SPARE_REACH=$(SPARE_REACH) SPARE_LIST=$(VIEWS_NAME)_spares.txt \
		SPARE_REACH_REPORT=$(VIEWS_WORK)/spare_reach.txt $(call pnr_run,scripts/spare_cells.tcl) \
		> $(VIEWS_LOGS)/spares.log 2>&1 \
		|| echo "views spares: the spare cell check fails, and the list is handed off as found"
	@test -s $(VIEWS_NAME)_spares.txt || { tail -20 $(VIEWS_LOGS)/spares.log; echo "views: FAIL, no spare list written"; exit 1; }
	@grep -h "^spare-cells: " $(VIEWS_WORK)/spare_reach.txt || true

check-views:
	@python3 scripts/check_views.py views $(VIEWS_DIR) $(FINAL_DEF)
