# Physical flow of vbr_engine, from synthesis to the final database

FLOW_HOME  ?= /opt/orfs/flow
VBR_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(VBR_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/vbr_engine/base
FLOW_LOGS    = $(FLOW_BUILD)/logs/asap7/vbr_engine/base
FLOW_STAMPS  = $(FLOW_BUILD)/stamps
FLOW_THREADS ?= 8
export VBR_ROOT

# The platform overwrites DONT_USE_CELLS in its own config, so it is given here.
# DFFHQx4 has no scan twin. The flow puts in the SDFH scan flops, which repair may then size.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VBR_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stage inputs, by content
FLOW_SCRIPTS = $(VBR_ROOT)/flow/scripts
FLOW_SYNTH_INPUTS     = $(VBR_RTL) $(VBR_ROOT)/flow/config.mk \
                        $(VBR_ROOT)/flow/settings/synthesis.mk
FLOW_FLOORPLAN_INPUTS = $(VBR_ROOT)/flow/settings/floorplan.mk \
                        $(addprefix $(VBR_ROOT)/constraints/,vbr_engine.flow.sdc vbr_engine.func.sdc) \
                        $(addprefix $(FLOW_SCRIPTS)/,scan_swap.tcl pins.tcl macros.tcl \
                          tapcell.tcl pdn.tcl check_stage.tcl)
FLOW_PLACE_INPUTS     = $(VBR_ROOT)/flow/settings/placement.mk \
                        $(addprefix $(FLOW_SCRIPTS)/,wire_rc.tcl scan_stitch.tcl place_repair.tcl place_finish.tcl \
                          place_global.tcl spare_cells.tcl)
FLOW_CTS_INPUTS       = $(VBR_ROOT)/flow/settings/cts.mk \
                        $(addprefix $(FLOW_SCRIPTS)/,cts_plan.tcl cts_finish.tcl clock_sinks.tcl \
                          scan_restitch.tcl)
FLOW_ROUTE_INPUTS     = $(VBR_ROOT)/flow/settings/route.mk $(FLOW_SCRIPTS)/route_plan.tcl \
                        $(FLOW_SCRIPTS)/clock_sinks.tcl
FLOW_FINAL_INPUTS     = $(VBR_ROOT)/flow/settings/final.mk $(FLOW_SCRIPTS)/final_setup.tcl

VBR_RTL ?= $(sort $(wildcard $(VBR_ROOT)/rtl/*.sv))
export VBR_RTL

# A stage's sum file is rewritten only when the content of its inputs changes.
$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha1sum $(FLOW_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE synth floorplan place check-floorplan layout-image place-report

# The netlist database is rebuilt with every floorplan, so that a changed SDC needs no new synthesis.
# The scan flop swap rebuilds instances and runs before any stage binds the SDC to them.
define netlist_database
	cp $(VBR_ROOT)/constraints/vbr_engine.flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	VBR_SWAP_DB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit \
		-log $(FLOW_LOGS)/1_3_scan_swap.log $(FLOW_SCRIPTS)/scan_swap.tcl
endef

synth: $(FLOW_STAMPS)/synth.done
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum
	rm -f $@
	$(ORFS) do-yosys-canonicalize do-yosys
	$(netlist_database)
	touch $@

floorplan: $(FLOW_STAMPS)/floorplan.done
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.sum
	rm -f $@
	$(netlist_database)
	$(ORFS) do-floorplan
	$(call flow_check,2_5,2_floorplan.odb)
	touch $@

place: $(FLOW_STAMPS)/place.done
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.sum
	rm -f $@
	$(ORFS) do-place
	$(call flow_check,3_6,3_place.odb)
	touch $@

# Constraint, macro and supply checks on a stage's database, with the constraints that the flow reads.
# The test modes' constraints shape no stage and are checked by check-modes.
define flow_check
	for mode in flow func; do \
		$(ORFS) run RUN_SCRIPT=$(VBR_ROOT)/flow/scripts/check_stage.tcl \
			RUN_LOG_NAME_STEM=$(1)_check_$$mode VBR_CHECK_DB=$(FLOW_RESULTS)/$(2) \
			VBR_CHECK_SDC=$(VBR_ROOT)/constraints/vbr_engine.$$mode.sdc > /dev/null; \
		grep -q 'FLW-0930' $(FLOW_LOGS)/$(1)_check_$$mode.log || \
			{ grep -E 'FAIL|ERROR|Error' $(FLOW_LOGS)/$(1)_check_$$mode.log; exit 1; }; \
	done
endef

# The test modes' constraints on a database (by default the placed one): every name matched, every
# register clocked, every input delayed and no endpoint unconstrained. The failing case is release
# 1.0's shift constraints, which held scan_en at 1 and so left the flops behind the clock gates unclocked.
MODES_CHECK_DB   ?= $(FLOW_RESULTS)/3_place.odb
MODES_CHECK_CASE  = $(VBR_ROOT)/tests/cases/stage_shift_gated
MODES_CHECK_TESTER = $(VBR_ROOT)/constraints/vbr_engine.tester.sdc
MODES_CHECK = $(ORFS) run RUN_SCRIPT=$(VBR_ROOT)/flow/scripts/check_stage.tcl VBR_CHECK_DB=$(MODES_CHECK_DB)
.PHONY: check-modes
check-modes:
	test -f $(MODES_CHECK_DB)
	for mode in shift capture; do \
		$(MODES_CHECK) RUN_LOG_NAME_STEM=check_mode_$$mode \
			VBR_CHECK_SDC="$(VBR_ROOT)/constraints/vbr_engine.$$mode.sdc $(MODES_CHECK_TESTER)" > /dev/null; \
		grep -q 'FLW-0930' $(FLOW_LOGS)/check_mode_$$mode.log || \
			{ grep -E 'FAIL|ERROR|Error' $(FLOW_LOGS)/check_mode_$$mode.log; exit 1; }; \
	done
	! $(MODES_CHECK) RUN_LOG_NAME_STEM=check_mode_case VBR_CHECK_SDC=$(MODES_CHECK_CASE)/vbr_engine.shift.sdc \
		> /dev/null 2>&1
	grep -qF -f $(MODES_CHECK_CASE)/expected.txt $(FLOW_LOGS)/check_mode_case.log

# Floorplan and scan targets on the placed design, and the check's own failing case
FLOOR_CHECK = $(VBR_ROOT)/scripts/check_floorplan
FLOOR_CASE  = $(VBR_ROOT)/tests/cases/floorplan_routing_m8
check-floorplan: $(FLOW_STAMPS)/place.done
	$(FLOOR_CHECK) $(FLOW_RESULTS)/3_place.odb
	! $(FLOOR_CHECK) $(FLOW_RESULTS)/3_place.odb --settings $(VBR_ROOT)/flow/config.mk \
		$(wildcard $(VBR_ROOT)/flow/settings/*.mk) $(FLOOR_CASE)/settings.mk \
		> $(FLOW_LOGS)/check_floorplan_case.log 2>&1
	grep -q "$$(cat $(FLOOR_CASE)/expected.txt)" $(FLOW_LOGS)/check_floorplan_case.log

# Picture of the placed design
layout-image: $(FLOW_STAMPS)/place.done
	VBR_LAYOUT_IMAGE=$(FLOW_BUILD)/vbr_engine_placed.png VBR_LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl

# Picture of the routed design
.PHONY: routed-image
routed-image: $(FLOW_STAMPS)/final.done
	VBR_LAYOUT_IMAGE=$(FLOW_BUILD)/vbr_engine_routed.png VBR_LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl

# Placed timing at both corners, the accumulate loop and the Vt mix
place-report: $(FLOW_STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_timing.tcl RUN_LOG_NAME_STEM=3_7_timing \
		VBR_REPORT_DB=$(FLOW_RESULTS)/3_place.odb VBR_REPORT_SDC=$(FLOW_RESULTS)/3_place.sdc \
		> /dev/null
	grep -A3 "^corner\|^cells" $(FLOW_LOGS)/3_7_timing.log

# Clock trees and repair, routing, fill and the final database with its GDS
.PHONY: cts grt route final
cts: $(FLOW_STAMPS)/cts.done
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.sum
	rm -f $@
	$(ORFS) do-cts
	touch $@

grt: $(FLOW_STAMPS)/grt.done
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/route.sum
	rm -f $@
	$(ORFS) do-5_1_grt
	touch $@

route: $(FLOW_STAMPS)/route.done
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done
	rm -f $@
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

final: $(FLOW_STAMPS)/final.done
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/final.sum
	rm -f $@
	$(ORFS) do-final do-gds
	touch $@
