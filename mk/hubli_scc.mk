# hubli_scc physical flow

TOP_BUILD ?= build/hubli_scc
TOP_FLOW := flow/hubli_scc
TOP_NETLIST ?= build/hubli_scc/synth.v
TOP_TILE_VIEWS ?= build/scc_tile/views
TOP_TILE_GDS ?= build/scc_tile/final.gds
# The tile's netlist and extracted wires, for the flat sessions of the last
# chain balance
TOP_TILE_BUILD ?= build/scc_tile
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ENV = BUILD_DIR=$(TOP_BUILD) SYNTH_NETLIST=$(TOP_NETLIST) TILE_VIEWS=$(TOP_TILE_VIEWS)
TOP_PYTHON := openroad -python -no_splash -threads 4 -exit
TOP_TCL := openroad -no_init -no_splash -threads 4 -exit
# Detailed routing runs on twelve threads, pinned so that it repeats exactly
TOP_ROUTE_TCL := env THREADS=12 openroad -no_init -no_splash -threads 12 -exit

# Stamp each input by its content, so that a stage reruns when an input
# changes and never because one was only touched
top_stamp = $(patsubst %,$(TOP_STAMPS)/%.sha,$(1))

$(TOP_STAMPS)/%.sha: % top-force
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: top-force
top-force:

TOP_SETUP := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/load.tcl constraints/hubli_scc_func.sdc constraints/hubli_scc_shift.sdc \
	constraints/hubli_scc_tile_derate.sdc $(TOP_TILE_VIEWS)/scc_tile.lef

# Stop when the committed tile derate is not the one that the tile's views
# give (tile-derate-check, mk/scc_tile.mk)
$(TOP_STAMPS)/constraints/hubli_scc_tile_derate.sdc.sha: tile-derate-check

TOP_TIMING := $(TOP_SETUP) $(TOP_TILE_VIEWS)/scc_tile_SS.lib $(TOP_TILE_VIEWS)/scc_tile_FF.lib

# Run one stage on the previous stage's database and keep its log
# Arguments: tool and script, input database
define top_stage
	@mkdir -p $(TOP_BUILD)
	@echo "hubli_scc: $(notdir $(basename $@))"
	@$(TOP_ENV) STAGE_INPUT=$(2) $(1) > $(basename $@).log 2>&1 || \
		{ tail -30 $(basename $@).log; echo "hubli_scc: $(notdir $(basename $@)) failed, see $(basename $@).log"; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\].*(not found|no valid objects)" $(basename $@).log || \
		{ echo "hubli_scc: $(notdir $(basename $@)) has a constraint that matches nothing"; exit 1; }
	@grep -E "^(tns|wns|worst slack|Design area|tile |die |head |chain |west |mem_clk |VDD:|VSS:|scan|head pack|clock latency|port buffers|final:|\[INFO GRT-0096\]|Total wire length|\[INFO DRT-0198\])" \
		$(basename $@).log | sed 's/^/hubli_scc:   /' || true
endef

# Stages, each saving its database
$(TOP_BUILD)/1_floorplan.odb: $(call top_stamp,$(TOP_FLOW)/floorplan.py $(TOP_SETUP) $(TOP_NETLIST))
	$(call top_stage,$(TOP_PYTHON) $(TOP_FLOW)/floorplan.py,)

$(TOP_BUILD)/2_pins.odb: $(call top_stamp,$(TOP_FLOW)/pins.py $(TOP_BUILD)/1_floorplan.odb $(TOP_SETUP))
	$(call top_stage,$(TOP_PYTHON) $(TOP_FLOW)/pins.py,$(TOP_BUILD)/1_floorplan.odb)

$(TOP_BUILD)/3_port_buffers.odb: $(call top_stamp,$(TOP_FLOW)/port_buffers.py $(TOP_BUILD)/2_pins.odb $(TOP_SETUP))
	$(call top_stage,$(TOP_PYTHON) $(TOP_FLOW)/port_buffers.py,$(TOP_BUILD)/2_pins.odb)

$(TOP_BUILD)/4_power_grid.odb: $(call top_stamp,$(TOP_FLOW)/power_grid.py $(TOP_FLOW)/power_grid.tcl $(TOP_FLOW)/supply_connect.tcl $(TOP_BUILD)/3_port_buffers.odb $(TOP_SETUP))
	$(call top_stage,$(TOP_PYTHON) $(TOP_FLOW)/power_grid.py,$(TOP_BUILD)/3_port_buffers.odb)

$(TOP_BUILD)/5_global_place.odb: $(call top_stamp,$(TOP_FLOW)/global_place.tcl $(TOP_BUILD)/4_power_grid.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/global_place.tcl,$(TOP_BUILD)/4_power_grid.odb)

$(TOP_BUILD)/5_head_pack.odb: $(call top_stamp,$(TOP_FLOW)/head_pack.py $(TOP_BUILD)/5_global_place.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_PYTHON) $(TOP_FLOW)/head_pack.py,$(TOP_BUILD)/5_global_place.odb)

$(TOP_BUILD)/5_scan.odb: $(call top_stamp,$(TOP_FLOW)/scan.py $(TOP_BUILD)/5_head_pack.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_PYTHON) $(TOP_FLOW)/scan.py,$(TOP_BUILD)/5_head_pack.odb)

$(TOP_BUILD)/5_place.odb: $(call top_stamp,$(TOP_FLOW)/place.tcl $(TOP_BUILD)/5_scan.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/place.tcl,$(TOP_BUILD)/5_scan.odb)

$(TOP_BUILD)/6_1_tree.odb: $(call top_stamp,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_BUILD)/5_place.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/5_place.odb)

$(TOP_BUILD)/6_cts.odb: $(call top_stamp,$(TOP_FLOW)/cts_repair.tcl $(TOP_BUILD)/6_1_tree.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/cts_repair.tcl,$(TOP_BUILD)/6_1_tree.odb)

$(TOP_BUILD)/7_1_clock_balance.odb: $(call top_stamp,$(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_BUILD)/6_cts.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/clock_balance.tcl,$(TOP_BUILD)/6_cts.odb)

$(TOP_BUILD)/7_2_global_route.odb: $(call top_stamp,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/chain_pad.tcl $(TOP_BUILD)/7_1_clock_balance.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/global_route.tcl,$(TOP_BUILD)/7_1_clock_balance.odb)

$(TOP_BUILD)/7_3_shift_hold.odb: $(call top_stamp,$(TOP_FLOW)/shift_hold.tcl $(TOP_FLOW)/shift_scan_en.tcl $(TOP_BUILD)/7_2_global_route.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/shift_hold.tcl,$(TOP_BUILD)/7_2_global_route.odb)

$(TOP_BUILD)/8_route.odb: $(call top_stamp,$(TOP_FLOW)/route.tcl $(TOP_BUILD)/7_3_shift_hold.odb $(TOP_TIMING))
	$(call top_stage,$(TOP_ROUTE_TCL) $(TOP_FLOW)/route.tcl,$(TOP_BUILD)/7_3_shift_hold.odb)

# The router's marker reports, written by the stage that routes and read by
# the stage after it: a report that its stage did not write stops the build
define top_drc_report
$(TOP_BUILD)/$(1)_drc.rpt: $(TOP_BUILD)/$(1).odb
	@test -f $$@ || { echo "hubli_scc: $$@ was not written by stage $(1)"; exit 1; }
endef
$(foreach stage,8_route 8_2_eco 8_3_shift,$(eval $(call top_drc_report,$(stage))))

# Repair the last timing misses on the extracted routed wires
$(TOP_BUILD)/8_1_parasitics.spef: $(call top_stamp,$(TOP_FLOW)/eco_extract.tcl $(TOP_BUILD)/8_route.odb $(TOP_SETUP))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/eco_extract.tcl,$(TOP_BUILD)/8_route.odb)

$(TOP_BUILD)/8_2_eco.odb: $(call top_stamp,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_slack.tcl $(TOP_FLOW)/chain_pad.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/eco_snapshot.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_BUILD)/8_route.odb $(TOP_BUILD)/8_route_drc.rpt $(TOP_BUILD)/8_1_parasitics.spef $(TOP_TIMING))
	$(call top_stage,$(TOP_ROUTE_TCL) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/8_route.odb)

# Repair hold in shift in a session of its own
$(TOP_BUILD)/8_3_shift.odb: $(call top_stamp,$(TOP_FLOW)/eco_shift.tcl $(TOP_FLOW)/shift_scan_en.tcl $(TOP_FLOW)/eco_snapshot.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_BUILD)/8_2_eco.odb $(TOP_BUILD)/8_1_parasitics.spef $(TOP_TIMING))
	$(call top_stage,$(TOP_ROUTE_TCL) $(TOP_FLOW)/eco_shift.tcl,$(TOP_BUILD)/8_2_eco.odb)

# TOP_SHIFT_ECO = 1 takes the final database from the shift ECO
# On run 17 the shift repair changed 5,985 cells, and its reroute of 21,482
# nets did not fit the session, so that run was finished without it. Hold
# in shift is now repaired at global route (shift_hold.tcl), and on run 20
# the shift misses after routing were the stim_valid inputs and the tiles'
# chain_so inputs: the shift ECO leaves the chain_so nets alone, and hold
# cells on stim_valid would take its func setup at SS, which a shift
# session does not see. The default is therefore the func ECO alone, as
# runs 17, 20 and 21 were finished.
TOP_SHIFT_ECO ?= 0
TOP_ECO_OUT := $(if $(filter 1,$(TOP_SHIFT_ECO)),$(TOP_BUILD)/8_3_shift.odb,$(TOP_BUILD)/8_2_eco.odb)
TOP_ECO_DRC := $(basename $(TOP_ECO_OUT))_drc.rpt

# The ECO stages after the first: the last ECO (8_5) repairs slew, hold and
# setup on the first ECO's extracted wires and routes to no marker; the
# chain track (8_7) gives each tile's clock branch the corner tracking,
# centres the chain_so pads again and repairs what they leave; two balances
# to flat timing (8_13, 8_14) centre the pads once more against both the
# tile's views and flat timing; the output ECO (8_15) repairs setup on the
# paths that leave the tiles, which the balances leave as they find them,
# with a clock delay in front of a capture register where resizing falls
# short. On top run 29 (commit c34402e, whose make
# files run them) the slew stages 8_4 and 8_8 changed no cell, and the
# balances 8_9, 8_11 and 8_12 found no short input; the balances 8_6 and
# 8_10 and the pairs of 8_11 did the work that 8_7, 8_13 and 8_14 do again
# (8_13 pairs). Each stage takes 30 to 40 minutes, and the thirteen stages
# with the route did not fit in one working day. eco_slew.tcl and
# chain_pair.tcl stay in flow/hubli_scc but are no stage of this flow.
$(TOP_BUILD)/8_5_parasitics.spef: $(call top_stamp,$(TOP_FLOW)/eco_extract.tcl $(TOP_ECO_OUT) $(TOP_SETUP))
	$(call top_stage,env SPEF_OUT=$@ $(TOP_TCL) $(TOP_FLOW)/eco_extract.tcl,$(TOP_ECO_OUT))

$(TOP_BUILD)/8_5_final_eco.odb: $(call top_stamp,$(TOP_FLOW)/eco_final.tcl $(TOP_FLOW)/chain_pad.tcl $(TOP_FLOW)/eco_snapshot.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_ECO_OUT) $(TOP_ECO_DRC) $(TOP_BUILD)/8_5_parasitics.spef $(TOP_TIMING))
	$(call top_stage,env ECO_DRC=$(TOP_ECO_DRC) $(TOP_ROUTE_TCL) $(TOP_FLOW)/eco_final.tcl,$(TOP_ECO_OUT))

# Give each tile's clock branch the corner tracking that widens its window,
# after clock delays in front of the registers short on a path from a
# tile, centre the pads again and repair what they leave (chain_track.tcl)
$(TOP_BUILD)/8_7_parasitics.spef: $(call top_stamp,$(TOP_FLOW)/eco_extract.tcl $(TOP_BUILD)/8_5_final_eco.odb $(TOP_SETUP))
	$(call top_stage,env SPEF_OUT=$@ $(TOP_TCL) $(TOP_FLOW)/eco_extract.tcl,$(TOP_BUILD)/8_5_final_eco.odb)

$(TOP_BUILD)/8_7_chain_track.odb: $(call top_stamp,$(TOP_FLOW)/chain_track.tcl $(TOP_FLOW)/capture_delay.tcl $(TOP_FLOW)/clock_slack.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/chain_pad.tcl $(TOP_FLOW)/eco_snapshot.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_BUILD)/8_5_final_eco.odb $(TOP_BUILD)/8_7_parasitics.spef $(TOP_TIMING))
	$(call top_stage,env ECO_DRC=$(TOP_BUILD)/8_5_final_eco_drc.rpt $(TOP_ROUTE_TCL) $(TOP_FLOW)/chain_track.tcl,$(TOP_BUILD)/8_5_final_eco.odb)

# Balance to flat timing as well: the tile's views read the chain_so
# inputs' setup at SS about 3 ps better than flat timing does, and their
# hold at FF 1.4 ps worse to 1.3 ps better (top run 26g, hierarchy run 16).
# Three flat sessions of both levels, on the stage's own netlist and wires,
# give each input's flat slack (scripts/flat_gaps.tcl), and the balance
# meets both views: the tile's with the hold margin first, flat timing with
# BALANCE_FLAT_MARGIN. Stage 8_13 pairs the port buffers of the inputs that
# one master leaves short (BALANCE_PAIRS), and stage 8_14 balances once more
# on 8_13's route, since the pairs are chosen without the new nets' wires.
TOP_FLAT_GAPS := func_SS_max func_FF_min shift_FF_min
TOP_FLAT_SCRIPTS := scripts/flat_gaps.tcl scripts/flat_load.tcl scripts/hier_kit.tcl

# One flat session: stage, mode, corner, kind (max for setup, min for hold)
define top_flat_gaps
$(TOP_BUILD)/$(1)_flat_$(2)_$(3)_$(4).tsv: $(call top_stamp,$(TOP_FLAT_SCRIPTS) constraints/hubli_scc_$(2).sdc \
		$(TOP_BUILD)/$(1)_parasitics.spef $(TOP_BUILD)/$(1)_netlist.v $(TOP_TILE_BUILD)/final.v $(TOP_TILE_BUILD)/final.spef)
	@echo "hubli_scc: $(1)_flat_$(2)_$(3)_$(4)"
	@FLAT_GAPS_KIND=$(4) FLAT_GAPS_OUT=$$@ FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(TOP_BUILD) FLAT_PARASITICS=extracted \
		FLAT_TILE_NETLIST=$(TOP_TILE_BUILD)/final.v FLAT_TILE_SPEF=$(TOP_TILE_BUILD)/final.spef \
		FLAT_TOP_NETLIST=$(TOP_BUILD)/$(1)_netlist.v FLAT_TOP_SPEF=$(TOP_BUILD)/$(1)_parasitics.spef \
		sta -no_splash -threads 4 -exit scripts/flat_gaps.tcl > $$(basename $$@).log 2>&1 || \
		{ tail -20 $$(basename $$@).log; echo "hubli_scc: $(1)_flat_$(2)_$(3)_$(4) failed"; rm -f $$@; exit 1; }
	@grep "^flat gaps:" $$(basename $$@).log | sed 's/^/hubli_scc:   /'
endef

# One balance stage to both views: stage, input database, pairs (0 or 1)
define top_flat_balance
$(TOP_BUILD)/$(1)_parasitics.spef $(TOP_BUILD)/$(1)_netlist.v &: $(call top_stamp,$(TOP_FLOW)/eco_extract.tcl $(2) $(TOP_SETUP))
	$$(call top_stage,env SPEF_OUT=$(TOP_BUILD)/$(1)_parasitics.spef NETLIST_OUT=$(TOP_BUILD)/$(1)_netlist.v $(TOP_TCL) \
		$(TOP_FLOW)/eco_extract.tcl,$(2))

$(foreach gaps,$(TOP_FLAT_GAPS),$(call top_flat_gaps,$(1),$(word 1,$(subst _, ,$(gaps))),$(word 2,$(subst _, ,$(gaps))),$(word 3,$(subst _, ,$(gaps))))
)

$(TOP_BUILD)/$(1)_chain_balance.odb: $(call top_stamp,$(TOP_FLOW)/chain_balance.tcl $(TOP_FLOW)/chain_pad.tcl $(TOP_FLOW)/eco_snapshot.tcl $(TOP_FLOW)/eco_route.tcl $(2) $(TOP_BUILD)/$(1)_parasitics.spef $(foreach gaps,$(TOP_FLAT_GAPS),$(TOP_BUILD)/$(1)_flat_$(gaps).tsv) $(TOP_TIMING))
	$$(call top_stage,env BALANCE_STAGE=$(1) BALANCE_MARGIN=0.6 BALANCE_FLAT=$(TOP_BUILD)/$(1)_flat_ BALANCE_FLAT_MARGIN=0.3 BALANCE_PAIRS=$(3) ECO_DRC=$(basename $(2))_drc.rpt $(TOP_ROUTE_TCL) $(TOP_FLOW)/chain_balance.tcl,$(2))
endef
$(eval $(call top_flat_balance,8_13,$(TOP_BUILD)/8_7_chain_track.odb,1))
$(eval $(call top_flat_balance,8_14,$(TOP_BUILD)/8_13_chain_balance.odb,0))

# Repair setup on the paths that leave the tiles last, with the chain_so
# port buffers kept as the balances left them (eco_outputs.tcl)
$(TOP_BUILD)/8_15_parasitics.spef: $(call top_stamp,$(TOP_FLOW)/eco_extract.tcl $(TOP_BUILD)/8_14_chain_balance.odb $(TOP_SETUP))
	$(call top_stage,env SPEF_OUT=$@ $(TOP_TCL) $(TOP_FLOW)/eco_extract.tcl,$(TOP_BUILD)/8_14_chain_balance.odb)

$(TOP_BUILD)/8_15_tile_outputs.odb: $(call top_stamp,$(TOP_FLOW)/eco_outputs.tcl $(TOP_FLOW)/capture_delay.tcl $(TOP_FLOW)/clock_trim.tcl $(TOP_FLOW)/clock_groups.tcl $(TOP_FLOW)/eco_snapshot.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_BUILD)/8_14_chain_balance.odb $(TOP_BUILD)/8_15_parasitics.spef $(TOP_TIMING))
	$(call top_stage,env ECO_DRC=$(TOP_BUILD)/8_14_chain_balance_drc.rpt $(TOP_ROUTE_TCL) $(TOP_FLOW)/eco_outputs.tcl,$(TOP_BUILD)/8_14_chain_balance.odb)

$(TOP_BUILD)/final.odb: $(call top_stamp,$(TOP_FLOW)/final.tcl $(TOP_BUILD)/8_15_tile_outputs.odb $(TOP_SETUP))
	$(call top_stage,$(TOP_TCL) $(TOP_FLOW)/final.tcl,$(TOP_BUILD)/8_15_tile_outputs.odb)

# Stream the final DEF with the kit's cell layouts and the tile's GDS
$(TOP_BUILD)/final.gds: $(call top_stamp,$(TOP_FLOW)/gds.py flow/common/gds_kit.py $(TOP_BUILD)/final.odb $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/scc_tile.lef)
	@echo "hubli_scc: gds"
	@klayout -zz -rd def_file=$(TOP_BUILD)/final.def -rd tile_lef=$(TOP_TILE_VIEWS)/scc_tile.lef \
		-rd tile_gds=$(TOP_TILE_GDS) -rd out_file=$@ -r $(TOP_FLOW)/gds.py > $(TOP_BUILD)/gds.log 2>&1 || \
		{ tail -25 $(TOP_BUILD)/gds.log; echo "hubli_scc: gds failed, see $(TOP_BUILD)/gds.log"; rm -f $@; exit 1; }
	@grep "^gds:" $(TOP_BUILD)/gds.log | sed 's/^/hubli_scc:   /'

.PHONY: top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-check top-check-negative top-picture ci-top
top-floorplan: $(TOP_BUILD)/4_power_grid.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-global-route: $(TOP_BUILD)/7_3_shift_hold.odb
top-route: $(TOP_BUILD)/8_route.odb
top-eco: $(TOP_BUILD)/8_3_shift.odb $(TOP_BUILD)/8_5_final_eco.odb $(TOP_BUILD)/8_15_tile_outputs.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

# Draw the placed top for the README and the run records
top-picture: $(TOP_BUILD)/5_place.odb
	$(TOP_PYTHON) $(TOP_FLOW)/picture.py $< $(TOP_BUILD)/placed.png

# Hold the placed top, or the floorplan alone, to its targets
TOP_CHECKED ?= $(TOP_BUILD)/5_place.odb
top-check: $(TOP_CHECKED)
	$(TOP_ENV) $(TOP_PYTHON) scripts/check_top_floorplan.py $(TOP_CHECKED)

# Continuous integration: early sign-off on the synthesized top, then the
# floorplan stages on the placed tile's abstract and the check on them.
# Placing the top takes longer than the CI budget allows, so the check runs
# on the power grid stage, before global placement.
TOP_CI := build/hubli_scc/ci
ci-top: $(TOP_NETLIST)
	signoff run signoff/hubli_scc.toml --early $(TOP_NETLIST) --out build/signoff_top_early
	$(MAKE) --no-print-directory tile-placed-lef
	@mkdir -p $(TOP_CI)/views
	cp build/scc_tile/views/scc_tile.lef $(TOP_CI)/views/scc_tile.lef
	$(MAKE) --no-print-directory top-floorplan TOP_BUILD=$(TOP_CI) TOP_TILE_VIEWS=$(TOP_CI)/views
	$(MAKE) --no-print-directory top-check TOP_BUILD=$(TOP_CI) TOP_TILE_VIEWS=$(TOP_CI)/views \
		TOP_CHECKED=$(TOP_CI)/4_power_grid.odb
	$(MAKE) --no-print-directory top-check-negative TOP_BUILD=$(TOP_CI) TOP_TILE_VIEWS=$(TOP_CI)/views

# The check must fail on a top with tile 5 turned upright, and on one with
# a channel rail cut from the grid
top-check-negative: $(TOP_BUILD)/4_power_grid.odb
	$(TOP_ENV) $(TOP_PYTHON) tests/cases/top_tile_upright.py $< $(TOP_BUILD)/tile_upright.odb
	@if $(TOP_ENV) $(TOP_PYTHON) scripts/check_top_floorplan.py $(TOP_BUILD)/tile_upright.odb \
		> $(TOP_BUILD)/tile_upright.log 2>&1; then \
		echo "top-check-negative: the check passed a top with tile 5 upright"; exit 1; fi
	@grep "FAIL tile 5 orientation R0" $(TOP_BUILD)/tile_upright.log || \
		{ echo "top-check-negative: the check failed for another reason"; cat $(TOP_BUILD)/tile_upright.log; exit 1; }
	@echo "top-check-negative: the upright tile was caught"
	$(TOP_ENV) $(TOP_PYTHON) tests/cases/cut_rail_vias.py $< $(TOP_BUILD)/rail_cut.odb
	@if $(TOP_ENV) $(TOP_PYTHON) scripts/check_top_floorplan.py $(TOP_BUILD)/rail_cut.odb \
		> $(TOP_BUILD)/rail_cut.log 2>&1; then \
		echo "top-check-negative: the check passed a top with a channel rail cut from the grid"; exit 1; fi
	@grep -E "FAIL (VDD|VSS) row ROW_[0-9_]+ rail at y .* has no via to the grid" $(TOP_BUILD)/rail_cut.log || \
		{ echo "top-check-negative: the check failed for another reason"; cat $(TOP_BUILD)/rail_cut.log; exit 1; }
	@echo "top-check-negative: the untied rail was caught"
