.PHONY: handoff handoff-check views-row bumps

# ROW VIEWS
# SPEF and a Liberty timing view of each corner from the routed row, one
# corner a session as the tile's views are, and the row's LEF abstract from the
# SS session.
ROW_CORNERS := SS TT FF

$(ROW)/stamp.row_views: $(ROW)/final.odb FORCE
	@flow/stamp.sh $@ $(ROW)/final.odb flow/row_views.tcl $(ROW_COMMON) $(TILE_VIEWS)

$(ROW)/noc_row_%.spef: $(ROW)/stamp.row_views $(TILE)/noc_tile_%.lib
	FLOW_TILE=$(TILE) FLOW_CORNER=$* $(call layout,$(ROW),flow/row_views.tcl,$(ROW)/views_$*.log)

$(ROW)/noc_row.lef: $(ROW)/noc_row_SS.spef ;
$(ROW)/noc_row_%.lib: $(ROW)/noc_row_%.spef ;

views-row: $(ROW)/noc_row.lef $(ROW_CORNERS:%=$(ROW)/noc_row_%.spef) $(ROW_CORNERS:%=$(ROW)/noc_row_%.lib)

# CONSTRAINTS BY MODE
# Each level's constraints as written by the tool on the extracted SS layout,
# with the port delays' reference pins resolved.
MODES := func shift

$(TILE)/noc_tile.%.sdc: $(TILE)/final.odb $(TILE)/noc_tile_SS.spef constraints/noc_tile.%.sdc flow/handoff_sdc.tcl
	FLOW_LEVEL=tile FLOW_MODE=$* $(call layout,$(TILE),flow/handoff_sdc.tcl,$(TILE)/sdc_$*.log)

$(ROW)/noc_row.%.sdc: $(ROW)/final.odb $(ROW)/noc_row_SS.spef constraints/noc_row.%.sdc flow/handoff_sdc.tcl
	FLOW_TILE=$(TILE) FLOW_LEVEL=row FLOW_MODE=$* $(call layout,$(ROW),flow/handoff_sdc.tcl,$(ROW)/sdc_$*.log)

# BUMP ASSIGNMENT
# From the bump and feed tables of the row's grid stage, which also give
# sign-off its power sources. The table in the documents is committed.
$(ROW)/noc_row_bumps.csv: $(ROW)/bumps.csv $(ROW)/sources.csv signoff/noc_row.power.toml scripts/bump_table.py
	scripts/bump_table.py $(ROW)/bumps.csv $(ROW)/sources.csv signoff/noc_row.power.toml \
	  --csv $@ --rst doc/bumps.rst

bumps: $(ROW)/noc_row_bumps.csv

# HAND-OFF
HANDOFF := build/handoff
HANDOFF_FILES := $(ROW)/noc_row.gds $(ROW)/noc_row.lef $(ROW_CORNERS:%=$(ROW)/noc_row_%.spef) \
  $(ROW_CORNERS:%=$(ROW)/noc_row_%.lib) \
  $(MODES:%=$(ROW)/noc_row.%.sdc) $(ROW)/noc_row_bumps.csv \
  $(TILE)/noc_tile.lef $(TILE_CORNERS:%=$(TILE)/noc_tile_%.lib) $(TILE_CORNERS:%=$(TILE)/noc_tile_%.spef) \
  $(MODES:%=$(TILE)/noc_tile.%.sdc)

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(ROW)/final.v $(TILE)/final.v
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_FILES) $(HANDOFF)/
	cp $(ROW)/final.v $(HANDOFF)/noc_row.v
	cp $(TILE)/final.v $(HANDOFF)/noc_tile.v
	cd $(HANDOFF) && for file in *; do \
	  printf '%s  %12d  %s\n' "$$(sha256sum < $$file | cut -c1-64)" "$$(stat -c %s $$file)" $$file; \
	done > ../manifest.txt
	mv build/manifest.txt $@
	cat $@

# READ-BACK
# Every view of the hand-off read back from build/handoff as chip integration
# would read it: the signal pins of each level compared bit by bit across its
# netlist, LEF abstract and Liberty views, and each level's netlist linked on
# the views with its SPEF of each corner and its SDC of each mode, one corner
# and mode a session (flow/handoff_readback.tcl). Any failure fails the target.
HANDOFF_CHECK := build/handoff_check
READBACK := $(foreach level,tile row,$(foreach corner,$(ROW_CORNERS),$(foreach mode,$(MODES),$(level)_$(corner)_$(mode))))

$(HANDOFF_CHECK)/pins_tile.txt: $(HANDOFF)/manifest.txt scripts/handoff_pins.py
	mkdir -p $(HANDOFF_CHECK)
	scripts/handoff_pins.py noc_tile $(HANDOFF)/noc_tile.lef $(HANDOFF)/noc_tile.v \
	  $(TILE_CORNERS:%=$(HANDOFF)/noc_tile_%.lib) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(HANDOFF_CHECK)/pins_row.txt: $(HANDOFF)/manifest.txt scripts/handoff_pins.py
	mkdir -p $(HANDOFF_CHECK)
	scripts/handoff_pins.py noc_row $(HANDOFF)/noc_row.lef $(HANDOFF)/noc_row.v \
	  $(ROW_CORNERS:%=$(HANDOFF)/noc_row_%.lib) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(HANDOFF_CHECK)/readback_%.txt: $(HANDOFF)/manifest.txt flow/handoff_readback.tcl
	mkdir -p $(HANDOFF_CHECK)
	FLOW_LEVEL=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_MODE=$(word 3,$(subst _, ,$*)) \
	  FLOW_HANDOFF=$(HANDOFF) FLOW_OUT=$@.tmp \
	  $(call layout,$(HANDOFF_CHECK),flow/handoff_readback.tcl,$(HANDOFF_CHECK)/readback_$*.log)
	mv $@.tmp $@

handoff-check: $(HANDOFF_CHECK)/pins_tile.txt $(HANDOFF_CHECK)/pins_row.txt $(READBACK:%=$(HANDOFF_CHECK)/readback_%.txt)
	cat $^ > $(HANDOFF_CHECK)/summary.txt
	cat $(HANDOFF_CHECK)/summary.txt

handoff: $(HANDOFF)/manifest.txt handoff-check
