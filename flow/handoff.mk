# Hand-off views of vbr_engine for chip integration, from the final database and sign-off's last run

HANDOFF_RESULTS ?= $(FLOW_BUILD)/results/asap7/vbr_engine/eco
HANDOFF_DB      ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS     ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= $(VBR_ROOT)/build/signoff/full

HANDOFF         = $(VBR_ROOT)/build/handoff
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift capture
HANDOFF_THREADS = 4
HANDOFF_ORFS    = $(ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_WORK)
HANDOFF_CASES   = $(VBR_ROOT)/tests/cases
HANDOFF_CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
HANDOFF_TOP     = $(HANDOFF_WORK)/handoff_top.v

HANDOFF_SDCS   = $(foreach mode,$(HANDOFF_MODES) tester,$(VBR_ROOT)/constraints/vbr_engine.$(mode).sdc)
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SDCS) $(HANDOFF_SIGNOFF)/report.json \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef \
                   $(HANDOFF_SIGNOFF)/timing/func/$(corner)/sta.tsv)

.PHONY: handoff handoff-copies handoff-layout handoff-netlist handoff-lef handoff-liberty
handoff: handoff-liberty
	cd $(HANDOFF) && sha1sum vbr_engine* > SHA1SUMS
	@echo "HANDOFF PASS: views in $(HANDOFF)"

# GDS, parasitics and constraints as sign-off read them, and the inputs' check with its failing case
HANDOFF_INPUTS_CHECK = $(VBR_ROOT)/scripts/check_handoff_inputs --root $(VBR_ROOT)
HANDOFF_INPUTS_CASE  = $(HANDOFF_CASES)/handoff_inputs_stale
handoff-copies:
	@for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "FAIL: hand-off input $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_INPUTS_CHECK) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SDCS)
	! $(HANDOFF_INPUTS_CHECK) $(HANDOFF_INPUTS_CASE)/report.json $(VBR_ROOT)/constraints/vbr_engine.func.sdc \
		> $(HANDOFF_WORK)/case_inputs_stale.out
	grep -qF -f $(HANDOFF_INPUTS_CASE)/expected.txt $(HANDOFF_WORK)/case_inputs_stale.out
	cp $(HANDOFF_GDS) $(HANDOFF)/vbr_engine.gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF)/vbr_engine_$(corner).spef;)
	$(foreach sdc,$(HANDOFF_SDCS),cp $(sdc) $(HANDOFF)/$(notdir $(sdc));)

# Abstract and netlists from the database
handoff-layout: handoff-copies
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_layout.tcl RUN_LOG_NAME_STEM=layout \
		VBR_HANDOFF_DB=$(HANDOFF_DB) VBR_HANDOFF_VIEWS=$(HANDOFF) VBR_HANDOFF_WORK=$(HANDOFF_WORK) > /dev/null
	grep -q "^end of layout views" $(HANDOFF_WORK)/layout.log

# Integration netlist against the final one, and the check's failing case
HANDOFF_NETLIST_CHECK = $(VBR_ROOT)/scripts/check_handoff_netlist $(HANDOFF)/vbr_engine_final.v
HANDOFF_NETLIST_CASE  = $(HANDOFF_CASES)/handoff_netlist_tap
handoff-netlist: handoff-layout
	$(HANDOFF_NETLIST_CHECK) $(HANDOFF)/vbr_engine.v --lef $(HANDOFF_CELL_LEFS) --top $(HANDOFF_TOP)
	sed -f $(HANDOFF_NETLIST_CASE)/edit.sed $(HANDOFF)/vbr_engine.v > $(HANDOFF_WORK)/case_netlist_tap.v
	! $(HANDOFF_NETLIST_CHECK) $(HANDOFF_WORK)/case_netlist_tap.v --lef $(HANDOFF_CELL_LEFS) \
		> $(HANDOFF_WORK)/case_netlist_tap.out
	grep -qF -f $(HANDOFF_NETLIST_CASE)/expected.txt $(HANDOFF_WORK)/case_netlist_tap.out

# Abstract read back under a top with the netlist's ports, and the check's failing case
HANDOFF_READBACK = $(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_lef_readback.tcl \
                   VBR_HANDOFF_TOP=$(HANDOFF_TOP)
HANDOFF_LEF_CHECK = $(VBR_ROOT)/scripts/check_handoff_lef $(HANDOFF_WORK)/database_pins.txt
HANDOFF_LEF_CASE  = $(HANDOFF_CASES)/handoff_lef_direction
handoff-lef: handoff-netlist
	$(HANDOFF_READBACK) RUN_LOG_NAME_STEM=lef_readback VBR_HANDOFF_LEF=$(HANDOFF)/vbr_engine.lef > /dev/null
	$(HANDOFF_LEF_CHECK) $(HANDOFF_WORK)/lef_readback.log
	sed -f $(HANDOFF_LEF_CASE)/edit.sed $(HANDOFF)/vbr_engine.lef > $(HANDOFF_WORK)/case_lef_direction.lef
	$(HANDOFF_READBACK) RUN_LOG_NAME_STEM=case_lef_direction \
		VBR_HANDOFF_LEF=$(HANDOFF_WORK)/case_lef_direction.lef > /dev/null
	! $(HANDOFF_LEF_CHECK) $(HANDOFF_WORK)/case_lef_direction.log > $(HANDOFF_WORK)/case_lef_direction.out
	grep -qF -f $(HANDOFF_LEF_CASE)/expected.txt $(HANDOFF_WORK)/case_lef_direction.out

# Input slews and timing models, each in a session of its own a corner, the models timed at their
# ports against sign-off, and the check's failing case at the slow corner
HANDOFF_SLEWS = $(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_port_slews.tcl \
                VBR_HANDOFF_DB=$(HANDOFF_DB) VBR_HANDOFF_SDC=$(HANDOFF)/vbr_engine.func.sdc
HANDOFF_MODEL = $(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_liberty.tcl \
                VBR_HANDOFF_DB=$(HANDOFF_DB) VBR_HANDOFF_WORK=$(HANDOFF_WORK) \
                VBR_HANDOFF_SDC=$(HANDOFF)/vbr_engine.func.sdc
HANDOFF_MODEL_TOP = $(HANDOFF_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_liberty_check.tcl \
                    VBR_HANDOFF_LEF=$(HANDOFF)/vbr_engine.lef VBR_HANDOFF_TOP=$(HANDOFF_TOP)
HANDOFF_LIBERTY_CHECK = $(VBR_ROOT)/scripts/check_handoff_liberty
HANDOFF_LIBERTY_CASE  = $(HANDOFF_CASES)/handoff_liberty_setup
HANDOFF_FLAT_CASE     = $(HANDOFF_CASES)/handoff_liberty_flat
handoff-liberty: handoff-lef
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_SLEWS) RUN_LOG_NAME_STEM=slews_$$corner VBR_HANDOFF_CORNER=$$corner \
			VBR_HANDOFF_SPEF=$(HANDOFF)/vbr_engine_$$corner.spef \
			VBR_HANDOFF_SLEWS=$(HANDOFF_WORK)/vbr_engine_$$corner.slews.sdc > /dev/null && \
		$(HANDOFF_MODEL) RUN_LOG_NAME_STEM=liberty_$$corner VBR_HANDOFF_CORNER=$$corner \
			VBR_HANDOFF_SPEF=$(HANDOFF)/vbr_engine_$$corner.spef \
			VBR_HANDOFF_SLEWS=$(HANDOFF_WORK)/vbr_engine_$$corner.slews.sdc \
			VBR_HANDOFF_LIBERTY=$(HANDOFF)/vbr_engine_$$corner.lib \
			VBR_HANDOFF_LIBERTY_EARLY=$(HANDOFF)/vbr_engine_$${corner}_early.lib > /dev/null && \
		$(HANDOFF_MODEL_TOP) RUN_LOG_NAME_STEM=liberty_check_$$corner VBR_HANDOFF_CORNER=$$corner \
			VBR_HANDOFF_LIBERTY=$(HANDOFF)/vbr_engine_$$corner.lib \
			VBR_HANDOFF_LIBERTY_EARLY=$(HANDOFF)/vbr_engine_$${corner}_early.lib \
			VBR_HANDOFF_BOUNDARY=$(HANDOFF_WORK)/vbr_engine_$$corner.boundary.sdc > /dev/null && \
		$(HANDOFF_LIBERTY_CHECK) --corner $$corner --model-log $(HANDOFF_WORK)/liberty_$$corner.log \
			--check-log $(HANDOFF_WORK)/liberty_check_$$corner.log \
			--signoff $(HANDOFF_SIGNOFF)/timing/func/$$corner/sta.tsv || exit 1; \
	done
	sed -f $(HANDOFF_LIBERTY_CASE)/edit.sed $(HANDOFF)/vbr_engine_SS.lib > $(HANDOFF_WORK)/case_liberty_setup.lib
	$(HANDOFF_MODEL_TOP) RUN_LOG_NAME_STEM=case_liberty_setup VBR_HANDOFF_CORNER=SS \
		VBR_HANDOFF_LIBERTY=$(HANDOFF_WORK)/case_liberty_setup.lib \
		VBR_HANDOFF_LIBERTY_EARLY=$(HANDOFF)/vbr_engine_SS_early.lib \
		VBR_HANDOFF_BOUNDARY=$(HANDOFF_WORK)/vbr_engine_SS.boundary.sdc > /dev/null
	! $(HANDOFF_LIBERTY_CHECK) --corner SS --model-log $(HANDOFF_WORK)/liberty_SS.log \
		--check-log $(HANDOFF_WORK)/case_liberty_setup.log --signoff $(HANDOFF_SIGNOFF)/timing/func/SS/sta.tsv \
		> $(HANDOFF_WORK)/case_liberty_setup.out
	grep -qF -f $(HANDOFF_LIBERTY_CASE)/expected.txt $(HANDOFF_WORK)/case_liberty_setup.out
	! $(HANDOFF_LIBERTY_CHECK) --corner SS --model-log $(HANDOFF_FLAT_CASE)/model.log \
		--check-log $(HANDOFF_FLAT_CASE)/check.log --signoff $(HANDOFF_FLAT_CASE)/sta.tsv \
		> $(HANDOFF_WORK)/case_liberty_flat.out
	grep -qF -f $(HANDOFF_FLAT_CASE)/expected.txt $(HANDOFF_WORK)/case_liberty_flat.out
