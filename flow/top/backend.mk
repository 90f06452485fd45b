# the tile's timing views and its register clock latency (flow/tile/clock_latency.tcl)
TOP_CORNER_VIEWS := $(addprefix $(TOP_TILE_VIEWS)/,stc_tile_SS.lib stc_tile_FF.lib stc_tile_clock_SS.txt stc_tile_clock_FF.txt)
TOP_BACKEND_TCL := flow/top/corners.tcl flow/top/picture.tcl $(TOP_TCL)
TILE_GDS := $(TILE_BUILD)/6_final.gds

.PHONY: cts-top route-top eco-top reroute-top slew-top finish-top gds-top

cts-top: $(TOP_BUILD)/5_cts.odb
route-top: $(TOP_BUILD)/6_route.odb
eco-top: $(TOP_BUILD)/6_3_eco.odb
reroute-top: $(TOP_BUILD)/6_4_reroute.odb
slew-top: $(TOP_BUILD)/6_5_slew.odb
finish-top: $(TOP_BUILD)/6_final.odb
gds-top: $(TOP_BUILD)/6_final.gds

# clock tree and repair at both corners
$(TOP_STAMPS)/cts: $(TOP_BUILD)/4_place.odb $(TOP_CORNER_VIEWS) FORCE
	$(call stamp,,$< $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/top/cts.tcl flow/top/port_registers.tcl $(TOP_BACKEND_TCL))

$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_LOGS)/5_cts.log flow/top/cts.tcl
	cat $(TOP_REPORTS)/5_cts.slack.txt

# routing
$(TOP_STAMPS)/route: $(TOP_BUILD)/5_cts.odb FORCE
	$(call stamp,,$< flow/top/route.tcl $(TOP_BACKEND_TCL))

$(TOP_BUILD)/6_route.odb: $(TOP_STAMPS)/route
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_LOGS)/6_route.log flow/top/route.tcl

# repair on extracted parasitics
# The repair keeps the dont-use list, which bars the HB delay cells: a trial
# without it put HB4xp67 cells on the SRAM address paths and took setup at
# SS from -31.8 to -274.5 ps (run T4).
# It runs as two sessions (flow/top/eco.tcl): a clock round, then the
# repair from the clock round's database.
$(TOP_STAMPS)/eco_1: $(TOP_BUILD)/6_route.odb FORCE
	$(call stamp,,$< flow/top/eco.tcl flow/top/clock_groups.tcl flow/top/port_registers.tcl $(TOP_BACKEND_TCL))

$(TOP_BUILD)/6_3_eco_1.odb: $(TOP_STAMPS)/eco_1
	ECO_ROUND=1 $(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_LOGS)/6_3_eco_1.log flow/top/eco.tcl

$(TOP_STAMPS)/eco: $(TOP_BUILD)/6_3_eco_1.odb FORCE
	$(call stamp,,$< flow/top/eco.tcl flow/top/clock_groups.tcl flow/top/port_registers.tcl flow/top/slew_fix.tcl $(TOP_BACKEND_TCL))

$(TOP_BUILD)/6_3_eco.odb: $(TOP_STAMPS)/eco
	ECO_ROUND=2 $(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_LOGS)/6_3_eco.log flow/top/eco.tcl

# final route: the grid of record and the port registers' clock swaps on
# the ECO rounds' placement, every net routed again; its feed points are
# the sign-off configuration's
# The closing stage (flow/top/close.tcl) that drew the grid on the routed
# database is no longer built.
$(TOP_STAMPS)/reroute: $(TOP_BUILD)/6_3_eco.odb FORCE
	$(call stamp,,$< flow/top/reroute.tcl flow/top/grid.tcl $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_BACKEND_TCL))

$(TOP_BUILD)/6_4_reroute.odb: $(TOP_STAMPS)/reroute
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_LOGS)/6_4_reroute.log flow/top/reroute.tcl
	cmp $(TOP_BUILD)/power_feed.toml signoff/stc_top.power.toml || \
	  { echo "reroute: the grid's feed points differ from signoff/stc_top.power.toml"; rm -f $@; exit 1; }

# slew round on the final route's extracted wires
$(TOP_STAMPS)/slew: $(TOP_BUILD)/6_4_reroute.odb FORCE
	$(call stamp,,$< flow/top/reroute_slew.tcl flow/top/slew_fix.tcl $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_BACKEND_TCL))

$(TOP_BUILD)/6_5_slew.odb: $(TOP_STAMPS)/slew
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_LOGS)/6_5_slew.log flow/top/reroute_slew.tcl
	cat $(TOP_REPORTS)/6_5_slew.txt

# fill, final database and the routed reports
$(TOP_STAMPS)/finish: $(TOP_BUILD)/6_5_slew.odb FORCE
	$(call stamp,,$< flow/top/finish.tcl flow/top/swap.tcl flow/top/slew_fix.tcl $(TOP_BACKEND_TCL))

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/finish
	$(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_LOGS)/6_final.log flow/top/finish.tcl
	IMAGE_SVG=$(TOP_REPORTS)/6_final.svg IMAGE_PNG=$(TOP_REPORTS)/6_final.png \
	  $(KLAYOUT) -b -r flow/common/svg_image.py
	cat $(TOP_REPORTS)/6_final.slack.txt $(TOP_REPORTS)/6_final.clock.txt

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb

# stream out with the kit's cells and the tile
$(TOP_STAMPS)/gds: $(TOP_BUILD)/6_final.def $(TILE_GDS) FORCE
	$(call stamp,,$< $(TILE_GDS) $(TOP_TILE_VIEWS)/stc_tile.lef flow/top/gds.py)

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds
	GDS_DEF=$(TOP_BUILD)/6_final.def GDS_OUT=$@ GDS_TILE=$(TILE_GDS) GDS_TILE_LEF=$(TOP_TILE_VIEWS)/stc_tile.lef \
	  $(KLAYOUT) -b -r flow/top/gds.py
