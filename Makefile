# Thuban-TIC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 4
# The top's layout stages run at a thread count of their own, pinned, since the router's result depends on it
TOP_THREADS ?= 8
RTL_DIR ?= rtl
LEVELS := tic_channel tic_top
SIGNOFF ?= signoff

# Constraints used by the flow, a flow file where the timing engineer provides one
flow_sdc = $(firstword $(wildcard constraints/$(1)_flow.sdc) constraints/$(1)_func_h.sdc)
tic_channel_SDC ?= $(call flow_sdc,tic_channel)
tic_top_SDC ?= $(call flow_sdc,tic_top)

# Constraint files that a level's flow file sources, for the stamps
sdc_files = $(sort $($(1)_SDC) $(wildcard $(foreach part,func_h func common,constraints/$(1)_$(part).sdc)))

# Keep the clock gate cell usable, since the RTL instantiates it
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

COMMON_TCL = flow/common/load.tcl

# Stage parts that both levels source
FLOORPLAN_TCL = flow/common/floorplan_netlist.tcl flow/common/floorplan_outline.tcl flow/common/floorplan_checks.tcl
ROUTE_TCL = flow/common/route_global.tcl flow/common/route_global_finish.tcl flow/common/route_detailed.tcl
FINAL_TCL = flow/common/final_layout.tcl flow/common/final_timing.tcl

# ORFS for one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs \
  RTL_DIR=$(abspath $(RTL_DIR)) \
  SDC_FILE=$(abspath $($(1)_SDC)) \
  CHANNEL_VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"
orfs_results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base
orfs_objects = $(BUILD)/$(1)/orfs/objects/ihp-sg13g2/$(1)/base

# Run one of the project's OpenROAD stages
level_threads = $(if $(filter tic_top,$(1)),$(TOP_THREADS),$(THREADS))
stage = source $(BUILD)/$(1)/flow_env.sh && \
  LEVEL_DIR=$(CURDIR)/$(BUILD)/$(1) FLOW_SDC=$(abspath $($(1)_SDC)) $(3) \
  openroad -threads $(call level_threads,$(1)) -exit -no_init -log $(BUILD)/$(1)/$(2)$(4).log flow/$(1)/$(2).tcl

# Refresh a stamp only when the content of its inputs changes
define refresh_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.next
@echo "$(DONT_USE_CELLS) $(if $(findstring /tic_top/,$@),$(TOP_THREADS),$(THREADS))$(if $(STAMP_EXTRA), $(STAMP_EXTRA))" >> $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "Inputs of $@ changed"; fi
endef

PHONY_CHECKS = ci-sram-inputs check-reset-crossings-tic_top check-reset-crossings-demo reset-clear-timing reset-clear-timing-demo reset-both-order reset-both-order-demo formal-gain-sum formal-gain-sum-demo sim-reset-x sim-reset-x-final flat-timing clock-report signoff-tic_channel signoff-tic_top own-checks
.PHONY: $(PHONY_CHECKS) FORCE all synth floorplan place abstract ci ci-bench ci-channel ci-top ci-bench-top check-floorplan images images-routed density-map-tic_top signoff \
  $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-scan $(level)-pdn $(level)-place)

all: place

# Stamps
$(BUILD)/%/config.stamp: FORCE
	$(call refresh_stamp,flow/$*/config.mk $(call sdc_files,$*))

# Hash only the sources that the level's configuration lists
$(BUILD)/%/synth.stamp: $(BUILD)/%/flow_env.sh FORCE
	$(call refresh_stamp,$$(source $(BUILD)/$*/flow_env.sh && echo $$VERILOG_FILES) flow/$*/config.mk $(call sdc_files,$*))

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/1_synth.v $(BUILD)/%/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/$*/floorplan.tcl $(FLOORPLAN_TCL) $(COMMON_TCL) flow/common/make_tracks.tcl flow/common/fastroute.tcl $(call sdc_files,$*))

$(BUILD)/%/scan.stamp: $(BUILD)/%/2_1_floorplan.odb $(BUILD)/%/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/$*/scan.tcl flow/common/scan.tcl $(COMMON_TCL))

$(BUILD)/%/pdn.stamp: $(BUILD)/%/2_2_scan.odb $(BUILD)/%/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/$*/pdn.tcl $(COMMON_TCL))

$(BUILD)/%/place.stamp: $(BUILD)/%/2_3_pdn.odb $(BUILD)/%/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/$*/place.tcl flow/common/place.tcl $(COMMON_TCL))

# Synthesis
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	rm -rf $(call orfs_results,$*) $(call orfs_objects,$*)
	$(call orfs,$*) $(CURDIR)/$(call orfs_results,$*)/1_2_yosys.v > $(BUILD)/$*/1_synth.log 2>&1 || (tail -40 $(BUILD)/$*/1_synth.log; false)
	cp $(call orfs_reports,$*)/synth_stat.txt $(BUILD)/$*/1_synth_stat.txt
	cp $(call orfs_results,$*)/1_2_yosys.v $@

# Flow settings for the project's stages
# The stage stamps hash this file, so it holds only settings: MAKEFLAGS is emptied, so that variables given on make's
# command line (job counts, sign-off flags) stay out, and the lists of files that ORFS finds in its results folder
# (RESULTS_V and the like, which no stage reads) are left out, so that the file does not change once synthesis has run.
$(BUILD)/%/flow_env.sh: $(BUILD)/%/config.stamp
	MAKEFLAGS= $(call orfs,$*) vars > /dev/null
	grep -v -e '^export ??=' -e '^export REMOVE_CELLS_FOR_LEC=' -e '^export RESULTS_\(V\|DEF\|GDS\|OAS\)=' \
	  $(call orfs_objects,$*)/vars.sh > $@

# Project stages
$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call stage,$*,floorplan)

$(BUILD)/%/2_2_scan.odb: $(BUILD)/%/scan.stamp
	$(call stage,$*,scan)

$(BUILD)/%/2_3_pdn.odb: $(BUILD)/%/pdn.stamp
	$(call stage,$*,pdn)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call stage,$*,place)

# Partition views for the top's placement and CI, written from its placed database, one corner a session. The
# routed partition's views, for the top's back end and sign-off, come from flow/tic_channel/backend.mk.
PLACED_VIEWS_DIR = $(BUILD)/tic_channel/placed
CHANNEL_VIEWS = $(addprefix $(PLACED_VIEWS_DIR)/,tic_channel.lef tic_channel_slow.lib tic_channel_typ.lib tic_channel_fast.lib)

$(BUILD)/tic_channel/abstract.stamp: $(BUILD)/tic_channel/3_place.odb $(BUILD)/tic_channel/flow_env.sh FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/tic_channel/abstract.tcl $(COMMON_TCL))

$(CHANNEL_VIEWS) &: $(BUILD)/tic_channel/abstract.stamp
	$(call stage,tic_channel,abstract,CORNERS=slow VIEWS_DIR=$(CURDIR)/$(PLACED_VIEWS_DIR),_slow)
	$(call stage,tic_channel,abstract,CORNERS=typ VIEWS_DIR=$(CURDIR)/$(PLACED_VIEWS_DIR),_typ)
	$(call stage,tic_channel,abstract,CORNERS=fast VIEWS_DIR=$(CURDIR)/$(PLACED_VIEWS_DIR),_fast)

$(BUILD)/tic_channel/views.stamp: $(CHANNEL_VIEWS) FORCE
	$(call refresh_stamp,$(CHANNEL_VIEWS))

# Choose the partition's views for the top's flow
# TOP_VIEWS = final takes the routed partition's views, which the top's back end needs. TOP_VIEWS = placed takes
# those of its placement, so that the top can be placed before the partition is routed.
TOP_VIEWS ?= final
ROUTED_VIEWS = $(addprefix $(BUILD)/tic_channel/,tic_channel.lef tic_channel_slow.lib tic_channel_typ.lib tic_channel_fast.lib)

$(BUILD)/tic_channel/routed_views.stamp: $(ROUTED_VIEWS) FORCE
	$(call refresh_stamp,$(ROUTED_VIEWS))

ifeq ($(TOP_VIEWS),placed)
TOP_VIEWS_DIR = $(PLACED_VIEWS_DIR)
TOP_VIEWS_STAMP = $(BUILD)/tic_channel/views.stamp
else ifeq ($(TOP_VIEWS),final)
TOP_VIEWS_DIR = $(BUILD)/tic_channel
TOP_VIEWS_STAMP = $(BUILD)/tic_channel/routed_views.stamp
else
$(error TOP_VIEWS is placed or final, not $(TOP_VIEWS))
endif

# Regenerate the top's flow settings when the choice of views changes
$(BUILD)/tic_top/config.stamp: STAMP_EXTRA = $(TOP_VIEWS_DIR)

# The top's floorplan and placement rerun when the partition's views change in content
$(BUILD)/tic_top/floorplan.stamp: $(TOP_VIEWS_STAMP) flow/tic_top/fastroute.tcl
$(BUILD)/tic_top/place.stamp: $(TOP_VIEWS_STAMP) flow/tic_top/spares.tcl

# Level targets
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan: $(BUILD)/$(level)/2_2_scan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn: $(BUILD)/$(level)/2_3_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/3_place.odb))

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
abstract: $(BUILD)/tic_channel/views.stamp

# Floorplan and scan targets on a placed level
check-floorplan-%: $(BUILD)/%/3_place.odb
	source $(BUILD)/$*/flow_env.sh && LEVEL_DIR=$(CURDIR)/$(BUILD)/$* \
	  openroad -threads $(THREADS) -exit -no_init -log $(BUILD)/$*/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The same targets on a final database, where the partition's utilization target holds
check-floorplan-final-%: $(BUILD)/%/6_final.odb
	source $(BUILD)/$*/flow_env.sh && LEVEL_DIR=$(CURDIR)/$(BUILD)/$* CHECK_DB=$(CURDIR)/$< \
	  openroad -threads $(THREADS) -exit -no_init -log $(BUILD)/$*/check_floorplan_final.log scripts/check_floorplan.tcl

.PHONY: check-floorplan-final
check-floorplan-final: $(foreach level,$(LEVELS),check-floorplan-final-$(level))

# Placed layout pictures, scaled to 800 pixels and 16 colours to stay small
images-%: $(BUILD)/%/3_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(CURDIR)/$(BUILD)/$* IMAGE_FILE=$(CURDIR)/$(BUILD)/$*/3_place.png \
	  openroad -threads $(THREADS) -no_init -exit flow/common/image.tcl
	convert $(BUILD)/$*/3_place.png -resize 800x -colors 16 PNG8:runs/$*_placed.png

images: $(foreach level,$(LEVELS),images-$(level))

# Placement density map of the top's strip, 10 um bins, with the spare cells in white
density-map-tic_top: $(BUILD)/tic_top/3_place.odb
	DENSITY_DB=$(CURDIR)/$< DENSITY_BIN=10 DENSITY_MARK='spare_*' DENSITY_FILE=$(CURDIR)/$(BUILD)/tic_top/3_place_density.ppm \
	  openroad -threads $(THREADS) -no_init -exit flow/common/density_map.tcl
	convert $(BUILD)/tic_top/3_place_density.ppm -crop x$$(( ($$(source $(BUILD)/tic_top/flow_env.sh && echo $$NORTH_STRIP) + 30) / 10 ))+0+0 \
	  -scale 200% PNG8:runs/tic_top_density.png

# Routed layout pictures, with the wiring drawn
images-routed-%: $(BUILD)/%/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(CURDIR)/$(BUILD)/$*/6_final.odb IMAGE_WIRES=1 \
	  IMAGE_FILE=$(CURDIR)/$(BUILD)/$*/6_final.png openroad -threads $(THREADS) -no_init -exit flow/common/image.tcl
	convert $(BUILD)/$*/6_final.png -resize 800x -colors 16 PNG8:runs/$*_routed.png

images-routed: $(foreach level,$(LEVELS),images-routed-$(level))

# SRAM input registers without asynchronous reset, on each synthesized netlist
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_slow = $(foreach macro,$(1),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
tic_channel_SRAM_LIBS = $(call sram_slow,RM_IHPSG13_2P_512x32_c2_bm_bist)
tic_top_SRAM_LIBS = $(call sram_slow,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist) \
  $(PLACED_VIEWS_DIR)/tic_channel_slow.lib

check-sram-inputs-tic_channel: $(BUILD)/tic_channel/1_synth.v
check-sram-inputs-tic_top: $(BUILD)/tic_top/1_synth.v $(BUILD)/tic_channel/views.stamp
check-sram-inputs-%:
	NETLIST=$(BUILD)/$*/1_synth.v TOP=$* LIBERTY="$(STDCELL_SLOW) $($*_SRAM_LIBS)" \
	  sta -no_splash -exit scripts/check_sram_inputs.tcl

# Registers that a reset keeps and that sample logic the reset clears asynchronously, on the top's netlist, for each
# pin alone and for both together
# The partitions are black boxes whose ports and reset come from the partition's synthesized netlist, so that the
# check needs no layout.
RESET_CROSSING_ARGS = --top tic_top --partition-netlist $(BUILD)/tic_channel/1_synth.v --partition tic_channel \
  --liberty $(STDCELL_SLOW) $(filter-out $(PLACED_VIEWS_DIR)/%,$(tic_top_SRAM_LIBS)) $(tic_channel_SRAM_LIBS)
check-reset-crossings-tic_top: $(BUILD)/tic_top/1_synth.v $(BUILD)/tic_channel/1_synth.v
	python3 scripts/check_reset_crossings.py --netlist $(BUILD)/tic_top/1_synth.v $(RESET_CROSSING_ARGS)

# The same check on copies of the netlist, each with one edit that breaks what an allowance relies on; each must fail
check-reset-crossings-demo: $(BUILD)/tic_top/1_synth.v $(BUILD)/tic_channel/1_synth.v
	python3 scripts/reset_crossing_demos.py --netlist $(BUILD)/tic_top/1_synth.v --build $(BUILD)/reset_crossing_demos \
	  -- $(RESET_CROSSING_ARGS)

ci-sram-inputs: check-sram-inputs-tic_channel check-sram-inputs-tic_top check-reset-crossings-tic_top

# Own simulations: scan shift through every chain, and four-state reset
sim-scan-%:
	python3 scripts/scan_shift_sim.py --level $*

sim-reset-x: $(BUILD)/tic_top/1_synth.v $(BUILD)/tic_channel/1_synth.v
	python3 scripts/reset_x_sim.py

sim-reset-x-final: $(BUILD)/tic_top/6_final.v $(BUILD)/tic_channel/6_final.v
	python3 scripts/reset_x_sim.py --flat --top-netlist $(BUILD)/tic_top/6_final.v \
	  --channel-netlist $(BUILD)/tic_channel/6_final.v --build $(BUILD)/sims/reset_x_final

# Flat timing of the hierarchy and clock arrivals from the ADC clock pins, on the final netlists
FLAT_MODES = func_h func_l scan_shift
FLAT_CORNERS = slow fast

flat-timing:
	failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl || failed=1; \
	done; done; exit $$failed

# Single-pin reset clears through the clear and preset arcs, on the final netlists, in both bands at both corners
reset-clear-timing:
	failed=0; for mode in func_h func_l; do for corner in $(FLAT_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -threads $(THREADS) -exit scripts/reset_clear_timing.tcl || failed=1; \
	done; done; exit $$failed

# Show that the clear paths fail with every clock's uncertainty set to a whole band H period
reset-clear-timing-demo:
	if FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func_h FLAT_CORNER=slow RESET_CLEAR_UNCERTAINTY_NS=8.403 FLAT_OUTPUT=$(BUILD)/flat_demo \
	  sta -no_splash -threads $(THREADS) -exit scripts/reset_clear_timing.tcl > $(BUILD)/reset_clear_demo.log 2>&1; then \
	  echo "reset-clear-timing-demo: the check passed a clock with no room"; exit 1; fi
	grep -q '^FAIL [0-9]* checks' $(BUILD)/reset_clear_demo.log || { tail -5 $(BUILD)/reset_clear_demo.log; exit 1; }
	echo "reset-clear-timing-demo: failed as it must: $$(grep '^FAIL' $(BUILD)/reset_clear_demo.log)"

# Under a reset of both pins, u_reset_smp's edge copy takes the clear before the other synchronizers' clears reach the
# registers that it clears, on the final netlists, in both bands at both corners
reset-both-order:
	failed=0; for mode in func_h func_l; do for corner in $(FLAT_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -threads $(THREADS) -exit scripts/reset_both_order.tcl || failed=1; \
	done; done; exit $$failed

# Show that the order check fails on its margin with 5 ns added to the edge copy's side
reset-both-order-demo:
	if FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func_h FLAT_CORNER=slow RESET_BOTH_MARGIN_NS=5 FLAT_OUTPUT=$(BUILD)/flat_demo \
	  sta -no_splash -threads $(THREADS) -exit scripts/reset_both_order.tcl > $(BUILD)/reset_both_demo.log 2>&1; then \
	  echo "reset-both-order-demo: the check passed with 5 ns added to the copy's side"; exit 1; fi
	grep -q '^Failing: margin -' $(BUILD)/reset_both_demo.log && grep -q '^FAIL [0-9]* checks' $(BUILD)/reset_both_demo.log \
	  || { tail -5 $(BUILD)/reset_both_demo.log; exit 1; }
	echo "reset-both-order-demo: failed as it must: $$(grep '^Failing: margin' $(BUILD)/reset_both_demo.log | head -1)"

# The estimator reads gain_sum only after UPDATE_READ has loaded it, proved by k-induction on the RTL and on a copy
# without gain_sum's reset, with a cover of the update
formal-gain-sum:
	python3 scripts/formal_gain_sum.py --build $(BUILD)/formal/gain_sum

# Show that the proof fails on a copy whose UPDATE_READ no longer loads gain_sum
formal-gain-sum-demo:
	python3 scripts/formal_gain_sum.py --build $(BUILD)/formal/gain_sum_demo --demo

clock-report:
	for mode in func_h func_l; do for corner in $(FLAT_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -threads $(THREADS) -exit scripts/clock_report.tcl || exit 1; \
	done; done

# Continuous integration
CI_OUT = $(BUILD)/ci

ci-bench:
	$(SIGNOFF) run signoff/tic_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/bench
	$(SIGNOFF) run signoff/tic_channel.toml --only design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/bench_channel

ci-channel: check-floorplan-tic_channel
	$(SIGNOFF) run signoff/tic_channel.toml -j $(THREADS) --early $(BUILD)/tic_channel/3_place.odb --out $(CI_OUT)/tic_channel_early

ci-top: $(BUILD)/tic_top/1_synth.v $(BUILD)/tic_channel/views.stamp
	$(SIGNOFF) run signoff/tic_top.toml -j $(THREADS) -D views=$(PLACED_VIEWS_DIR) --early $(BUILD)/tic_top/1_synth.v \
	  --out $(CI_OUT)/tic_top_early

# Run the bench beside the partition's flow, then the top, which needs the partition's views
ci:
	$(MAKE) --no-print-directory TOP_VIEWS=placed -j 2 ci-bench ci-channel
	$(MAKE) --no-print-directory TOP_VIEWS=placed ci-sram-inputs
	$(MAKE) --no-print-directory formal-gain-sum
	$(MAKE) --no-print-directory TOP_VIEWS=placed ci-top

# Whole sign-off: both levels to GDS, the command at each level, then the project's own checks
# The partition's sign-off runs beside the top's back end, which needs only the partition's views and GDS, and the
# top's beside the project's own checks. Each of the project's checks runs even when one before it fails, and make
# then ends with an error. SIGNOFF_JOBS sets how
# many checks the command runs at once; the flow's thread count stays THREADS.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
CHECK_JOBS ?= 1
OWN_CHECKS = flat-timing reset-clear-timing reset-both-order formal-gain-sum clock-report sim-reset-x sim-reset-x-final sim-scan-tic_channel sim-scan-tic_top check-sram-inputs-tic_channel \
  check-sram-inputs-tic_top check-reset-crossings-tic_top check-floorplan check-floorplan-final views check-views \
  sim-band-switch

signoff-tic_channel signoff-tic_top: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks:
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(OWN_CHECKS)

signoff:
	$(MAKE) --no-print-directory tic_channel-final tic_channel-views
	$(MAKE) --no-print-directory -j 2 signoff-tic_channel tic_top-final
	$(MAKE) --no-print-directory -j 2 signoff-tic_top own-checks

include flow/tic_channel/backend.mk
include flow/tic_top/backend.mk
include flow/tic_top/views.mk
include scripts/band_switch.mk

FORCE:

# Endpoints under the top's timing exceptions, on the final netlist
.PHONY: exception-endpoints
exception-endpoints:
	for mode in $(FLAT_MODES); do \
	  FLOW_HOME=$(FLOW_HOME) EXCEPTION_MODE=$$mode EXCEPTION_NETLIST=$(BUILD)/tic_top/6_final.v \
	  EXCEPTION_VIEWS=$(BUILD)/tic_channel EXCEPTION_OUTPUT=$(BUILD)/exceptions/$$mode.tsv \
	  sta -no_splash -threads $(THREADS) -exit scripts/exception_endpoints.tcl || exit 1; \
	done
