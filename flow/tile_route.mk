# TILE LAYOUT AFTER PLACEMENT
# Clock tree with repair at SS and FF, global route with repair, detailed
# route, and an ECO on the routed tile that repairs setup and hold on
# extracted wires, routes the changed nets again and places the fillers. Each
# stage is one session from the last checkpoint, as the stages through
# placement are.
.PHONY: route-tile eco-tile gds-tile handoff-tile figures-tile picture-tile

$(eval $(call tile_stage,cts,placed.odb,cts.odb,flow/port_clock.tcl))
$(eval $(call tile_stage,groute,cts.odb,grouted.odb))
$(eval $(call tile_stage,droute,grouted.odb,routed.odb))
$(eval $(call tile_stage,eco,routed.odb,final.odb,$(wildcard signoff/pending)))

# The empty recipes have make read these files' times again once the stage
# has written them, so that the GDS and hand-off follow a new ECO.
$(TILE)/routed.spef: $(TILE)/routed.odb ;
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.sdc: $(TILE)/final.odb ;

route-tile: $(TILE)/routed.odb
eco-tile: $(TILE)/final.def

# GDS
# The final DEF with the kit's cell layouts merged in, by KLayout.
$(TILE)/noc_tile.gds: $(TILE)/final.def flow/tile_gds.py
	klayout -zz -r flow/tile_gds.py -rd def=$(TILE)/final.def -rd gds=$@ 2>&1 | tee $(TILE)/gds.log

gds-tile: $(TILE)/noc_tile.gds

# HAND-OFF
# GDS, LEF abstract, netlist and constraints of the routed tile, with a
# Liberty view and a SPEF for each corner. The SPEF comes from the session
# that writes that corner's view (abstract rules in the Makefile).
TILE_CORNERS := SS TT FF
TILE_HANDOFF := $(TILE)/handoff

$(TILE)/noc_tile_%.spef: $(TILE)/noc_tile_%.lib ;

handoff-tile: $(TILE)/noc_tile.gds $(TILE)/noc_tile.lef $(TILE_CORNERS:%=$(TILE)/noc_tile_%.lib) \
  $(TILE_CORNERS:%=$(TILE)/noc_tile_%.spef) $(TILE)/final.v $(TILE)/final.sdc
	mkdir -p $(TILE_HANDOFF)
	cp $(TILE)/noc_tile.gds $(TILE)/noc_tile.lef $(TILE_CORNERS:%=$(TILE)/noc_tile_%.lib) \
	  $(TILE_CORNERS:%=$(TILE)/noc_tile_%.spef) $(TILE_HANDOFF)/
	cp $(TILE)/final.v $(TILE_HANDOFF)/noc_tile.v
	cp $(TILE)/final.sdc $(TILE_HANDOFF)/noc_tile.sdc
	ls -l $(TILE_HANDOFF)

# FIGURES
# Utilization, clock skew and insertion delay at SS, and the share of SLVT
# cells, which sign-off does not report. The table beside the report feeds
# the target check (flow/checks.mk).
$(TILE)/figures.txt: $(TILE)/final.odb scripts/tile_figures.tcl
	FIGURES_OUT=$@ $(call layout,$(TILE),scripts/tile_figures.tcl,$(TILE)/figures.log)

figures-tile: $(TILE)/figures.txt
	cat $<

# PICTURE
picture-tile: $(TILE)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE)/final.def PICTURE_OUT=doc/images/noc_tile_routed.png PICTURE_WIDTH=800 \
	  openroad -no_init -no_splash -exit scripts/tile_routed_picture.tcl
