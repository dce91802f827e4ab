# Top back end

.PHONY: tic_top-cts tic_top-route tic_top-eco tic_top-final

TOP_DIR = $(BUILD)/tic_top

# Stamps
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/3_place.odb $(TOP_DIR)/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/tic_top/cts.tcl flow/tic_top/cts_shift.tcl flow/tic_top/clock_pins.tcl flow/tic_top/sram_outputs.tcl flow/tic_channel/clock_arrivals.tcl $(COMMON_TCL) $(call sdc_files,tic_top))

$(TOP_DIR)/route.stamp: $(TOP_DIR)/4_cts.odb $(TOP_DIR)/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/tic_top/route.tcl $(ROUTE_TCL) flow/tic_top/clock_pins.tcl flow/common/parasitics.tcl flow/tic_top/estimate.tcl flow/tic_top/fastroute.tcl $(COMMON_TCL) $(call sdc_files,tic_top))

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/5_route.odb $(TOP_DIR)/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) $(TOP_DIR)/3_place_spares.rpt $(ECO_SCRIPTS) flow/tic_top/backend.mk $(COMMON_TCL) $(call sdc_files,tic_top) $(ECO_SDC))

$(TOP_DIR)/final.stamp: $(TOP_DIR)/5_4_eco.odb $(TOP_DIR)/flow_env.sh $(BUILD)/tic_channel/6_final.gds FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/tic_top/final.tcl $(FINAL_TCL) flow/tic_top/clock_report.tcl flow/common/parasitics.tcl flow/tic_top/clock_pins.tcl flow/tic_channel/clock_arrivals.tcl $(COMMON_TCL) $(call sdc_files,tic_top))

# ECO rounds
# Each round makes its fixed edits (eco.tcl), repairs in sessions of one mode at one corner (eco_mode.tcl), routes the
# nets that changed (eco_route.tcl) and reports every mode at both corners on the extracted routes. Setup comes first,
# then the reset clear paths of both bands through the clear and preset arcs, then hold, so that no later session
# undoes an earlier one's repair, and the reports read the earlier modes again.
ECO_SCRIPTS = flow/tic_top/eco.tcl flow/tic_top/eco_mode.tcl flow/tic_top/eco_route.tcl flow/tic_top/eco_common.tcl \
  flow/tic_top/fastroute.tcl flow/tic_top/clock_pins.tcl flow/tic_top/sram_outputs.tcl flow/tic_top/scan_clock.tcl \
  flow/common/parasitics.tcl flow/tic_top/estimate.tcl
ECO_SDC = $(foreach mode,func_h func_l scan_shift,constraints/tic_top_$(mode).sdc)
ECO_SESSIONS = func_h:slow:setup func_l:slow:setup scan_shift:slow:setup func_h:slow:clear func_l:slow:clear \
  func_h:fast:hold func_l:fast:hold scan_shift:fast:hold func_h:slow:hold func_l:slow:hold scan_shift:slow:hold
ECO_REPORTS = func_h:slow func_h:fast func_l:slow func_l:fast scan_shift:slow scan_shift:fast

# Run one session on a database: input, output, mode:corner:repair
eco_field = $(word $(1),$(subst :, ,$(2)))
eco_session = $(call stage,tic_top,eco_mode,FLOW_SDC=$(CURDIR)/constraints/tic_top_$(call eco_field,1,$(3)).sdc \
  CORNERS=$(call eco_field,2,$(3)) ECO_MODE=$(call eco_field,1,$(3)) ECO_REPAIR=$(call eco_field,3,$(3)) \
  ECO_INPUT=$(1) ECO_OUTPUT=$(2),_$(2))

# Run the sessions in order, each on the last one's database: input, round, sessions
eco_name = $(1)_$(subst :,_,$(2))
eco_sessions = $(if $(3),$(call eco_session,$(1),$(call eco_name,$(2),$(firstword $(3))),$(firstword $(3)))$(newline)$(call \
  eco_sessions,$(call eco_name,$(2),$(firstword $(3))),$(2),$(wordlist 2,$(words $(3)),$(3))))

# Report every mode at both corners on a routed database
eco_reports = $(foreach report,$(ECO_REPORTS),$(call eco_session,$(1),$(call eco_name,$(1),$(report)),$(report):report)$(newline))

# One round: input, output
eco_round = $(call stage,tic_top,eco,ECO_INPUT=$(1) ECO_OUTPUT=$(2)_edit,_$(2))$(newline)$(call \
  eco_sessions,$(2)_edit,$(2),$(ECO_SESSIONS))$(call \
  stage,tic_top,eco_route,ECO_INPUT=$(call eco_name,$(2),$(lastword $(ECO_SESSIONS))) ECO_OUTPUT=$(2),_$(2))$(newline)$(call \
  eco_reports,$(2))

# Stages
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.stamp
	$(call stage,tic_top,cts)
	$(call stage,tic_top,cts_shift,FLOW_SDC=$(CURDIR)/constraints/tic_top_scan_shift.sdc)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.stamp
	$(call stage,tic_top,route)

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/eco.stamp
	rm -f $(TOP_DIR)/5_route*.spef $(TOP_DIR)/5_3_eco*.spef
	$(call eco_reports,5_route)
	$(call eco_round,5_route,5_3_eco)

# Run the second round only where the first leaves a miss
# A round routes about 1,600 nets again however little it changes, and its fixed edits cost slack, so a first round
# that meets setup and hold in every mode at both corners by its own extraction is taken as the result. Sign-off read
# the same slack as the round's extraction in release 1.3's runs, and a second round can end on an antenna violation
# that its antenna rounds do not clear.
$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_3_eco.odb scripts/eco_round_met.py
	rm -f $(TOP_DIR)/5_4_eco*.spef
	status=0; python3 scripts/eco_round_met.py $(foreach report,$(ECO_REPORTS),$(TOP_DIR)/5_3_eco_$(subst :,_,$(report)).rpt) \
	  || status=$$?; \
	if [ $$status = 0 ]; then cp $(TOP_DIR)/5_3_eco.odb $@ && cp $(TOP_DIR)/5_3_eco.sdc $(TOP_DIR)/5_4_eco.sdc; \
	elif [ $$status = 1 ]; then $(MAKE) --no-print-directory tic_top-eco-round-2; else exit $$status; fi

.PHONY: tic_top-eco-round-2
tic_top-eco-round-2:
	$(call eco_round,5_3_eco,5_4_eco)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef \
  $(TOP_DIR)/6_final.gds &: $(TOP_DIR)/final.stamp
	$(call stage,tic_top,final,CHANNEL_GDS=$(CURDIR)/$(BUILD)/tic_channel/6_final.gds)
	$(foreach mode,func_h func_l,$(foreach corner,slow fast,$(call clock_report,$(mode),$(corner))$(newline)))

# Report the sample clock in a sign-off mode at one corner
define newline


endef
clock_report = $(call stage,tic_top,clock_report,FLOW_SDC=$(CURDIR)/constraints/tic_top_$(1).sdc CLOCK_MODE=$(1) CORNERS=$(2),_$(1)_$(2))

# Level targets
tic_top-cts: $(TOP_DIR)/4_cts.odb
tic_top-route: $(TOP_DIR)/5_route.odb
tic_top-eco: $(TOP_DIR)/5_4_eco.odb
tic_top-final: $(TOP_DIR)/6_final.gds
