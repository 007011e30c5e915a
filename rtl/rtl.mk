# Test chip RTL: lint, smoke test, top generation and cell counts

RTL_BUILD := build/rtl

RTL_COMMON := rtl/reset_sync.v rtl/sync_bits.v rtl/credit_return.v rtl/sync_fifo.v \
              rtl/flit_buffer.v rtl/sram_1rw.v
RTL_ROUTER_FILES := $(RTL_COMMON) rtl/rr_arbiter.v rtl/router.v rtl/net_iface.v \
                    rtl/traffic_gen.v rtl/router_tile.v
RTL_SPM_FILES := $(RTL_COMMON) rtl/async_fifo.v rtl/domain_link.v rtl/spm_core.v rtl/spm_tile.v
RTL_FILES := $(sort $(RTL_ROUTER_FILES) $(RTL_SPM_FILES))
RTL_MODELS := $(wildcard tb/models/*.v)

# Tile parameters (VERILOG_TOP_PARAMS form). The RTL defaults are the full set.
RTL_ROUTER_PARAMS_full    := XW 2 YW 2 TAG_W 8 ADDR_W 10 DATA_W 32 BUF_DEPTH 3 GEN_WORDS 128 PASSES 4
RTL_ROUTER_PARAMS_reduced := XW 1 YW 1 TAG_W 4 ADDR_W 6 DATA_W 8 BUF_DEPTH 1 GEN_WORDS 16 PASSES 6
RTL_SPM_PARAMS_full       := XW 2 YW 2 TAG_W 8 ADDR_W 10 DATA_W 32 BUF_DEPTH 3 CDC_DEPTH 16 TRACK_DEPTH 32
RTL_SPM_PARAMS_reduced    := XW 1 YW 1 TAG_W 4 ADDR_W 6 DATA_W 8 BUF_DEPTH 1 CDC_DEPTH 4 TRACK_DEPTH 8
RTL_TOP_PARAMS_full       := $(RTL_ROUTER_PARAMS_full) CDC_DEPTH 16 TRACK_DEPTH 32
RTL_TOP_PARAMS_reduced    := $(RTL_ROUTER_PARAMS_reduced) CDC_DEPTH 4 TRACK_DEPTH 8

# Second router version of the netlist drop, beside the full scratchpad.
# Its input buffers hold two flits, the one depth besides version 1's three
# that the scratchpad link allows. Each end of that link counts the other's
# credits in $clog2(BUF_DEPTH + 1) bits of its own depth, so a router beside
# a full scratchpad buffers two or three flits, and one beside a reduced
# scratchpad a single flit.
RTL_ROUTER_PARAMS_drop := XW 2 YW 2 TAG_W 8 ADDR_W 10 DATA_W 32 BUF_DEPTH 2 GEN_WORDS 128 PASSES 4
RTL_SPM_PARAMS_drop    := $(RTL_SPM_PARAMS_full)
RTL_TOP_PARAMS_drop    := $(RTL_TOP_PARAMS_full) ROUTER_BUF_DEPTH 2

# Arrangements: columns, router rows, scratchpads, and the size set
RTL_MESH_reduced := 2 1 1
RTL_MESH_first   := 3 2 3
RTL_MESH_second  := 4 2 4
RTL_MESH_second_drop := 4 2 4
RTL_MESH_reduced_drop := $(RTL_MESH_reduced)
RTL_SIZE_reduced := reduced
RTL_SIZE_first   := full
RTL_SIZE_second  := full
RTL_SIZE_second_drop := drop
RTL_SIZE_reduced_drop := reduced

rtl_size = $(RTL_SIZE_$(1))
rtl_top_params = $(RTL_TOP_PARAMS_$(call rtl_size,$(1)))
# The testbench has no ROUTER_ parameters, and the top's defaults carry them.
rtl_iverilog_params = $(shell echo $(1) | awk '{for (i = 1; i < NF; i += 2) if ($$i !~ /^ROUTER_/) printf "-Ptb_noc.%s=%s ", $$i, $$(i+1)}')

.PHONY: rtl-top lint smoke smoke-first smoke-second_drop smoke-selftest rtl-selftest rtl-cells rtl-list-router

# Mirror straps of the flow's tops. The generator flips the east column about
# y (MY); these rows are flipped about x (MX), so that every arrangement holds
# N, MX and MY instances.
RTL_MIRRORS_reduced := MIRROR_Y_0_1 1
RTL_MIRRORS_first   := MIRROR_Y_0_2 1 MIRROR_Y_1_2 1
RTL_MIRRORS_second  := MIRROR_Y_0_2 1 MIRROR_Y_1_2 1 MIRROR_Y_2_2 1
RTL_MIRRORS_second_drop := $(RTL_MIRRORS_second)
RTL_MIRRORS_reduced_drop := $(RTL_MIRRORS_reduced)

# Chip top of one arrangement, for the flow
rtl-top: $(RTL_BUILD)/$(ARR)/noc_chip.v

$(RTL_BUILD)/%/noc_chip.v: rtl/gen_noc_chip.tcl rtl/rtl.mk
	@mkdir -p $(@D)
	tclsh rtl/gen_noc_chip.tcl $(RTL_MESH_$*) "$(call rtl_top_params,$*)" $@ $(@D)/noc_probes.vh "$(RTL_MIRRORS_$*)"

# The smoke tops also mirror one router about x, so both straps are exercised
$(RTL_BUILD)/smoke-%/noc_chip.v: rtl/gen_noc_chip.tcl rtl/rtl.mk
	@mkdir -p $(@D)
	tclsh rtl/gen_noc_chip.tcl $(RTL_MESH_$*) "$(call rtl_top_params,$*)" $@ $(@D)/noc_probes.vh "MIRROR_Y_0_1 1"

# Lint of both tiles in every size and of every chip top
RTL_LINT := verilator --lint-only -Wall -Irtl -y tb/models

lint: $(RTL_BUILD)/reduced/noc_chip.v $(RTL_BUILD)/first/noc_chip.v $(RTL_BUILD)/second/noc_chip.v $(RTL_BUILD)/second_drop/noc_chip.v
	@set -e; for size in full reduced drop; do \
	  case $$size in \
	    full) rp="$(RTL_ROUTER_PARAMS_full)"; sp="$(RTL_SPM_PARAMS_full)" ;; \
	    reduced) rp="$(RTL_ROUTER_PARAMS_reduced)"; sp="$(RTL_SPM_PARAMS_reduced)" ;; \
	    drop) rp="$(RTL_ROUTER_PARAMS_drop)"; sp="$(RTL_SPM_PARAMS_drop)" ;; \
	  esac; \
	  echo "lint router_tile $$size"; \
	  $(RTL_LINT) --top-module router_tile $$(echo $$rp | awk '{for (i = 1; i < NF; i += 2) printf "-G%s=%s ", $$i, $$(i+1)}') $(RTL_ROUTER_FILES); \
	  echo "lint spm_tile $$size"; \
	  $(RTL_LINT) --top-module spm_tile $$(echo $$sp | awk '{for (i = 1; i < NF; i += 2) printf "-G%s=%s ", $$i, $$(i+1)}') $(RTL_SPM_FILES); \
	done
	@for arr in reduced first second second_drop; do \
	  echo "lint noc_chip $$arr"; \
	  $(RTL_LINT) --top-module noc_chip $(RTL_FILES) $(RTL_BUILD)/$$arr/noc_chip.v || exit 1; \
	done
	@echo "lint: Verilator -Wall clean"

# Smoke test in Icarus
RTL_SIM_TIMEOUT ?= 600

define rtl_smoke
	@mkdir -p $(RTL_BUILD)/$(2)
	iverilog -g2005 -o $(RTL_BUILD)/$(2)/tb.vvp -s tb_noc -Irtl -I$(RTL_BUILD)/smoke-$(1) $(3) \
	  $(call rtl_iverilog_params,$(call rtl_top_params,$(1))) \
	  tb/tb_noc.v $(RTL_BUILD)/smoke-$(1)/noc_chip.v $(RTL_FILES) $(RTL_MODELS)
	timeout $(RTL_SIM_TIMEOUT) vvp -n $(RTL_BUILD)/$(2)/tb.vvp > $(RTL_BUILD)/$(2)/sim.log 2>&1; \
	  status=$$?; tail -n 30 $(RTL_BUILD)/$(2)/sim.log; exit $$status
endef

smoke: $(RTL_BUILD)/smoke-reduced/noc_chip.v
	$(call rtl_smoke,reduced,smoke)

smoke-first: $(RTL_BUILD)/smoke-first/noc_chip.v
	$(call rtl_smoke,first,smoke-first)

# The eight-router mesh needs more than the default ten minutes.
smoke-second_drop: RTL_SIM_TIMEOUT = 1800
smoke-second_drop: $(RTL_BUILD)/smoke-second_drop/noc_chip.v
	$(call rtl_smoke,second_drop,smoke-second_drop)

# Every RTL check seen to fail on a planted fault
rtl-selftest:
	bash tb/selftest.sh

rtl-list-router:
	@echo $(RTL_ROUTER_FILES)

# A bank that returns one data bit inverted must make the smoke test fail
smoke-selftest: $(RTL_BUILD)/smoke-reduced/noc_chip.v
	@if $(MAKE) --no-print-directory smoke-fault; then \
	  echo "smoke-selftest: the planted fault was not caught"; exit 1; \
	else \
	  echo "smoke-selftest: the planted fault was caught"; \
	fi

.PHONY: smoke-fault
smoke-fault: $(RTL_BUILD)/smoke-reduced/noc_chip.v
	$(call rtl_smoke,reduced,smoke-fault,-DSPM_FAULT)

# Cell counts and slow-corner timing of both tiles, by a quick synthesis
# with the flow's own mapping script (RTL_SIZE = full or reduced)
RTL_SIZE ?= full

rtl-cells:
	@set -e; for top in router_tile spm_tile; do \
	  if [ $$top = router_tile ]; then files="$(RTL_ROUTER_FILES)"; params="$(RTL_ROUTER_PARAMS_$(RTL_SIZE))"; \
	  else files="$(RTL_SPM_FILES)"; params="$(RTL_SPM_PARAMS_$(RTL_SIZE))"; fi; \
	  out=$(RTL_BUILD)/cells-$(RTL_SIZE)/$$top; mkdir -p $$out; \
	  RTL_TOP=$$top RTL_PARAMS="$$params" RTL_FILES="$$files" RTL_OUT=$$out \
	    yosys -q -l $$out/yosys.log -c rtl/synth_cells.tcl > /dev/null; \
	  RTL_TOP=$$top RTL_OUT=$$out sta -no_init -exit rtl/sta_tile.tcl > $$out/sta.txt 2>&1; \
	  printf '%s %s: %s cells, %s flops, worst register path %s ps\n' $$top $(RTL_SIZE) \
	    "$$(awk '/ cells$$/ {print $$1}' $$out/stat.txt)" \
	    "$$(awk '/DFF/ {n += $$1} END {print n}' $$out/stat.txt)" \
	    "$$(awk '/Path Group: asynchronous/ {skip = 1} /^Startpoint/ {skip = 0} \
	            !skip && /data arrival time/ && $$1 > worst {worst = $$1} END {print worst}' $$out/sta.txt)"; \
	done
