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
HOLD_DB ?= $(METAL_RESULTS)/6_final.odb
.PHONY: hold-buffers
hold-buffers:
	VBR_HOLD_DB=$(HOLD_DB) openroad -no_init -no_splash -exit -threads 1 $(FLOW_SCRIPTS)/report_hold_buffers.tcl

# Wall time of each flow stage
.PHONY: stage-times
stage-times:
	scripts/stage_times $(FLOW_LOGS) $(ECO_LOGS) $(METAL_LOGS)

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
	! scripts/scan_flush $(FLUSH_NETLIST) --change $(CHANGE_LIST) --case tests/cases/scan_flush_spare \
		> $(FLUSH_LOGS)/case_spare.log 2>&1
	grep -qF -f tests/cases/scan_flush_spare/expected.txt $(FLUSH_LOGS)/case_spare.log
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
# release 1.2's database with the flow's extraction (CROSSING_SPEF empty: global-route estimates). The failing case is a tester file without one of
# the exceptions.
CROSSING_DB   ?= $(METAL_RESULTS)/6_final.odb
CROSSING_SPEF ?= $(METAL_RESULTS)/6_final.spef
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
FLOW_ECO_INPUTS = $(FLOW_SCRIPTS)/eco.tcl
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/final.done $(FLOW_STAMPS)/eco.sum
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco FLOW_VARIANT=eco \
		VBR_ECO_DB=$(FLOW_RESULTS)/6_final.odb VBR_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
		VBR_ECO_OUT=$(ECO_RESULTS)/6_1_fill VBR_ECO_SETUP_MARGIN=10
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# Release 1.2 as a metal-only change of the base layout's routed database (the ECO variant's, release
# 1.1's RTL as this flow lays it out), as the flow variant metal: spare cells connected as flow/spare_change.list gives, the touched nets routed again, then
# the final report and GDS. A routing marker on a held net stops the stage and names the net; it is then
# routed again too, up to three more times, and metal/reroute.txt keeps the list that routed. The nets
# of flow/spare_change.obstruct are held as obstructions, so that new wires keep corner spacing to them.
# Release 1.2's RTL is synthesized alone for sign-off's equivalence.
CHANGE_LIST   = $(VBR_ROOT)/flow/spare_change.list
CHANGE_REROUTE = $(VBR_ROOT)/flow/spare_change.reroute
CHANGE_OBSTRUCT = $(VBR_ROOT)/flow/spare_change.obstruct
METAL_THREADS = 8
METAL_RESULTS = $(FLOW_BUILD)/results/asap7/vbr_engine/metal
METAL_LOGS    = $(FLOW_BUILD)/logs/asap7/vbr_engine/metal
METAL_REPORTS = $(FLOW_BUILD)/reports/asap7/vbr_engine/metal
.PHONY: metal metal-synth
metal: $(FLOW_STAMPS)/metal.done
metal-synth: $(FLOW_STAMPS)/metal_synth.done
FLOW_METAL_INPUTS = $(FLOW_SCRIPTS)/spare_change.tcl $(FLOW_SCRIPTS)/held_shapes.py $(CHANGE_LIST) \
                    $(CHANGE_REROUTE) $(CHANGE_OBSTRUCT)
$(FLOW_STAMPS)/metal.done: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/metal.sum
	rm -f $@
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	cp $(CHANGE_REROUTE) $(METAL_RESULTS)/reroute.txt
	for attempt in 1 2 3 4; do \
		rm -f $(METAL_REPORTS)/change_reroute_more.txt; \
		$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/spare_change.tcl RUN_LOG_NAME_STEM=8_change FLOW_VARIANT=metal \
			VBR_CHANGE_DB=$(ECO_RESULTS)/6_final.odb VBR_CHANGE_DEF=$(ECO_RESULTS)/6_final.def \
			VBR_CHANGE_LIST=$(CHANGE_LIST) VBR_CHANGE_REROUTE=$(METAL_RESULTS)/reroute.txt \
			VBR_CHANGE_OBSTRUCT=$(CHANGE_OBSTRUCT) \
			VBR_CHANGE_ROUTE_ITER=25 VBR_CHANGE_OUT=$(METAL_RESULTS)/6_1_fill NUM_CORES=$(METAL_THREADS) && break; \
		test -s $(METAL_REPORTS)/change_reroute_more.txt && test $$attempt -lt 4 || exit 1; \
		echo >> $(METAL_RESULTS)/reroute.txt; cat $(METAL_REPORTS)/change_reroute_more.txt >> $(METAL_RESULTS)/reroute.txt; \
	done
	$(ORFS) FLOW_VARIANT=metal do-6_report do-gds
	touch $@

FLOW_METAL_SYNTH_INPUTS = $(CURRENT_RTL) $(VBR_ROOT)/flow/config.mk $(VBR_ROOT)/flow/settings/synthesis.mk
$(FLOW_STAMPS)/metal_synth.done: $(FLOW_STAMPS)/metal_synth.sum
	rm -f $@
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	$(ORFS) FLOW_VARIANT=metal VBR_RTL='$(CURRENT_RTL)' do-yosys-canonicalize do-yosys
	touch $@

# Picture of release 1.2's routed design, with the used spares and the change's nets highlighted
.PHONY: metal-image
metal-image: $(FLOW_STAMPS)/metal.done
	VBR_LAYOUT_IMAGE=$(FLOW_BUILD)/vbr_engine_metal.png VBR_LAYOUT_DB=$(METAL_RESULTS)/6_final.odb \
		VBR_LAYOUT_CHANGE=$(CHANGE_LIST) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
		$(FLOW_SCRIPTS)/layout_image.tcl

# Scan targets on the changed database: the used spares are the flops that the change list names, and
# the check's failing case leaves one of them out of the list
FLOOR_CHANGE_CASE = $(VBR_ROOT)/tests/cases/floorplan_spare_unlisted
.PHONY: check-floorplan-change
check-floorplan-change: $(FLOW_STAMPS)/metal.done
	$(FLOOR_CHECK) $(METAL_RESULTS)/6_final.odb --change $(CHANGE_LIST)
	! $(FLOOR_CHECK) $(METAL_RESULTS)/6_final.odb --change $(FLOOR_CHANGE_CASE)/change.list \
		> $(METAL_LOGS)/check_floorplan_case.log 2>&1
	grep -qF -f $(FLOOR_CHANGE_CASE)/expected.txt $(METAL_LOGS)/check_floorplan_case.log

# Whole sign-off from a clean checkout, outside CI: the flow to GDS, the command in every group and
# mode, and the project's own scripts on the final netlist. Use make -k to see every miss.
.PHONY: signoff signoff-run signoff-own
signoff: signoff-run signoff-own

signoff-run: $(FLOW_STAMPS)/metal.done $(FLOW_STAMPS)/metal_synth.done
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff-own: $(FLOW_STAMPS)/metal.done
	$(MAKE) stage-times
	$(MAKE) four-state
	$(MAKE) check-modes MODES_CHECK_DB=$(METAL_RESULTS)/6_final.odb
	$(MAKE) check-floorplan-change
	$(MAKE) scan-flush FLUSH_NETLIST=$(METAL_RESULTS)/6_final.v FLUSH_CHANGE=$(CHANGE_LIST)
	$(MAKE) figures FIGURES_DB=$(METAL_RESULTS)/6_final.odb FIGURES_SPEF=$(METAL_RESULTS)/6_final.spef \
		FIGURES_CHANGE=$(CHANGE_LIST)
