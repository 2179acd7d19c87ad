# DRAIN STARVATION
# The ECO'd redirector alone, with every deferred request's wait for its drain pick held
# against the specification's starvation bound. Only the random phases depend on the seed, and
# each log lists every measured wait (trace lines).
STARVATION_DIR ?= build/starvation
STARVATION_SEEDS ?= 1 2 3
STARVATION_TOP := rrd_redirector_starvation_tb
starvation_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/rrd_redirector_eco.json)
starvation_files = sim/fakeregfile_64x64.v sim/icg_cell_model.v $(1) tb/rrd_redirector_starvation_tb.sv

redirector-starvation: eco-source
	@test -n "$(starvation_rtl)" || { echo "designs/rrd_redirector_eco.json names no RTL files"; false; }
	mkdir -p $(STARVATION_DIR)
	printf '%s\n' $(call starvation_files,$(starvation_rtl)) > $(STARVATION_DIR)/files.f
	for seed in $(STARVATION_SEEDS); do \
	  log=$(STARVATION_DIR)/seed_$$seed.log; \
	  $(call simulate,$(STARVATION_DIR)/files.f,$(STARVATION_TOP),$$seed,$$log,+seed=$$seed +trace) || exit 1; \
	  grep '^STARVATION [^pt]' $$log; \
	  grep -q '^STARVATION PASS' $$log || exit 1; \
	done

# Three failing cases: a copy of the redirector whose waiting drain never outranks a checked
# request, and the product RTL with the bound cut one below the measured worst wait, once in
# slots (143 a position) and once in cycles (158 a position).
define starvation_expect_fail
! ( $(call simulate,$(1),$(STARVATION_TOP),1,$(2),+seed=1 $(3)) ) > /dev/null
grep -m3 '^ERROR cycle' $(2)
grep '^STARVATION FAIL' $(2)
endef

redirector-starvation-bad: eco-source
	mkdir -p $(STARVATION_DIR)/bad
	sed "s/assign drain_first = .*;/assign drain_first = 1'b0;/" $(ECO_SOURCE)/rtl/rrd_redirector.sv \
	  > $(STARVATION_DIR)/bad/rrd_redirector.sv
	! cmp -s $(ECO_SOURCE)/rtl/rrd_redirector.sv $(STARVATION_DIR)/bad/rrd_redirector.sv
	printf '%s\n' $(call starvation_files,$(filter-out %/rrd_redirector.sv,$(starvation_rtl)) \
	  $(STARVATION_DIR)/bad/rrd_redirector.sv) > $(STARVATION_DIR)/bad/no_limit.f
	$(call starvation_expect_fail,$(STARVATION_DIR)/bad/no_limit.f,$(STARVATION_DIR)/bad/no_limit.log)
	printf '%s\n' $(call starvation_files,$(starvation_rtl)) > $(STARVATION_DIR)/bad/product.f
	$(call starvation_expect_fail,$(STARVATION_DIR)/bad/product.f,$(STARVATION_DIR)/bad/slots_143.log,+slot_bound=143)
	$(call starvation_expect_fail,$(STARVATION_DIR)/bad/product.f,$(STARVATION_DIR)/bad/cycles_158.log,+cycle_bound=158)

.PHONY: redirector-starvation redirector-starvation-bad
