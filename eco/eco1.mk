# First late change on a copy of the project: make -f eco/eco1.mk eco1 [ECO1_BASE=commit] [ECO1_FROZEN=odb]
# The frozen RTL and scripts stay as they are. The patches go onto a copy of the committed tree in
# build/eco1/project, and the change is added to a copy of the placed database in build/eco1/layout, which
# must have been built from the same commit.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/flow.mk

ECO1_BASE ?= HEAD
ECO1_DIR := build/eco1
ECO1_COPY := $(ECO1_DIR)/project
ECO1_CASES := $(ECO1_DIR)/cases
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_PATCHES := eco/eco1_carry_cap.patch eco/eco1_model.patch eco/eco1_bench.patch
ECO1_NETLIST := $(ECO1_COPY)/build/synth/tulip_fbc.v
ECO1_RTL = $(addprefix $(ECO1_COPY)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO1_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: eco1 eco1-bench eco1-synth eco1-layout eco1-equivalence

eco1: eco1-bench eco1-layout eco1-equivalence

# patched copy and the model's cases for it
$(ECO1_COPY)/.patched: $(ECO1_PATCHES)
	rm -rf $(ECO1_COPY) $(ECO1_CASES)
	mkdir -p $(ECO1_COPY)
	git archive $(ECO1_BASE) | tar -x -C $(ECO1_COPY)
	for patch in $(ECO1_PATCHES); do patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_COPY) < $$patch; done
	cd $(ECO1_COPY) && python3 model/make_cases.py --eco1 --dir $(abspath $(ECO1_CASES)) | tail -1
	rm -rf $(ECO1_COPY)/tests/cases
	cp -r $(ECO1_CASES) $(ECO1_COPY)/tests/cases
	cd $(ECO1_COPY) && python3 model/test_model.py 2>&1 | tail -3
	touch $@

eco1-bench: $(ECO1_COPY)/.patched
	cd $(ECO1_COPY) && signoff run signoff/tulip_fbc.toml -j 4 --only design,bench

# synthesis of the patched RTL, by the copy's own recipe
$(ECO1_NETLIST): $(ECO1_COPY)/.patched
	$(MAKE) -C $(ECO1_COPY) --no-print-directory synth

eco1-synth: $(ECO1_NETLIST)

# the change on the placed database, which is taken from the frozen build
# The frozen database is not a prerequisite, so that this file never rebuilds it. It can be named with
# ECO1_FROZEN, for example a flow run in a copy of the base commit.
ECO1_FROZEN ?= $(BUILD_ROOT)/layout/5_place.odb

$(ECO1_LAYOUT)/5_place.odb:
	test -f $(ECO1_FROZEN) || { echo "eco1: no placed database $(ECO1_FROZEN)"; exit 1; }
	mkdir -p $(@D)
	cp $(ECO1_FROZEN) $@

$(ECO1_LAYOUT)/5_place.v: LAYOUT_DIR := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/5_place.v: LAYOUT_THREADS := 4
$(ECO1_LAYOUT)/5_place.v: $(ECO1_LAYOUT)/5_place.odb eco/eco1_before.tcl eco/eco1_timing.tcl $(LAYOUT_COMMON)
	$(call LAYOUT_RUN,eco1_before,eco/eco1_before.tcl)

# Besides the new zero flags, the changed cap logic reads only nets that the placed netlist holds, so no
# net needs to be declared equal.
ECO1_UNITS := u_enc.u_allocator u_dec.u_allocator

$(ECO1_LAYOUT)/eco1_edit.tcl: $(ECO1_LAYOUT)/5_place.v $(ECO1_NETLIST) eco/eco1_cones.py
	python3 eco/eco1_cones.py --placed $(ECO1_LAYOUT)/5_place.v --changed $(ECO1_NETLIST) \
	  $(foreach unit,$(ECO1_UNITS),--scope $(unit).) --liberty $(ECO1_LIBRARIES) --tcl $@ \
	  > $(ECO1_LAYOUT)/eco1_cones.log
	grep -v "^  copy" $(ECO1_LAYOUT)/eco1_cones.log

$(ECO1_LAYOUT)/5_place_eco.odb: LAYOUT_DIR := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/5_place_eco.odb: LAYOUT_THREADS := 4
$(ECO1_LAYOUT)/5_place_eco.odb: $(ECO1_LAYOUT)/eco1_edit.tcl eco/eco1_place.tcl eco/eco1_timing.tcl $(LAYOUT_COMMON)
	$(call LAYOUT_RUN,eco1_place,eco/eco1_place.tcl)
	cat $(ECO1_LAYOUT)/eco1_cells.txt
	paste $(ECO1_LAYOUT)/eco1_before.rpt $(ECO1_LAYOUT)/eco1_after.rpt

eco1-layout: $(ECO1_LAYOUT)/5_place_eco.odb

# the changed database against the patched RTL
eco1-equivalence: SYNTH_DIR := $(ECO1_COPY)/build/synth
eco1-equivalence: RTL_FILES = $(ECO1_RTL)
eco1-equivalence: $(ECO1_LAYOUT)/5_place_eco.odb
	$(call EQUIVALENCE,$(ECO1_DIR)/equivalence,$(ECO1_LAYOUT)/5_place_eco.v)

