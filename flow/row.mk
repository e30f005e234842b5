.PHONY: floorplan-row pdn-row scan-row place-row cts-row bands-row route-row eco-row gds-row picture-row ir-row ir-tile power-sources

# ROW LAYOUT THROUGH PLACEMENT
# One session a stage, each from the checkpoint of the one before, rerun when the
# content of its inputs changes. The tile enters as its abstract and mean
# insertion as built, and as the timing views that the row's layout was made on
# (ROW_TILE_LIBS, views/noc_tile/README.rst), which keep the row's draw when
# only the tile's timing changes. Sign-off and the other readings of the row
# take the tile's own views.
ROW_TILE_LIBS := views/noc_tile
ROW_TILE_VIEWS := $(TILE)/noc_tile.lef $(ROW_TILE_LIBS)/noc_tile_SS.lib $(ROW_TILE_LIBS)/noc_tile_FF.lib \
  $(TILE)/noc_tile_insertion_SS.tsv $(TILE)/noc_tile_insertion_FF.tsv
ROW_COMMON := flow/load.tcl flow/extract.tcl flow/kit.tcl flow/tile_config.tcl flow/row_setup.tcl \
  constraints/noc_row.func.sdc $(ROW_TILE_VIEWS) $(wildcard $(FLOW_HOOKS)/row_*.tcl) "$(TOOL_VERSIONS)"

# $(call row_stage,STAGE,INPUT,OUTPUT,MORE)
define row_stage
$(ROW)/stamp.row_$(1): $(ROW)/$(2) $(ROW_TILE_VIEWS) $(4) FORCE
	@flow/stamp.sh $$@ $(ROW)/$(2) flow/row_$(1).tcl $(ROW_COMMON) $(4)

$(ROW)/$(3): $(ROW)/stamp.row_$(1)
	FLOW_TILE=$(TILE) FLOW_TILE_LIBS=$(ROW_TILE_LIBS) $$(call layout,$(ROW),flow/row_$(1).tcl,$(ROW)/$(1).log)
endef

$(eval $(call row_stage,floorplan,synth.v,floorplan.odb))
$(eval $(call row_stage,pdn,floorplan.odb,pdn.odb))
$(eval $(call row_stage,scan,pdn.odb,scan.odb))
$(eval $(call row_stage,stitch,scan.odb,stitched.odb))
$(eval $(call row_stage,place,stitched.odb,placed.odb))

$(ROW)/pdn.def: $(ROW)/pdn.odb
$(ROW)/placed.def: $(ROW)/placed.odb

floorplan-row: $(ROW)/floorplan.odb
pdn-row: $(ROW)/pdn.odb
scan-row: $(ROW)/stitched.odb
place-row: $(ROW)/placed.def

# ROW LAYOUT AFTER PLACEMENT
# Clock tree with repair at SS and FF, the rows, grid and port buffers of the
# bands above and below the tiles, global route with a gate on overflow and
# slack, detailed route, and an ECO on the routed row that repairs setup and
# hold on extracted wires, routes the changed nets again and places the
# fillers. These stages also read the tile's fast view.
ROW_FAST_VIEW := $(TILE)/noc_tile_FF.lib $(TILE)/noc_tile_insertion_FF.tsv

$(eval $(call row_stage,cts,placed.odb,cts.odb,$(ROW_FAST_VIEW)))
$(eval $(call row_stage,bands,cts.odb,banded.odb,$(ROW_FAST_VIEW)))
$(eval $(call row_stage,groute,banded.odb,grouted.odb,$(ROW_FAST_VIEW)))
$(eval $(call row_stage,droute,grouted.odb,routed.odb,$(ROW_FAST_VIEW)))
$(eval $(call row_stage,eco,routed.odb,final.odb,$(ROW_FAST_VIEW) $(wildcard signoff/pending)))

$(ROW)/routed.spef $(ROW)/routed.def $(ROW)/routed.v: $(ROW)/routed.odb ;
$(ROW)/final.def $(ROW)/final.v $(ROW)/final.sdc $(ROW)/final.spef: $(ROW)/final.odb

cts-row: $(ROW)/cts.odb
bands-row: $(ROW)/banded.odb
route-row: $(ROW)/routed.odb
eco-row: $(ROW)/final.def

# GDS
# The final DEF with the kit's cell layouts and the tile's GDS merged in, by
# KLayout.
$(ROW)/stamp.row_gds: $(ROW)/final.def $(TILE)/noc_tile.gds FORCE
	@flow/stamp.sh $@ $(ROW)/final.def $(TILE)/noc_tile.lef $(TILE)/noc_tile.gds flow/row_gds.py

$(ROW)/noc_row.gds: $(ROW)/stamp.row_gds
	klayout -zz -r flow/row_gds.py -rd def=$(ROW)/final.def -rd tile_lef=$(TILE)/noc_tile.lef \
	  -rd tile_gds=$(TILE)/noc_tile.gds -rd gds=$@ 2>&1 | tee $(ROW)/gds.log

# The timing views that the layout stages read must show the tile's interface
# as built (scripts/check_tile_libs.py).
$(ROW)/tile_libs_%.txt: $(ROW_TILE_LIBS)/noc_tile_%.lib $(TILE)/noc_tile_%.lib scripts/check_tile_libs.py
	scripts/check_tile_libs.py $(ROW_TILE_LIBS)/noc_tile_$*.lib $(TILE)/noc_tile_$*.lib --out $@

# The row's sign-off reads every corner's view of the tile, not only the two that
# the layout stages read.
gds-row: $(ROW)/noc_row.gds $(TILE_VIEWS) $(ROW)/tile_libs_SS.txt $(ROW)/tile_libs_FF.txt

# The routed row for the README, cells and tiles only.
picture-row: $(ROW)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROW)/final.def PICTURE_MACRO_LEF=$(TILE)/noc_tile.lef \
	  PICTURE_OUT=doc/images/noc_row_routed.png PICTURE_WIDTH=1600 \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# EARLY IR DROP
# Static drop per rail at an estimated 1.5 W/mm2 over the die, drawn by the placed
# cells and tiles (on the floorplanned row, by the tiles alone). The row is fed at
# its bumps, the tile where the row's M6 straps land on its M5 pins.
# IR_LIMIT is each level's share of the drop at the workload's power.
IR_DENSITY := 1.5
ROW_FEEDS := $(ROW)/sources.csv $(ROW)/tile_sources.csv $(ROW)/noc_row.power.toml $(ROW)/noc_tile.power.toml

$(ROW_FEEDS): $(ROW)/pdn.odb

ir-row: $(ROW)/pdn.odb $(ROW)/sources.csv
	IR_DESIGN=$(ROW)/pdn.odb IR_SOURCES=$(ROW)/sources.csv IR_DENSITY=$(IR_DENSITY) IR_LIMIT=1.95 \
	  IR_OUT=$(ROW)/ir $(call layout,$(ROW),scripts/ir_map.tcl,$(ROW)/ir.log)

ir-tile: $(TILE)/placed.odb $(ROW)/tile_sources.csv
	IR_DESIGN=$(TILE)/placed.odb IR_SOURCES=$(ROW)/tile_sources.csv IR_DENSITY=$(IR_DENSITY) IR_LIMIT=0.45 \
	  IR_OUT=$(TILE)/ir $(call layout,$(TILE),scripts/ir_map.tcl,$(TILE)/ir.log)

# signoff's [power] tables follow the grid; refresh them after a change to it.
power-sources: $(ROW)/noc_row.power.toml $(ROW)/noc_tile.power.toml
	cp $(ROW)/noc_row.power.toml signoff/noc_row.power.toml
	cp $(ROW)/noc_tile.power.toml signoff/noc_tile.power.toml
