.PHONY: ir-peak

# STATIC IR AT 1.25 TIMES THE PEAK WORKLOAD
# Each instance's power from the whole sign-off run of its level (TT, activity of
# the workload test on the final netlists) is scaled by 1.25 and drawn from the
# grid of the final layout. The row is fed at its bumps, the tile where the row's
# straps land on its pins. The row's run gives its tiles no power of their own,
# so each tile instance draws the tile's total. The tile's worst drop added to
# the row's drop at each tile must stay within 3% on each rail; each level's own
# share (1.95% row, 0.45% tile, both scaled) is reported.
IR_SCALE := 1.25
IR_SUM_LIMIT := 3.0
SIGNOFF_OUT ?= build/signoff

ir-peak: $(ROW)/final.odb $(TILE)/final.odb $(ROW)/sources.csv $(ROW)/tile_sources.csv
	awk -F'\t' 'NR == FNR { if (FNR > 1) tile += $$6; next } FNR > 1 { print $$1 "\t" ($$2 == "noc_tile" ? tile : $$6) }' \
	  $(SIGNOFF_OUT)/noc_tile/power/instances.tsv $(SIGNOFF_OUT)/noc_row/power/instances.tsv > $(ROW)/ir_peak_power.tsv
	IR_DESIGN=$(ROW)/final.odb IR_SOURCES=$(ROW)/sources.csv IR_POWER=$(ROW)/ir_peak_power.tsv IR_SHARE_ONLY=1 \
	  IR_SCALE=$(IR_SCALE) IR_LIMIT=1.95 IR_OUT=$(ROW)/ir_peak $(call layout,$(ROW),scripts/ir_map.tcl,$(ROW)/ir_peak.log)
	IR_DESIGN=$(TILE)/final.odb IR_SOURCES=$(ROW)/tile_sources.csv IR_POWER=$(SIGNOFF_OUT)/noc_tile/power/instances.tsv IR_SHARE_ONLY=1 \
	  IR_SCALE=$(IR_SCALE) IR_LIMIT=0.45 IR_OUT=$(TILE)/ir_peak $(call layout,$(TILE),scripts/ir_map.tcl,$(TILE)/ir_peak.log)
	scripts/ir_sum.py --row $(ROW)/ir_peak --tile $(TILE)/ir_peak --limit $(IR_SUM_LIMIT) --out build/ir_peak_sum.txt
