CHECKS_BUILD ?= build/checks
CHECKS_TIMEOUT ?= 1800
STA ?= sta
STA_RUN = timeout $(CHECKS_TIMEOUT) $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_CHECK = timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

# inputs
FLAT_TILE_NETLIST ?= build/signoff/stc_tile/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/stc_top/layout/final.v
FLAT_PARASITICS ?= build/signoff
FLAT_DRY_RUN ?= 0
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_SUMMARY = 'tile>tile act' 'tile>tile res' 'tile>tile pos' 'tile>tile wgt' 'tile>tile scan' \
  'top>tile act' 'top>tile wgt' 'top>tile rst_n' 'top>tile scan' 'tile>top res' 'tile>top credit' 'tile>top scan' \
  'all paths'
CLOCK_MODES ?= func shift
SCAN_OUT_CORNER ?= SS
SCAN_OUT_SDC ?= constraints/stc_top.func.sdc
SLVT_NETLISTS ?= $(TILE_BUILD)/1_synth.v $(TOP_BUILD)/1_synth.v
PINS_DB ?= $(TOP_BUILD)/4_place.odb
PINS_TILE_LEF ?= $(TILE_BUILD)/views/stc_tile.lef
UTIL_TILE_DB ?= $(TILE_BUILD)/2_floorplan.odb
UTIL_TILE_STAGE ?= floorplan
UTIL_TOP_DB ?= $(TOP_BUILD)/4_place.odb
UTIL_TOP_STAGE ?= place
SCAN_TILE_DB ?= $(TILE_BUILD)/4_place.odb
SCAN_TOP_DB ?= $(TOP_BUILD)/4_place.odb
SCAN_LEVELS ?= tile top

FLAT_ENV = FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_DRY_RUN=$(FLAT_DRY_RUN) \
  FLAT_SPEF=$(CHECKS_BUILD)/flat_$$corner.spef FLAT_TILE_LIB=$(TILE_BUILD)/views/stc_tile_$$corner.lib \
  FLAT_TOP_SPEF=$(FLAT_PARASITICS)/stc_top/parasitics/$$corner.spef
SCAN_OUT_ENV = SCAN_OUT_TILE_NETLIST=$(FLAT_TILE_NETLIST) SCAN_OUT_TOP_NETLIST=$(FLAT_TOP_NETLIST) SCAN_OUT_SDC=$(SCAN_OUT_SDC) \
  SCAN_OUT_TILE_SPEF=$(FLAT_PARASITICS)/stc_tile/parasitics/$(SCAN_OUT_CORNER).spef \
  SCAN_OUT_TOP_SPEF=$(FLAT_PARASITICS)/stc_top/parasitics/$(SCAN_OUT_CORNER).spef \
  SCAN_OUT_CORNER=$(SCAN_OUT_CORNER) SCAN_OUT_SDC_COPY=$(CHECKS_BUILD)/scan_out_func.sdc
CLOCK_ENV = CLOCK_TILE_NETLIST=$(FLAT_TILE_NETLIST) CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLOCK_DRY_RUN=$(FLAT_DRY_RUN) \
  CLOCK_SPEF=$(CHECKS_BUILD)/flat_$$corner.spef

# joined parasitics
# OpenSTA keeps one file's parasitics for a net that crosses a tile pin, so
# the flat checks read the top's and the tiles' nets joined at the pins.
FLAT_SPEFS = $(FLAT_CORNERS:%=$(CHECKS_BUILD)/flat_%.spef)
FLAT_DRY_SPEFS = $(if $(filter 1,$(FLAT_DRY_RUN)),,$(FLAT_SPEFS))

$(CHECKS_BUILD)/flat_%.spef: $(FLAT_PARASITICS)/stc_top/parasitics/%.spef $(FLAT_PARASITICS)/stc_tile/parasitics/%.spef scripts/join_spef.py
	@mkdir -p $(@D)
	timeout $(CHECKS_TIMEOUT) python3 scripts/join_spef.py $(word 1,$^) $(word 2,$^) $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: own-checks check-flat-timing check-clocks check-slvt check-pin-offsets check-utilization \
  check-scan-shift check-four-state check-scan-out

own-checks: check-slvt check-utilization check-pin-offsets check-four-state check-scan-shift check-flat-timing check-scan-out check-clocks

# Each session loads one corner in one mode, and every combination runs even
# after a failure, so that the log shows all of them. A functional log keeps
# the corner's name alone. A log that lacks its heading, a summary line or
# the closing verdict fails.
check-flat-timing: $(FLAT_DRY_SPEFS)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  log=$(CHECKS_BUILD)/flat_timing_$$corner$$(test $$mode = func || echo _$$mode).log; \
	  reference=$(CHECKS_BUILD)/flat_reference_$${corner}_$$mode.txt; rm -f $$reference; \
	  if [ "$(FLAT_DRY_RUN)" != 1 ]; then \
	    $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_PASS=reference FLAT_REFERENCE=$$reference \
	      $(STA_RUN) scripts/flat_timing.tcl > $${log%.log}_reference.log 2>&1 || status=1; \
	    grep -E '^(INFO|FAIL)|^Error' $${log%.log}_reference.log; \
	  fi; \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REFERENCE=$$reference $(STA_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FAIL|worst)|^flat|^Error' $$log; \
	  grep -q "^flat timing at $$corner in $$mode mode" $$log || { echo "$$log: no heading"; status=1; }; \
	  for kind in $(FLAT_SUMMARY); do \
	    grep -q "^worst $$kind " $$log || { echo "$$log: no summary for $$kind"; status=1; }; \
	  done; \
	  grep -q '^flat_timing: all passed$$' $$log || status=1; \
	done; done; exit $$status

# The top's setup false path on the tile scan outputs is left out, and one
# corner is enough because the proof rests on case analysis, not on delays.
check-scan-out:
	@mkdir -p $(CHECKS_BUILD)
	@$(SCAN_OUT_ENV) $(STA_RUN) scripts/scan_out_proof.tcl > $(CHECKS_BUILD)/scan_out_$(SCAN_OUT_CORNER).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO)|^scan-out|^Error' $(CHECKS_BUILD)/scan_out_$(SCAN_OUT_CORNER).log; \
	  test $$status -eq 0 && grep -q '^PASS scan_out_proof:' $(CHECKS_BUILD)/scan_out_$(SCAN_OUT_CORNER).log

check-clocks: $(FLAT_DRY_SPEFS)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(CLOCK_MODES); do \
	  $(CLOCK_ENV) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode $(STA_RUN) scripts/clock_report.tcl > $(CHECKS_BUILD)/clocks_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)|^clock_report|^Error' $(CHECKS_BUILD)/clocks_$${corner}_$$mode.log; \
	  grep -q '^clock_report: all passed$$' $(CHECKS_BUILD)/clocks_$${corner}_$$mode.log || status=1; \
	done; done; exit $$status

check-slvt:
	timeout $(CHECKS_TIMEOUT) python3 scripts/slvt_share.py $(SLVT_NETLISTS)

check-pin-offsets:
	@mkdir -p $(CHECKS_BUILD)
	PINS_DB=$(PINS_DB) PINS_TILE_LEF=$(PINS_TILE_LEF) $(OPENROAD_CHECK) scripts/pin_offsets.tcl > $(CHECKS_BUILD)/pin_offsets.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|^pin_offsets|^Error' $(CHECKS_BUILD)/pin_offsets.log; \
	  test $$status -eq 0 && grep -q '^pin_offsets: all [0-9]* passed$$' $(CHECKS_BUILD)/pin_offsets.log

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	UTIL_DB=$(UTIL_TILE_DB) UTIL_STAGE=$(UTIL_TILE_STAGE) UTIL_PENDING=signoff/pending $(OPENROAD_CHECK) scripts/utilization.tcl > $(CHECKS_BUILD)/utilization_tile.log 2>&1 || status=1; \
	UTIL_DB=$(UTIL_TOP_DB) UTIL_STAGE=$(UTIL_TOP_STAGE) $(OPENROAD_CHECK) scripts/utilization.tcl > $(CHECKS_BUILD)/utilization_top.log 2>&1 || status=1; \
	for level in tile top; do \
	  grep -E '^(PASS|FAIL|INFO|MISS)|^utilization|^Error' $(CHECKS_BUILD)/utilization_$$level.log; \
	  grep -q '^utilization: all passed$$' $(CHECKS_BUILD)/utilization_$$level.log || status=1; \
	done; exit $$status

check-scan-shift:
	SCAN_TILE_DB=$(SCAN_TILE_DB) SCAN_TOP_DB=$(or $(SCAN_TOP_DB),$(TOP_BUILD)/4_place.odb) \
	  SCAN_LEVELS="$(or $(SCAN_LEVELS),tile top)" SCAN_BUILD=$(CHECKS_BUILD)/scan_shift NUM_THREADS=$(NUM_THREADS) \
	  timeout $(CHECKS_TIMEOUT) scripts/scan_shift/run.sh

check-four-state:
	FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state timeout $(CHECKS_TIMEOUT) scripts/four_state/run.sh

# tile timing views against the flat layout
# The hierarchical session of a corner writes the paths that the flat session
# of the same corner then times, so the two run in that order.
MODEL_ENV = MODEL_TILE_NETLIST=$(FLAT_TILE_NETLIST) MODEL_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  MODEL_TILE_LIB=$(TILE_BUILD)/views/stc_tile_$$corner.lib MODEL_TABLE=$(CHECKS_BUILD)/model_hier_$$corner.txt \
  MODEL_TOP_SPEF=$(FLAT_PARASITICS)/stc_top/parasitics/$$corner.spef MODEL_FLAT_SPEF=$(CHECKS_BUILD)/flat_$$corner.spef

.PHONY: check-model
check-model: $(FLAT_SPEFS)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in $(FLAT_CORNERS); do \
	  rm -f $(CHECKS_BUILD)/model_hier_$$corner.txt; \
	  for view in hier flat; do \
	    $(MODEL_ENV) MODEL_CORNER=$$corner MODEL_VIEW=$$view $(STA_RUN) scripts/model_check.tcl > $(CHECKS_BUILD)/model_$${corner}_$$view.log 2>&1 || status=1; \
	    grep -q '^model_check: all passed$$' $(CHECKS_BUILD)/model_$${corner}_$$view.log || status=1; \
	  done; \
	  grep -E '^(FAIL|Error)|^model_check' $(CHECKS_BUILD)/model_$${corner}_hier.log; \
	  sed -n '/^slack in ps/,/^$$/p' $(CHECKS_BUILD)/model_$${corner}_flat.log; \
	  grep -E '^(PASS|FAIL|Error)|^model_check' $(CHECKS_BUILD)/model_$${corner}_flat.log; \
	done; exit $$status
