NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
export FLOW_HOME

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

TILE_BUILD := build/tile
TOP_BUILD := build/top
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_LOGS := $(TILE_BUILD)/logs
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/stc_tile.json"))["files"])')
TILE_SDC := constraints/stc_tile.func.sdc
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
TILE_VIEWS := $(addprefix $(TILE_BUILD)/views/,stc_tile.lef stc_tile_SS.lib stc_tile_TT.lib stc_tile_FF.lib)
export TILE_BUILD

.DELETE_ON_ERROR:
.PHONY: synth-tile floorplan-tile place-tile tile-views tile-flow-ci synth-tile-trial \
  check-floorplan-tile early-tile formal ci FORCE

synth-tile: $(TILE_BUILD)/1_synth.v
floorplan-tile: $(TILE_BUILD)/3_pdn.odb
place-tile: $(TILE_BUILD)/4_place.odb
tile-views: $(TILE_VIEWS)

# content stamps
# A stamp holds the hash of a stage's inputs and is replaced only when that
# hash changes, so a stage reruns on new content and never on a new date.
define stamp
@mkdir -p $(@D) $(dir $(@D))logs $(dir $(@D))reports
@{ sha256sum $(2); echo '$(1)'; } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
$(TILE_STAMPS)/synth: FORCE
	$(call stamp,,designs/stc_tile.json $(TILE_RTL) flow/synth.tcl flow/common/platform.tcl)

$(TILE_BUILD)/1_synth.v: $(TILE_STAMPS)/synth
	SYNTH_TOP=stc_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE_REPORTS) \
	  $(YOSYS) -q -c flow/synth.tcl -l $(TILE_LOGS)/1_synth.log
	cat $(TILE_REPORTS)/synth_cells.txt

# A trial overrides LANES to count cells and never feeds the layout.
synth-tile-trial:
	test -n "$(LANES)"
	mkdir -p $(TILE_BUILD)/lanes$(LANES)
	SYNTH_TOP=stc_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_PARAMS="LANES=$(LANES)" \
	  SYNTH_NETLIST=$(TILE_BUILD)/lanes$(LANES)/1_synth.v SYNTH_REPORTS=$(TILE_BUILD)/lanes$(LANES) \
	  $(YOSYS) -q -c flow/synth.tcl -l $(TILE_BUILD)/lanes$(LANES)/1_synth.log
	cat $(TILE_BUILD)/lanes$(LANES)/synth_cells.txt

# floorplan and power grid
$(TILE_STAMPS)/floorplan: $(TILE_BUILD)/1_synth.v FORCE
	$(call stamp,,$< flow/tile/floorplan.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(OPENROAD_RUN) -log $(TILE_LOGS)/2_floorplan.log flow/tile/floorplan.tcl

$(TILE_STAMPS)/pdn: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,,$< flow/tile/pdn.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE_BUILD)/3_pdn.odb: $(TILE_STAMPS)/pdn
	$(OPENROAD_RUN) -log $(TILE_LOGS)/3_pdn.log flow/tile/pdn.tcl

# placement
$(TILE_STAMPS)/place: $(TILE_BUILD)/3_pdn.odb FORCE
	$(call stamp,$(PLACE_DENSITY),$< flow/tile/place.tcl flow/tile/scan.tcl $(COMMON_TCL) $(TILE_SDC) flow/common/layout_image.py)

$(TILE_BUILD)/4_place.odb: $(TILE_STAMPS)/place
	$(OPENROAD_RUN) -log $(TILE_LOGS)/4_place.log flow/tile/place.tcl
	IMAGE_BOXES=$(TILE_REPORTS)/4_place.boxes IMAGE_PNG=$(TILE_REPORTS)/4_place.png \
	  $(KLAYOUT) -b -r flow/common/layout_image.py

# timing and abstract views
$(TILE_STAMPS)/views: $(TILE_BUILD)/4_place.odb FORCE
	$(call stamp,,$< flow/tile/views.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE_BUILD)/views/stc_tile.lef: $(TILE_STAMPS)/views
	TILE_VIEW=lef $(OPENROAD_RUN) -log $(TILE_LOGS)/5_views_lef.log flow/tile/views.tcl

$(TILE_BUILD)/views/stc_tile_%.lib: $(TILE_STAMPS)/views
	TILE_VIEW=$* $(OPENROAD_RUN) -log $(TILE_LOGS)/5_views_$*.log flow/tile/views.tcl

# the tile's register clock latency behind its pin, as the skew check over
# both levels reads it, for the top's clock stages (one corner a session)
$(TILE_STAMPS)/clock: $(TILE_BUILD)/4_place.odb FORCE
	$(call stamp,,$< flow/tile/clock_latency.tcl $(COMMON_TCL) $(TILE_SDC))

$(TILE_BUILD)/views/stc_tile_clock_%.txt: $(TILE_STAMPS)/clock
	TILE_CLOCK_CORNER=$* $(OPENROAD_RUN) -log $(TILE_LOGS)/5_clock_$*.log flow/tile/clock_latency.tcl

# CI check after global placement
# A constraint that names nothing shows only as an STA "not found" warning
# while the SDC is read, so the log is searched for it.
tile-flow-ci: $(TILE_BUILD)/3_pdn.odb
	$(OPENROAD_RUN) -log $(TILE_LOGS)/ci.log flow/tile/ci.tcl
	@if grep -E 'STA-[0-9]+\].* not found' $(TILE_LOGS)/ci.log; then \
	  echo "tile-flow-ci: the SDC names objects that do not exist"; exit 1; fi
	@grep -q '^tile-flow-ci: clean$$' $(TILE_LOGS)/ci.log

# saved layouts of record (scripts/layout.sh)
.PHONY: save-tile-layout restore-tile-layout save-top-layout restore-top-layout
save-tile-layout: $(TILE_VIEWS) $(TILE_BUILD)/views/stc_tile_clock_SS.txt $(TILE_BUILD)/views/stc_tile_clock_FF.txt \
  $(TILE_BUILD)/6_final.gds $(TILE_REPORTS)/6_final.SS.txt $(TILE_REPORTS)/6_final.FF.txt
	TILE_BUILD=$(TILE_BUILD) NUM_THREADS=$(NUM_THREADS) scripts/layout.sh save tile

restore-tile-layout:
	TILE_BUILD=$(TILE_BUILD) scripts/layout.sh restore tile

save-top-layout: $(TOP_BUILD)/6_final.gds
	TOP_BUILD=$(TOP_BUILD) NUM_THREADS=$(NUM_THREADS) scripts/layout.sh save top

restore-top-layout: restore-tile-layout
	TOP_BUILD=$(TOP_BUILD) scripts/layout.sh restore top

check-floorplan-tile: $(TILE_BUILD)/4_place.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/tile/floorplan.tcl CHECK_PENDING=signoff/pending $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

early-tile: $(TILE_BUILD)/4_place.odb
	signoff run signoff/stc_tile.toml --early $<

include flow/top/top.mk
include flow/tile/backend.mk
include flow/top/backend.mk
include scripts/checks.mk

# proofs
# SymbiYosys takes the paths in the script from the working folder, so it is
# started beside the script and writes its work folder into the build.
# The packer mutant is made from the frozen RTL at every run, and the edit
# script stops unless each line it replaces occurs exactly once.
PACK_MUTANT_EDITS ?= formal/pack_mutant.edits

formal:
	rm -rf build/formal/accumulate build/formal/accumulate_nan build/formal/pack_mutant build/formal/mutants
	mkdir -p build/formal/mutants
	python3 formal/mutate.py rtl/stc_pe_pack.sv $(PACK_MUTANT_EDITS) build/formal/mutants/stc_pe_pack_mutant.sv
	cd formal || exit 1; status=0; \
	sby -f -d $(CURDIR)/build/formal/accumulate accumulate.sby || status=1; \
	sby -f -d $(CURDIR)/build/formal/accumulate_nan accumulate_nan.sby || status=1; \
	sby -f -d $(CURDIR)/build/formal/pack_mutant pack_mutant.sby || status=1; \
	exit $$status

ci:
	scripts/ci.sh

# top views, one corner a session
TOP_VIEWS := $(TOP_BUILD)/views/stc_top.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/views/stc_top_$(corner).lib)

$(TOP_BUILD)/views/stc_top.lef: $(TOP_BUILD)/6_final.odb flow/top/views.tcl
	TOP_VIEW=lef $(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/7_views_lef.log flow/top/views.tcl

$(TOP_BUILD)/views/stc_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/top/views.tcl
	TOP_VIEW=$* $(TOP_ENV) $(OPENROAD_RUN) -log $(TOP_BUILD)/logs/7_views_$*.log flow/top/views.tcl

# hand-off views of both levels
# The sign-off parasitics are made by the sign-off run and are not rebuilt
# here. The script stops on any missing input, and on parasitics older than
# their final database.
HANDOFF := build/handoff

.PHONY: handoff
handoff: $(TILE_VIEWS) $(TILE_BUILD)/views/stc_tile_clock_SS.txt $(TILE_BUILD)/views/stc_tile_clock_FF.txt $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/6_final.v \
  $(filter-out %_TT.lib,$(TOP_VIEWS)) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v \
  scripts/handoff.sh scripts/handoff_manifest.sh scripts/pin_order.tcl
	HANDOFF=$(HANDOFF) TILE_BUILD=$(TILE_BUILD) TOP_BUILD=$(TOP_BUILD) SIGNOFF_BUILD=build/signoff \
	  OPENROAD=$(OPENROAD) NUM_THREADS=$(NUM_THREADS) scripts/handoff.sh

# sign-off
# Every level is built to GDS, then the sign-off command and the project's own
# checks run on the final databases. The tile's run needs only the tile, so
# with make -j it runs while the top is finished; the top's run reads the
# tile's report and comes after it.
.PHONY: signoff signoff-tile signoff-top
signoff-tile: $(TILE_VIEWS) $(TILE_BUILD)/6_final.gds
	NUM_THREADS=$(NUM_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh tile

signoff-top: signoff-tile $(TOP_BUILD)/6_final.gds
	NUM_THREADS=$(NUM_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh top

signoff: signoff-tile signoff-top
	NUM_THREADS=$(NUM_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh own

FORCE:
