.PHONY: flat-timing flat-timing-placed

# FLAT TIMING
# The row netlist with every tile netlist in place and the tile's parasitics
# read under each copy. One session for each mode and corner: setup and hold
# at SS, hold at FF. A % in a parasitics path stands for the corner.
FLAT_OUT ?= build/flat_timing
FLAT_ROW_NETLIST ?= $(ROW)/final.v
FLAT_ROW_SPEF ?= $(ROW)/final.spef
FLAT_TILE_NETLIST ?= $(TILE)/final.v
FLAT_TILE_SPEF ?= $(TILE)/final.spef
FLAT_CLOCKS ?= propagated
FLAT_THREADS ?= 2
FLAT_PATHS ?= 20
FLAT_SESSIONS := func_SS shift_SS func_FF shift_FF
export FLAT_THREADS FLAT_PATHS

# With FLAT_TILE_VIEWS set to a folder of noc_tile_CORNER.lib, the tiles are
# timed by their Liberty view instead, for a comparison on the same row, and
# the results go to a views folder beside the flat ones.
FLAT_TILE_VIEWS ?=
flat_folder = $(1)$(if $(FLAT_TILE_VIEWS),/views)

# $(call flat_session,OUT,MODE,CORNER,ROW_NETLIST,ROW_SPEF,TILE_NETLIST,TILE_SPEF,CLOCKS,BUILT)
# Inputs that other rules build are named in BUILT. Others that are missing
# are left to the script, which names them and stops.
define flat_session
$(1)/$(2)_$(3)/summary.tsv: $(wildcard $(strip $(4)) $(strip $(6)) $(subst %,$(3),$(strip $(5)) $(strip $(7)))) $(strip $(9)) \
  $(if $(FLAT_TILE_VIEWS),$(FLAT_TILE_VIEWS)/noc_tile_$(3).lib) scripts/flat_timing.tcl constraints/noc_row.$(2).sdc
	mkdir -p $$(@D)
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$$(@D) FLAT_CLOCKS=$(strip $(8)) \
	  FLAT_ROW_NETLIST=$(strip $(4)) FLAT_ROW_SPEF=$(subst %,$(3),$(strip $(5))) \
	  FLAT_TILE_NETLIST=$(strip $(6)) FLAT_TILE_SPEF=$(subst %,$(3),$(strip $(7))) \
	  FLAT_TILE_LIB=$(if $(FLAT_TILE_VIEWS),$(FLAT_TILE_VIEWS)/noc_tile_$(3).lib) \
	  $$(call layout,$$(@D),scripts/flat_timing.tcl,$$(@D)/flat.log)
endef

# REPORT
# The summary of every session in one table, then each session's breakdown
# and its worst paths across the tile boundaries.
FLAT_HEADER := mode\tcorner\tsetup WNS\tsetup TNS\tfailing\tboundary\tfailing\thold WNS\thold TNS\tfailing\tboundary\tfailing\ts\n

define flat_report
$(1)/flat_timing.rpt: $(FLAT_SESSIONS:%=$(1)/%/summary.tsv)
	{ printf '$(FLAT_HEADER)'; cat $$^; } | column -t -s $$$$'\t' > $$@
	for session in $(FLAT_SESSIONS); do \
	  printf '\n\n%s\n\n' "$$$$session"; cat $(1)/$$$$session/summary.txt; \
	  for check in setup hold; do \
	    if [ -f $(1)/$$$$session/boundary_$$$$check.txt ]; then \
	      printf '\nworst %s paths across the tile boundaries\n\n' $$$$check; cat $(1)/$$$$session/boundary_$$$$check.txt; \
	    fi; \
	  done; \
	done >> $$@
	head -n 6 $$@
endef

# FINAL NETLISTS
# Clocks are propagated through the row's tree into each tile's. A row
# without its tree needs FLAT_CLOCKS=ideal.
FLAT_FINAL := $(call flat_folder,$(FLAT_OUT))

$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(FLAT_FINAL),$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),\
  $(FLAT_ROW_NETLIST),$(FLAT_ROW_SPEF),$(FLAT_TILE_NETLIST),$(FLAT_TILE_SPEF),$(FLAT_CLOCKS))))
$(eval $(call flat_report,$(FLAT_FINAL)))

flat-timing: $(FLAT_FINAL)/flat_timing.rpt

# PLACED STAND-IN
# Until both levels are routed, the same timing runs on the placed netlists
# with ideal clocks and wires estimated from the placement.
FLAT_ESTIMATES := $(FLAT_OUT)/placed
FLAT_PLACED := $(call flat_folder,$(FLAT_ESTIMATES))

$(FLAT_ESTIMATES)/noc_tile.spef: $(TILE)/placed.odb scripts/placed_spef.tcl
$(FLAT_ESTIMATES)/noc_row.spef: $(ROW)/placed.odb scripts/placed_spef.tcl

$(FLAT_ESTIMATES)/%.spef:
	mkdir -p $(@D)
	SPEF_DESIGN=$< SPEF_OUT=$@ $(call layout,$(@D),scripts/placed_spef.tcl,$(@D)/$*_spef.log)

$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(FLAT_PLACED),$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),\
  $(ROW)/placed.v,$(FLAT_ESTIMATES)/noc_row.spef,$(TILE)/placed.v,$(FLAT_ESTIMATES)/noc_tile.spef,ideal,\
  $(FLAT_ESTIMATES)/noc_row.spef $(FLAT_ESTIMATES)/noc_tile.spef)))
$(eval $(call flat_report,$(FLAT_PLACED)))

flat-timing-placed: $(FLAT_PLACED)/flat_timing.rpt
