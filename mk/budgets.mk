# Tile chain and signature budgets as the top imposes them
#
# make chain-budgets BUDGET_TOP_SIGNOFF=<top sign-off folder> BUDGET_TILE_SIGNOFF=<tile sign-off folder>
#     BUDGET_TILE_VIEWS=<tile views> BUDGET_OUT=<folder>
# reads each level's sign-off netlist and SPEF in one OpenSTA session per
# mode and corner (scripts/chain_budgets.tcl), with every chain_so port
# buffer of the top set to BUDGET_PORT_BUFFER, and joins the tables
# (scripts/chain_budgets.py) into BUDGET_OUT/budgets.tsv. Run it with -j to
# take the sessions side by side.

BUDGET_TOP_SIGNOFF ?= build/signoff/hubli_scc
BUDGET_TILE_SIGNOFF ?= build/signoff/scc_tile
BUDGET_TILE_VIEWS ?= build/scc_tile/views
BUDGET_OUT ?= build/budgets
BUDGET_PORT_BUFFER ?= BUFx2_ASAP7_75t_R
BUDGET_MODES := func shift
BUDGET_CORNERS := SS TT FF
BUDGET_STA := sta -no_splash -threads 1 -exit
BUDGET_TABLES := $(foreach level,scc_tile hubli_scc,$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),\
	$(BUDGET_OUT)/$(level)_$(mode)_$(corner).tsv)))

.PHONY: chain-budgets
chain-budgets: $(BUDGET_OUT)/budgets.tsv

$(BUDGET_OUT)/budgets.tsv: $(BUDGET_TABLES) scripts/chain_budgets.py constraints/scc_tile_func.sdc constraints/scc_tile_shift.sdc
	python3 scripts/chain_budgets.py constraints $@ $(BUDGET_TABLES)

# Arguments: level, sign-off folder; the stem is MODE_CORNER
define budget_session
	@mkdir -p $(@D)
	@echo "chain-budgets: $(1) $*"
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	env BUDGET_LEVEL=$(1) BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_NETLIST=$(2)/layout/final.v \
		BUDGET_SPEF=$(2)/parasitics/$$corner.spef BUDGET_TILE_LIB=$(BUDGET_TILE_VIEWS)/scc_tile_$$corner.lib \
		BUDGET_PORT_BUFFER=$(BUDGET_PORT_BUFFER) BUDGET_OUT=$@ $(BUDGET_STA) scripts/chain_budgets.tcl > $@.log 2>&1 || \
		{ rm -f $@; tail -5 $@.log; echo "chain-budgets: $(1) $* failed"; exit 1; }
	@grep "^budgets:" $@.log | sed 's/^/  /'
endef

$(BUDGET_OUT)/scc_tile_%.tsv: scripts/chain_budgets.tcl scripts/hier_kit.tcl scripts/scan_en_registers.tcl constraints/scc_tile_func.sdc constraints/scc_tile_shift.sdc
	$(call budget_session,scc_tile,$(BUDGET_TILE_SIGNOFF))

$(BUDGET_OUT)/hubli_scc_%.tsv: scripts/chain_budgets.tcl scripts/hier_kit.tcl scripts/scan_en_registers.tcl constraints/hubli_scc_func.sdc constraints/hubli_scc_shift.sdc
	$(call budget_session,hubli_scc,$(BUDGET_TOP_SIGNOFF))
