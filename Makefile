# vbr_engine build

.PHONY: all
all: place

include flow/flow.mk
include flow/handoff.mk

SIGNOFF_CONFIG = signoff/vbr_engine.toml
SIGNOFF_JOBS  ?= 8

# Testbench, coverage and mutants on the RTL
.PHONY: bench mutants coverage early ci
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Constraints and taps on the placed database
early: $(FLOW_STAMPS)/place.done
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Continuous integration: the RTL checks with coverage, then the flow through placement
ci: bench mutants coverage place check-floorplan check-modes early

# Hold buffers of a database and their loads by class; HOLD_DB selects the database
HOLD_DB ?= $(ECO_RESULTS)/6_final.odb
.PHONY: hold-buffers
hold-buffers:
	VBR_HOLD_DB=$(HOLD_DB) openroad -no_init -no_splash -exit -threads 1 $(FLOW_SCRIPTS)/report_hold_buffers.tcl

# Wall time of each flow stage
.PHONY: stage-times
stage-times:
	scripts/stage_times $(FLOW_LOGS) $(ECO_LOGS)

# Four-state RTL simulation: no control output unknown after reset
.PHONY: four-state
four-state:
	scripts/four_state_sim

# Scan shift flush of the final netlist, and the flush's own failing cases
FLUSH_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FLUSH_CHANGE  ?=
FLUSH_LOGS     = build/flush
.PHONY: scan-flush
scan-flush:
	mkdir -p $(FLUSH_LOGS)
	scripts/scan_flush $(FLUSH_NETLIST) $(if $(FLUSH_CHANGE),--change $(FLUSH_CHANGE))
	! scripts/scan_flush $(FLUSH_NETLIST) $(if $(FLUSH_CHANGE),--change $(FLUSH_CHANGE)) --case tests/cases/scan_flush_cut \
		> $(FLUSH_LOGS)/case_cut.log 2>&1
	grep -qF -f tests/cases/scan_flush_cut/expected.txt $(FLUSH_LOGS)/case_cut.log
	! scripts/scan_flush $(FLUSH_NETLIST) $(if $(FLUSH_CHANGE),--change $(FLUSH_CHANGE)) --case tests/cases/scan_flush_enable \
		> $(FLUSH_LOGS)/case_enable.log 2>&1
	grep -qF -f tests/cases/scan_flush_enable/expected.txt $(FLUSH_LOGS)/case_enable.log

# Targets that sign-off does not measure; FIGURES_DB and FIGURES_SPEF select the database.
# The typical corner is read beside the flow's two, for the clock-pin slew limit at TT.
FIGURES_DB   ?= $(FLOW_RESULTS)/6_final.odb
FIGURES_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FIGURES_CHANGE ?=
FIGURES_CASE  = $(VBR_ROOT)/tests/cases/figures_slvt_share
FIGURES_PARASITICS_CASE = $(VBR_ROOT)/tests/cases/figures_unannotated
FIGURES_SLEW_CASE       = $(VBR_ROOT)/tests/cases/figures_clock_slew
FIGURES_SPARE_CASE      = $(VBR_ROOT)/tests/cases/figures_spare_cells
FIGURES_UNREADABLE_CASE = $(VBR_ROOT)/tests/cases/figures_unreadable
.PHONY: figures
figures:
	rm -f $(FLOW_LOGS)/figures.log $(FLOW_LOGS)/figures.txt
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_figures.tcl RUN_LOG_NAME_STEM=figures \
		CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		VBR_FIGURES_DB=$(FIGURES_DB) VBR_FIGURES_SPEF='$(FIGURES_SPEF)' VBR_FIGURES_CHANGE=$(FIGURES_CHANGE) \
		VBR_FIGURES_REPORT=$(FLOW_LOGS)/figures.txt > /dev/null
	$(VBR_ROOT)/scripts/check_figures $(FLOW_LOGS)/figures.txt --database $(FIGURES_DB)
	! $(VBR_ROOT)/scripts/check_figures $(FIGURES_CASE)/report.txt > $(FLOW_LOGS)/check_figures_case.log
	grep -q "$$(cat $(FIGURES_CASE)/expected.txt)" $(FLOW_LOGS)/check_figures_case.log
	! $(VBR_ROOT)/scripts/check_figures $(FIGURES_PARASITICS_CASE)/report.txt > $(FLOW_LOGS)/check_figures_unannotated.log
	grep -qF -f $(FIGURES_PARASITICS_CASE)/expected.txt $(FLOW_LOGS)/check_figures_unannotated.log
	! $(VBR_ROOT)/scripts/check_figures $(FIGURES_SLEW_CASE)/report.txt > $(FLOW_LOGS)/check_figures_clock_slew.log
	grep -qF -f $(FIGURES_SLEW_CASE)/expected.txt $(FLOW_LOGS)/check_figures_clock_slew.log
	! $(VBR_ROOT)/scripts/check_figures $(FIGURES_SPARE_CASE)/report.txt > $(FLOW_LOGS)/check_figures_spare_cells.log
	grep -qF -f $(FIGURES_SPARE_CASE)/expected.txt $(FLOW_LOGS)/check_figures_spare_cells.log
	! $(VBR_ROOT)/scripts/check_figures $(FIGURES_UNREADABLE_CASE)/report.txt > $(FLOW_LOGS)/check_figures_unreadable.log
	grep -qF -f $(FIGURES_UNREADABLE_CASE)/expected.txt $(FLOW_LOGS)/check_figures_unreadable.log

# Capture-mode hold at the register port's crossing endpoints, at FF and SS, with the tester constraints'
# two crossing hold exceptions kept and dropped (flow/scripts/report_crossing_hold.tcl); by default on
# the final database with the flow's extraction (CROSSING_SPEF empty: global-route estimates). The failing
# case is a tester file without one of the exceptions.
CROSSING_DB   ?= $(ECO_RESULTS)/6_final.odb
CROSSING_SPEF ?= $(ECO_RESULTS)/6_final.spef
CROSSING_CASE  = $(VBR_ROOT)/tests/cases/crossing_hold_unmatched
CROSSING_RUN   = $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_crossing_hold.tcl \
	VBR_CROSSING_DB=$(CROSSING_DB) VBR_CROSSING_SPEF=$(CROSSING_SPEF)
.PHONY: crossing-hold
crossing-hold:
	rm -f $(FLOW_LOGS)/crossing_hold.txt
	for corner in fast slow; do for exceptions in kept dropped; do \
		$(CROSSING_RUN) RUN_LOG_NAME_STEM=crossing_hold_$${corner}_$$exceptions CORNERS=$$corner \
			VBR_CROSSING_EXCEPTIONS=$$exceptions VBR_CROSSING_TESTER=$(VBR_ROOT)/constraints/vbr_engine.tester.sdc \
			> /dev/null || exit 1; \
		test $$(grep -c "^crossing_hold $$corner $$exceptions " $(FLOW_LOGS)/crossing_hold_$${corner}_$$exceptions.log) -eq 2; \
		grep -h "^crossing_hold" $(FLOW_LOGS)/crossing_hold_$${corner}_$$exceptions.log >> $(FLOW_LOGS)/crossing_hold.txt; \
	done; done
	! $(CROSSING_RUN) RUN_LOG_NAME_STEM=crossing_hold_case CORNERS=fast VBR_CROSSING_EXCEPTIONS=kept \
		VBR_CROSSING_TESTER=$(CROSSING_CASE)/vbr_engine.tester.sdc > /dev/null 2>&1
	grep -qF -f $(CROSSING_CASE)/expected.txt $(FLOW_LOGS)/crossing_hold_case.log
	cat $(FLOW_LOGS)/crossing_hold.txt

# Timing ECO on the routed database, as the flow variant eco: Vt swaps with extracted parasitics,
# which move no wire, then the final report and GDS again
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/vbr_engine/eco
ECO_LOGS    = $(FLOW_BUILD)/logs/asap7/vbr_engine/eco
.PHONY: eco
eco: $(FLOW_STAMPS)/eco.done
FLOW_ECO_INPUTS = $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/clock_insertion.tcl
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/final.done $(FLOW_STAMPS)/eco.sum
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco FLOW_VARIANT=eco \
		VBR_ECO_DB=$(FLOW_RESULTS)/6_final.odb VBR_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
		VBR_ECO_OUT=$(ECO_RESULTS)/6_1_fill VBR_ECO_SETUP_MARGIN=10
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# Release 1.2's first layout, a metal-only change of release 1.1's (flow/scripts/spare_change.tcl with
# flow/spare_change.list, .reroute and .obstruct, scripts/check_floorplan --change and scripts/scan_flush
# --change), is built at commit 05fcbeb. The flow now lays out release 1.2's RTL, so no target runs it.

# The floorplan check on the final database (SRAM pin channels, spare cells, the rest as on the placed one)
.PHONY: check-floorplan-final
check-floorplan-final: $(FLOW_STAMPS)/eco.done
	$(FLOOR_CHECK) $(ECO_RESULTS)/6_final.odb

# Whole sign-off from a clean checkout, outside CI: the flow to GDS, the command in every group and
# mode, and the project's own scripts on the final netlist. Use make -k to see every miss.
.PHONY: signoff signoff-run signoff-own
signoff: signoff-run signoff-own

signoff-run: $(FLOW_STAMPS)/eco.done
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff-own: $(FLOW_STAMPS)/eco.done
	$(MAKE) stage-times
	$(MAKE) four-state
	$(MAKE) check-modes MODES_CHECK_DB=$(ECO_RESULTS)/6_final.odb
	$(MAKE) check-floorplan-final
	$(MAKE) scan-flush FLUSH_NETLIST=$(ECO_RESULTS)/6_final.v
	$(MAKE) figures FIGURES_DB=$(ECO_RESULTS)/6_final.odb FIGURES_SPEF=$(ECO_RESULTS)/6_final.spef
