# Release 1.2 top: metal-only ECO on release 1.1
# The build no longer includes this file, since the top is laid out afresh from its RTL. It runs at commit 4fa62b4,
# whose Makefile includes it, together with the scripts that it names.

.PHONY: base base-compare base-digest tic_top-final metal-eco-xor metal-eco-sim metal-eco-gate-demos

# Release 1.1 base
# Its sources are taken from the commit, and its own make builds the partition and the top in $(BASE_DIR)/build. The
# partition folder is the project's own, since its inputs are the same in both trees, so the partition is built once.
BASE_COMMIT = 2ef05af9c26c708aaaeef1b2504efd7a397eea7c
BASE_THREADS = 4
BASE_DIR = $(BUILD)/base
BASE_TOP = $(BASE_DIR)/build/tic_top
BASE_DIGESTS = runs/release_1_1_gds.sha256
BASE_REFERENCE ?=

# The partition folder is made first, so that the base's link to it never dangles in an empty build folder
$(BASE_DIR)/src.stamp: FORCE
	@mkdir -p $(BASE_DIR)/build $(BUILD)/tic_channel
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "Extracting release 1.1 sources at $(BASE_COMMIT)"; \
	  rm -rf $(BASE_DIR)/src && mkdir -p $(BASE_DIR)/src && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src && \
	  ln -sfn ../build $(BASE_DIR)/src/build && ln -sfn ../../tic_channel $(BASE_DIR)/build/tic_channel && \
	  echo $(BASE_COMMIT) > $@; \
	fi

# Build the base with release 1.1's own make, without this make's job count or variables
# Release 1.1 was built at 4 threads, and the router's result depends on the count, so the base keeps it.
base: $(BASE_DIR)/src.stamp
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(BASE_DIR)/src BUILD=build THREADS=$(BASE_THREADS) \
	  tic_channel-final tic_channel-views tic_top-final

# Compare both levels' GDS with release 1.1's, by content with the dates left out, and by strmcmp with a reference
# folder (BASE_REFERENCE, holding tic_channel.gds and tic_top.gds) where one is given
BASE_GDS = tic_channel=$(BUILD)/tic_channel/6_final.gds tic_top=$(BASE_TOP)/6_final.gds

base-compare: base
	python3 scripts/gds_digest.py $(BASE_GDS) --check $(BASE_DIGESTS)
	$(if $(BASE_REFERENCE),strmcmp $(BASE_REFERENCE)/tic_channel.gds $(BUILD)/tic_channel/6_final.gds && \
	  strmcmp $(BASE_REFERENCE)/tic_top.gds $(BASE_TOP)/6_final.gds && echo "strmcmp: both levels equal $(BASE_REFERENCE)")

base-digest: base
	python3 scripts/gds_digest.py $(BASE_GDS) --write $(BASE_DIGESTS)

# Metal-only ECO stages
# The edit maps the change onto the base's spare cells and takes the wires off the nets that it touches. The route
# holds every other net's wiring and routes the touched nets in a session of its own, from the edited DEF. The final
# stage lays their wiring into the edited database and writes the database, netlist, GDS and parasitics.
METAL_ECO_BASE_FILES = $(addprefix $(BASE_TOP)/,6_final.odb 6_final.spef 6_final.def 3_place_spares.rpt scan_chains.txt)
metal_eco_stage = $(call stage,tic_top,$(1),METAL_ECO_BASE=$(abspath $(BASE_TOP)) \
  CHANNEL_GDS=$(abspath $(BUILD)/tic_channel/6_final.gds) $(2))

$(TOP_DIR)/eco_metal.stamp: base $(TOP_DIR)/flow_env.sh FORCE
	$(call refresh_stamp,$(METAL_ECO_BASE_FILES) $(TOP_DIR)/flow_env.sh flow/tic_top/eco_metal.tcl \
	  flow/tic_top/eco_common.tcl flow/common/parasitics.tcl $(COMMON_TCL) $(call sdc_files,tic_top))

$(TOP_DIR)/5_5_eco_metal_edit.def $(TOP_DIR)/eco_metal_touched_nets.txt $(TOP_DIR)/eco_metal_used_spares.txt &: \
  $(TOP_DIR)/eco_metal.stamp
	cp $(BASE_TOP)/scan_chains.txt $(TOP_DIR)/scan_chains.txt
	$(call metal_eco_stage,eco_metal)

$(TOP_DIR)/5_5_eco_metal_route.def: $(TOP_DIR)/5_5_eco_metal_edit.def flow/tic_top/eco_metal_route.tcl \
  flow/tic_top/fastroute.tcl scripts/def_patches_tcl.py
	python3 scripts/def_patches_tcl.py $(TOP_DIR)/5_5_eco_metal_edit.def $(TOP_DIR)/5_5_eco_metal_patches.tcl
	$(call metal_eco_stage,eco_metal_route)

# Write the touched nets' wiring as database commands, the mending pass's replacing the first pass's
$(TOP_DIR)/5_5_eco_metal_wires.tcl: $(TOP_DIR)/5_5_eco_metal_route.def scripts/def_wires_tcl.py scripts/def_sections.py
	python3 scripts/def_wires_tcl.py $@ $<=$(TOP_DIR)/eco_metal_touched_nets.txt \
	  $$(test -s $(TOP_DIR)/eco_metal_mended_nets.txt && echo $(TOP_DIR)/5_5_eco_metal_mend.def=$(TOP_DIR)/eco_metal_mended_nets.txt)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef \
  $(TOP_DIR)/6_final.gds &: $(TOP_DIR)/5_5_eco_metal_wires.tcl flow/tic_top/eco_metal_final.tcl flow/tic_top/clock_pins.tcl \
  flow/tic_channel/clock_arrivals.tcl flow/common/final_timing.tcl $(BUILD)/tic_channel/6_final.gds
	$(call metal_eco_stage,eco_metal_final)
	$(foreach mode,func_h func_l,$(foreach corner,slow fast,$(call clock_report,$(mode),$(corner))$(newline)))
	python3 scripts/metal_eco_gates.py $(BASE_TOP)/6_final.def $(TOP_DIR)/6_final.def \
	  $(TOP_DIR)/eco_metal_touched_nets.txt --report $(TOP_DIR)/eco_metal_rerouted.txt | tee $(TOP_DIR)/eco_metal_gates.rpt

tic_top-final: $(TOP_DIR)/6_final.gds

# Layers of the ECO's GDS against the base's: every base layer equal, and the metal and via masks that differ
metal-eco-xor: $(TOP_DIR)/6_final.gds
	python3 scripts/base_layer_xor.py --threads $(THREADS) --masks $(BASE_TOP)/6_final.gds $(TOP_DIR)/6_final.gds \
	  | tee $(TOP_DIR)/eco_metal_xor.rpt

# Register reads over APB on the base's and the ECO's final netlists
metal-eco-sim: $(TOP_DIR)/6_final.v
	python3 scripts/id_read_sim.py --top-netlist $(BASE_TOP)/6_final.v --channel-netlist $(BUILD)/tic_channel/6_final.v \
	  --expect-id 54494301 --build $(BUILD)/sims/metal_eco_before
	python3 scripts/id_read_sim.py --top-netlist $(TOP_DIR)/6_final.v --channel-netlist $(BUILD)/tic_channel/6_final.v \
	  --expect-id 54494302 --build $(BUILD)/sims/metal_eco_after

# Floorplan and scan targets on the placed base, which the ECO leaves as it was
check-floorplan-tic_top: base $(TOP_DIR)/flow_env.sh
	source $(TOP_DIR)/flow_env.sh && LEVEL_DIR=$(CURDIR)/$(BASE_TOP) \
	  openroad -threads $(THREADS) -exit -no_init -log $(TOP_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# Picture of the ECO's region, with the used spares and the touched nets' new wires
images-metal-eco: $(TOP_DIR)/6_final.def
	python3 scripts/eco_region_image.py $(TOP_DIR)/6_final.def $(TOP_DIR)/eco_metal_used_spares.txt \
	  $(TOP_DIR)/eco_metal_rerouted.txt runs/tic_top_metal_eco.png \
	  --lef $$(source $(TOP_DIR)/flow_env.sh && echo $$SC_LEF)

# The ECO's own gates, each on a bad input, in a folder of their own: every one must fail with its own message
# Cells and nets: the final DEF with one filler moved by a site, and with one untouched net's first wire point moved.
# Markers: the router stopped after its first iteration. Antenna: the nets without the mending pass, their inputs taken
# from the copies with the fewest loads, however far.
DEMO_DIR = $(BUILD)/metal_eco_demos
demo_stage = source $(TOP_DIR)/flow_env.sh && mkdir -p $(DEMO_DIR)/$(1) && LEVEL_DIR=$(CURDIR)/$(DEMO_DIR)/$(1) \
  FLOW_SDC=$(abspath $(tic_top_SDC)) METAL_ECO_BASE=$(abspath $(BASE_TOP)) $(3) \
  openroad -threads $(THREADS) -exit -no_init -log $(DEMO_DIR)/$(1)/$(2).log flow/tic_top/$(2).tcl
expect_failure = if $(1) > $(DEMO_DIR)/$(2).out 2>&1; then echo "$(2): the gate passed a bad input"; exit 1; fi; \
  grep -qE "$(3)" $(DEMO_DIR)/$(2).out || { echo "$(2): failed without the gate's message"; tail -5 $(DEMO_DIR)/$(2).out; exit 1; }; \
  echo "$(2): failed as it must: $$(grep -m1 -E "$(3)" $(DEMO_DIR)/$(2).out)"

metal-eco-gate-demos: $(TOP_DIR)/6_final.def
	mkdir -p $(DEMO_DIR)
	python3 scripts/metal_eco_demo_inputs.py $(TOP_DIR)/6_final.def $(TOP_DIR)/eco_metal_touched_nets.txt $(DEMO_DIR)
	$(call expect_failure,python3 scripts/metal_eco_gates.py $(BASE_TOP)/6_final.def $(DEMO_DIR)/cell_moved.def \
	  $(TOP_DIR)/eco_metal_touched_nets.txt,cells_unchanged,entries of COMPONENTS differ)
	$(call expect_failure,python3 scripts/metal_eco_gates.py $(BASE_TOP)/6_final.def $(DEMO_DIR)/net_moved.def \
	  $(TOP_DIR)/eco_metal_touched_nets.txt,nets_held,untouched nets have other wiring)
	mkdir -p $(DEMO_DIR)/markers && cp $(TOP_DIR)/5_5_eco_metal_edit.def $(TOP_DIR)/eco_metal_touched_nets.txt \
	  $(TOP_DIR)/5_5_eco_metal_patches.tcl $(DEMO_DIR)/markers
	$(call expect_failure,$(call demo_stage,markers,eco_metal_route,METAL_ECO_ROUTE_ITERATIONS=1),router_markers,not clean: [1-9][0-9]* markers)
	$(call expect_failure,$(call demo_stage,antenna,eco_metal,METAL_ECO_COPY_CHOICE=lightest) && \
	  python3 scripts/def_patches_tcl.py $(DEMO_DIR)/antenna/5_5_eco_metal_edit.def $(DEMO_DIR)/antenna/5_5_eco_metal_patches.tcl && \
	  $(call demo_stage,antenna,eco_metal_route,METAL_ECO_MEND_LAYERS=),antenna,[1-9][0-9]* antenna violations)
