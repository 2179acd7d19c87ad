# DIRECTED TILE BENCH
# Short directed runs of the whole tile, built as sign-off builds its benches, once on the
# product RTL and once on the 1 GHz grade's. Each run passes on a last line of BENCH PASS.
DIRECTED_DIR ?= build/directed
DIRECTED_TOP := queich_rrd_directed_tb
DIRECTED_RUNS := first_pair,drain_pick,drain_pass head_low head_high reset_refresh
DIRECTED_BENCH := tb/rrd_tb_pkg.sv tb/rrd_tb_csr_master.sv tb/queich_rrd_directed_tb.sv
DIRECTED_MODELS := sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v sim/icg_cell_model.v
VERILATOR ?= verilator
DIRECTED_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS)

directed_design_product := design.json
directed_design_g1000 := designs/queich_rrd_g1000.json
directed_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
directed_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

# $(call directed_build,NAME): the bench on one design's RTL
define directed_build
	@test -n "$(call directed_rtl,$(directed_design_$(1)))" || { echo "$(directed_design_$(1)) names no RTL files"; false; }
	mkdir -p $(DIRECTED_DIR)/$(1)
	$(VERILATOR) $(DIRECTED_FLAGS) --Mdir $(DIRECTED_DIR)/$(1)/obj --top-module $(DIRECTED_TOP) -o bench \
	  $(DIRECTED_MODELS) $(call directed_rtl,$(directed_design_$(1))) $(DIRECTED_BENCH) \
	  > $(DIRECTED_DIR)/$(1)/build.log 2>&1 || { grep -m10 '%Error' $(DIRECTED_DIR)/$(1)/build.log; false; }
endef

# $(call directed_run,NAME,PLUSARGS,LOG): one run, which must end on BENCH PASS
define directed_run
$(DIRECTED_DIR)/$(1)/obj/bench $(2) +period_ns=$(call directed_period,$(directed_design_$(1))) > $(3) 2>&1 \
  && grep -v '^- ' $(3) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|^ERROR\|%Error' $(3) \
  || { grep -m10 '^ERROR\|%Error\|BENCH FAIL' $(3); echo "$(3) failed"; exit 1; }; \
  grep '^BENCH' $(3)
endef

directed: eco-source
	$(call directed_build,product)
	$(call directed_build,g1000)
	@$(foreach name,product g1000,$(foreach run,$(DIRECTED_RUNS),\
	  echo "$(name) +test=$(run)"; $(call directed_run,$(name),+test=$(run),$(DIRECTED_DIR)/$(name)/$(run).log);))

# The first pair's younger request takes tag 0 (SRAM 0, index 0). With tag 256 expected
# instead, the run must fail on that check.
directed-bad:
	$(call directed_build,product)
	! $(DIRECTED_DIR)/product/obj/bench +test=first_pair +first_pair_tag=256 \
	  +period_ns=$(call directed_period,$(directed_design_product)) > $(DIRECTED_DIR)/product/bad.log 2>&1
	grep 'younger request of the first pair has tag 0, expected 256' $(DIRECTED_DIR)/product/bad.log
	grep '^BENCH FAIL' $(DIRECTED_DIR)/product/bad.log

.PHONY: directed directed-bad
