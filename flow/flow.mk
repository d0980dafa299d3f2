# Physical flow targets

FLOW_BUILD ?= build
LANE_OUT ?= $(FLOW_BUILD)/mkv_lane
TOP_OUT ?= $(FLOW_BUILD)/mkv_top
FLOW_STRICT ?= 1
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

STAGE := flow/stage.sh
FLOW_COMMON := flow/common.tcl flow/platform.tcl
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# RTL list, from rtl/files.txt once it exists
RTL_LIST ?= $(if $(wildcard rtl/files.txt),rtl/files.txt,$(FLOW_BUILD)/flow/skeleton_files.txt)
RTL_FILES = $(shell grep -v '^\s*\#' $(RTL_LIST) 2>/dev/null)

.PHONY: lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-stitch lane-tree lane-clock lane-grt
.PHONY: lane-route lane-final lane-gds lane-views lane-eco lane-check
.PHONY: top-synth top-scan top-floorplan top-pdn top-place top-stitch top-tree top-clock top-grt top-route top-final top-gds top-eco top-path-eco
.PHONY: ci-flow flow-sdc-check flow-negative-test flow-clean check-floorplan check-floorplan-negative top-pin-straps-negative top-bank-tracks-negative
.PHONY: ci-top-views ci-top-floorplan ci-top-check top-check
.PHONY: top-clock-slew-negative

$(FLOW_BUILD)/flow/skeleton_files.txt: FORCE
	@mkdir -p $(dir $@)
	@{ ls rtl/mkv_pkg.sv; ls rtl/*.sv | grep -v mkv_pkg.sv; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

.PHONY: FORCE
FORCE:

# Run one OpenROAD stage of a level
# Arguments: level, output folder, stage script, output file, other inputs, optional environment settings
# A stream shares its database's name, so its stamp and log take a suffix.
define openroad_stage
	@$(STAGE) $(2)/.$(basename $(4))$(if $(filter %.gds,$(4)),_gds).stamp $(2)/logs/$(basename $(4))$(if $(filter %.gds,$(4)),_gds).log $(2)/$(4) \
	  flow/$(3) $(FLOW_COMMON) flow/$(1)/setup.tcl $(5) -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_OUT=$(2) FLOW_STRICT=$(FLOW_STRICT) $(if $(6),$(6) )$(OPENROAD) -no_init -exit flow/$(3)
endef

# Check the top's clock-pin slew at TT on a stage's database (flow/clock_slew.tcl)
# Arguments: database, parasitics (placement or global_routing), 1 to fail over the level's estimate limit
define clock_slew_check
	@$(STAGE) $(TOP_OUT)/.clock_slew_$(basename $(1)).stamp $(TOP_OUT)/logs/clock_slew_$(basename $(1)).log $(TOP_OUT)/reports/clock_slew_tt_$(basename $(1)).txt \
	  flow/clock_slew.tcl $(FLOW_COMMON) flow/mkv_top/setup.tcl flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/$(1) $(LANE_OUT)/views/mkv_lane_TT.lib -- \
	  env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=$(LANE_OUT)/views FLOW_SLEW_DB=$(1) FLOW_SLEW_PARASITICS=$(2) FLOW_SLEW_ENFORCE=$(3) \
	  $(OPENROAD) -no_init -exit flow/clock_slew.tcl
	@head -n 2 $(TOP_OUT)/reports/clock_slew_tt_$(basename $(1)).txt
endef

# Lane
lane-synth: $(RTL_LIST)
	@$(STAGE) $(LANE_OUT)/.1_synth.stamp $(LANE_OUT)/logs/1_synth.log $(LANE_OUT)/1_synth.v \
	  flow/synth.tcl flow/platform.tcl flow/mkv_lane/setup.tcl $(RTL_LIST) $(RTL_FILES) -- \
	  env FLOW_LEVEL=mkv_lane FLOW_OUT=$(LANE_OUT) FLOW_FILES=$(RTL_LIST) $(YOSYS) -q -c flow/synth.tcl
	@grep -m1 -E ' cells$$' $(LANE_OUT)/reports/synth_stat.txt

lane-scan: lane-synth
	$(call openroad_stage,mkv_lane,$(LANE_OUT),scan.tcl,1_scan.v,$(LANE_OUT)/1_synth.v)

lane-floorplan: lane-scan
	$(call openroad_stage,mkv_lane,$(LANE_OUT),floorplan.tcl,2_floorplan.odb,flow/mkv_lane/floorplan.tcl $(LANE_OUT)/1_scan.v)

lane-pdn: lane-floorplan
	$(call openroad_stage,mkv_lane,$(LANE_OUT),pdn.tcl,3_pdn.odb,flow/mkv_lane/pdn.tcl $(LANE_OUT)/2_floorplan.odb)

lane-place: lane-pdn
	$(call openroad_stage,mkv_lane,$(LANE_OUT),place.tcl,4_place.odb,flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/3_pdn.odb)
	@cat $(LANE_OUT)/reports/place_summary.txt

lane-stitch: lane-place
	$(call openroad_stage,mkv_lane,$(LANE_OUT),stitch.tcl,4_1_stitch.odb,flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/4_place.odb)
	@cat $(LANE_OUT)/reports/stitch_summary.txt

lane-tree: lane-stitch
	$(call openroad_stage,mkv_lane,$(LANE_OUT),tree.tcl,4_2_tree.odb,flow/ndr.tcl flow/mkv_lane/clock.tcl flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/4_1_stitch.odb)

lane-clock: lane-tree
	$(call openroad_stage,mkv_lane,$(LANE_OUT),clock.tcl,5_clock.odb,flow/hold.tcl flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/4_2_tree.odb)
	@cat $(LANE_OUT)/reports/clock_summary.txt

lane-grt: lane-clock
	$(call openroad_stage,mkv_lane,$(LANE_OUT),grt.tcl,5_1_grt.odb,flow/hold.tcl flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/5_clock.odb)
	@cat $(LANE_OUT)/reports/grt_summary.txt

lane-route: lane-grt
	$(call openroad_stage,mkv_lane,$(LANE_OUT),route.tcl,5_2_route.odb,$(LANE_OUT)/5_1_grt.odb)
	@cat $(LANE_OUT)/reports/route_summary.txt

lane-eco: lane-route
	$(call openroad_stage,mkv_lane,$(LANE_OUT),eco.tcl,5_3_eco.odb,flow/hold.tcl flow/extract.tcl flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/5_2_route.odb)
	@cat $(LANE_OUT)/reports/eco_summary.txt

lane-final: lane-eco
	$(call openroad_stage,mkv_lane,$(LANE_OUT),final.tcl,6_final.odb,flow/picture.tcl flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/5_3_eco.odb)
	@cat $(LANE_OUT)/reports/final_summary.txt

lane-gds: lane-final
	$(call openroad_stage,mkv_lane,$(LANE_OUT),gds.tcl,6_final.gds,$(LANE_OUT)/6_final.def)

lane-views: lane-final
	$(call openroad_stage,mkv_lane,$(LANE_OUT),views.tcl,views/mkv_lane_FF.lib,flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/6_final.odb $(LANE_OUT)/6_final.spef)

lane-check: lane-stitch
	env FLOW_LEVEL=mkv_lane FLOW_OUT=$(LANE_OUT) FLOW_CHECK_DB=$(LANE_OUT)/4_1_stitch.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# Top, with the lane as a black box in synthesis and as its routed views from scan insertion on
# The clock stage prints the clock-pin slew at TT on its estimates, and global routing stops there unless it is
# under the limit of the top's settings, so that no detailed route starts with a clock slew over sign-off's limit.
top-synth: $(RTL_LIST)
	@$(STAGE) $(TOP_OUT)/.1_synth.stamp $(TOP_OUT)/logs/1_synth.log $(TOP_OUT)/1_synth.v \
	  flow/synth.tcl flow/platform.tcl flow/mkv_top/setup.tcl $(RTL_LIST) $(RTL_FILES) -- \
	  env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) FLOW_FILES=$(RTL_LIST) $(YOSYS) -q -c flow/synth.tcl
	@grep -m1 -E ' cells$$' $(TOP_OUT)/reports/synth_stat.txt

top-scan: top-synth lane-views
	$(call openroad_stage,mkv_top,$(TOP_OUT),scan.tcl,1_scan.v,$(TOP_OUT)/1_synth.v $(LANE_OUT)/views/mkv_lane.lef,FLOW_BLOCK_DIR=$(LANE_OUT)/views)

top-floorplan: top-scan
	$(call openroad_stage,mkv_top,$(TOP_OUT),floorplan.tcl,2_floorplan.odb,flow/mkv_top/floorplan.tcl flow/macro_tracks.tcl $(TOP_OUT)/1_scan.v $(LANE_OUT)/views/mkv_lane.lef,FLOW_BLOCK_DIR=$(LANE_OUT)/views)

top-pdn: top-floorplan
	$(call openroad_stage,mkv_top,$(TOP_OUT),pdn.tcl,3_pdn.odb,flow/mkv_top/pdn.tcl $(TOP_OUT)/2_floorplan.odb $(LANE_OUT)/views/mkv_lane.lef,FLOW_BLOCK_DIR=$(LANE_OUT)/views)

top-place: top-pdn
	$(call openroad_stage,mkv_top,$(TOP_OUT),place.tcl,4_place.odb,flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/3_pdn.odb $(LANE_OUT)/views/mkv_lane.lef,FLOW_BLOCK_DIR=$(LANE_OUT)/views)
	@cat $(TOP_OUT)/reports/place_summary.txt

top-stitch: top-place
	$(call openroad_stage,mkv_top,$(TOP_OUT),stitch.tcl,4_1_stitch.odb,flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/4_place.odb $(LANE_OUT)/views/mkv_lane.lef,FLOW_BLOCK_DIR=$(LANE_OUT)/views)

top-tree: top-stitch lane-views
	$(call openroad_stage,mkv_top,$(TOP_OUT),tree.tcl,4_2_tree.odb,flow/ndr.tcl flow/htree.tcl flow/boxes.tcl flow/mkv_top/clock.tcl flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/4_1_stitch.odb $(LANE_OUT)/views/mkv_lane_FF.lib $(LANE_OUT)/reports/final_summary.txt,FLOW_BLOCK_DIR=$(LANE_OUT)/views)

top-clock: top-tree
	$(call openroad_stage,mkv_top,$(TOP_OUT),clock.tcl,5_clock.odb,flow/hold.tcl flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/4_2_tree.odb $(LANE_OUT)/views/mkv_lane_FF.lib,FLOW_BLOCK_DIR=$(LANE_OUT)/views)
	$(call clock_slew_check,5_clock.odb,placement,0)

top-grt: top-clock
	$(call openroad_stage,mkv_top,$(TOP_OUT),grt.tcl,5_1_grt.odb,flow/htree.tcl flow/boxes.tcl flow/hold.tcl flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/5_clock.odb $(LANE_OUT)/views/mkv_lane_FF.lib,FLOW_BLOCK_DIR=$(LANE_OUT)/views FLOW_HTREE=flow/htree.tcl)
	$(call clock_slew_check,5_1_grt.odb,global_routing,1)

top-route: top-grt
	$(call openroad_stage,mkv_top,$(TOP_OUT),route.tcl,5_2_route.odb,flow/htree.tcl flow/boxes.tcl $(TOP_OUT)/5_1_grt.odb $(LANE_OUT)/views/mkv_lane_FF.lib,FLOW_BLOCK_DIR=$(LANE_OUT)/views FLOW_HTREE=flow/htree.tcl)

top-eco: top-route
	$(call openroad_stage,mkv_top,$(TOP_OUT),eco.tcl,5_3_eco.odb,flow/htree.tcl flow/boxes.tcl flow/hold.tcl flow/extract.tcl flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/5_2_route.odb $(LANE_OUT)/views/mkv_lane_FF.lib,FLOW_BLOCK_DIR=$(LANE_OUT)/views FLOW_HTREE=flow/htree.tcl)
	@cat $(TOP_OUT)/reports/eco_summary.txt

# The path ECO reads the timing ECO's procedures from its script
top-path-eco: top-eco
	$(call openroad_stage,mkv_top,$(TOP_OUT),path_eco.tcl,5_4_path_eco.odb,flow/htree.tcl flow/boxes.tcl flow/eco.tcl flow/hold.tcl flow/extract.tcl flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/5_3_eco.odb $(LANE_OUT)/views/mkv_lane_FF.lib,FLOW_BLOCK_DIR=$(LANE_OUT)/views FLOW_HTREE=flow/htree.tcl)
	@cat $(TOP_OUT)/reports/path_eco_summary.txt

top-final: top-path-eco
	$(call openroad_stage,mkv_top,$(TOP_OUT),final.tcl,6_final.odb,flow/picture.tcl flow/sdc/mkv_top.func.sdc $(SIGNOFF_SDC) $(TOP_OUT)/5_4_path_eco.odb $(LANE_OUT)/views/mkv_lane_FF.lib,FLOW_BLOCK_DIR=$(LANE_OUT)/views FLOW_FINAL_DB=5_4_path_eco.odb)

top-gds: top-final lane-gds
	$(call openroad_stage,mkv_top,$(TOP_OUT),gds.tcl,6_final.gds,$(TOP_OUT)/6_final.def $(LANE_OUT)/6_final.gds $(LANE_OUT)/views/mkv_lane.lef,FLOW_BLOCK_DIR=$(LANE_OUT)/views)


# Read every SDC on the placed netlists, failing on an object that matches nothing
flow-sdc-check: lane-place
	env FLOW_LEVEL=mkv_lane FLOW_OUT=$(LANE_OUT) $(OPENROAD) -no_init -exit flow/sdc_check.tcl
	@if [ -f $(TOP_OUT)/4_place.odb ]; then \
	  env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) $(OPENROAD) -no_init -exit flow/sdc_check.tcl; \
	else \
	  echo "flow-sdc-check: the top is not placed, its SDC is unchecked" >&2; exit 1; \
	fi

# The top's floorplan for CI, on an abstract of the placed lane
# The top's stages read the lane's views, which exist only once the lane is routed. The lane's outline and pins are
# fixed at its floorplan, so in CI the top's own floorplan stage runs on views written from the placed lane, in a
# folder of its own that no later stage reads.
CI_TOP ?= $(FLOW_BUILD)/ci/mkv_top
CI_VIEWS := $(CI_TOP)/views

ci-top-views: lane-place
	@$(STAGE) $(CI_TOP)/.views.stamp $(CI_TOP)/logs/views.log $(CI_VIEWS)/mkv_lane_SS.lib \
	  tests/cases/placed_lane_views.tcl $(FLOW_COMMON) flow/mkv_lane/setup.tcl flow/sdc/mkv_lane.func.sdc $(SIGNOFF_SDC) $(LANE_OUT)/4_place.odb -- \
	  env FLOW_LEVEL=mkv_lane FLOW_OUT=$(LANE_OUT) CASE_SOURCE=$(LANE_OUT)/4_place.odb CASE_VIEWS=$(CI_VIEWS) \
	  $(OPENROAD) -no_init -exit tests/cases/placed_lane_views.tcl

ci-top-floorplan: top-synth ci-top-views
	@mkdir -p $(CI_TOP)
	@cmp -s $(TOP_OUT)/1_synth.v $(CI_TOP)/1_synth.v || cp $(TOP_OUT)/1_synth.v $(CI_TOP)/1_synth.v
	$(call openroad_stage,mkv_top,$(CI_TOP),scan.tcl,1_scan.v,$(CI_TOP)/1_synth.v $(CI_VIEWS)/mkv_lane.lef $(CI_VIEWS)/mkv_lane_SS.lib,FLOW_BLOCK_DIR=$(CI_VIEWS))
	$(call openroad_stage,mkv_top,$(CI_TOP),floorplan.tcl,2_floorplan.odb,flow/mkv_top/floorplan.tcl flow/macro_tracks.tcl $(CI_TOP)/1_scan.v $(CI_VIEWS)/mkv_lane.lef,FLOW_BLOCK_DIR=$(CI_VIEWS))

ci-top-check: ci-top-floorplan
	@echo "ci-top-check: the top's floorplan stage on an abstract of the placed lane $(LANE_OUT)/4_place.odb"
	env FLOW_LEVEL=mkv_top FLOW_OUT=$(CI_TOP) FLOW_BLOCK_DIR=$(CI_VIEWS) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# The same check on the top's floorplan from the routed lane's views, outside CI
top-check: top-floorplan
	env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=$(LANE_OUT)/views $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# CI: the lane through scan stitching and the top's floorplan on the lane's abstract, their floorplan and scan
# checks, and the checks on bad inputs
ci-flow: lane-stitch lane-check ci-top-check flow-negative-test

# Run the floorplan check on a bad database, and fail unless it stops on a miss with each named check failing
# Arguments: label, log folder, environment, check names with a dot for each space
define floorplan_miss
	@mkdir -p $(2)
	@echo "flow-negative-test: $(1)"
	@status=0; env $(3) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(2)/$(1).log 2>&1 || status=$$?; \
	grep -E '^FAIL |^check_floorplan: [0-9]+ of' $(2)/$(1).log | sed 's/^/  /'; \
	missing=""; \
	for name in $(4); do grep -q "^FAIL $$name" $(2)/$(1).log || missing="$$missing $$name"; done; \
	if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
	  echo "flow-negative-test: check_floorplan failed on $(1), as it must"; \
	else \
	  echo "flow-negative-test: check_floorplan did not fail on $(1) as it must (exit $$status, not failed:$$missing)" >&2; exit 1; \
	fi
endef

# A lane pin moved north, the lane's chains miswired, and the top's result pins moved west with a bank turned
LANE_CASE = FLOW_LEVEL=mkv_lane FLOW_OUT=$(LANE_OUT)
TOP_CASE = FLOW_LEVEL=mkv_top FLOW_OUT=$(CI_TOP) FLOW_BLOCK_DIR=$(CI_VIEWS)
CHAIN_CHECKS := chain_count chain_lengths chain_clocks chain_first_stages chain_coverage

flow-negative-test: lane-stitch ci-top-floorplan
	env $(LANE_CASE) $(OPENROAD) -no_init -exit tests/cases/floorplan_moved_pin.tcl
	$(call floorplan_miss,moved_pin,$(LANE_OUT)/negative,$(LANE_CASE) FLOW_CHECK_DB=$(LANE_OUT)/negative/moved_pin.odb,signal_pins)
	env $(LANE_CASE) CASE_SOURCE=$(LANE_OUT)/4_1_stitch.odb CASE_CHAINS=$(LANE_OUT)/reports/scan_chains.txt \
	  CASE_DB=$(LANE_OUT)/negative/scan_chains_miswired.odb $(OPENROAD) -no_init -exit tests/cases/scan_chains_miswired.tcl
	$(call floorplan_miss,scan_chains_miswired,$(LANE_OUT)/negative,$(LANE_CASE) FLOW_CHECK_DB=$(LANE_OUT)/negative/scan_chains_miswired.odb,$(CHAIN_CHECKS))
	env CASE_SOURCE=$(CI_TOP)/2_floorplan.odb CASE_DB=$(CI_TOP)/negative/floorplan_moved.odb $(OPENROAD) -no_init -exit tests/cases/top_floorplan_moved.tcl
	$(call floorplan_miss,top_floorplan_moved,$(CI_TOP)/negative,$(TOP_CASE) FLOW_CHECK_DB=$(CI_TOP)/negative/floorplan_moved.odb,pins.results bank.g_bank)
	@status=0; env $(LANE_CASE) FLOW_CHECK_DB=$(LANE_OUT)/negative/no_such.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl \
	  > $(LANE_OUT)/negative/no_database.log 2>&1 || status=$$?; \
	tail -n 1 $(LANE_OUT)/negative/no_database.log | sed 's/^/  /'; \
	if [ $$status -eq 2 ]; then \
	  echo "flow-negative-test: check_floorplan stopped without a database, as it must"; \
	else \
	  echo "flow-negative-test: check_floorplan did not stop without a database (exit $$status)" >&2; exit 1; \
	fi

# The top's clock-slew check, seen to fail on a leaf buffer moved 80 um from its sinks (it runs after global routing)
top-clock-slew-negative: top-grt
	env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) $(OPENROAD) -no_init -exit tests/cases/clock_leaf_far.tcl
	@if env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) FLOW_BLOCK_DIR=$(LANE_OUT)/views FLOW_SLEW_DB=negative/far_leaf.odb \
	    FLOW_SLEW_PARASITICS=placement FLOW_SLEW_ENFORCE=1 $(OPENROAD) -no_init -exit flow/clock_slew.tcl \
	    > $(TOP_OUT)/logs/clock_slew_negative.log 2>&1; then \
	  echo "top-clock-slew-negative: the clock-slew check passed a leaf far from its sinks" >&2; exit 1; \
	elif grep -q 'clock pins over [0-9.]* ps of slew' $(TOP_OUT)/logs/clock_slew_negative.log; then \
	  grep -m1 'clock pins over [0-9.]* ps of slew' $(TOP_OUT)/logs/clock_slew_negative.log; \
	  echo "top-clock-slew-negative: the clock-slew check failed on the far leaf, as it must"; \
	else \
	  tail -n 5 $(TOP_OUT)/logs/clock_slew_negative.log >&2; \
	  echo "top-clock-slew-negative: the clock-slew check stopped without judging the far leaf" >&2; exit 1; \
	fi

# The top's pin-to-strap check, seen to fail on a pin moved onto a strap (it runs inside the top's pdn stage)
top-pin-straps-negative: top-pdn
	env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) $(OPENROAD) -no_init -exit tests/cases/pin_on_strap.tcl

# The top's macro-pin track check, seen to fail on a bank moved off the M4 tracks (it runs inside the top's floorplan stage)
top-bank-tracks-negative: top-floorplan
	env FLOW_LEVEL=mkv_top FLOW_OUT=$(TOP_OUT) $(OPENROAD) -no_init -exit tests/cases/bank_off_track.tcl

check-floorplan: lane-check ci-top-check

check-floorplan-negative: flow-negative-test

# Stage outputs as files, for targets elsewhere that name them
$(LANE_OUT)/4_place.odb: lane-place ;
$(LANE_OUT)/6_final.gds: lane-gds ;
$(LANE_OUT)/views/mkv_lane_FF.lib: lane-views ;
$(TOP_OUT)/1_synth.v: top-synth ;

flow-clean:
	rm -rf $(LANE_OUT) $(TOP_OUT) $(FLOW_BUILD)/ci
