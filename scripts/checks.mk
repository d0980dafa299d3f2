# Project checks beside the sign-off command

FLOW_BUILD ?= build
LANE_OUT ?= $(FLOW_BUILD)/mkv_lane
TOP_OUT ?= $(FLOW_BUILD)/mkv_top
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_OUT ?= $(FLOW_BUILD)/own_checks
CASES_OUT := $(CHECKS_OUT)/cases
LANE_FINAL ?= $(LANE_OUT)/6_final.odb
TOP_FINAL ?= $(TOP_OUT)/6_final.odb
RTL_FILE_LIST ?= rtl/files.txt
LANE_GDS ?= $(LANE_OUT)/6_final.gds
TOP_GDS ?= $(TOP_OUT)/6_final.gds
LANE_LEF ?= $(LANE_OUT)/views/mkv_lane.lef
SIGNOFF_REPORTS ?= $(FLOW_BUILD)/signoff
OR_CHECK := $(OPENROAD) -no_init -no_splash -exit
STA_CHECK := $(STA) -no_init -no_splash -exit -threads 4

OWN_CHECKS := check-fourstate check-slvt-share check-hold-buffers check-utilization check-channels \
  check-clock-tree check-flat-timing check-scan-shift check-ir-budget check-lane-master check-order-path \
  check-scan-in-func

.PHONY: own-checks own-checks-negative $(OWN_CHECKS) check-ir-budget-negative check-lane-master-negative check-flat-parasitics-negative
.PHONY: check-order-path-negative check-scan-in-func-negative check-flat-clocks-negative check-htree-layers-negative placed-netlists

# Run every check, and fail at the end if any failed
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check on the final layouts
# A target with several runs makes all of them before it fails, so one miss does not hide another.
check-fourstate:
	$(PYTHON) scripts/fourstate.py --files $(RTL_FILE_LIST) --out $(CHECKS_OUT)/fourstate

check-slvt-share:
	@failed=0; \
	for db in $(LANE_FINAL) $(TOP_FINAL); do \
	  CHECK_DB=$$db $(OR_CHECK) scripts/slvt_share.tcl || failed=1; \
	done; \
	test $$failed -eq 0

check-hold-buffers:
	@failed=0; \
	for db in $(LANE_FINAL) $(TOP_FINAL); do \
	  CHECK_DB=$$db $(OR_CHECK) scripts/hold_buffers.tcl || failed=1; \
	done; \
	test $$failed -eq 0

check-utilization:
	CHECK_DB=$(LANE_FINAL) $(OR_CHECK) scripts/utilization.tcl

check-channels:
	CHECK_DB=$(TOP_FINAL) $(OR_CHECK) scripts/channels.tcl

check-clock-tree:
	@failed=0; \
	for corner in SS FF; do \
	  CHECK_CORNER=$$corner $(STA_CHECK) scripts/clock_tree.tcl || failed=1; \
	done; \
	test $$failed -eq 0

check-flat-timing:
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner REPORT_DIR=$(CHECKS_OUT)/flat_timing $(STA_CHECK) scripts/flat_timing.tcl || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

check-scan-shift:
	@failed=0; \
	for level in mkv_lane mkv_top; do \
	  $(PYTHON) scripts/scan_shift.py $$level --out $(CHECKS_OUT)/scan_shift/$$level --flow-home $(FLOW_HOME) || failed=1; \
	done; \
	test $$failed -eq 0

# Draw the static IR drop of the top from its sign-off folder
IR_PICTURE ?= runs/mkv_top-ir.png
.PHONY: ir-picture
ir-picture:
	$(PYTHON) scripts/ir_picture.py --report-dir $(SIGNOFF_REPORTS)/mkv_top --out $(IR_PICTURE)

check-ir-budget:
	$(PYTHON) scripts/ir_budget.py --lane-report $(SIGNOFF_REPORTS)/mkv_lane/report.json --top-report $(SIGNOFF_REPORTS)/mkv_top/report.json \
	  --lane-db $(LANE_FINAL) --top-db $(TOP_FINAL)

# Run the database part first, because the stream part compares the references with the places that it writes
check-lane-master:
	@mkdir -p $(CHECKS_OUT)/lane_master
	@failed=0; \
	CHECK_DB=$(TOP_FINAL) CHECK_LEF=$(LANE_LEF) CHECK_PLACES=$(CHECKS_OUT)/lane_master/places.tsv $(OR_CHECK) scripts/lane_master.tcl || failed=1; \
	$(PYTHON) scripts/lane_master_gds.py --gds $(TOP_GDS) --lane-gds $(LANE_GDS) --places $(CHECKS_OUT)/lane_master/places.tsv || failed=1; \
	test $$failed -eq 0


check-order-path:
	LANE_LAYOUT=$(LANE_OUT) REPORT_DIR=$(CHECKS_OUT)/order_path $(OR_CHECK) scripts/order_path.tcl

check-scan-in-func:
	CHECK_DB=$(LANE_FINAL) CHECK_TOP_DB=$(TOP_FINAL) $(OR_CHECK) scripts/scan_in_func.tcl

# Run a check on a bad input, and fail unless it reports a miss there
# Exit code 1 is a miss. Code 2, a check that could not run, does not count, because it says nothing of the limit.
# Arguments: name, command
define expect_miss
	@mkdir -p $(CASES_OUT)
	@echo "own-checks-negative: $(1)"
	@status=0; $(2) > $(CASES_OUT)/$(1).log 2>&1 || status=$$?; \
	tail -n 3 $(CASES_OUT)/$(1).log | sed 's/^/  /'; \
	if [ $$status -eq 1 ] && tail -n 1 $(CASES_OUT)/$(1).log | grep -q ': FAIL ('; then \
	  echo "own-checks-negative: $(1) failed on its bad input, as it must"; \
	else \
	  echo "own-checks-negative: $(1) did not report a miss on its bad input (exit $$status)"; exit 1; \
	fi
endef

# Run a check on a bad input, and fail unless it reports a miss on the named figure
# Arguments: name, command, figure
define expect_figure_miss
	$(call expect_miss,$(1),$(2))
	@grep -m1 "$(3) .*FAIL$$" $(CASES_OUT)/$(1).log | sed 's/^/  /' || \
	  { echo "own-checks-negative: $(1) missed, but not on '$(3)'"; exit 1; }
	@echo "own-checks-negative: $(1) missed on '$(3)'"
endef

# Run a check on an input that lacks what it reads, and fail unless it stops with code 2
# Arguments: name, command
define expect_cannot_run
	@mkdir -p $(CASES_OUT)
	@echo "own-checks-negative: $(1)"
	@status=0; $(2) > $(CASES_OUT)/$(1).log 2>&1 || status=$$?; \
	tail -n 2 $(CASES_OUT)/$(1).log | sed 's/^/  /'; \
	if [ $$status -eq 2 ] && tail -n 1 $(CASES_OUT)/$(1).log | grep -q ': FAIL (cannot run)'; then \
	  echo "own-checks-negative: $(1) stopped on its incomplete input, as it must"; \
	else \
	  echo "own-checks-negative: $(1) did not stop on its incomplete input (exit $$status)"; exit 1; \
	fi
endef

# Negative tests on the placed levels and on inputs made by tests/cases
PLACED_NETLISTS = TOP_NETLIST=$(CASES_OUT)/mkv_top_placed.v LANE_NETLIST=$(CASES_OUT)/mkv_lane_placed.v CHECK_PARASITICS=none
NEGATIVE_CLOCK_TREE = CHECK_CORNER=SS $(PLACED_NETLISTS) $(STA_CHECK) scripts/clock_tree.tcl
NEGATIVE_FLAT_TIMING = CHECK_CORNER=SS CHECK_MODE=func $(PLACED_NETLISTS) REPORT_DIR=$(CASES_OUT)/flat_timing $(STA_CHECK) scripts/flat_timing.tcl
NEGATIVE_FLAT_CLOCKS = CHECK_CORNER=SS CHECK_MODE=shift CHECK_EXTRA_SDC=tests/cases/flat_scan_en_held.sdc $(PLACED_NETLISTS) \
  REPORT_DIR=$(CASES_OUT)/flat_clocks $(STA_CHECK) scripts/flat_timing.tcl
NEGATIVE_SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py mkv_lane --netlist $(CASES_OUT)/mkv_lane_placed.v \
  --chains $(CASES_OUT)/scan_chains_unstitched.txt --out $(CASES_OUT)/scan_shift_unstitched --flow-home $(FLOW_HOME)

own-checks-negative: placed-netlists check-ir-budget-negative check-lane-master-negative check-flat-parasitics-negative \
  check-order-path-negative check-scan-in-func-negative check-flat-clocks-negative check-htree-layers-negative
	@mkdir -p $(CASES_OUT)
	$(PYTHON) tests/cases/fourstate_no_reset.py --files $(RTL_FILE_LIST) --out $(CASES_OUT)/fourstate_no_reset
	$(call expect_miss,fourstate,$(PYTHON) scripts/fourstate.py --files $(CASES_OUT)/fourstate_no_reset/files.txt --out $(CASES_OUT)/fourstate)
	$(call expect_miss,slvt_share,CHECK_DB=$(LANE_OUT)/4_place.odb CHECK_LIMIT=1 $(OR_CHECK) scripts/slvt_share.tcl)
	CASE_SOURCE=$(LANE_OUT)/4_place.odb CASE_DB=$(CASES_OUT)/hold_heavy.odb $(OR_CHECK) tests/cases/hold_buffers_heavy.tcl
	$(call expect_miss,hold_buffers,CHECK_DB=$(CASES_OUT)/hold_heavy.odb $(OR_CHECK) scripts/hold_buffers.tcl)
	$(call expect_miss,utilization,CHECK_DB=$(LANE_OUT)/4_place.odb CHECK_LIMIT=70 $(OR_CHECK) scripts/utilization.tcl)
	CASE_SOURCE=$(TOP_OUT)/4_place.odb CASE_DB=$(CASES_OUT)/channels_wide.odb $(OR_CHECK) tests/cases/channels_wide.tcl
	$(call expect_miss,channels,CHECK_DB=$(CASES_OUT)/channels_wide.odb $(OR_CHECK) scripts/channels.tcl)
	$(call expect_miss,clock_tree,$(NEGATIVE_CLOCK_TREE))
	$(call expect_miss,flat_timing,$(NEGATIVE_FLAT_TIMING))
	$(PYTHON) tests/cases/scan_chains_unstitched.py --out $(CASES_OUT)/scan_chains_unstitched.txt
	$(call expect_miss,scan_shift,$(NEGATIVE_SCAN_SHIFT))

	@echo "own-checks-negative: control, the shift simulation on short stitched chains must pass"
	CASE_SOURCE=$(LANE_OUT)/4_place.odb CASE_OUT=$(CASES_OUT)/scan_short $(OR_CHECK) tests/cases/scan_chains_short.tcl
	$(PYTHON) scripts/scan_shift.py mkv_lane --netlist $(CASES_OUT)/scan_short/mkv_lane.v \
	  --chains $(CASES_OUT)/scan_short/scan_chains.txt --out $(CASES_OUT)/scan_shift_short --flow-home $(FLOW_HOME)
	@echo "own-checks-negative: every check failed on its bad input"

# Netlists of the placed levels, for the flat checks that have no built tree or extracted parasitics to read
placed-netlists: lane-place top-place
	@mkdir -p $(CASES_OUT)
	CASE_SOURCE=$(LANE_OUT)/4_place.odb CASE_NETLIST=$(CASES_OUT)/mkv_lane_placed.v $(OR_CHECK) tests/cases/placed_netlist.tcl
	CASE_SOURCE=$(TOP_OUT)/4_place.odb CASE_NETLIST=$(CASES_OUT)/mkv_top_placed.v $(OR_CHECK) tests/cases/placed_netlist.tcl

# Time the flat design in shift mode with scan_en held at 1 at the clock gates again, as the shift constraints
# alone do, which must leave the registers behind the gates without a clock
check-flat-clocks-negative: placed-netlists
	$(call expect_figure_miss,flat_clocks,$(NEGATIVE_FLAT_CLOCKS),clock pins without an arrival)

# Read the H-tree's layers on a copy of the final top with 10 um of its trunk dropped to M5
check-htree-layers-negative: top-final
	@mkdir -p $(CASES_OUT)
	CASE_SOURCE=$(TOP_FINAL) CASE_DB=$(CASES_OUT)/htree_on_m5.odb $(OR_CHECK) tests/cases/htree_on_m5.tcl
	$(call expect_miss,htree_layers,CHECK_DB=$(CASES_OUT)/htree_on_m5.odb $(OR_CHECK) scripts/clock_tree.tcl)

# Test the IR budget on hand-written reports, with one rail over the sum, a control within it, and a rail and a report missing
IR_CASES := tests/cases/ir_budget

check-ir-budget-negative:
	$(call expect_cannot_run,ir_picture,$(PYTHON) scripts/ir_picture.py --report-dir tests/cases/ir_picture_bad --out $(CASES_OUT)/ir_picture_bad.png)
	$(call expect_miss,ir_budget,$(PYTHON) scripts/ir_budget.py --lane-report $(IR_CASES)/lane.json --top-report $(IR_CASES)/top_over.json)
	@echo "own-checks-negative: control, the IR budget within the sum must pass"
	$(PYTHON) scripts/ir_budget.py --lane-report $(IR_CASES)/lane.json --top-report $(IR_CASES)/top_within.json
	$(call expect_cannot_run,ir_budget_no_rail,$(PYTHON) scripts/ir_budget.py --lane-report $(IR_CASES)/lane.json --top-report $(IR_CASES)/top_no_vss.json)
	$(call expect_cannot_run,ir_budget_no_report,$(PYTHON) scripts/ir_budget.py --lane-report $(IR_CASES)/lane.json --top-report $(CASES_OUT)/no_such_report.json)

# Test the lane master check on copies of the final top with a lane turned or copied
# The real database runs first, as a control, and gives the places that the stream cases are compared with.
check-lane-master-negative: top-gds lane-views
	@mkdir -p $(CASES_OUT)
	@echo "own-checks-negative: control, the lane master check on the final top's database must pass"
	CHECK_DB=$(TOP_FINAL) CHECK_LEF=$(LANE_LEF) CHECK_PLACES=$(CASES_OUT)/lane_places.tsv $(OR_CHECK) scripts/lane_master.tcl
	CASE_SOURCE=$(TOP_FINAL) CASE_DB=$(CASES_OUT)/lane_turned.odb $(OR_CHECK) tests/cases/lane_turned.tcl
	$(call expect_miss,lane_master,CHECK_DB=$(CASES_OUT)/lane_turned.odb CHECK_LEF=$(LANE_LEF) CHECK_PLACES=$(CASES_OUT)/lane_turned_places.tsv $(OR_CHECK) scripts/lane_master.tcl)
	$(PYTHON) tests/cases/lane_stream_cases.py turned --source $(TOP_GDS) --out $(CASES_OUT)/lane_turned.gds
	$(call expect_miss,lane_master_gds,$(PYTHON) scripts/lane_master_gds.py --gds $(CASES_OUT)/lane_turned.gds --lane-gds $(LANE_GDS) --places $(CASES_OUT)/lane_places.tsv)
	$(PYTHON) tests/cases/lane_stream_cases.py copied --source $(TOP_GDS) --out $(CASES_OUT)/lane_copied.gds
	$(call expect_miss,lane_master_gds_copy,$(PYTHON) scripts/lane_master_gds.py --gds $(CASES_OUT)/lane_copied.gds --lane-gds $(LANE_GDS) --places $(CASES_OUT)/lane_places.tsv)

# Time the flat design with a lane SPEF that holds one net, which must stop the check as unable to run
check-flat-parasitics-negative:
	@mkdir -p $(CASES_OUT)
	$(PYTHON) tests/cases/spef_one_net.py --source $(SIGNOFF_REPORTS)/mkv_lane/parasitics/SS.spef --out $(CASES_OUT)/lane_one_net.spef
	$(call expect_cannot_run,flat_parasitics,CHECK_CORNER=SS LANE_SPEF=$(CASES_OUT)/lane_one_net.spef $(STA_CHECK) scripts/clock_tree.tcl)

# The ordering check's path with a two-cycle exception on its capture registers
check-order-path-negative: lane-final
	$(call expect_miss,order_path,LANE_LAYOUT=$(LANE_OUT) CHECK_SDC=tests/cases/order_path_two_cycles.sdc REPORT_DIR=$(CASES_OUT)/order_path $(OR_CHECK) scripts/order_path.tcl)

# The scan-input proof on a lane whose scan_in[0] also feeds a logic gate
check-scan-in-func-negative: lane-final top-final
	@mkdir -p $(CASES_OUT)
	CASE_SOURCE=$(LANE_FINAL) CASE_DB=$(CASES_OUT)/scan_in_logic.odb $(OR_CHECK) tests/cases/scan_in_logic.tcl
	$(call expect_miss,scan_in_func,CHECK_DB=$(CASES_OUT)/scan_in_logic.odb CHECK_TOP_DB=$(TOP_FINAL) $(OR_CHECK) scripts/scan_in_func.tcl)
