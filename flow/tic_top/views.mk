# Top views

.PHONY: views check-views

VIEWS_DIR = $(BUILD)/views
VIEW_MODES = func_h func_l scan_shift
VIEW_CORNERS = slow typ fast

VIEW_INPUTS = $(addprefix $(BUILD)/tic_top/,6_final.odb 6_final.v 6_final.gds 6_final.spef flow_env.sh) \
  $(addprefix $(BUILD)/tic_channel/,6_final.odb 6_final.v 6_final.spef) \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/tic_channel/tic_channel_$(corner).lib)

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,tic_top.gds tic_top.lef tic_top.v tic_channel.v \
  $(foreach corner,$(VIEW_CORNERS),tic_top_$(corner).spef tic_channel_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),tic_top_$(mode).sdc model/tic_top_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),tic_top_$(mode)_$(corner).lib)))

# Stamp
$(VIEWS_DIR)/views.stamp: $(VIEW_INPUTS) FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) flow/tic_top/views.tcl $(COMMON_TCL) flow/common/parasitics.tcl \
	  $(wildcard constraints/tic_top_*.sdc))

# Run one views session of the top
view_session = $(call stage,tic_top,views,VIEW=$(1) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) $(2),_$(3))

# Write the views
# The layout session writes each corner's parasitics, which the later sessions read. Each mode's constraints are
# resolved with the level's sign-off corners loaded, and each timing view has a session with its one corner.
$(VIEW_FILES) &: $(VIEWS_DIR)/views.stamp
	$(call view_session,layout,CORNERS="$(VIEW_CORNERS)",layout)
	$(foreach mode,$(VIEW_MODES),$(call view_session,sdc,VIEW_MODE=$(mode),sdc_$(mode))$(newline))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call view_session,liberty,VIEW_MODE=$(mode) CORNERS=$(corner),liberty_$(mode)_$(corner))$(newline)))

views: $(VIEW_FILES)

# Read every view back
check-views: $(VIEW_FILES)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --threads $(THREADS)
