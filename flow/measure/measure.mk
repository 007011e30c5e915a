# Measurement of the routed paths, and their comparison

PATHS ?= baseline dome
RERUNS ?=

# Folder of a path's top SPEF (slow.spef, fast.spef), % standing for the path:
# the extraction with the partitions' M5 and M6 beneath the trunk
MEASURE_SPEF_FOLDER ?= $(BUILD)/%/metal

.PHONY: measure compare measure-selftest partition-metal extract-test

# Routed M5 and M6 of each partition master, for the measurement's extraction
METAL_SHAPES := $(BUILD)/metal

partition-metal:
	flow/common/stage partition-metal $(METAL_SHAPES) \
	    $(foreach master,$(PARTITION_MASTERS),-i $(call part_results,$(master))/6_final.odb) \
	    -i flow/extract/shapes -i flow/extract/shapes.tcl \
	    -- flow/extract/shapes $(METAL_SHAPES) \
	    $(foreach master,$(PARTITION_MASTERS),$(master) $(call part_results,$(master))/6_final.odb)

# The measurement reads ROUTED/metal, and the routing stage's own SPEF over
# the abstracts stays for comparison.
measure:
	@found=0; \
	for path in $(PATHS); do \
	    if [ ! -f $(BUILD)/$$path/ready ]; then \
	        echo "measure: $(BUILD)/$$path is not ready, skipped"; \
	        continue; \
	    fi; \
	    found=1; \
	    $(MAKE) --no-print-directory partition-metal || exit 1; \
	    flow/common/stage extract-$$path $(BUILD)/$$path/metal \
	        -i $(BUILD)/$$path/ready -i $(BUILD)/$$path/route.odb \
	        $(foreach master,$(PARTITION_MASTERS),-i $(METAL_SHAPES)/$(master).shapes) \
	        -i flow/extract -i flow/common/rc.tcl -i flow/common/corner.tcl -i $(BUILD)/views \
	        -- flow/extract/run $(BUILD)/$$path $(METAL_SHAPES) || exit 1; \
	    spef=$$(echo "$(MEASURE_SPEF_FOLDER)" | sed "s|%|$$path|g"); \
	    MEASURE_PARASITICS=$$spef flow/common/stage measure-$$path $(BUILD)/$$path/measure \
	        -i $(BUILD)/$$path/ready -i $(BUILD)/$$path/route.odb \
	        -i $$spef/slow.spef -i $$spef/fast.spef \
	        -i $(BUILD)/start/start.v -i $(BUILD)/views \
	        -i flow/measure -i flow/common/rc.tcl -i flow/common/corner.tcl \
	        -i flow/top/noc_chip.sdc -i signoff/noc_chip_$${path%_rerun}.toml \
	        -- flow/measure/run $(ARR) $$path || exit 1; \
	done; \
	if [ $$found = 0 ]; then echo "measure: no path of $(ARR) is ready" >&2; exit 1; fi

# Rows expected to fail, by id, as CI lists them
COMPARE_MISSES ?=

compare:
	tclsh flow/measure/compare.tcl $(if $(strip $(COMPARE_MISSES)),--expect-fail "$(strip $(COMPARE_MISSES))") \
	    $(BUILD)/baseline/measure/figures.json \
	    $(BUILD)/dome/measure/figures.json $(BUILD)/compare.md $(RERUNS)

measure-selftest:
	bash flow/measure/tests/run

extract-test:
	bash flow/extract/tests/run
