.PHONY: figures-row own-checks parasitics-check port-windows

# ROW FIGURES
# SLVT share of the row's own cells, outline, channels and end regions from the
# final DEF, and the clock at the tile pins and the row's registers at SS on
# the extracted row.
$(ROW)/figures.tsv: $(ROW)/final.odb $(ROW)/final.def $(ROW)/final.spef $(TILE)/noc_tile_SS.lib $(TILE)/noc_tile_insertion_SS.tsv \
  scripts/row_figures.tcl
	FLOW_TILE=$(TILE) FIGURES_OUT=$(ROW)/figures.txt $(call layout,$(ROW),scripts/row_figures.tcl,$(ROW)/figures.log)

$(ROW)/figures.txt: $(ROW)/figures.tsv ;

# The tile pins at FF, against the tile's hold windows.
$(ROW)/figures_FF.tsv: $(ROW)/final.odb $(ROW)/final.def $(ROW)/final.spef $(TILE)/noc_tile_FF.lib $(TILE)/noc_tile_insertion_FF.tsv \
  scripts/row_figures.tcl
	FIGURES_CORNER=FF FLOW_TILE=$(TILE) FIGURES_OUT=$(ROW)/figures_FF.txt $(call layout,$(ROW),scripts/row_figures.tcl,$(ROW)/figures_FF.log)
$(TILE)/figures.tsv: $(TILE)/figures.txt ;

figures-row: $(ROW)/figures.tsv
	cat $(ROW)/figures.txt

# PARASITICS AGAINST SIGN-OFF'S
# Arrivals at SS at every clock sink and stages of the long data nets, timed
# once on the flow's final parasitics and once on those that sign-off extracted
# from the same layout. The tolerances are the plan's (section Parasitics).
SIGNOFF_OUT ?= build/signoff
PARASITICS_TOLERANCE := --clock-ps 1 --ps 2 --percent 1
arrivals = ARRIVALS_LEVEL=$(1) ARRIVALS_LONG_UM=$(if $(filter tile,$(1)),50,100) ARRIVALS_SPEF=$(2) ARRIVALS_OUT=$(3) FLOW_TILE=$(TILE) \
  $(call layout,$(4),scripts/parasitic_arrivals.tcl,$(basename $(3)).log)

$(TILE)/arrivals_flow.tsv: $(TILE)/final.odb $(TILE)/final.spef scripts/parasitic_arrivals.tcl
	$(call arrivals,tile,$(TILE)/final.spef,$@,$(TILE))
$(TILE)/arrivals_signoff.tsv: $(TILE)/final.odb $(SIGNOFF_OUT)/noc_tile/parasitics/SS.spef scripts/parasitic_arrivals.tcl
	$(call arrivals,tile,$(SIGNOFF_OUT)/noc_tile/parasitics/SS.spef,$@,$(TILE))
$(ROW)/arrivals_flow.tsv: $(ROW)/final.odb $(ROW)/final.spef $(TILE)/noc_tile_SS.lib scripts/parasitic_arrivals.tcl
	$(call arrivals,row,$(ROW)/final.spef,$@,$(ROW))
$(ROW)/arrivals_signoff.tsv: $(ROW)/final.odb $(SIGNOFF_OUT)/noc_row/parasitics/SS.spef $(TILE)/noc_tile_SS.lib scripts/parasitic_arrivals.tcl
	$(call arrivals,row,$(SIGNOFF_OUT)/noc_row/parasitics/SS.spef,$@,$(ROW))

%/parasitics.tsv: %/arrivals_flow.tsv %/arrivals_signoff.tsv scripts/compare_parasitics.py
	scripts/compare_parasitics.py --flow $*/arrivals_flow.tsv --signoff $*/arrivals_signoff.tsv $(PARASITICS_TOLERANCE) \
	  --level $(if $(findstring noc_row,$*),row,tile) --out $*/parasitics.txt --table $@

parasitics-check: $(TILE)/parasitics.tsv $(ROW)/parasitics.tsv

# TREE AFTER ITS ROUTE
# The trunk, the H-tree and the feeds are routed first and give way last. Their
# lengths on each layer after the detailed route and in the final layout must
# agree within 2 um or 2%.
clock_nets = CLOCK_NETS_DESIGN=$(2) CLOCK_NETS_OUT=$(3) FLOW_TILE=$(TILE) \
  $(call layout,$(ROW),scripts/clock_nets.tcl,$(basename $(3)).log)

$(ROW)/clock_nets_routed.tsv: $(ROW)/routed.odb scripts/clock_nets.tcl
	$(call clock_nets,routed,$(ROW)/routed.odb,$@)
$(ROW)/clock_nets_final.tsv: $(ROW)/final.odb scripts/clock_nets.tcl
	$(call clock_nets,final,$(ROW)/final.odb,$@)
$(ROW)/clock_route.tsv: $(ROW)/clock_nets_routed.tsv $(ROW)/clock_nets_final.tsv scripts/compare_clock_nets.py
	scripts/compare_clock_nets.py --before $(ROW)/clock_nets_routed.tsv --after $(ROW)/clock_nets_final.tsv \
	  --out $(ROW)/clock_route.txt --table $@

# PORT WINDOWS
# Slack at the Y, local, configuration and reset ports, setup at SS and hold
# at FF, of the tile alone under its own constraints and of the row at the worst
# of its eight tiles, on the final parasitics. The tile's windows hold when it reads no port better
# than the row does.
port_slack = PORT_LEVEL=$(1) PORT_CORNER=$(2) PORT_OUT=$(3) FLOW_TILE=$(TILE) \
  $(call layout,$(if $(filter tile,$(1)),$(TILE),$(ROW)),scripts/port_slack.tcl,$(basename $(3)).log)

$(TILE)/port_slack_%.tsv: $(TILE)/final.odb $(TILE)/final.spef constraints/noc_tile.func.sdc scripts/port_slack.tcl
	$(call port_slack,tile,$*,$@)
$(ROW)/port_slack_%.tsv: $(ROW)/final.odb $(ROW)/final.spef $(TILE)/noc_tile_%.lib constraints/noc_row.func.sdc scripts/port_slack.tcl
	$(call port_slack,row,$*,$@)
$(ROW)/port_offsets.tsv: $(TILE)/port_slack_SS.tsv $(TILE)/port_slack_FF.tsv $(ROW)/port_slack_SS.tsv \
  $(ROW)/port_slack_FF.tsv scripts/compare_port_slack.py
	scripts/compare_port_slack.py --tile-ss $(TILE)/port_slack_SS.tsv --tile-ff $(TILE)/port_slack_FF.tsv \
	  --row-ss $(ROW)/port_slack_SS.tsv --row-ff $(ROW)/port_slack_FF.tsv --out $(ROW)/port_offsets.txt --table $@

port-windows: $(ROW)/port_offsets.tsv

# TARGETS
# Every figure that sign-off does not judge against its target, one PASS or
# FAIL line each. CHECK_LIMITS takes FIGURE:least=VALUE or FIGURE:most=VALUE
# words for a run with other limits.
CHECK_LIMITS ?=
OWN_CHECKS := build/own_checks.txt

own-checks: $(TILE)/figures.tsv $(ROW)/figures.tsv $(ROW)/figures_FF.tsv $(FLAT_FINAL)/flat_timing.rpt \
  $(TILE)/parasitics.tsv $(ROW)/parasitics.tsv $(ROW)/clock_route.tsv $(ROW)/port_offsets.tsv constraints/noc_tile.func.sdc \
  scripts/check_targets.py
	scripts/check_targets.py --tile $(TILE)/figures.tsv --row $(ROW)/figures.tsv --flat $(FLAT_FINAL) \
	  --row-ff $(ROW)/figures_FF.tsv --tile-sdc constraints/noc_tile.func.sdc \
	  --parasitics $(TILE)/parasitics.tsv --parasitics $(ROW)/parasitics.tsv --parasitics $(ROW)/clock_route.tsv --parasitics $(ROW)/port_offsets.tsv \
	  $(addprefix --set ,$(CHECK_LIMITS)) | tee $(OWN_CHECKS)

# PORT CLOCK TRIAL
# The port registers' clock branch (flow/port_clock.tcl) built on the tile's
# tree stage database on placement estimates, with its report in
# build/port_clock_trial/trial.txt (run record Port register clock branch).
# The database is the tree stage's before it builds the branch, and the
# settings are the tree stage's (flow/tile_cts.tcl); PORT_CLOCK_SETTINGS,
# PORT_CLOCK_INPUTS and PORT_CLOCK_DB take others,
# and PORT_CLOCK_DRIVERS names cells to drive the clock port with in turn.
PORT_CLOCK_TRIAL := build/port_clock_trial
PORT_CLOCK_DB ?= $(TILE)/cts_tree.odb
PORT_CLOCK_INPUTS ?= yp_in_* ym_in_*
PORT_CLOCK_SETTINGS ?= max_logic 1 site_gap 25.0 big_site 20 leaf_size 35 leaf_gap 15.0 max_chain 4 \
  root_cell BUFx24_ASAP7_75t_SL from_root 1 first_cell BUFx24_ASAP7_75t_SL chain_cell BUFx12f_ASAP7_75t_L \
  driver_cell BUFx8_ASAP7_75t_R node_cell BUFx8_ASAP7_75t_R leaf_cell BUFx12f_ASAP7_75t_R \
  node_fanout 8 hold_ratio 2.0 window 28.0 \
  north {from_root 0 leaf_size 12 leaf_cell BUFx8_ASAP7_75t_R node_cell BUFx8_ASAP7_75t_L driver_cell BUFx16f_ASAP7_75t_L} \
  small {leaf_size 12 leaf_cell BUFx4_ASAP7_75t_R}
.PHONY: port-clock-trial
port-clock-trial: $(TILE)/cts.odb scripts/port_clock_trial.tcl flow/port_clock.tcl
	mkdir -p $(PORT_CLOCK_TRIAL)
	PORT_CLOCK_DB='$(PORT_CLOCK_DB)' PORT_CLOCK_INPUTS='$(PORT_CLOCK_INPUTS)' PORT_CLOCK_SETTINGS='$(PORT_CLOCK_SETTINGS)' \
	  PORT_CLOCK_DRIVERS='$(PORT_CLOCK_DRIVERS)' \
	  PORT_CLOCK_OUT=$(PORT_CLOCK_TRIAL)/trial.txt $(call layout,$(PORT_CLOCK_TRIAL),scripts/port_clock_trial.tcl,$(PORT_CLOCK_TRIAL)/trial.log)
