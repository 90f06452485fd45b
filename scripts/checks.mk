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
CLOCK_MODES ?= func shift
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
  FLAT_TILE_SPEF=$(FLAT_PARASITICS)/stc_tile/parasitics/$$corner.spef FLAT_TOP_SPEF=$(FLAT_PARASITICS)/stc_top/parasitics/$$corner.spef
CLOCK_ENV = CLOCK_TILE_NETLIST=$(FLAT_TILE_NETLIST) CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLOCK_DRY_RUN=$(FLAT_DRY_RUN) \
  CLOCK_TILE_SPEF=$(FLAT_PARASITICS)/stc_tile/parasitics/$$corner.spef CLOCK_TOP_SPEF=$(FLAT_PARASITICS)/stc_top/parasitics/$$corner.spef

.PHONY: own-checks check-flat-timing check-clocks check-slvt check-pin-offsets check-utilization \
  check-scan-shift check-four-state

own-checks: check-slvt check-utilization check-pin-offsets check-four-state check-scan-shift check-flat-timing check-clocks

# Each session loads one corner, and every corner and mode runs even after a
# failure, so that the log shows all of them.
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(FLAT_ENV) FLAT_CORNER=$$corner $(STA_RUN) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO)|^flat_timing|^Error' $(CHECKS_BUILD)/flat_timing_$$corner.log; \
	  grep -q '^flat_timing: all passed$$' $(CHECKS_BUILD)/flat_timing_$$corner.log || status=1; \
	done; exit $$status

check-clocks:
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
	UTIL_DB=$(UTIL_TILE_DB) UTIL_STAGE=$(UTIL_TILE_STAGE) $(OPENROAD_CHECK) scripts/utilization.tcl > $(CHECKS_BUILD)/utilization_tile.log 2>&1 || status=1; \
	UTIL_DB=$(UTIL_TOP_DB) UTIL_STAGE=$(UTIL_TOP_STAGE) $(OPENROAD_CHECK) scripts/utilization.tcl > $(CHECKS_BUILD)/utilization_top.log 2>&1 || status=1; \
	for level in tile top; do \
	  grep -E '^(PASS|FAIL|INFO)|^utilization|^Error' $(CHECKS_BUILD)/utilization_$$level.log; \
	  grep -q '^utilization: all passed$$' $(CHECKS_BUILD)/utilization_$$level.log || status=1; \
	done; exit $$status

check-scan-shift:
	SCAN_TILE_DB=$(SCAN_TILE_DB) SCAN_TOP_DB=$(or $(SCAN_TOP_DB),$(TOP_BUILD)/4_place.odb) \
	  SCAN_LEVELS="$(or $(SCAN_LEVELS),tile top)" SCAN_BUILD=$(CHECKS_BUILD)/scan_shift NUM_THREADS=$(NUM_THREADS) \
	  timeout $(CHECKS_TIMEOUT) scripts/scan_shift/run.sh

check-four-state:
	FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state timeout $(CHECKS_TIMEOUT) scripts/four_state/run.sh
