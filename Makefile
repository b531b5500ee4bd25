# vbr_engine build

.PHONY: all
all: place

include flow/flow.mk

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
ci: bench mutants coverage place check-floorplan early

# Shift timing with scan_en free (design review S2); SHIFT_DB and SHIFT_SPEF select the database
SHIFT_DB   ?= $(FLOW_RESULTS)/3_place.odb
SHIFT_SPEF ?=
.PHONY: shift-timing
shift-timing:
	$(ORFS) run RUN_SCRIPT=$(VBR_ROOT)/flow/scripts/check_shift_timing.tcl RUN_LOG_NAME_STEM=shift_timing \
		VBR_CHECK_DB=$(SHIFT_DB) VBR_CHECK_SPEF='$(SHIFT_SPEF)'

# Four-state RTL simulation: no control output unknown after reset
.PHONY: four-state
four-state:
	scripts/four_state_sim

# Scan shift flush of the final netlist, and the flush's own failing cases
FLUSH_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FLUSH_LOGS     = build/flush
.PHONY: scan-flush
scan-flush:
	mkdir -p $(FLUSH_LOGS)
	scripts/scan_flush $(FLUSH_NETLIST)
	! scripts/scan_flush $(FLUSH_NETLIST) --case tests/cases/scan_flush_cut > $(FLUSH_LOGS)/case_cut.log 2>&1
	grep -qF -f tests/cases/scan_flush_cut/expected.txt $(FLUSH_LOGS)/case_cut.log
	! scripts/scan_flush $(FLUSH_NETLIST) --case tests/cases/scan_flush_enable > $(FLUSH_LOGS)/case_enable.log 2>&1
	grep -qF -f tests/cases/scan_flush_enable/expected.txt $(FLUSH_LOGS)/case_enable.log

# Targets that sign-off does not measure; FIGURES_DB and FIGURES_SPEF select the database
FIGURES_DB   ?= $(FLOW_RESULTS)/6_final.odb
FIGURES_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FIGURES_CASE  = $(VBR_ROOT)/tests/cases/figures_slvt_share
.PHONY: figures
figures:
	rm -f $(FLOW_LOGS)/figures.log
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_figures.tcl RUN_LOG_NAME_STEM=figures \
		VBR_FIGURES_DB=$(FIGURES_DB) VBR_FIGURES_SPEF='$(FIGURES_SPEF)' > /dev/null
	$(VBR_ROOT)/scripts/check_figures $(FLOW_LOGS)/figures.log --database $(FIGURES_DB)
	! $(VBR_ROOT)/scripts/check_figures $(FIGURES_CASE)/report.txt > $(FLOW_LOGS)/check_figures_case.log
	grep -q "$$(cat $(FIGURES_CASE)/expected.txt)" $(FLOW_LOGS)/check_figures_case.log
