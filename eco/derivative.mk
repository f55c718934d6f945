# Rules shared by the configurations built afresh from the ECO revision's function: speed grade 8533
# (grade8533/grade.mk) and the compact derivative (compact/compact.mk). Each puts both late changes' patches
# onto a copy of the committed tree, synthesizes it and lays it out in a build folder of its own, with its
# own constraints and layout settings. The including file sets, before it includes this one:
#   DERIVATIVE_ROOT           build folder
#   DERIVATIVE_BASE           commit that the copy is taken from
#   DERIVATIVE_SDC            func constraints of synthesis and layout
#   DERIVATIVE_SETTINGS       layout settings, sourced last by flow/settings.tcl
#   DERIVATIVE_CONFIG         sign-off configuration
#   DERIVATIVE_DESIGN_OPTIONS options of eco/eco_design.py for the design description
#   DERIVATIVE_POWER_SOURCES  sign-off's power sources, written from the bump sites
#   DERIVATIVE_MAKE           the make command of the including file, named in generated files
# The frozen RTL stays as it is.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# a recipe that fails leaves no target behind, so that the next call makes it again
.DELETE_ON_ERROR:

include eco/patched_copy.mk

DERIVATIVE_COPY := $(DERIVATIVE_ROOT)/project
DERIVATIVE_CASES := $(DERIVATIVE_ROOT)/cases
DERIVATIVE_PATCHES := $(ECO2_PATCHES)

# the build folder, constraints and layout settings of the flow's rules
BUILD_ROOT := $(DERIVATIVE_ROOT)
SYNTH_SDC := $(DERIVATIVE_SDC)
LAYOUT_SETTINGS := $(DERIVATIVE_SETTINGS)
export LAYOUT_SDC := $(SYNTH_SDC)
export LAYOUT_SETTINGS

# the RTL of the patched copy, in the order of its design description
RTL_FILES := $(addprefix $(DERIVATIVE_COPY)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

include tools/flow.mk
include scripts/checks.mk

.PHONY: copy synth place layout equivalence equivalence-placed early design

# patched copy of the committed tree with its model's cases
$(eval $(call PATCHED_COPY_RULE,$(DERIVATIVE_COPY),$(DERIVATIVE_CASES),$(DERIVATIVE_BASE),$(DERIVATIVE_PATCHES),$(ECO2_CASE_OPTIONS)))

# the copy's files come with it, and synthesis follows the copy
$(RTL_FILES): | $(DERIVATIVE_COPY)/.patched ;

$(SYNTH_NETLIST): $(DERIVATIVE_COPY)/.patched

copy: $(DERIVATIVE_COPY)/.patched

synth: $(SYNTH_NETLIST)

# the design description: the patched copy's, with the configuration's core clock and constraints if it
# names them
design: $(DERIVATIVE_ROOT)/design.json

$(DERIVATIVE_ROOT)/design.json: $(DERIVATIVE_COPY)/.patched eco/eco_design.py
	python3 eco/eco_design.py $(DERIVATIVE_COPY) $@ $(DERIVATIVE_DESIGN_OPTIONS)

# the synthesized netlist against the patched copy's RTL
equivalence: $(SYNTH_NETLIST)
	$(call EQUIVALENCE,$(SYNTH_DIR)/equivalence,$(SYNTH_NETLIST))

# layout through global placement, as in CI, and to the final stage
PLACED_STAGE := 4_global
FINAL_STAGE := 10_final
ROUTED_STAGE := 9_route

place: $(LAYOUT_DIR)/$(PLACED_STAGE).odb

layout: $(LAYOUT_DIR)/$(FINAL_STAGE).odb

equivalence-placed: $(LAYOUT_DIR)/$(PLACED_STAGE).v
	$(call EQUIVALENCE,$(LAYOUT_DIR)/equivalence,$<)

early: $(LAYOUT_DIR)/$(PLACED_STAGE).odb $(DERIVATIVE_ROOT)/design.json
	signoff run $(DERIVATIVE_CONFIG) -D root=$(DERIVATIVE_ROOT) --early $(LAYOUT_DIR)/$(PLACED_STAGE).def

# worst setup paths by class at the slow corner, of the stage PATH_STAGE
PATH_STAGE ?= 8_global_route

.PHONY: path-classes

path-classes: $(LAYOUT_DIR)/$(PATH_STAGE).odb flow/path_classes.tcl
	export PATH_STAGE=$(PATH_STAGE); $(call LAYOUT_RUN,$(PATH_STAGE)_classes,flow/path_classes.tcl)
	cat $(LAYOUT_DIR)/$(PATH_STAGE)_classes.rpt

# sign-off's power sources from the configuration's bump sites
.PHONY: power-sources signoff

power-sources: $(LAYOUT_DIR)/3_grid.odb
	scripts/power_sources.sh $(LAYOUT_DIR)/bump_sites.txt "$(DERIVATIVE_MAKE) power-sources" > $(DERIVATIVE_POWER_SOURCES)

# sign-off, with SIGNOFF_FLAGS such as --record
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_NETLIST) $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(DERIVATIVE_ROOT)/design.json power-sources
	signoff run $(DERIVATIVE_CONFIG) -D root=$(DERIVATIVE_ROOT) $(SIGNOFF_FLAGS)
