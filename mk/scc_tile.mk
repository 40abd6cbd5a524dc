# scc_tile physical flow

TILE_BUILD ?= build/scc_tile
TILE_FLOW := flow/scc_tile
TILE_NETLIST ?= build/scc_tile/synth.v
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs
TILE_ENV := BUILD_DIR=$(TILE_BUILD) NETLIST=$(TILE_NETLIST)
TILE_TCL := openroad -no_init -no_splash -threads 4 -exit
TILE_PYTHON := openroad -python -no_splash -threads 4 -exit

# Stamp each input by its content, so that a stage reruns when an input
# changes and never because one was only touched
tile_stamp = $(patsubst %,$(TILE_STAMPS)/%.sha,$(1))

$(TILE_STAMPS)/%.sha: % tile-force
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: tile-force
tile-force:

TILE_TCL_INPUTS := $(TILE_FLOW)/common.tcl $(TILE_FLOW)/config.tcl constraints/scc_tile_func.sdc
TILE_PY_INPUTS := $(TILE_FLOW)/config.tcl

# Run a Tcl stage and stop on a constraint that matches nothing
# Arguments: script, input database, log name, environment
define tile_tcl
	@mkdir -p $(TILE_LOGS)
	@echo "scc_tile: $(3)"
	@$(TILE_ENV) $(4) STAGE_INPUT=$(2) $(TILE_TCL) $(TILE_FLOW)/$(1).tcl > $(TILE_LOGS)/$(3).log 2>&1 || \
		{ tail -25 $(TILE_LOGS)/$(3).log; echo "scc_tile: $(3) failed, see $(TILE_LOGS)/$(3).log"; rm -f $@; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] ([a-z ]+ '[^']*' not found|.*no valid objects)" $(TILE_LOGS)/$(3).log || \
		{ echo "scc_tile: $(3) has a constraint that matches nothing"; rm -f $@; exit 1; }
	@grep -E "^(tns|wns|worst slack|Design area|ci_check|pdn:|views:|abstract:)" $(TILE_LOGS)/$(3).log | sed 's/^/scc_tile:   /' || true
endef

# Run a Python-on-OpenDB stage from one database to the next
define tile_python
	@mkdir -p $(TILE_LOGS)
	@echo "scc_tile: $(1)"
	@$(TILE_PYTHON) $(TILE_FLOW)/$(1).py $(2) $@ > $(TILE_LOGS)/$(1).log 2>&1 || \
		{ tail -25 $(TILE_LOGS)/$(1).log; echo "scc_tile: $(1) failed, see $(TILE_LOGS)/$(1).log"; rm -f $@; exit 1; }
	@grep -E "^$(firstword $(subst _, ,$(1)))" $(TILE_LOGS)/$(1).log | sed 's/^/scc_tile:   /' || true
endef

# Stages, each saving its database
$(TILE_BUILD)/1_link.odb: $(call tile_stamp,$(TILE_NETLIST) $(TILE_FLOW)/link.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,link,,link)

$(TILE_BUILD)/2_scan.odb: $(call tile_stamp,$(TILE_BUILD)/1_link.odb $(TILE_FLOW)/scan_swap.py)
	$(call tile_python,scan_swap,$(TILE_BUILD)/1_link.odb)

$(TILE_BUILD)/3_floorplan.odb: $(call tile_stamp,$(TILE_BUILD)/2_scan.odb $(TILE_FLOW)/floorplan.py $(TILE_PY_INPUTS))
	$(call tile_python,floorplan,$(TILE_BUILD)/2_scan.odb)

$(TILE_BUILD)/3_pins.odb: $(call tile_stamp,$(TILE_BUILD)/3_floorplan.odb $(TILE_FLOW)/pins.py $(TILE_PY_INPUTS))
	$(call tile_python,pins,$(TILE_BUILD)/3_floorplan.odb)

$(TILE_BUILD)/3_port_buffers.odb: $(call tile_stamp,$(TILE_BUILD)/3_pins.odb $(TILE_FLOW)/port_buffers.py)
	$(call tile_python,port_buffers,$(TILE_BUILD)/3_pins.odb)

$(TILE_BUILD)/4_pdn.odb: $(call tile_stamp,$(TILE_BUILD)/3_port_buffers.odb $(TILE_FLOW)/pdn.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,pdn,,pdn)

$(TILE_BUILD)/5_1_band.odb: $(call tile_stamp,$(TILE_BUILD)/4_pdn.odb $(TILE_FLOW)/band.py $(TILE_PY_INPUTS))
	$(call tile_python,band,$(TILE_BUILD)/4_pdn.odb)

$(TILE_BUILD)/5_2_gpl.odb: $(call tile_stamp,$(TILE_BUILD)/5_1_band.odb $(TILE_FLOW)/gpl.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,gpl,,gpl)

$(TILE_BUILD)/5_3_stitch.odb: $(call tile_stamp,$(TILE_BUILD)/5_2_gpl.odb $(TILE_FLOW)/stitch.py $(TILE_PY_INPUTS))
	$(call tile_python,stitch,$(TILE_BUILD)/5_2_gpl.odb)

$(TILE_BUILD)/5_4_gates.odb: $(call tile_stamp,$(TILE_BUILD)/5_3_stitch.odb $(TILE_FLOW)/clock_gates.py $(TILE_PY_INPUTS))
	$(call tile_python,clock_gates,$(TILE_BUILD)/5_3_stitch.odb)

$(TILE_BUILD)/5_place.odb: $(call tile_stamp,$(TILE_BUILD)/5_4_gates.odb $(TILE_FLOW)/place.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,place,,place)

$(TILE_BUILD)/6_cts.odb: $(call tile_stamp,$(TILE_BUILD)/5_place.odb $(TILE_FLOW)/cts.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,cts,,cts)

$(TILE_BUILD)/7_grt.odb: $(call tile_stamp,$(TILE_BUILD)/6_cts.odb $(TILE_FLOW)/grt.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,grt,,grt)

$(TILE_BUILD)/8_route.odb: $(call tile_stamp,$(TILE_BUILD)/7_grt.odb $(TILE_FLOW)/drt.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,drt,,drt)

# Repair the last setup misses on the extracted routed wires
$(TILE_BUILD)/8_1_parasitics.spef: $(call tile_stamp,$(TILE_BUILD)/8_route.odb $(TILE_FLOW)/extract.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,extract,,extract)

$(TILE_BUILD)/8_2_eco.odb: $(call tile_stamp,$(TILE_BUILD)/8_route.odb $(TILE_BUILD)/8_1_parasitics.spef $(TILE_FLOW)/eco.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,eco,,eco)
	@grep -E "^eco:" $(TILE_LOGS)/eco.log | tail -1 | sed 's/^/scc_tile:   /'

$(TILE_BUILD)/final.odb: $(call tile_stamp,$(TILE_BUILD)/8_2_eco.odb $(TILE_FLOW)/final.tcl $(TILE_TCL_INPUTS))
	$(call tile_tcl,final,,final)

# The final stage's netlist, wires and DEF, which the top's flat sessions
# read: a file that the stage did not write stops the build
$(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(TILE_BUILD)/final.def: $(TILE_BUILD)/final.odb
	@test -f $@ || { echo "scc_tile: $@ was not written by the final stage"; exit 1; }

$(TILE_BUILD)/final.gds: $(call tile_stamp,$(TILE_BUILD)/final.odb $(TILE_FLOW)/gds.py flow/common/gds_kit.py)
	@echo "scc_tile: gds"
	@klayout -zz -rd design=scc_tile -rd def_file=$(TILE_BUILD)/final.def -rd out_file=$@ \
		-r $(TILE_FLOW)/gds.py > $(TILE_LOGS)/gds.log 2>&1 || { tail -25 $(TILE_LOGS)/gds.log; exit 1; }

# Views for the top, one corner a session
TILE_VIEWS := $(TILE_BUILD)/views
# write_timing_model's view leaves out the derates: view_checks.tcl measures
# each input's derated checks in the same session, and view_patch.py puts
# them into the view as tables over the input transition. view_arcs.tcl
# measures each output's earliest and latest derated arrival at the view's
# loads, and view_arcs.py sets the clk arcs between them and writes the
# corner's largest ratio for the top's tile derate.
$(TILE_VIEWS)/scc_tile_%.lib: $(call tile_stamp,$(TILE_BUILD)/final.odb $(TILE_FLOW)/views.tcl $(TILE_FLOW)/clock_pin.tcl \
		scripts/view_checks.tcl scripts/view_patch.py scripts/view_arcs.tcl scripts/view_arcs.py $(TILE_TCL_INPUTS))
	@mkdir -p $(TILE_VIEWS)/model
	@rm -f $(TILE_VIEWS)/scc_tile_$*_arcs.txt
	$(call tile_tcl,views,$(TILE_BUILD)/final.odb,views_$*,CORNER=$* OUTPUT=$(TILE_VIEWS)/model/scc_tile_$*.lib \
		CHECKS=$(TILE_VIEWS)/model/scc_tile_$*_checks.tsv ARCS=$(TILE_VIEWS)/model/scc_tile_$*_arcs.tsv)
	@grep "^view_arcs:" $(TILE_LOGS)/views_$*.log | sed 's/^/scc_tile:   /'
	@python3 scripts/view_patch.py $(TILE_VIEWS)/model/scc_tile_$*.lib $(TILE_VIEWS)/model/scc_tile_$*_checks.tsv \
		$(TILE_VIEWS)/model/scc_tile_$*_checked.lib > $(TILE_LOGS)/views_$*_patch.log 2>&1 || \
		{ cat $(TILE_LOGS)/views_$*_patch.log; rm -f $@; exit 1; }
	@sed 's/^/scc_tile:   /' $(TILE_LOGS)/views_$*_patch.log
	@python3 scripts/view_arcs.py $(TILE_VIEWS)/model/scc_tile_$*_checked.lib $(TILE_VIEWS)/model/scc_tile_$*_arcs.tsv $@ \
		--corner $* --result $(TILE_VIEWS)/scc_tile_$*_arcs.txt > $(TILE_LOGS)/views_$*_arcs.log 2>&1 || \
		{ cat $(TILE_LOGS)/views_$*_arcs.log; rm -f $@ $(TILE_VIEWS)/scc_tile_$*_arcs.txt; exit 1; }
	@sed 's/^/scc_tile:   /' $(TILE_LOGS)/views_$*_arcs.log

$(TILE_VIEWS)/scc_tile.lef: $(call tile_stamp,$(TILE_BUILD)/final.odb $(TILE_FLOW)/abstract.tcl $(TILE_TCL_INPUTS))
	@mkdir -p $(TILE_VIEWS)
	$(call tile_tcl,abstract,$(TILE_BUILD)/final.odb,abstract,OUTPUT=$@)

.PHONY: tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-placed-lef
tile-floorplan: $(TILE_BUILD)/4_pdn.odb
tile-place: $(TILE_BUILD)/5_place.odb
tile-cts: $(TILE_BUILD)/6_cts.odb
tile-route: $(TILE_BUILD)/8_route.odb
tile-final: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds
tile-views: $(TILE_VIEWS)/scc_tile.lef $(TILE_VIEWS)/scc_tile_SS.lib $(TILE_VIEWS)/scc_tile_TT.lib \
	$(TILE_VIEWS)/scc_tile_FF.lib

# The views' clock-to-output arcs against the tile's own arrivals, at the
# fast and slow corners (scripts/view_spread.tcl and .py): a measurement for
# the records, which fails only when it can't be made. It reads a built
# tile as it stands and builds nothing.
TILE_SPREAD_LOAD ?= 2
.PHONY: tile-view-spread
tile-view-spread:
	@for file in $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef $(TILE_VIEWS)/scc_tile_FF.lib $(TILE_VIEWS)/scc_tile_SS.lib; do \
		test -f $$file || { echo "scc_tile: view spread needs $$file"; exit 1; }; done
	@mkdir -p $(TILE_VIEWS)/spread
	@for corner in FF SS; do \
		echo "scc_tile: view spread $$corner"; \
		$(TILE_ENV) CORNER=$$corner STAGE_INPUT=$(TILE_BUILD)/final.odb LOAD=$(TILE_SPREAD_LOAD) \
			OUT=$(TILE_VIEWS)/spread/arrivals_$$corner.tsv $(TILE_TCL) scripts/view_spread.tcl \
			> $(TILE_VIEWS)/spread/$$corner.log 2>&1 || { tail -20 $(TILE_VIEWS)/spread/$$corner.log; exit 1; }; \
		grep "^view spread:" $(TILE_VIEWS)/spread/$$corner.log; \
		python3 scripts/view_spread.py $(TILE_VIEWS)/scc_tile_$$corner.lib $(TILE_VIEWS)/spread/arrivals_$$corner.tsv \
			--load $(TILE_SPREAD_LOAD) --out $(TILE_VIEWS)/spread/spread_$$corner.tsv || exit 1; \
	done

# Derate of the tile instances for the top, from the views' largest ratios
# The top's stages stop when the committed copy differs from the one that
# the views of the tile it is built on give (TOP_TILE_VIEWS, mk/hubli_scc.mk).
# Views without a tile Liberty, as in the floorplan stages of continuous
# integration, time no path through the tiles, and are not compared.
TILE_DERATE := $(TILE_VIEWS)/hubli_scc_tile_derate.sdc
TILE_DERATE_COMMITTED ?= constraints/hubli_scc_tile_derate.sdc
TILE_DERATE_CORNERS := SS TT FF
TILE_DERATE_SDC := constraints/hubli_scc_func.sdc constraints/hubli_scc_shift.sdc
$(TILE_DERATE): $(foreach corner,$(TILE_DERATE_CORNERS),$(TILE_VIEWS)/scc_tile_$(corner).lib) scripts/tile_derate.py \
		$(TILE_DERATE_SDC)
	python3 scripts/tile_derate.py --corners "$(TILE_DERATE_CORNERS)" \
		$(addprefix --sdc ,$(TILE_DERATE_SDC)) --out $@ \
		$(foreach corner,$(TILE_DERATE_CORNERS),$(TILE_VIEWS)/scc_tile_$(corner)_arcs.txt) || { rm -f $@; exit 1; }

.PHONY: tile-derate tile-derate-update tile-derate-check tile-derate-negative view-arcs-negative
tile-derate: $(TILE_DERATE)

tile-derate-update: $(TILE_DERATE)
	cp $(TILE_DERATE) constraints/hubli_scc_tile_derate.sdc

TOP_TILE_DERATE = $(TOP_TILE_VIEWS)/hubli_scc_tile_derate.sdc
tile-derate-check: $(if $(filter $(TILE_VIEWS),$(TOP_TILE_VIEWS)),$(TILE_DERATE))
	@if [ -f $(TOP_TILE_DERATE) ]; then \
		cmp -s $(TOP_TILE_DERATE) $(TILE_DERATE_COMMITTED) || { diff $(TILE_DERATE_COMMITTED) $(TOP_TILE_DERATE); \
			echo "tile-derate: FAIL $(TILE_DERATE_COMMITTED) differs from $(TOP_TILE_DERATE), run make tile-derate-update"; \
			exit 1; }; \
		echo "tile-derate: $(TILE_DERATE_COMMITTED) is the one that $(TOP_TILE_VIEWS) gives"; \
	elif ls $(TOP_TILE_VIEWS)/scc_tile_*.lib > /dev/null 2>&1; then \
		echo "tile-derate: FAIL $(TOP_TILE_VIEWS) has tile Liberty views but no $(notdir $(TOP_TILE_DERATE))"; exit 1; \
	else \
		echo "tile-derate: $(TOP_TILE_VIEWS) has no tile Liberty, so no path through the tiles is timed and the derate is not compared"; \
	fi

# The check must fail on a committed derate with another late figure
tile-derate-negative: $(TILE_DERATE)
	@mkdir -p $(TILE_NEGATIVE)
	sed 's/-late [0-9.]*/-late 1.001/' $(TILE_DERATE) > $(TILE_NEGATIVE)/tile_derate.sdc
	@! cmp -s $(TILE_NEGATIVE)/tile_derate.sdc $(TILE_DERATE) || { echo "tile-derate-negative: the bad copy is not different"; exit 1; }
	@if $(MAKE) --no-print-directory tile-derate-check TOP_TILE_VIEWS=$(TILE_VIEWS) \
		TILE_DERATE_COMMITTED=$(TILE_NEGATIVE)/tile_derate.sdc > $(TILE_NEGATIVE)/tile_derate.log 2>&1; then \
		cat $(TILE_NEGATIVE)/tile_derate.log; echo "tile-derate-negative: the check passed a changed derate"; exit 1; fi
	@grep "tile-derate: FAIL $(TILE_NEGATIVE)/tile_derate.sdc differs" $(TILE_NEGATIVE)/tile_derate.log || \
		{ cat $(TILE_NEGATIVE)/tile_derate.log; echo "tile-derate-negative: the check failed for another reason"; exit 1; }
	@echo "tile-derate-negative: the changed derate was caught"

# The arc patch must fail on a measurement with a row removed, and on one
# whose window leaves out the model's value
VIEW_ARCS_CORNER ?= FF
VIEW_ARCS_MODEL := $(TILE_VIEWS)/model/scc_tile_$(VIEW_ARCS_CORNER)
view-arcs-negative: $(TILE_VIEWS)/scc_tile_$(VIEW_ARCS_CORNER).lib
	@mkdir -p $(TILE_NEGATIVE)
	sed '4d' $(VIEW_ARCS_MODEL)_arcs.tsv > $(TILE_NEGATIVE)/arcs_short.tsv
	@if python3 scripts/view_arcs.py $(VIEW_ARCS_MODEL)_checked.lib $(TILE_NEGATIVE)/arcs_short.tsv $(TILE_NEGATIVE)/short.lib \
		--corner $(VIEW_ARCS_CORNER) --result $(TILE_NEGATIVE)/short_arcs.txt > $(TILE_NEGATIVE)/arcs_short.log 2>&1; then \
		echo "view-arcs-negative: the patch passed a measurement with a row removed"; exit 1; fi
	@grep "view_arcs: FAIL .* differ from the measured loads" $(TILE_NEGATIVE)/arcs_short.log || \
		{ cat $(TILE_NEGATIVE)/arcs_short.log; echo "view-arcs-negative: the patch failed for another reason"; exit 1; }
	@echo "view-arcs-negative: the removed row was caught"
	awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$6 = $$5 } { print }' $(VIEW_ARCS_MODEL)_arcs.tsv > $(TILE_NEGATIVE)/arcs_narrow.tsv
	@if python3 scripts/view_arcs.py $(VIEW_ARCS_MODEL)_checked.lib $(TILE_NEGATIVE)/arcs_narrow.tsv $(TILE_NEGATIVE)/narrow.lib \
		--corner $(VIEW_ARCS_CORNER) --result $(TILE_NEGATIVE)/narrow_arcs.txt > $(TILE_NEGATIVE)/arcs_narrow.log 2>&1; then \
		echo "view-arcs-negative: the patch passed a window without the model's value"; exit 1; fi
	@grep "view_arcs: FAIL .* outside the derated window" $(TILE_NEGATIVE)/arcs_narrow.log || \
		{ cat $(TILE_NEGATIVE)/arcs_narrow.log; echo "view-arcs-negative: the patch failed for another reason"; exit 1; }
	@echo "view-arcs-negative: the window without the model's value was caught"

# Abstract of the placed tile, so that the top floorplan can start early
tile-placed-lef: $(TILE_BUILD)/5_place.odb
	@mkdir -p $(TILE_VIEWS)
	$(call tile_tcl,abstract,$(TILE_BUILD)/5_place.odb,abstract_placed,OUTPUT=$(TILE_VIEWS)/scc_tile.lef)

# Floorplan and scan targets of the placed tile
TILE_CHECKED ?= $(TILE_BUILD)/5_place.odb
.PHONY: tile-check tile-check-negative
tile-check: $(TILE_CHECKED) $(TILE_BUILD)/3_port_buffers.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py \
		--floorplan $(TILE_BUILD)/3_port_buffers.odb --config $(TILE_FLOW)/config.tcl $(TILE_CHECKED)

# The check must fail on a tile with chain_si[0] moved to the south edge
TILE_NEGATIVE := $(TILE_BUILD)/negative
tile-check-negative: $(TILE_BUILD)/5_place.odb $(TILE_BUILD)/3_port_buffers.odb
	@mkdir -p $(TILE_NEGATIVE)
	openroad -python -no_splash -exit tests/cases/move_chain_pin.py $< $(TILE_NEGATIVE)/moved_pin.odb
	@if openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(TILE_BUILD)/3_port_buffers.odb \
		--config $(TILE_FLOW)/config.tcl $(TILE_NEGATIVE)/moved_pin.odb > $(TILE_NEGATIVE)/check.log 2>&1; then \
		echo "tile-check-negative: the check passed a tile with a pin on the wrong edge"; exit 1; fi
	@grep "FAIL pin side: chain_si\[0\]" $(TILE_NEGATIVE)/check.log || \
		{ echo "tile-check-negative: the check failed for another reason"; cat $(TILE_NEGATIVE)/check.log; exit 1; }
	@echo "tile-check-negative: the moved pin was caught"

# Continuous integration: placement, constraints, early sign-off, floorplan
.PHONY: ci-tile
ci-tile: $(TILE_BUILD)/5_place.odb
	$(call tile_tcl,ci_check,$(TILE_BUILD)/5_place.odb,ci_check_func,MODE=func)
	$(call tile_tcl,ci_check,$(TILE_BUILD)/5_place.odb,ci_check_shift,MODE=shift)
	signoff run signoff/scc_tile.toml --early $(TILE_BUILD)/5_place.odb --out build/signoff_tile_early
	$(MAKE) --no-print-directory tile-check TILE_CHECKED=$(TILE_BUILD)/5_place.odb
	$(MAKE) --no-print-directory tile-check-negative

# Picture of the placed tile for runs/
.PHONY: tile-picture
tile-picture: $(TILE_BUILD)/5_place.odb
	@mkdir -p $(TILE_LOGS)
	$(TILE_PYTHON) $(TILE_FLOW)/layout_boxes.py $< $(TILE_BUILD)/placed_boxes.json > $(TILE_LOGS)/picture.log 2>&1
	$(PYTHON_EXE) $(TILE_FLOW)/picture.py $(TILE_BUILD)/placed_boxes.json runs/scc_tile_placed.png
