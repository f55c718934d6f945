# The project's own checks of one final layout, each printing a closing PASS or FAIL line (arguments: final
# netlist, chain table, checks folder, final DEF, layout folder, routed stage, options of the floorplan check).
# The floorplan check counts fill cells into the placed utilization, so it reads the routed layout before fill.
define OWN_CHECKS
	mkdir -p $(3)
	status=0; \
	python3 scripts/scan_shift.py $(1) $(2) $(3)/scan_shift | tee $(3)/scan_shift.txt || status=1; \
	python3 scripts/xcheck.py $(1) $(3)/xcheck | tee $(3)/xcheck.txt || status=1; \
	python3 scripts/vt_share.py $(4) | tee $(3)/vt_share.txt || status=1; \
	$(call CLOCK_REPORT,$(3)/clock_report,$(5)) | tee $(3)/clock_report.txt || status=1; \
	python3 scripts/check_floorplan.py $(5) $(6) --chains $(2) $(7) | tee $(3)/floorplan.txt || status=1; \
	exit $$status
endef

# A check run on a planted fault or a missing input must fail, with a closing line that starts as given
# (arguments: name, start of the closing line, command). FAULTS_DIR holds each run's output.
define expect_failure
	$(3) > $(FAULTS_DIR)/$(1).txt 2>&1 && { echo "$(1): the check passed"; exit 1; } || true; \
	last="$$(tail -1 $(FAULTS_DIR)/$(1).txt)"; echo "$(1): $$last"; [[ "$$last" == "$(2)"* ]]
endef
