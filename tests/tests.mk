# Engine, front-end and self tests, and the planted faults

.PHONY: engine-test frontend-test incremental-test test-selftest listed-selftest faults faults-draw

engine-test: engine
	bash tests/engine/run.sh engine frontend

frontend-test: engine
	bash tests/engine/run.sh frontend

incremental-test: engine
	bash tests/engine/run.sh incremental

test-selftest:
	bash tests/engine/run.sh selftest

listed-selftest:
	bash tests/listed_selftest

faults:
	bash tests/faults/run.sh

# Adds rows to tests/faults/table.tsv; never run by CI
faults-draw:
	tclsh tests/faults/draw.tcl $(DRAW)

# Engine wire RC against OpenRCX on a generated pattern
.PHONY: rc-test
rc-test:
	bash tests/rc/run
