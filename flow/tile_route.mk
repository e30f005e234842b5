# TILE LAYOUT AFTER PLACEMENT
# Clock tree with repair at SS and FF, global route with repair, detailed
# route with fillers and checks. Each stage is one session from the last
# checkpoint, as the stages through placement are.
.PHONY: route-tile gds-tile

$(eval $(call tile_stage,cts,placed.odb,cts.odb))
$(eval $(call tile_stage,groute,cts.odb,grouted.odb))
$(eval $(call tile_stage,droute,grouted.odb,routed.odb))

$(TILE)/routed.def: $(TILE)/routed.odb

route-tile: $(TILE)/routed.def

# GDS
# The routed DEF with the kit's cell layouts merged in, by KLayout.
$(TILE)/noc_tile.gds: $(TILE)/routed.def flow/tile_gds.py
	klayout -zz -r flow/tile_gds.py -rd def=$(TILE)/routed.def -rd gds=$@ 2>&1 | tee $(TILE)/gds.log

gds-tile: $(TILE)/noc_tile.gds
