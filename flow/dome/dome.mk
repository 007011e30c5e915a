# Dome path: make dome ARR=reduced (or first), DOME_BASE for an incremental run

DOME_DIR := $(BUILD)/dome

# DOME_BASE names the tool folder of a finished dome path, whose trunk the
# tool then keeps (-incremental). Its whole content is in the stage key.
DOME_BASE ?=
DOME_ENGINE ?= build/engine/dome-engine
export DOME_BASE DOME_ENGINE

dome: $(DOME_DIR)/ready

$(DOME_DIR)/ready: engine partition-metal
	flow/common/stage dome $(DOME_DIR) \
	  -i $(BUILD)/start/start.odb -i $(BUILD)/start/tracks.txt -i $(BUILD)/views \
	  -i $(DOME_ENGINE) -i frontend -i bin/dome-cts -i flow/dome $(if $(DOME_BASE),-i $(DOME_BASE) -e DOME_BASE) \
	  -i flow/extract/partition_metal.tcl -i $(BUILD)/metal \
	  -i flow/common -i flow/top/noc_chip.sdc -i flow/top/keepfree.tcl -i flow/top/tracks.tcl \
	  -i flow/baseline/repair.tcl -i flow/baseline/groute.tcl -i flow/baseline/droute.tcl \
	  -i flow/baseline/extract.tcl -e ARR \
	  -- flow/dome/run $(DOME_DIR)
	test -f $@

.PHONY: dome-test
dome-test:
	frontend/tests/run
