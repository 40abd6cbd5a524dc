# Hand-off views of both levels

VIEWS_OUT ?= build/views
VIEWS_SDC_DIR ?= constraints
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_THREADS := 2
VIEWS_TCL := env THREADS=$(VIEWS_THREADS) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STAMPS := $(VIEWS_OUT)/stamps
VIEWS_TILE := $(VIEWS_OUT)/scc_tile
VIEWS_TOP := $(VIEWS_OUT)/hubli_scc
VIEWS_SCRIPTS := scripts/hier_kit.tcl

# Stamp each database and layout by its content
# The stamp reads its file without depending on it, so that make views
# never starts the tile or top flow.
views_stamp = $(patsubst %,$(VIEWS_STAMPS)/%.sha,$(1))

$(VIEWS_STAMPS)/%.sha: views-force
	@test -f $* || { echo "views: no $*, so build its level first (make tile-final, make top-final)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

.PHONY: views-force
views-force:

# Run one session, keep its log, and stop on a constraint that matches nothing
# Arguments: title, log, command
define views_run
	@mkdir -p $(dir $(2)) $(@D)
	@echo "views: $(1)"
	@$(3) > $(2) 2>&1 || { tail -25 $(2); echo "views: $(1) failed, see $(2)"; rm -f $@; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].*(not found|no valid objects)" $(2) || \
		{ echo "views: $(1) has a constraint that matches nothing"; rm -f $@; exit 1; }
	@grep -E "^(views|abstract|view_arcs):" $(2) | sed 's/^/  /' || true
endef

# Put the derated checks into a model: views folder, view name, the inputs
# that the SDC bounds with set_max_delay (view_patch.py, BOUND_PORTS), and
# the patched view if it is not the target
VIEWS_LIBERTY_SCRIPTS := scripts/view_checks.tcl scripts/view_patch.py
define views_patch
	@python3 scripts/view_patch.py $(1)/model/$(2).lib $(1)/model/$(2)_checks.tsv $(or $(4),$@) $(3) \
		> $(1)/logs/$(2)_patch.log 2>&1 || { cat $(1)/logs/$(2)_patch.log; rm -f $@; exit 1; }
	@sed 's/^/  /' $(1)/logs/$(2)_patch.log
endef

# Session inputs
# Arguments: level views folder, database, corner (CORNER for every corner)
views_spef_env = VIEWS_DB=$(2) VIEWS_SPEF=$(1)/$(notdir $(1))_$(3).spef
VIEWS_TOP_BLOCKS := VIEWS_BLOCK_LIBS=$(VIEWS_TILE)/scc_tile_CORNER.lib

# Tile
VIEWS_TILE_DB := $(TILE_BUILD)/final.odb
VIEWS_TILE_GDS := $(TILE_BUILD)/final.gds
VIEWS_TILE_FILES := $(addprefix $(VIEWS_TILE)/scc_tile,.gds .lef .v \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE)/reports/scc_tile_$(mode)_$(corner).tsv))

$(VIEWS_TILE)/scc_tile.gds: $(call views_stamp,$(VIEWS_TILE_GDS))
	@mkdir -p $(@D)
	cp $(VIEWS_TILE_GDS) $@

# Take the abstract from the tile flow's own script
$(VIEWS_TILE)/scc_tile.lef: $(call views_stamp,$(VIEWS_TILE_DB)) flow/scc_tile/abstract.tcl flow/scc_tile/common.tcl \
		flow/scc_tile/config.tcl
	$(call views_run,scc_tile abstract,$(VIEWS_TILE)/logs/abstract.log,\
		BUILD_DIR=$(TILE_BUILD) STAGE_INPUT=$(VIEWS_TILE_DB) OUTPUT=$@ $(VIEWS_TCL) flow/scc_tile/abstract.tcl)

$(VIEWS_TILE)/scc_tile.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE)/scc_tile_$(corner).spef) &: \
		$(call views_stamp,$(VIEWS_TILE_DB)) scripts/views_extract.tcl $(VIEWS_SCRIPTS)
	$(call views_run,scc_tile netlist and parasitics,$(VIEWS_TILE)/logs/extract.log,\
		VIEWS_DB=$(VIEWS_TILE_DB) VIEWS_DIR=$(VIEWS_TILE) $(VIEWS_TCL) scripts/views_extract.tcl)

# The clk arcs get the derated window as in the tile flow's own views
# (mk/scc_tile.mk), so that both are the same file for one database.
$(VIEWS_TILE)/scc_tile_%.lib: $(VIEWS_TILE)/scc_tile_%.spef $(call views_stamp,$(VIEWS_TILE_DB)) \
		$(VIEWS_SDC_DIR)/scc_tile_func.sdc scripts/views_liberty.tcl $(VIEWS_LIBERTY_SCRIPTS) \
		scripts/view_arcs.tcl scripts/view_arcs.py flow/scc_tile/clock_pin.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_TILE)/model
	@rm -f $(VIEWS_TILE)/model/scc_tile_$*_arcs.txt
	$(call views_run,scc_tile $* Liberty,$(VIEWS_TILE)/logs/liberty_$*.log,\
		$(call views_spef_env,$(VIEWS_TILE),$(VIEWS_TILE_DB),$*) VIEWS_CORNER=$* VIEWS_BLOCK_LIBS= \
		VIEWS_SDC=$(VIEWS_SDC_DIR)/scc_tile_func.sdc VIEWS_OUTPUT=$(VIEWS_TILE)/model/scc_tile_$*.lib \
		VIEWS_CHECKS=$(VIEWS_TILE)/model/scc_tile_$*_checks.tsv VIEWS_CHECK_METHOD=search \
		VIEWS_ARCS=$(VIEWS_TILE)/model/scc_tile_$*_arcs.tsv $(VIEWS_TCL) scripts/views_liberty.tcl)
	$(call views_patch,$(VIEWS_TILE),scc_tile_$*,,$(VIEWS_TILE)/model/scc_tile_$*_checked.lib)
	@python3 scripts/view_arcs.py $(VIEWS_TILE)/model/scc_tile_$*_checked.lib $(VIEWS_TILE)/model/scc_tile_$*_arcs.tsv $@ \
		--corner $* --result $(VIEWS_TILE)/model/scc_tile_$*_arcs.txt > $(VIEWS_TILE)/logs/scc_tile_$*_arcs.log 2>&1 || \
		{ cat $(VIEWS_TILE)/logs/scc_tile_$*_arcs.log; rm -f $@ $(VIEWS_TILE)/model/scc_tile_$*_arcs.txt; exit 1; }
	@sed 's/^/  /' $(VIEWS_TILE)/logs/scc_tile_$*_arcs.log

# Each mode's SDC, with the port delays resolved for every corner
$(VIEWS_TILE)/scc_tile_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE)/scc_tile_$(corner).spef) \
		$(call views_stamp,$(VIEWS_TILE_DB)) $(VIEWS_SDC_DIR)/scc_tile_%.sdc scripts/views_sdc.tcl $(VIEWS_SCRIPTS)
	$(call views_run,scc_tile $* SDC,$(VIEWS_TILE)/logs/sdc_$*.log,\
		$(call views_spef_env,$(VIEWS_TILE),$(VIEWS_TILE_DB),CORNER) VIEWS_MODE=$* VIEWS_BLOCK_LIBS= \
		VIEWS_SDC=$(VIEWS_SDC_DIR)/scc_tile_$*.sdc VIEWS_OUTPUT=$@ $(VIEWS_TCL) scripts/views_sdc.tcl)

# Clock insertion of each mode at each corner
$(VIEWS_TILE)/reports/scc_tile_%.tsv: $(VIEWS_TILE)/scc_tile_SS.spef $(call views_stamp,$(VIEWS_TILE_DB)) \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_DIR)/scc_tile_$(mode).sdc) scripts/views_clocks.tcl $(VIEWS_SCRIPTS)
	$(call views_run,scc_tile clocks in $(subst _, at ,$*),$(VIEWS_TILE)/logs/clocks_$*.log,\
		$(call views_spef_env,$(VIEWS_TILE),$(VIEWS_TILE_DB),$(lastword $(subst _, ,$*))) \
		VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) VIEWS_BLOCK_LIBS= \
		VIEWS_SDC=$(VIEWS_SDC_DIR)/scc_tile_$(firstword $(subst _, ,$*)).sdc VIEWS_REPORT=$@ \
		$(VIEWS_TCL) scripts/views_clocks.tcl)

# Top
VIEWS_TOP_DB := $(TOP_BUILD)/final.odb
VIEWS_TOP_GDS := $(TOP_BUILD)/final.gds
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/hubli_scc,.gds .lef .v \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc)) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/reports/hubli_scc_$(mode)_$(corner).tsv))

$(VIEWS_TOP)/hubli_scc.gds: $(call views_stamp,$(VIEWS_TOP_GDS))
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_GDS) $@

$(VIEWS_TOP)/hubli_scc.lef: $(call views_stamp,$(VIEWS_TOP_DB)) flow/hubli_scc/abstract.tcl
	$(call views_run,hubli_scc abstract,$(VIEWS_TOP)/logs/abstract.log,\
		STAGE_INPUT=$(VIEWS_TOP_DB) OUTPUT=$@ $(VIEWS_TCL) flow/hubli_scc/abstract.tcl)

$(VIEWS_TOP)/hubli_scc.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/hubli_scc_$(corner).spef) &: \
		$(call views_stamp,$(VIEWS_TOP_DB)) scripts/views_extract.tcl $(VIEWS_SCRIPTS)
	$(call views_run,hubli_scc netlist and parasitics,$(VIEWS_TOP)/logs/extract.log,\
		VIEWS_DB=$(VIEWS_TOP_DB) VIEWS_DIR=$(VIEWS_TOP) $(VIEWS_TCL) scripts/views_extract.tcl)

# The top's mode SDCs read the tile derate by this fixed path
VIEWS_TOP_DERATE := constraints/hubli_scc_tile_derate.sdc

# The top's reset inputs, bounded to one mem_clk period by set_max_delay
# (constraints/hubli_scc_func.sdc, Resets)
VIEWS_TOP_BOUND_INPUTS := fab_rst_n,mem_rst_n

# Time the top through the tile's views of the same corner
$(VIEWS_TOP)/hubli_scc_%.lib: $(VIEWS_TOP)/hubli_scc_%.spef $(VIEWS_TILE)/scc_tile_%.lib $(call views_stamp,$(VIEWS_TOP_DB)) \
		$(VIEWS_SDC_DIR)/hubli_scc_func.sdc $(VIEWS_TOP_DERATE) scripts/views_liberty.tcl $(VIEWS_LIBERTY_SCRIPTS) \
		$(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_TOP)/model
	$(call views_run,hubli_scc $* Liberty,$(VIEWS_TOP)/logs/liberty_$*.log,\
		$(call views_spef_env,$(VIEWS_TOP),$(VIEWS_TOP_DB),$*) VIEWS_CORNER=$* $(VIEWS_TOP_BLOCKS) \
		VIEWS_SDC=$(VIEWS_SDC_DIR)/hubli_scc_func.sdc VIEWS_OUTPUT=$(VIEWS_TOP)/model/hubli_scc_$*.lib \
		VIEWS_CHECKS=$(VIEWS_TOP)/model/hubli_scc_$*_checks.tsv VIEWS_CHECK_METHOD=vertex VIEWS_ARCS= \
		$(VIEWS_TCL) scripts/views_liberty.tcl)
	$(call views_patch,$(VIEWS_TOP),hubli_scc_$*,$(VIEWS_TOP_BOUND_INPUTS))

$(VIEWS_TOP)/hubli_scc_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/hubli_scc_$(corner).spef \
		$(VIEWS_TILE)/scc_tile_$(corner).lib) $(call views_stamp,$(VIEWS_TOP_DB)) $(VIEWS_SDC_DIR)/hubli_scc_%.sdc \
		$(VIEWS_TOP_DERATE) scripts/views_sdc.tcl $(VIEWS_SCRIPTS)
	$(call views_run,hubli_scc $* SDC,$(VIEWS_TOP)/logs/sdc_$*.log,\
		$(call views_spef_env,$(VIEWS_TOP),$(VIEWS_TOP_DB),CORNER) VIEWS_MODE=$* $(VIEWS_TOP_BLOCKS) \
		VIEWS_SDC=$(VIEWS_SDC_DIR)/hubli_scc_$*.sdc VIEWS_OUTPUT=$@ $(VIEWS_TCL) scripts/views_sdc.tcl)

$(VIEWS_TOP)/reports/hubli_scc_%.tsv: $(VIEWS_TOP)/hubli_scc_SS.spef \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE)/scc_tile_$(corner).lib) $(call views_stamp,$(VIEWS_TOP_DB)) \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_DIR)/hubli_scc_$(mode).sdc) $(VIEWS_TOP_DERATE) scripts/views_clocks.tcl \
		$(VIEWS_SCRIPTS)
	$(call views_run,hubli_scc clocks in $(subst _, at ,$*),$(VIEWS_TOP)/logs/clocks_$*.log,\
		$(call views_spef_env,$(VIEWS_TOP),$(VIEWS_TOP_DB),$(lastword $(subst _, ,$*))) \
		VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) $(VIEWS_TOP_BLOCKS) \
		VIEWS_SDC=$(VIEWS_SDC_DIR)/hubli_scc_$(firstword $(subst _, ,$*)).sdc VIEWS_REPORT=$@ \
		$(VIEWS_TCL) scripts/views_clocks.tcl)

# Both levels, one session at a time
.PHONY: views views-tile views-top
views-tile: $(VIEWS_TILE_FILES)
	@echo "views: scc_tile views of $(TILE_BUILD) in $(VIEWS_TILE)"

views-top: $(VIEWS_TOP_FILES)
	@echo "views: hubli_scc views of $(TOP_BUILD) in $(VIEWS_TOP)"

views: views-tile views-top
