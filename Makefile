SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-tile

include tools/tools.mk
-include model/model.mk

TILE := build/noc_tile
ROW := build/noc_row
RTL := $(sort $(wildcard rtl/*.v))
TILE_PDN ?= flow/pdn_tile.tcl
export TILE_PDN

.PHONY: pictures test synth-tile synth-row place-tile abstract-tile equivalence early check-floorplan FORCE
FORCE:

# SYNTHESIS
synth-tile: $(TILE)/synth.v
synth-row: $(ROW)/synth.v

$(TILE)/stamp.synth: FORCE
	@flow/stamp.sh $@ $(RTL) $(SYNTH_SCRIPT) flow/kit.tcl constraints/noc_tile.func.sdc "$(TOOL_VERSIONS)"

$(TILE)/synth.v: $(TILE)/stamp.synth
	$(call synthesize,noc_tile,$(TILE),constraints/noc_tile.func.sdc)

# The row takes the tile as a black box, timed by the slow view that its layout
# is made on (views/noc_tile/README.rst).
ROW_TILE_LIB := views/noc_tile/noc_tile_SS.lib

$(ROW)/stamp.synth: $(ROW_TILE_LIB) FORCE
	@flow/stamp.sh $@ $(RTL) $(SYNTH_SCRIPT) flow/kit.tcl constraints/noc_row.func.sdc $(ROW_TILE_LIB) "$(TOOL_VERSIONS)"

$(ROW)/synth.v: $(ROW)/stamp.synth
	$(call synthesize,noc_row,$(ROW),constraints/noc_row.func.sdc,blackbox:noc_tile lib:$(ROW_TILE_LIB))

# TILE LAYOUT THROUGH PLACEMENT
# One session a stage, each from the checkpoint of the one before. A stage
# reruns when the content of its inputs changes.
TILE_COMMON := flow/load.tcl flow/extract.tcl flow/kit.tcl flow/tile_config.tcl constraints/noc_tile.func.sdc \
  $(filter-out $(FLOW_HOOKS)/row_%,$(wildcard $(FLOW_HOOKS)/*.tcl)) "$(TOOL_VERSIONS)"

# $(call tile_stage,STAGE,INPUT,OUTPUT,MORE)
define tile_stage
$(TILE)/stamp.$(1): $(TILE)/$(2) FORCE
	@flow/stamp.sh $$@ $(TILE)/$(2) flow/tile_$(1).tcl $(TILE_COMMON) $(4)

$(TILE)/$(3): $(TILE)/stamp.$(1)
	$$(call layout,$(TILE),flow/tile_$(1).tcl,$(TILE)/$(1).log)
endef

$(eval $(call tile_stage,floorplan,synth.v,floorplan.odb))
$(eval $(call tile_stage,pins,floorplan.odb,pins.odb,flow/tile_pin_order.tcl))
$(eval $(call tile_stage,pdn,pins.odb,pdn.odb,$(TILE_PDN)))
$(eval $(call tile_stage,scan,pdn.odb,scan.odb))
$(eval $(call tile_stage,stitch,scan.odb,stitched.odb))
$(eval $(call tile_stage,place,stitched.odb,placed.odb,$(wildcard signoff/pending)))

$(TILE)/placed.def: $(TILE)/placed.odb

place-tile: $(TILE)/placed.def

# Clock tree, routing, ECO and GDS of the tile.
include flow/tile_route.mk

# ABSTRACT VIEWS
# From the routed tile with extracted parasitics. Each corner's Liberty comes
# from a session that loads that corner alone (TILE_CORNERS in
# flow/tile_route.mk).
# The same session writes the tile's mean insertion against the clock pin's
# slew, on which the row balances its registers.
TILE_VIEWS := $(TILE)/noc_tile.lef $(TILE_CORNERS:%=$(TILE)/noc_tile_%.lib) \
  $(TILE_CORNERS:%=$(TILE)/noc_tile_insertion_%.tsv)

$(TILE)/stamp.abstract: $(TILE)/final.odb FORCE
	@flow/stamp.sh $@ $(TILE)/final.odb flow/tile_abstract.tcl $(TILE_COMMON)

$(TILE)/noc_tile_%.lib: $(TILE)/stamp.abstract
	FLOW_CORNER=$* $(call layout,$(TILE),flow/tile_abstract.tcl,$(TILE)/abstract_$*.log)

$(TILE)/noc_tile.lef: $(TILE)/noc_tile_SS.lib
$(TILE)/noc_tile_insertion_%.tsv: $(TILE)/noc_tile_%.lib ;

abstract-tile: $(TILE_VIEWS)

# EQUIVALENCE
# The last netlist of each level against the RTL, with its chains: the tile
# after the ECO on its routed database, and the row with the tile as a black
# box, after the ECO on the routed row (ROW_LAST).
ROW_LAST ?= $(ROW)/final.def

equivalence: $(TILE)/final.def $(ROW_LAST)
	$(call equivalence,noc_tile,$(TILE)/final.v,scan)
	$(call equivalence,noc_row,$(basename $(ROW_LAST)).v,scan)

# EARLY SIGN-OFF
early: $(TILE)/placed.def $(ROW)/placed.def
	signoff run signoff/noc_tile.toml --early $(TILE)/placed.def --out build/signoff_early_noc_tile
	signoff run signoff/noc_row.toml --early $(ROW)/placed.def --out build/signoff_early_noc_row

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(TILE)/placed.def $(if $(wildcard flow/row.mk),$(ROW)/placed.def)
	CHECK_LEVEL=tile openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=row ROW_DEF=$(ROW)/placed.def TILE_LEF=$(TILE)/noc_tile.lef openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# CI
# Sign-off's function group, then the flow at full size: the tile through its
# ECO and views, the row through its ECO and GDS, equivalence of both final
# netlists, early sign-off on both placed DEFs and the floorplan check.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FLOW_TILE_TARGETS ?= eco-tile abstract-tile
FLOW_ROW_TARGETS ?= gds-row
export FUNCTION_CHECKS FLOW_TILE_TARGETS FLOW_ROW_TARGETS

test:
	scripts/run_checks.sh

# SIGN-OFF
# Every level from a clean checkout to GDS, the whole sign-off run of each
# level in turn, then the hand-off views and the project's own checks on the
# final databases and netlists. Each step runs whatever the steps before it
# gave, and its status goes to build/signoff_summary.txt. A sign-off run counts
# as passed only on SIGNOFF PASS, because its OPEN verdict exits 0. The target
# fails at the end if any step failed.
SIGNOFF_SUMMARY := build/signoff_summary.txt
signoff_step = scripts/signoff_step.sh $(SIGNOFF_SUMMARY)
FINAL_NETLISTS := TILE_NETLIST=$(TILE)/final.v ROW_NETLIST=$(ROW)/final.v

.PHONY: signoff
signoff:
	mkdir -p build
	rm -f $(SIGNOFF_SUMMARY)
	$(signoff_step) tile-views $(MAKE) handoff-tile
	$(signoff_step) tile-signoff --verdict signoff run signoff/noc_tile.toml --out build/signoff/noc_tile
	$(signoff_step) row-gds $(MAKE) gds-row
	$(signoff_step) row-signoff --verdict signoff run signoff/noc_row.toml --out build/signoff/noc_row
	$(signoff_step) handoff $(MAKE) handoff
	$(signoff_step) ir-peak $(MAKE) ir-peak
	$(signoff_step) scan-sim $(MAKE) scan-sim $(FINAL_NETLISTS)
	$(signoff_step) xcheck $(MAKE) xcheck $(FINAL_NETLISTS)
	$(signoff_step) bench-netlist $(MAKE) bench-netlist
	$(signoff_step) flat-timing $(MAKE) flat-timing
	$(signoff_step) own-checks $(MAKE) own-checks
	$(signoff_step) --result

# CELL GROWTH
# Cells of every stage database by cause, against the synthesized netlist of
# each level (runs/cell_growth.rst). Stages not built yet are left out.
TILE_GROWTH_STAGES := floorplan pins pdn scan stitched placed cts grouted routed final
ROW_GROWTH_STAGES := floorplan pdn scan stitched placed cts grouted routed final

.PHONY: growth
growth:
	rm -f build/growth_tile.tsv build/growth_row.tsv
	for stage in $(TILE_GROWTH_STAGES); do \
	  [ -f $(TILE)/$$stage.odb ] || continue; \
	  GROWTH_STAGE=$$stage GROWTH_DESIGN=$(TILE)/$$stage.odb GROWTH_SYNTH=$(TILE)/synth.v GROWTH_OUT=build/growth_tile.tsv \
	    $(call layout,$(TILE),scripts/cell_growth.tcl,$(TILE)/growth.log); \
	done
	for stage in $(ROW_GROWTH_STAGES); do \
	  [ -f $(ROW)/$$stage.odb ] || continue; \
	  GROWTH_STAGE=$$stage GROWTH_DESIGN=$(ROW)/$$stage.odb GROWTH_SYNTH=$(ROW)/synth.v GROWTH_OUT=build/growth_row.tsv \
	    $(call layout,$(ROW),scripts/cell_growth.tcl,$(ROW)/growth.log); \
	done
	column -t build/growth_tile.tsv
	[ ! -f build/growth_row.tsv ] || column -t build/growth_row.tsv

# LAYOUT PICTURES
# The pictures in doc/images are generated here and committed with this rule.
pictures: $(TILE)/placed.def $(ROW)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/placed.def PICTURE_OUT=doc/images/noc_tile_placed.png PICTURE_WIDTH=800 \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROW)/placed.def PICTURE_MACRO_LEF=$(TILE)/noc_tile.lef PICTURE_OUT=doc/images/noc_row_placed.png PICTURE_WIDTH=1600 \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

-include flow/row.mk
include flow/handoff.mk
include tb/gate.mk
include flow/flat.mk
include flow/power.mk
include flow/checks.mk
