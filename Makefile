DESIGN := hanoi

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export BUILD_DIR ?= build/$(DESIGN)
export RTL_FILES ?= $(filter rtl/hanoi_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/hanoi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE ?= constraints/func.sdc
export QT_QPA_PLATFORM ?= offscreen

# threads for openroad, yosys and signoff
# Results are repeatable at a fixed count, and the count is part of every
# stage's hash.
export FLOW_THREADS ?= 8
export YOSYS_MAX_THREADS := $(FLOW_THREADS)

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash
OPENROAD_GUI ?= openroad -gui -exit -no_splash
PYTHON ?= python3
SIGNOFF ?= signoff

LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
REPORTS := $(BUILD_DIR)/reports
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version)
COMMON := flow/settings.tcl flow/common.tcl
SDC_FILES := $(SDC_FILE) constraints/common.sdc
PLACED := $(BUILD_DIR)/3_5_place_repaired.odb

.PHONY: all synth floorplan place check check-place check-floorplan early ci \
  ci-function ci-place ci-early ci-floorplan drc-extra cts global-route route eco final gds views \
  netlist scan-shift four-state scan-shift-selftest four-state-selftest \
  check-layout check-current grid-ir activity check-layout-selftest check-current-selftest \
  grid-ir-selftest drc-tm2 drc-tm2-selftest signoff image paths density metal-density cells handoff clean FORCE
all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(REPORTS)/place.txt
cts: $(BUILD_DIR)/4_3_shift_hold.odb
global-route: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/6_1_eco.odb

# A stage is rebuilt when the hash of its inputs changes, not their dates. The
# hash file is rewritten only when its content differs.
define input_hash
	@mkdir -p $(STAMPS)
	@{ echo "$(TOOL_VERSIONS) $(RTL_FILES) $(SDC_FILE) $(FLOW_HOME) $(PDK_ROOT) $(FLOW_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -20 $(LOGS)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
endef

# synthesis
$(STAMPS)/synth.hash: FORCE
	$(call input_hash,$(RTL_FILES) flow/synth.tcl flow/abc.script flow/cell_count.py $(COMMON))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) flow/cell_count.py $(REPORTS)/synth_stat.json $(REPORTS)/synth_cells.txt

# floorplan, pads and macros
$(STAMPS)/floorplan.hash: FORCE | $(BUILD_DIR)/1_synth.v
	$(call input_hash,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/pads.tcl flow/macros.tcl $(COMMON))

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

# scan flops, before the grid
$(STAMPS)/scan.hash: FORCE | $(BUILD_DIR)/2_1_floorplan.odb
	$(call input_hash,$(BUILD_DIR)/2_1_floorplan.odb flow/scan.tcl $(COMMON))

$(BUILD_DIR)/2_2_scan.odb: $(STAMPS)/scan.hash
	$(call run_stage,2_2_scan,$(OPENROAD) flow/scan.tcl)

# power grid
$(STAMPS)/pdn.hash: FORCE | $(BUILD_DIR)/2_2_scan.odb
	$(call input_hash,$(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl $(COMMON))

$(BUILD_DIR)/2_3_pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,2_3_pdn,$(OPENROAD) flow/pdn.tcl)

# global placement
$(STAMPS)/place.hash: FORCE | $(BUILD_DIR)/2_3_pdn.odb
	$(call input_hash,$(BUILD_DIR)/2_3_pdn.odb $(SDC_FILES) flow/place.tcl $(COMMON))

$(BUILD_DIR)/3_1_place_gp.odb: $(STAMPS)/place.hash
	$(call run_stage,3_1_place_gp,$(OPENROAD) flow/place.tcl)

# scan chains by location
$(STAMPS)/stitch.hash: FORCE | $(BUILD_DIR)/3_1_place_gp.odb
	$(call input_hash,$(BUILD_DIR)/3_1_place_gp.odb flow/scan_stitch.tcl $(COMMON))

$(BUILD_DIR)/3_2_place_scan.odb: $(STAMPS)/stitch.hash
	$(call run_stage,3_2_place_scan,$(OPENROAD) flow/scan_stitch.tcl)

# electrical repair
$(STAMPS)/resize.hash: FORCE | $(BUILD_DIR)/3_2_place_scan.odb
	$(call input_hash,$(BUILD_DIR)/3_2_place_scan.odb $(SDC_FILES) flow/resize.tcl flow/spares.tcl flow/tie_share.tcl $(COMMON))

$(BUILD_DIR)/3_3_place_resized.odb: $(STAMPS)/resize.hash
	$(call run_stage,3_3_place_resized,$(OPENROAD) flow/resize.tcl)

# legalization
$(STAMPS)/detail.hash: FORCE | $(BUILD_DIR)/3_3_place_resized.odb
	$(call input_hash,$(BUILD_DIR)/3_3_place_resized.odb flow/detail_place.tcl $(COMMON))

$(BUILD_DIR)/3_4_place_dp.odb: $(STAMPS)/detail.hash
	$(call run_stage,3_4_place_dp,$(OPENROAD) flow/detail_place.tcl)

# setup repair and legalization again
$(STAMPS)/repair.hash: FORCE | $(BUILD_DIR)/3_4_place_dp.odb
	$(call input_hash,$(BUILD_DIR)/3_4_place_dp.odb $(SDC_FILES) flow/repair_timing.tcl $(COMMON))

$(PLACED): $(STAMPS)/repair.hash
	$(call run_stage,3_5_place_repaired,$(OPENROAD) flow/repair_timing.tcl)

# placement report and picture
$(STAMPS)/report.hash: FORCE | $(PLACED)
	$(call input_hash,$(PLACED) $(SDC_FILES) flow/report_place.tcl flow/place_image.tcl $(COMMON))

$(REPORTS)/place.txt: $(STAMPS)/report.hash
	$(call run_stage,3_6_report,$(OPENROAD) flow/report_place.tcl)
	$(call run_stage,3_7_image,$(OPENROAD_GUI) flow/place_image.tcl)
	@cat $@

# clock tree and repair after it
$(STAMPS)/cts.hash: FORCE | $(PLACED)
	$(call input_hash,$(PLACED) $(SDC_FILES) flow/cts.tcl $(COMMON))

$(BUILD_DIR)/4_1_cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,4_1_cts,$(OPENROAD) flow/cts.tcl)

$(STAMPS)/cts_repair.hash: FORCE | $(BUILD_DIR)/4_1_cts.odb
	$(call input_hash,$(BUILD_DIR)/4_1_cts.odb $(SDC_FILES) flow/cts_repair.tcl $(COMMON))

$(BUILD_DIR)/4_2_cts_repaired.odb: $(STAMPS)/cts_repair.hash
	$(call run_stage,4_2_cts_repair,$(OPENROAD) flow/cts_repair.tcl)

$(STAMPS)/shift_hold.hash: FORCE | $(BUILD_DIR)/4_2_cts_repaired.odb
	$(call input_hash,$(BUILD_DIR)/4_2_cts_repaired.odb constraints/shift.sdc constraints/common.sdc flow/shift_hold.tcl $(COMMON))

$(BUILD_DIR)/4_3_shift_hold.odb: $(STAMPS)/shift_hold.hash
	$(call run_stage,4_3_shift_hold,$(OPENROAD) flow/shift_hold.tcl)

# routing
$(STAMPS)/grt.hash: FORCE | $(BUILD_DIR)/4_3_shift_hold.odb
	$(call input_hash,$(BUILD_DIR)/4_3_shift_hold.odb $(SDC_FILES) flow/global_route.tcl flow/hold.tcl $(COMMON))

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(call run_stage,5_1_grt,$(OPENROAD) flow/global_route.tcl)

$(STAMPS)/drt.hash: FORCE | $(BUILD_DIR)/5_1_grt.odb
	$(call input_hash,$(BUILD_DIR)/5_1_grt.odb flow/detail_route.tcl flow/decap.tcl flow/route_rounds.tcl $(COMMON))

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/drt.hash
	$(call run_stage,5_2_route,$(OPENROAD) flow/detail_route.tcl)

# repair on the routed database
$(STAMPS)/eco.hash: FORCE | $(BUILD_DIR)/5_2_route.odb
	$(call input_hash,$(BUILD_DIR)/5_2_route.odb $(SDC_FILES) flow/eco.tcl flow/extract.tcl flow/hold.tcl flow/route_rounds.tcl $(COMMON))

$(BUILD_DIR)/6_1_eco.odb: $(STAMPS)/eco.hash
	$(call run_stage,6_1_eco,$(OPENROAD) flow/eco.tcl)

# final database, GDS and hand-off views
export FINAL_SOURCE ?= $(BUILD_DIR)/6_1_eco.odb
KLAYOUT ?= klayout
KIT_KLAYOUT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
VIEWS := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift bist capture

final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

# final database, DEF and netlist
$(STAMPS)/final.hash: FORCE | $(FINAL_SOURCE)
	$(call input_hash,$(FINAL_SOURCE) flow/final.tcl $(COMMON))

$(BUILD_DIR)/final.odb: $(STAMPS)/final.hash
	$(call run_stage,6_2_final,$(OPENROAD) flow/final.tcl)

# stream, seal ring and fill
$(STAMPS)/gds.hash: FORCE | $(BUILD_DIR)/final.odb
	$(call input_hash,$(BUILD_DIR)/final.def flow/gds.py)

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.hash
	$(call run_stage,6_3_gds,$(KIT_KLAYOUT) -r flow/gds.py)

# views, one corner a session
$(STAMPS)/views.hash: FORCE | $(BUILD_DIR)/final.odb
	$(call input_hash,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(wildcard constraints/*.sdc) flow/views.tcl flow/mode_sdc.tcl $(COMMON))

$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views.hash
	$(call run_stage,6_4_views_$*,env VIEW_CORNER=$* SDC_FILE=constraints/func.sdc $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views.hash
	$(call run_stage,6_4_sdc_$*,env VIEW_MODE=$* $(OPENROAD) flow/mode_sdc.tcl)

# own physical checks
PHYS_DIR ?= build/phys
PHYS_THREADS ?= 3
LAYOUT_ODB ?= $(BUILD_DIR)/final.odb
LAYOUT_PLACED ?= 0
CURRENT_ODB ?= $(BUILD_DIR)/final.odb
CURRENT_CSV ?= $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv
IR_ODB ?= $(BUILD_DIR)/final.odb
SELFTEST_ODB ?= $(PLACED)
OPENROAD_PYTHON ?= openroad -python -exit -no_splash
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_WINDOWS := sym2 idle bist_phase1 bist_phase2 bist_phase3
PHYS_LOGS := $(PHYS_DIR)/logs

# A step keeps its log and time and shows the verdict lines of the log.
define phys_step
	@mkdir -p $(PHYS_LOGS)
	@start=$$(date +%s); \
	$(2) > $(PHYS_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PHYS_LOGS)/times.txt; \
	grep -h "^FAIL\|^NOT ROUTED\|: PASS\|: FAIL\|not checked\|^worst\|^window" $(PHYS_LOGS)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(PHYS_LOGS)/$(1).log"; fi; \
	exit $$status
endef

# A selftest passes only when the check fails on its bad input and names the
# fault.
define phys_selftest
	@mkdir -p $(PHYS_LOGS)
	@if $(2) > $(PHYS_LOGS)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed a bad input"; exit 1; fi; \
	if ! grep -q "$(3)" $(PHYS_LOGS)/$(1).log; then \
	  echo "FAIL $(1): the check failed without '$(3)'"; tail -5 $(PHYS_LOGS)/$(1).log; exit 1; fi; \
	echo "$(1): failed as it must"; grep -h -m 2 "^FAIL" $(PHYS_LOGS)/$(1).log
endef

check-layout:
	$(call phys_step,check_layout,env LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PLACED=$(LAYOUT_PLACED) \
	  $(OPENROAD) scripts/check_layout.tcl)

check-current:
	$(call phys_step,check_current,$(OPENROAD_PYTHON) scripts/check_current.py \
	  --odb $(CURRENT_ODB) --lef $(TECH_LEF) $(CURRENT_CSV))

# window activity of the final netlist, then the grid and its currents in
# each window
$(STAMPS)/activity.hash: FORCE
	$(call input_hash,$(IR_ODB) tb/hanoi_tb.sv scripts/activity.py scripts/activity_window.sv scripts/activity_cells.v)

$(PHYS_DIR)/activity/windows.txt: $(STAMPS)/activity.hash
	$(call phys_step,activity,$(PYTHON) scripts/activity.py --odb $(IR_ODB) \
	  --out $(PHYS_DIR)/activity --threads $(PHYS_THREADS))

activity: $(PHYS_DIR)/activity/windows.txt

grid-ir: $(PHYS_DIR)/activity/windows.txt
	@mkdir -p $(PHYS_LOGS); \
	failed=0; \
	for window in $(IR_WINDOWS); do \
	  sdc=constraints/func.sdc; \
	  case $$window in bist*) sdc=constraints/bist.sdc ;; esac; \
	  out=$(PHYS_DIR)/ir/$$window; \
	  mkdir -p $$out; \
	  start=$$(date +%s); \
	  env SDC_FILE=$$sdc IR_ODB=$(IR_ODB) IR_ACTIVITY=$(PHYS_DIR)/activity/$$window.saif IR_OUT=$$out \
	    $(OPENROAD) -threads $(PHYS_THREADS) scripts/grid_ir.tcl > $$out/grid_ir.log 2>&1 || failed=1; \
	  $(OPENROAD_PYTHON) scripts/check_current.py --odb $(IR_ODB) --lef $(TECH_LEF) \
	    $$out/VDD.current.csv $$out/VSS.current.csv > $$out/check_current.log 2>&1 || failed=1; \
	  echo "grid_ir $$window $$(( $$(date +%s) - start )) s" >> $(PHYS_LOGS)/times.txt; \
	  echo "$$window"; \
	  grep -h "^FAIL\|^pass V.. worst\|^power\|: PASS\|: FAIL\|^worst" $$out/grid_ir.log $$out/check_current.log; \
	done; \
	[ $$failed -eq 0 ]

# SRAM power from the accesses counted in each window, against the flow's
# figures, and the table that grid_ir.tcl adds
.PHONY: sram-power

sram-power: $(PHYS_DIR)/activity/windows.txt
	$(call phys_step,sram_power,$(PYTHON) scripts/sram_power.py --odb $(IR_ODB) \
	  --activity $(PHYS_DIR)/activity --signoff $(SIGNOFF_OUT) --windows $(IR_WINDOWS) \
	  --out $(PHYS_DIR)/sram_power --table scripts/sram_power.tsv --threads $(PHYS_THREADS))
	@cat $(PHYS_DIR)/sram_power/sram_power.txt

# selftests on bad inputs
$(PHYS_DIR)/cases/%.odb: tests/cases/layout/%.tcl
	@mkdir -p $(PHYS_DIR)/cases
	env CASE_ODB=$(SELFTEST_ODB) CASE_OUT=$@ $(OPENROAD) $< > $(PHYS_DIR)/cases/$*.log 2>&1

$(PHYS_DIR)/cases/unbonded.odb: tests/cases/grid/unbonded.tcl
	@mkdir -p $(PHYS_DIR)/cases
	env CASE_ODB=$(IR_ODB) CASE_OUT=$@ $(OPENROAD) $< > $(PHYS_DIR)/cases/unbonded.log 2>&1

check-layout-selftest: $(PHYS_DIR)/cases/pad_swap.odb $(PHYS_DIR)/cases/signal_topmetal.odb
	$(call phys_selftest,layout_pad_swap,env LAYOUT_ODB=$(PHYS_DIR)/cases/pad_swap.odb LAYOUT_PLACED=1 \
	  $(OPENROAD) scripts/check_layout.tcl,FAIL sg13g2_IOPadVdd placed: east 0 (needs 1))
	$(call phys_selftest,layout_signal_topmetal,env LAYOUT_ODB=$(PHYS_DIR)/cases/signal_topmetal.odb LAYOUT_PLACED=1 \
	  $(OPENROAD) scripts/check_layout.tcl,FAIL signal nets on layers above Metal5: TopMetal2)
	$(call phys_selftest,layout_grid_layers,env LAYOUT_ODB=$(SELFTEST_ODB) LAYOUT_PLACED=1 \
	  LAYOUT_SETTINGS=tests/cases/layout/grid_layers.tcl $(OPENROAD) scripts/check_layout.tcl,FAIL grid_layers is)
	$(call phys_selftest,layout_unrouted,env LAYOUT_ODB=$(SELFTEST_ODB) LAYOUT_PLACED=0 \
	  $(OPENROAD) scripts/check_layout.tcl,the database is not routed)

CHECK_CURRENT_CASE = $(OPENROAD_PYTHON) scripts/check_current.py --odb $(SELFTEST_ODB)

check-current-selftest:
	@mkdir -p $(PHYS_DIR)/cases
	@sed '/^LAYER TopMetal2/,/^END TopMetal2/{/DCCURRENTDENSITY/d}' $(TECH_LEF) > $(PHYS_DIR)/cases/no_limit.lef
	$(call phys_selftest,current_over_limit,$(CHECK_CURRENT_CASE) --lef $(TECH_LEF) \
	  tests/cases/current/over_limit/VDD.current.csv,FAIL VDD strap TopMetal2: 104.2%)
	$(call phys_selftest,current_missing,$(CHECK_CURRENT_CASE) --lef $(TECH_LEF) \
	  tests/cases/current/missing/VDD.current.csv,no such file)
	$(call phys_selftest,current_empty,$(CHECK_CURRENT_CASE) --lef $(TECH_LEF) \
	  tests/cases/current/empty/VDD.current.csv,empty file)
	$(call phys_selftest,current_bad_column,$(CHECK_CURRENT_CASE) --lef $(TECH_LEF) \
	  tests/cases/current/bad_column/VDD.current.csv,unexpected columns)
	$(call phys_selftest,current_unknown_layer,$(CHECK_CURRENT_CASE) --lef $(TECH_LEF) \
	  tests/cases/current/unknown_layer/VDD.current.csv,Metal9 is not a routing layer)
	$(call phys_selftest,current_no_limit,$(CHECK_CURRENT_CASE) --lef $(PHYS_DIR)/cases/no_limit.lef \
	  tests/cases/current/over_limit/VDD.current.csv,TopMetal2 has no current limit)

grid-ir-selftest: $(PHYS_DIR)/cases/unbonded.odb $(PHYS_DIR)/activity/windows.txt
	$(call phys_selftest,grid_unbonded,env SDC_FILE=constraints/func.sdc IR_ODB=$(PHYS_DIR)/cases/unbonded.odb \
	  IR_ACTIVITY=$(PHYS_DIR)/activity/sym2.saif IR_OUT=$(PHYS_DIR)/cases/unbonded \
	  $(OPENROAD) -threads $(PHYS_THREADS) scripts/grid_ir.tcl,FAIL VDD is fed at 1 bonded pads)
	$(call phys_selftest,grid_no_activity,env SDC_FILE=constraints/func.sdc IR_ODB=$(IR_ODB) \
	  IR_ACTIVITY=tests/cases/grid/empty.saif IR_OUT=$(PHYS_DIR)/cases/no_activity \
	  $(OPENROAD) -threads $(PHYS_THREADS) scripts/grid_ir.tcl,activity covers)

# checks, run every time
check: check-place check-floorplan

check-place: $(REPORTS)/place.txt
	$(call run_stage,check_place,env CHECK_ODB=$(PLACED) $(OPENROAD) flow/check_place.tcl)
	@grep -h "^FAIL\|checks:" $(LOGS)/check_place.log

check-floorplan: $(REPORTS)/place.txt
	$(call run_stage,check_floorplan,env CHECK_ODB=$(PLACED) \
	  CHECK_SETTINGS=flow/settings.tcl CHECK_CHAINS=$(REPORTS)/scan_chains.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -h "^FAIL\|checks:" $(LOGS)/check_floorplan.log

# netlist simulations
NETLIST_ODB ?= $(BUILD_DIR)/final.odb
NETLIST ?= $(NETSIM_DIR)/final.v
NETSIM_DIR ?= build/netsim
NETSIM_TIMEOUT ?= 600
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --bench tests/scan_shift_tb.sv --timeout $(NETSIM_TIMEOUT)
FOUR_STATE := $(PYTHON) scripts/four_state.py --bench tests/four_state_tb.sv --timeout $(NETSIM_TIMEOUT)

netlist: $(NETLIST)

# The checks read the databases as they stand and never rebuild them: make
# final, gds or signoff does that.
$(STAMPS)/netlist.hash: FORCE
	$(call input_hash,$(NETLIST_ODB) scripts/netlist_from_odb.tcl)

$(NETLIST): $(STAMPS)/netlist.hash
	@mkdir -p $(LOGS)
	@if ! env NETLIST_ODB=$(NETLIST_ODB) NETLIST_OUT=$@ $(OPENROAD) -threads 1 \
	  scripts/netlist_from_odb.tcl > $(LOGS)/netlist.log 2>&1; then \
	  tail -20 $(LOGS)/netlist.log; rm -f $@; exit 1; fi

scan-shift: $(NETLIST)
	$(SCAN_SHIFT) --netlist $(NETLIST) --work $(NETSIM_DIR)/scan_shift

four-state: $(NETLIST)
	$(FOUR_STATE) --netlist $(NETLIST) --work $(NETSIM_DIR)/four_state

# A self-test passes only when the check fails on the broken copy with the
# expected message.
define expect_failure
	@mkdir -p $(NETSIM_DIR)/faults
	$(PYTHON) tests/cases/netlist_faults.py $(1) $(NETLIST) $(NETSIM_DIR)/faults/$(1).v
	@if $(2) --netlist $(NETSIM_DIR)/faults/$(1).v --work $(NETSIM_DIR)/faults/$(1) \
	  > $(NETSIM_DIR)/faults/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed"; exit 1; fi
	@if ! grep -q "$(3)" $(NETSIM_DIR)/faults/$(1).log; then \
	  tail -5 $(NETSIM_DIR)/faults/$(1).log; echo "FAIL $(1): the check failed for another reason"; exit 1; fi
	@grep FAIL $(NETSIM_DIR)/faults/$(1).log | head -3
	@echo "$(1): the check failed as expected"
endef

scan-shift-selftest: $(NETLIST)
	$(call expect_failure,scan_swap,$(SCAN_SHIFT),scan flops are on no chain)
	$(call expect_failure,scan_enable,$(SCAN_SHIFT),^chain 2: .*FAIL)

four-state-selftest: $(NETLIST)
	$(call expect_failure,reset_float,$(FOUR_STATE),^unknown at .*spi_miso x)

early: $(PLACED)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --early $(PLACED) --out $(BUILD_DIR)/early

# worst setup and hold paths of each mode at the slow and fast corner, on the
# final database with the sign-off command's parasitics. The capture cycles
# of scan test are reported too, although sign-off has no mode for them.
PATHS_DIR := $(REPORTS)/paths
PATH_MODES := func shift bist capture
SPEF_NAMES := slow:slow_1p08V_125C fast:fast_1p32V_m40C

paths:
	@mkdir -p $(PATHS_DIR)
	@for mode in $(PATH_MODES); do for pair in $(SPEF_NAMES); do \
	  corner=$${pair%%:*}; spef=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef; \
	  [ -f $$spef ] || { echo "FAIL $$spef is missing: run make signoff first"; exit 1; }; \
	  echo "$$mode $$corner $$spef"; \
	done; done | xargs -P 8 -n 3 sh -c 'env PATHS_CORNER=$$1 PATHS_SPEF=$$2 PATHS_ODB=$(BUILD_DIR)/final.odb \
	  PATHS_SDC=constraints/$$0.sdc FLOW_THREADS=1 $(OPENROAD) scripts/paths.tcl > $(PATHS_DIR)/$$0_$$1.log 2>&1'
	$(PYTHON) scripts/path_summary.py $(foreach mode,$(PATH_MODES),$(foreach corner,slow fast,$(PATHS_DIR)/$(mode)_$(corner).log)) \
	  | tee $(REPORTS)/paths.txt

# local cell density of the placed design in 100 um bins
DENSITY_ODB ?= $(PLACED)

density:
	@mkdir -p $(REPORTS)
	env DENSITY_ODB=$(DENSITY_ODB) $(OPENROAD) scripts/cell_density.tcl > $(REPORTS)/density.txt 2>&1 \
	  || { tail -5 $(REPORTS)/density.txt; exit 1; }
	@grep -v "^map\|^OpenROAD\|^Features\|^This program\|^license" $(REPORTS)/density.txt | head -30

# metal density of the GDS, drawn shapes and fill, beside the drc result
metal-density: $(BUILD_DIR)/final.gds
	@mkdir -p $(REPORTS)
	env DENSITY_GDS=$(BUILD_DIR)/final.gds $(KLAYOUT) -b -r scripts/metal_density.py > $(REPORTS)/metal_density.txt 2>&1 \
	  || { tail -5 $(REPORTS)/metal_density.txt; exit 1; }
	@cat $(REPORTS)/metal_density.txt

# cell count and area by class, clock tree cells traced from the clock pads
CELLS_ODB ?= $(BUILD_DIR)/final.odb

cells:
	@mkdir -p $(REPORTS)
	env CELLS_ODB=$(CELLS_ODB) FLOW_THREADS=1 $(OPENROAD) -threads 1 scripts/cell_classes.tcl > $(REPORTS)/cells.txt 2>&1 \
	  || { tail -5 $(REPORTS)/cells.txt; exit 1; }
	@grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(REPORTS)/cells.txt

# hand-off set, from the final database and the reports of make signoff
HANDOFF := $(BUILD_DIR)/handoff

handoff: gds views
	$(PYTHON) scripts/handoff.py --build $(BUILD_DIR) --signoff $(SIGNOFF_OUT) --phys $(PHYS_DIR) --out $(HANDOFF)

# picture of the routed chip
image: $(BUILD_DIR)/final.odb
	$(call run_stage,6_5_image,$(OPENROAD_GUI) flow/route_image.tcl)
	cp $(BUILD_DIR)/reports/route.png doc/images/hanoi_route.png

# whole sign-off
# The command and the project's own checks all run, and the target fails if
# any of them failed. SIGNOFF OPEN counts as a pass of the command.
# The own checks run beside the GDS stage and the views, and the command runs
# after them on an otherwise idle machine. Its rtl check failed twice with the
# own checks beside it, on builds on which it passed alone (runs r22 and r24).
# check-current reads the command's IR report, so it runs last, beside
# drc-tm2, which reads the GDS.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-shift four-state check-layout grid-ir
OWN_LOG := $(PHYS_LOGS)/own_checks.log

signoff:
	@$(MAKE) --no-print-directory final
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(PHYS_LOGS)
	@failed=0; \
	( own=0; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || own=$$((own + 1)); \
	  done; \
	  exit $$own ) > $(OWN_LOG) 2>&1 & own_pid=$$!; \
	$(MAKE) --no-print-directory -j 4 gds views; built=$$?; \
	wait $$own_pid || failed=$$?; \
	cat $(OWN_LOG); \
	if [ $$built -ne 0 ]; then \
	  echo "FAIL the GDS or the views were not built"; failed=$$((failed + 1)); \
	else \
	  $(SIGNOFF) run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory check-current || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory drc-tm2 || failed=$$((failed + 1)); \
	fi; \
	echo "sign-off and own checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# spacing beside wide TopMetal2 lines
# TM2.bR is one of the kit's recommended rules, which the sign-off command's
# drc leaves out. The check runs it with the kit's deck and as the kit's rule
# table states it.
drc-tm2:
	$(call phys_step,drc_tm2,$(PYTHON) scripts/drc_tm2.py --gds $(BUILD_DIR)/final.gds --top $(DESIGN) \
	  --out $(PHYS_DIR)/drc_tm2)

drc-tm2-selftest:
	@mkdir -p $(PHYS_DIR)/cases
	$(PYTHON) tests/cases/drc/tm2_spacing.py wide_beside_wide $(PHYS_DIR)/cases/tm2_wide_beside_wide.gds
	$(PYTHON) tests/cases/drc/tm2_spacing.py narrow_beside_wide $(PHYS_DIR)/cases/tm2_narrow_beside_wide.gds
	$(call phys_selftest,drc_tm2_wide_beside_wide,$(PYTHON) scripts/drc_tm2.py \
	  --gds $(PHYS_DIR)/cases/tm2_wide_beside_wide.gds --top $(DESIGN) --out $(PHYS_DIR)/cases/tm2_wide_beside_wide,FAIL TM2.bR as stated: 1 markers)
	$(call phys_selftest,drc_tm2_narrow_beside_wide,$(PYTHON) scripts/drc_tm2.py \
	  --gds $(PHYS_DIR)/cases/tm2_narrow_beside_wide.gds --top $(DESIGN) --out $(PHYS_DIR)/cases/tm2_narrow_beside_wide,FAIL kit deck TM2.bR: 1 markers)
	$(call phys_selftest,drc_tm2_missing,$(PYTHON) scripts/drc_tm2.py \
	  --gds $(PHYS_DIR)/cases/no_such.gds --top $(DESIGN) --out $(PHYS_DIR)/cases/tm2_missing,no such file)
	$(call phys_selftest,drc_tm2_wrong_top,$(PYTHON) scripts/drc_tm2.py \
	  --gds $(PHYS_DIR)/cases/tm2_wide_beside_wide.gds --top no_such_cell --out $(PHYS_DIR)/cases/tm2_wrong_top,holds no cell no_such_cell)

# the kit's extra drc rules
# The whole run leaves them out (see the sign-off configuration). This runs
# drc alone with them, from a copy of the configuration that turns them on.
EXTRA_OUT := build/signoff/drc_extra

drc-extra: gds
	@mkdir -p $(EXTRA_OUT)_config
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(DESIGN).toml > $(EXTRA_OUT)_config/$(DESIGN).toml
	grep -q '^extra_rules = true' $(EXTRA_OUT)_config/$(DESIGN).toml
	$(SIGNOFF) run $(EXTRA_OUT)_config/$(DESIGN).toml -j $(FLOW_THREADS) --only drc --out $(EXTRA_OUT)

# continuous integration
# Steps run in order and stop at the first failure. A step that did not run
# counts as failed.
CI_STEPS := function place early floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ $$failed -eq 0 ] && $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	@mkdir -p build/ci
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/function

ci-place: check-place

ci-early: $(PLACED)
	@mkdir -p build/ci
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --early $(PLACED) --out build/ci/early

ci-floorplan: check-floorplan

clean:
	rm -rf $(BUILD_DIR)/*

FORCE:
