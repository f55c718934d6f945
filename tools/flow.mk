# synthesis
BUILD_ROOT ?= build
SYNTH_DIR := $(BUILD_ROOT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tulip_fbc.v
SYNTH_SDC ?= constraints/tulip_fbc_func.sdc

# A constraint that matches nothing is only a warning (SDC-002) in synthesis, so the log is searched for it.
define synthesize
	mkdir -p $(1)
	gatesyn tools/synth.tcl $(1) $(SYNTH_SDC) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	! grep -h "SDC-002" $(1)/synth.log
	grep -q "^macros *14$$" $(1)/cells.txt || { echo "synthesis: not 14 macros"; exit 1; }
	cat $(1)/cells.txt
endef

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

# QMAX sweep on copies of the package
QMAX_VALUES ?= 8 12 16
QMAX_RUNS := $(foreach value,$(QMAX_VALUES),$(SYNTH_DIR)/qmax$(value)/cells.txt)

$(SYNTH_DIR)/qmax%/cells.txt: tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	mkdir -p $(@D)
	sed 's/localparam int QMAX = [0-9]*;/localparam int QMAX = $*;/' rtl/tulip_fbc_pkg.sv > $(@D)/tulip_fbc_pkg.sv
	grep -q "localparam int QMAX = $*;" $(@D)/tulip_fbc_pkg.sv
	$(call synthesize,$(@D),$(@D)/tulip_fbc_pkg.sv $(filter-out rtl/tulip_fbc_pkg.sv,$(RTL_FILES)))

# equivalence against the RTL
EQUIVALENCE = tools/eqcheck.sh $(1) $(2) $(SYNTH_DIR)/stages $(RTL_FILES) > $(1).log 2>&1 \
	|| { tail -5 $(1).log; exit 1; }; tail -1 $(1).log

# Only a verdict of not equal (exit 1) passes on the netlist with a planted fault.
EQUIVALENCE_FAULT = status=0; tools/eqcheck.sh --fault $(1) $(2) $(SYNTH_DIR)/stages $(RTL_FILES) > $(1).log 2>&1 \
	|| status=$$?; tail -1 $(1).log; test $$status -eq 1

# layout, through global placement; each stage reads the database of the one before
LAYOUT_DIR := $(BUILD_ROOT)/layout
LAYOUT_THREADS := 8
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(SYNTH_SDC) $(LAYOUT_SETTINGS)
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_RUN = mkdir -p $(LAYOUT_DIR) && LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	laypnr -exit -no_init -threads $(LAYOUT_THREADS) -log $(LAYOUT_DIR)/$(1).log $(2) > /dev/null

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON)
	$(call LAYOUT_RUN,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call LAYOUT_RUN,2_scan,flow/scan_swap.tcl)

$(LAYOUT_DIR)/3_grid.odb: $(LAYOUT_DIR)/2_scan.odb flow/power_grid.tcl
	$(call LAYOUT_RUN,3_grid,flow/power_grid.tcl)

$(LAYOUT_DIR)/4_global.odb: $(LAYOUT_DIR)/3_grid.odb flow/global_place.tcl
	$(call LAYOUT_RUN,4_global,flow/global_place.tcl)

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/4_global.odb flow/detail_place.tcl flow/place_report.tcl
	$(call LAYOUT_RUN,5_place,flow/detail_place.tcl)

# after placement: chains, clock tree, routing, and the final database with its DEF, netlist and GDS
LAYOUT_TIMED := flow/corners.tcl $(LAYOUT_HOOKS)

$(LAYOUT_DIR)/6_stitch.odb: $(LAYOUT_DIR)/5_place.odb flow/scan_stitch.tcl flow/scan_trace.tcl
	$(call LAYOUT_RUN,6_stitch,flow/scan_stitch.tcl)

$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/6_stitch.odb flow/cts.tcl $(LAYOUT_TIMED)
	$(call LAYOUT_RUN,7_cts,flow/cts.tcl)

$(LAYOUT_DIR)/7_shift.odb: $(LAYOUT_DIR)/7_cts.odb flow/shift_hold.tcl constraints/tulip_fbc_shift.sdc $(LAYOUT_TIMED)
	$(call LAYOUT_RUN,7_shift,flow/shift_hold.tcl)

$(LAYOUT_DIR)/9_route.odb: $(LAYOUT_DIR)/7_shift.odb flow/route.tcl $(LAYOUT_TIMED)
	$(call LAYOUT_RUN,9_route,flow/route.tcl)

$(LAYOUT_DIR)/9_repair.odb: $(LAYOUT_DIR)/9_route.odb flow/route_repair.tcl $(LAYOUT_TIMED)
	$(call LAYOUT_RUN,9_repair,flow/route_repair.tcl)

$(LAYOUT_DIR)/10_final.odb: $(LAYOUT_DIR)/9_repair.odb flow/finish.tcl flow/merge_gds.py flow/scan_trace.tcl $(LAYOUT_TIMED)
	$(call LAYOUT_RUN,10_final,flow/finish.tcl)

$(LAYOUT_DIR)/10_final.def $(LAYOUT_DIR)/10_final.gds: $(LAYOUT_DIR)/10_final.odb ;

# the placed netlist for the equivalence check, without the tap cells, which have no function (arguments:
# layout folder, stage)
NETLIST_RUN = LAYOUT_DIR=$(1) LAYOUT_STAGE=$(2) laypnr -exit -no_init -log $(1)/$(2)_netlist.log tools/netlist.tcl > /dev/null

$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb tools/netlist.tcl
	$(call NETLIST_RUN,$(LAYOUT_DIR),$*)

# the project's own checks: the scan shift and four-state runs take the simulator's command from
# SIMULATION_COMMAND, and the clock report runs in the router's timer (arguments: checks folder, layout folder)
export SIMULATION_COMMAND := poppy sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --seed 1 --top {top} -f {files}
CLOCK_REPORT = LAYOUT_DIR=$(2) LAYOUT_STAGE=$(FINAL_STAGE) CHECKS_DIR=$(1) laypnr -exit -no_init -threads 4 -log $(1).log scripts/clock_report.tcl \
	| grep -v -E '^(\[(INFO|WARNING)|read |wrote |generated-by: )'

# the testbench compiled two-state, as the sign-off command runs it, for scripts/split_config_periods.py: the
# command takes the file list and a build folder, and leaves the program BENCH_PROGRAM there
export BENCH_BUILD_COMMAND := poppy verilate --binary --timing -j 8 --timescale 1ns/1ps --top-module {top} -Wno-fatal -Wno-lint -Wno-style --Mdir {build} -f {files}
export BENCH_PROGRAM := {build}/V{top}

# pictures of the final layout: macros over the cell density, and the routing
runs/layout_final.png: $(LAYOUT_DIR)/10_final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$< LAYOUT_IMAGE=$@ openroad -no_init -exit flow/image.tcl \
		> $(LAYOUT_DIR)/image_final.log 2>&1

runs/layout_routed.png: $(LAYOUT_DIR)/10_final.def flow/image_routed.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE_DEF=$< LAYOUT_IMAGE=$@ openroad -no_init -exit flow/image_routed.tcl \
		> $(LAYOUT_DIR)/image_routed.log 2>&1

# hand-off views of a final layout: the abstract with the netlist, a timing model for each corner, and the
# constraints of each mode, each in a session of its own
HANDOFF_ROOT := $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

# arguments: views folder, layout folder, final stage, log name, script, further environment
HANDOFF_RUN = mkdir -p $(1)/logs && LAYOUT_DIR=$(2) HANDOFF_STAGE=$(3) HANDOFF_DIR=$(1) $(6) \
	laypnr -exit -no_init -threads $(HANDOFF_THREADS) -log $(1)/logs/$(4).log $(5) > /dev/null \
	|| { tail -5 $(1)/logs/$(4).log; exit 1; }

# rules for one revision's views (arguments: views folder, layout folder, final stage, further environment,
# func constraints), for $(eval)
define HANDOFF_LAYOUT_RULES
$(1)/tulip_fbc.lef: $(2)/$(3).odb flow/handoff.tcl flow/settings.tcl
	$$(call HANDOFF_RUN,$(1),$(2),$(3),abstract,flow/handoff.tcl,$(4))

$(1)/tulip_fbc.v: $(1)/tulip_fbc.lef ;

$(1)/tulip_fbc_%.lib: $(2)/$(3).odb flow/handoff_timing.tcl flow/settings.tcl $(5)
	$$(call HANDOFF_RUN,$(1),$(2),$(3),model_$$*,flow/handoff_timing.tcl,HANDOFF_CORNER=$$* $(4))

$(1)/tulip_fbc_%.sdc: $(2)/$(3).odb flow/handoff_timing.tcl flow/settings.tcl $(5) constraints/tulip_fbc_shift.sdc
	$$(call HANDOFF_RUN,$(1),$(2),$(3),constraints_$$*,flow/handoff_timing.tcl,HANDOFF_MODE=$$* $(4))
endef
