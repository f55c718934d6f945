# The ECO revision on the routed database: make -f eco/eco.mk eco [ECO_BASE=commit]
# The frozen RTL and flow stay as they are. Each change's patches go onto a copy of the committed tree,
# and the changes are made as stages on a copy of the frozen routed database, which make never rebuilds
# from here.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# a recipe that fails leaves no target behind, so that the next call makes it again
.DELETE_ON_ERROR:

include tools/flow.mk

ECO_BASE ?= HEAD
ECO_DIR := $(BUILD_ROOT)/eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_FROZEN := $(LAYOUT_DIR)/10_final.odb
ECO_THREADS := 8
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# change 1 alone, and change 1 then change 2, with their patches from eco/patched_copy.mk
include eco/patched_copy.mk
ECO1_UNITS := u_enc.u_allocator u_dec.u_allocator
ECO2_UNITS ?= u_enc u_config u_ring

.PHONY: eco eco1 eco2 eco1-bench eco2-bench eco1-synth eco2-synth eco1-equivalence eco2-equivalence

eco: eco1 eco2
eco1: $(ECO_LAYOUT)/11_eco1.odb eco1-equivalence
eco2: $(ECO_LAYOUT)/12_eco2.odb eco2-equivalence

# patched copy of the committed tree with its model's cases (arguments: change, patches, case options)
define patched_copy
$(call PATCHED_COPY_RULE,$(ECO_DIR)/$(1)/project,$(ECO_DIR)/$(1)/cases,$(ECO_BASE),$(2),$(3))

# synthesis of the patched RTL by the copy's own recipe
$(ECO_DIR)/$(1)/project/build/synth/tulip_fbc.v: $(ECO_DIR)/$(1)/project/.patched
	$$(MAKE) -C $(ECO_DIR)/$(1)/project --no-print-directory BUILD_ROOT=build synth

$(1)-synth: $(ECO_DIR)/$(1)/project/build/synth/tulip_fbc.v

$(1)-bench: $(ECO_DIR)/$(1)/project/.patched
	cd $(ECO_DIR)/$(1)/project && signoff run signoff/tulip_fbc.toml -j 4 --only design,bench --out build/so_bench
endef

$(eval $(call patched_copy,eco1,$(ECO1_PATCHES),$(ECO1_CASE_OPTIONS)))
$(eval $(call patched_copy,eco2,$(ECO2_PATCHES),$(ECO2_CASE_OPTIONS)))

# the frozen routed database and its netlist
# The database is no prerequisite, so that this file never rebuilds it. Its folder is taken from
# ECO_FROZEN, because the stages below give LAYOUT_DIR another value that their prerequisites inherit.
ECO_FROZEN_DIR := $(dir $(ECO_FROZEN))

$(ECO_LAYOUT)/10_final.odb:
	test -f $(ECO_FROZEN) || { echo "eco: no routed database $(ECO_FROZEN)"; exit 1; }
	mkdir -p $(@D)
	cp $(ECO_FROZEN) $(ECO_FROZEN:.odb=.spef) $(ECO_FROZEN_DIR)bump_sites.txt $(ECO_FROZEN_DIR)1_floorplan.def $(@D)

$(ECO_LAYOUT)/%.v: $(ECO_LAYOUT)/%.odb tools/netlist.tcl
	$(call NETLIST_RUN,$(ECO_LAYOUT),$*)

# change 1 on the routed database, as hand-mapped gates (ECO1_EDIT=gates) or as the changed registers'
# cones copied from the synthesis of the changed RTL (ECO1_EDIT=cones)
ECO1_NETLIST := $(ECO_DIR)/eco1/project/build/synth/tulip_fbc.v
ECO1_EDIT ?= gates
ECO1_EDIT_FILE := $(ECO_LAYOUT)/eco1_$(ECO1_EDIT).tcl

$(ECO_LAYOUT)/eco1_gates.tcl: $(ECO_LAYOUT)/10_final.v $(ECO1_NETLIST) eco/eco1_gates.py eco/eco1_cones.py
	python3 eco/eco1_gates.py --placed $(ECO_LAYOUT)/10_final.v --changed $(ECO1_NETLIST) --prefix eco1_ \
	  --liberty $(ECO_LIBRARIES) --tcl $@ > $(ECO_LAYOUT)/eco1_gates.log
	cat $(ECO_LAYOUT)/eco1_gates.log

$(ECO_LAYOUT)/eco1_cones.tcl: $(ECO_LAYOUT)/10_final.v $(ECO1_NETLIST) eco/eco1_cones.py
	python3 eco/eco1_cones.py --placed $(ECO_LAYOUT)/10_final.v --changed $(ECO1_NETLIST) --prefix eco1_ \
	  $(foreach unit,$(ECO1_UNITS),--scope $(unit).) --liberty $(ECO_LIBRARIES) --tcl $@ \
	  > $(ECO_LAYOUT)/eco1_cones.log
	grep -v "^  copy" $(ECO_LAYOUT)/eco1_cones.log

# Each stage starts from the database of the one before and writes its own database, DEF, GDS, SPEF and
# netlist, its chain table and its counts of cells (arguments: stage, start, edit list)
define eco_stage
$(ECO_LAYOUT)/$(1).odb: LAYOUT_DIR := $(ECO_LAYOUT)
$(ECO_LAYOUT)/$(1).odb: LAYOUT_THREADS := $(ECO_THREADS)
$(ECO_LAYOUT)/$(1).odb: export ECO_START := $(2)
$(ECO_LAYOUT)/$(1).odb: export ECO_STAGE := $(1)
$(ECO_LAYOUT)/$(1).odb: export ECO_EDIT := $(3)
$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(2).odb $(3) eco/eco_stage.tcl eco/eco1_timing.tcl flow/scan_trace.tcl $$(LAYOUT_COMMON) $$(LAYOUT_TIMED)
	$$(call LAYOUT_RUN,$(1),eco/eco_stage.tcl) || { tail -20 $(ECO_LAYOUT)/$(1).log; exit 1; }
	cat $(ECO_LAYOUT)/$(1)_cells.txt
	paste $(ECO_LAYOUT)/$(1)_before.rpt $(ECO_LAYOUT)/$(1).rpt

$(ECO_LAYOUT)/$(1).def $(ECO_LAYOUT)/$(1).gds $(ECO_LAYOUT)/$(1).spef: $(ECO_LAYOUT)/$(1).odb ;
endef

$(eval $(call eco_stage,11_eco1,10_final,$(ECO1_EDIT_FILE)))

# change 2 on the database of change 1, against the synthesis of both changes
# ECO2_EDIT=gates maps the change by hand onto the start netlist; ECO2_EDIT=cones copies the synthesized cones.
ECO2_NETLIST := $(ECO_DIR)/eco2/project/build/synth/tulip_fbc.v
ECO2_EDIT ?= gates

ifeq ($(ECO2_EDIT),gates)
$(ECO_LAYOUT)/eco2_edit.tcl: $(ECO_LAYOUT)/11_eco1.v $(ECO2_NETLIST) eco/eco2_gates.py eco/eco1_cones.py
	python3 eco/eco2_gates.py --placed $(ECO_LAYOUT)/11_eco1.v --changed $(ECO2_NETLIST) --prefix eco2_ \
	  --liberty $(ECO_LIBRARIES) --tcl $@ > $(ECO_LAYOUT)/eco2_gates.log || { cat $(ECO_LAYOUT)/eco2_gates.log; exit 1; }
	cat $(ECO_LAYOUT)/eco2_gates.log
else ifeq ($(ECO2_EDIT),cones)
$(ECO_LAYOUT)/eco2_edit.tcl: $(ECO_LAYOUT)/11_eco1.v $(ECO2_NETLIST) eco/eco1_cones.py
	python3 eco/eco1_cones.py --placed $(ECO_LAYOUT)/11_eco1.v --changed $(ECO2_NETLIST) --prefix eco2_ \
	  $(foreach unit,$(ECO2_UNITS),--scope $(unit).) --liberty $(ECO_LIBRARIES) --tcl $@ \
	  > $(ECO_LAYOUT)/eco2_cones.log
	grep -v "^  copy" $(ECO_LAYOUT)/eco2_cones.log
else
$(error ECO2_EDIT is gates or cones, not $(ECO2_EDIT))
endif

$(eval $(call eco_stage,12_eco2,11_eco1,$(ECO_LAYOUT)/eco2_edit.tcl))

# each stage's netlist against its patched RTL (arguments: change, stage)
define eco_equivalence
$(1)-equivalence: SYNTH_DIR := $(ECO_DIR)/$(1)/project/build/synth
$(1)-equivalence: RTL_FILES = $$(addprefix $(ECO_DIR)/$(1)/project/,$$(ECO_FILES))
$(1)-equivalence: $(ECO_LAYOUT)/$(2).v $(ECO_DIR)/$(1)/project/build/synth/tulip_fbc.v
	$$(call EQUIVALENCE,$(ECO_DIR)/$(1)_equivalence,$(ECO_LAYOUT)/$(2).v)
endef

$(eval $(call eco_equivalence,eco1,11_eco1))
$(eval $(call eco_equivalence,eco2,12_eco2))

# sign-off of the ECO revision: its design description, which points into the patched copy, and its power
# sources from the grid's bump sites, which the changes leave as they are
ECO_POWER_SOURCES := signoff/tulip_fbc_eco.power.toml

.PHONY: eco-design eco-power-sources

$(ECO_DIR)/%/design.json: $(ECO_DIR)/%/project/.patched eco/eco_design.py
	python3 eco/eco_design.py $(ECO_DIR)/$*/project $@

eco-design: $(ECO_DIR)/eco1/design.json $(ECO_DIR)/eco2/design.json

eco-power-sources: $(ECO_LAYOUT)/10_final.odb
	scripts/power_sources.sh $(ECO_LAYOUT)/bump_sites.txt "make -f eco/eco.mk eco-power-sources" > $(ECO_POWER_SOURCES)

# the project's own checks on the last stage, by the main Makefile's recipe
ECO_FINAL_STAGE ?= 12_eco2

.PHONY: eco-checks

eco-checks: $(ECO_LAYOUT)/$(ECO_FINAL_STAGE).v
	$(MAKE) --no-print-directory checks LAYOUT_DIR=$(ECO_LAYOUT) FINAL_STAGE=$(ECO_FINAL_STAGE) \
	  ROUTED_STAGE=$(ECO_FINAL_STAGE)_route SCAN_CHAINS=$(ECO_LAYOUT)/$(ECO_FINAL_STAGE)_scan_chains.txt \
	  CHECKS_DIR=$(ECO_DIR)/checks

# The frozen check's exceptions are the new flip-flops, which join existing clock leaves, and the cells
# that the stages removed, by name from each stage's counts. A register's name is cut at its '$', which
# the sign-off configuration would read as a variable, and ends in a wildcard. The escapes of its brackets
# are dropped, because the sign-off command matches plain names. Each change has its own table, of its
# stage and those before it, since an exception that matches no change fails the check.
ECO_STAGES := 11_eco1 12_eco2
ECO_FROZEN_eco1 := 11_eco1
ECO_FROZEN_eco2 := 11_eco1 12_eco2
# registers whose next state the changes alter, the new ones aside
ECO_CHANGED_eco1 := u_enc.u_allocator.cap_q* u_dec.u_allocator.cap_q*
# The second change takes the encoder's start of frame for the snapshot at E8: the registers that read it
# are the snapshot's counts and flags of both halves (the first start of frame after a core reset clears
# the other half's part), its pending flag and the restart mark.
ECO_CHANGED_eco2 := $(ECO_CHANGED_eco1) u_config.enc_flags* u_config.enc_count* u_config.dec_flags* \
	u_config.dec_count* u_config.status_dirty* u_config.status_restart* u_ring.data_reg*
ECO_REASON_eco1 := the new flip-flops of the first change are new sinks on existing clock leaves, the registers next to them on a scan chain take a new scan input, and the logic of both allocators cap registers differs
ECO_REASON_eco2 := the new flip-flops of both changes are new sinks on existing clock leaves, the cells that only the replaced logic read are removed, the registers next to them on a scan chain take a new scan input, and the logic of the registers that the changes alter differs: both allocators cap registers, the status snapshot's counts and flags and its pending and restart flags, which read the encoder's start of frame, and the ring node read data

.PHONY: eco-frozen

eco-frozen: signoff/tulip_fbc_eco1.frozen.toml signoff/tulip_fbc_eco2.frozen.toml

signoff/tulip_fbc_%.frozen.toml: $(ECO_STAGES:%=$(ECO_LAYOUT)/%.odb) eco/eco.mk
	{ echo "# generated by 'make -f eco/eco.mk eco-frozen' from $(ECO_FROZEN_$*:%=$(ECO_LAYOUT)/%_cells.txt); do not edit"; \
	  echo "[frozen]"; \
	  echo 'start = "build/layout/10_final.def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]'; \
	  echo "except = ["; \
	  for pattern in $(ECO_CHANGED_$*); do printf '  "%s",\n' "$$pattern"; done; \
	  awk '$$1 == "new_register" || $$1 == "removed_cell" || $$1 == "chain_moved" { \
	    gsub(/\\/, "", $$2); if (sub(/\$$.*/, "", $$2)) $$2 = $$2 "*"; \
	    printf "  \"%s\",\n", $$2 }' $(ECO_FROZEN_$*:%=$(ECO_LAYOUT)/%_cells.txt); \
	  echo "]"; \
	  echo 'reason = "$(ECO_REASON_$*)"'; \
	} > $@

# clock arrival at FF on each leaf, at the start and after each stage, and the leaves whose registers moved
.PHONY: eco-leaf-arrivals

$(ECO_LAYOUT)/%_leaf_arrivals.txt: LAYOUT_DIR := $(ECO_LAYOUT)
$(ECO_LAYOUT)/%_leaf_arrivals.txt: LAYOUT_THREADS := 4
$(ECO_LAYOUT)/%_leaf_arrivals.txt: export ECO_STAGE = $*
$(ECO_LAYOUT)/%_leaf_arrivals.txt: $(ECO_LAYOUT)/%.odb eco/leaf_arrivals.tcl flow/corners.tcl
	$(call LAYOUT_RUN,$*_leaf_arrivals,eco/leaf_arrivals.tcl)

eco-leaf-arrivals: $(addprefix $(ECO_LAYOUT)/,$(addsuffix _leaf_arrivals.txt,10_final $(ECO_STAGES)))
	for stage in $(ECO_STAGES); do \
	  test -s $(ECO_LAYOUT)/$${stage}_leaf_arrivals.txt; \
	  echo "$$stage: leaves whose registers' arrival moved by more than 0.5 ps (latest and earliest shift, leaf, registers, earliest and latest arrival, ps)"; \
	  join <(sort $(ECO_LAYOUT)/10_final_leaf_arrivals.txt) <(sort $(ECO_LAYOUT)/$${stage}_leaf_arrivals.txt) \
	    | awk '{ early = $$6 - $$3; late = $$7 - $$4; \
	      if (early > 0.5 || early < -0.5 || late > 0.5 || late < -0.5) \
	        printf "  %+5.1f %+5.1f  %-28s %3d -> %3d  %6.1f %6.1f -> %6.1f %6.1f\n", late, early, $$1, $$2, $$5, $$3, $$4, $$6, $$7 }' \
	    | sort -g -r -k1; \
	done

# The surviving control mutant of the ECO revision, first_line_q of the decoder's allocator without its
# reset, is proved to change no output: a miter of the patched allocator against the mutated one, and a
# proof on the parser that the first take after a reset starts a frame, which the miter assumes. The
# three runs after them must end in a counterexample: the miter without the parser's guarantee, the miter
# of a mutant that does change an output (next_scaled_q without reset), and the parser with resets of
# one edge.
MUTANT_PROOF_DIR := $(ECO_DIR)/eco2/mutant_proof
MUTANT_PROOF_RTL := tulip_fbc_pkg.sv tulip_allocator.sv tulip_clock_gate.sv tulip_dec_parser.sv tulip_dec_output.sv
MUTANT_PROOF_SOURCES := $(wildcard eco/proof/*.sv eco/proof/*.sby)
MUTANT_PROOF_ALLOCATOR := $(ECO_DIR)/eco2/project/rtl/tulip_allocator.sv

define expect_proof
	cd $(MUTANT_PROOF_DIR) && sby -f $(1) $(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; \
	tail -1 $(2).log
endef

define expect_counterexample
	cd $(MUTANT_PROOF_DIR) && { sby -f $(1) $(2) > $(2).log 2>&1 && status=0 || status=$$?; }; \
	done="$$(grep -o 'DONE (.*' $(2).log | tail -1)"; echo "$(2): $$done"; [[ $$status == 2 && "$$done" == "DONE (FAIL, rc=2)" ]]
endef

.PHONY: eco2-mutant-proof

eco2-mutant-proof: $(ECO_DIR)/eco2/project/.patched eco/proof/mutate.py $(MUTANT_PROOF_SOURCES)
	rm -rf $(MUTANT_PROOF_DIR)
	mkdir -p $(MUTANT_PROOF_DIR)
	cp $(addprefix $(ECO_DIR)/eco2/project/rtl/,$(MUTANT_PROOF_RTL)) $(MUTANT_PROOF_SOURCES) $(MUTANT_PROOF_DIR)
	python3 eco/proof/mutate.py --register first_line_q --module tulip_allocator_mutant \
	  $(MUTANT_PROOF_ALLOCATOR) $(MUTANT_PROOF_DIR)/tulip_allocator_mutant.sv
	python3 eco/proof/mutate.py --register next_scaled_q --module tulip_allocator_mutant \
	  $(MUTANT_PROOF_ALLOCATOR) $(MUTANT_PROOF_DIR)/tulip_allocator_next_scaled.sv
	$(call expect_proof,allocator.sby,equal)
	$(call expect_proof,parser.sby,first_take)
	$(call expect_proof,parser.sby,first_take_reached)
	$(call expect_counterexample,allocator.sby,no_contract)
	$(call expect_counterexample,allocator.sby,next_scaled)
	$(call expect_counterexample,parser.sby,short_reset)
