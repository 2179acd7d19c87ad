# REFRESH LEAD ECO
# The frozen RTL, testbench, model and model cases stay as they are, so that make still rebuilds
# the frozen database. The ECO reads a copy in build/eco/src with every eco/*.patch applied in name order.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(sort $(shell find rtl tb model -type f ! -path '*/__pycache__/*') $(wildcard tests/cases/model_case_*))

# A file added or removed changes this list, which redoes the copy as a changed file does.
$(ECO_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_INPUTS) $(ECO_PATCHES) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(ECO_SOURCE)/.patched: $(ECO_DIR)/inputs.txt $(call stamp,$(ECO_INPUTS) $(ECO_PATCHES))
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_INPUTS) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "eco-source: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	touch $@

# The copied files are made by the step above. Their stamps then follow their content, so a
# patch of the testbench alone does not redo the synthesis.
$(addprefix $(ECO_SOURCE)/,$(ECO_INPUTS)): $(ECO_SOURCE)/.patched ;

eco-source: $(ECO_SOURCE)/.patched

# DESIGN FILES
# Generated from the frozen descriptions and committed, since signoff reads them from the checkout.
designs/rrd_redirector_eco.json: $(call stamp,designs/rrd_redirector.json eco/design_copy.py)
	python3 eco/design_copy.py --design designs/rrd_redirector.json --source $(ECO_SOURCE) --out $@

design_eco.json: $(call stamp,design.json eco/design_copy.py)
	python3 eco/design_copy.py --design design.json --source $(ECO_SOURCE) --out $@

# SYNTHESIS
# The frozen redirector's recipe (options, constraints and script) on the patched sources
ECO_SYNTH := $(ECO_DIR)/rrd_redirector
eco_redirector_files := $(addprefix $(ECO_SOURCE)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rrd_redirector.json))

$(ECO_SYNTH)/synth.v: $(call stamp,$(eco_redirector_files) designs/rrd_redirector_eco.json constraints/rrd_redirector.func.sdc tools/synth.tcl)
	mkdir -p $(ECO_SYNTH)/synth
	printf '%s\n' $(eco_redirector_files) > $(ECO_SYNTH)/synth/sources.f
	$(call synthesize,rrd_redirector,$(ECO_SYNTH)/synth/sources.f,constraints/rrd_redirector.func.sdc,$@,$(ECO_SYNTH)/synth,$(SYNTH_OPTIONS_rrd_redirector))

$(ECO_SYNTH)/synth/cells.txt: $(ECO_SYNTH)/synth.v tools/cells.awk
	$(call count_cells,$(ECO_SYNTH)/synth/usage.txt,rrd_redirector_eco,$@)

synth-eco: $(ECO_SYNTH)/synth/cells.txt
	@cat $<

# BENCH
bench-eco: eco-source designs/rrd_redirector_eco.json
	signoff run signoff/rrd_redirector_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/rrd_redirector_eco.bench

.PHONY: eco-source synth-eco bench-eco
