# dome-cts and its test chip

ARR ?= reduced
BUILD := build/$(ARR)
NPROC ?= $(shell nproc)
export ARR BUILD

.PHONY: all chip drop test lint smoke engine engine-test views start baseline dome measure faults clean-arr

all: engine

# Every stage of one arrangement, the baseline's unedited rerun giving the noise line
chip:
	$(MAKE) views
	$(MAKE) start
	$(MAKE) baseline baseline-rerun dome
	$(MAKE) measure PATHS="baseline baseline_rerun dome"
	$(MAKE) compare RERUNS=$(BUILD)/baseline_rerun/measure/figures.json

# Netlist drop: the post-drop arrangement that the arrangement's file names
# (DROP_ARR) is built and frozen by the stock flow alone, views to the
# measured baseline and its rerun, and only then does the tool run on it,
# keeping the trunk of this arrangement's dome path
drop:
	@test -n "$(DROP_ARR)" || { echo "drop: $(ARR) names no DROP_ARR" >&2; exit 1; }
	@test -f $(BUILD)/dome/ready || { echo "drop: the dome path of $(ARR) has not run, $(BUILD)/dome/ready is missing" >&2; exit 1; }
	$(MAKE) views ARR=$(DROP_ARR)
	$(MAKE) start partition-metal ARR=$(DROP_ARR)
	$(MAKE) baseline baseline-rerun ARR=$(DROP_ARR)
	$(MAKE) measure ARR=$(DROP_ARR) PATHS="baseline baseline_rerun"
	$(MAKE) dome ARR=$(DROP_ARR) DOME_BASE=$(BUILD)/dome/tool
	$(MAKE) measure ARR=$(DROP_ARR) PATHS=dome
	$(MAKE) compare ARR=$(DROP_ARR) RERUNS=build/$(DROP_ARR)/baseline_rerun/measure/figures.json

include rtl/rtl.mk
include engine/engine.mk
include flow/partition/partition.mk
include flow/top/top.mk
include flow/dome/dome.mk
include flow/measure/measure.mk
include tests/tests.mk
include flow/checks/sdc.mk
include flow/measure/flat.mk
include flow/power/power.mk
include flow/checks/drc.mk

test:
	tests/ci

clean-arr:
	rm -rf $(BUILD)
