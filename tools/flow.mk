comma := ,

# LEVEL AND FOLDERS
LEVEL ?= amu_collect
# The placer and router give the same layout only at one thread count, and each step's key holds its
# command line, so the layout steps run at a pinned count whatever THREADS the caller gives.
FLOW_THREADS := 8
LEVEL_BUILD = $(abspath $(BUILD))/$(LEVEL)
SYNTH_DIR = $(LEVEL_BUILD)/synth
FLOW_DIR = $(LEVEL_BUILD)/flow
KIT = $(abspath $(BUILD))/platform/asap7
KIT_LIBS = $(KIT)/lib/NLDM
STAMP = tools/stamp.sh

# TOOLS
SYNTHESIS = gatesyn
ROUTER = /usr/local/bin/laypnr
EQUIVALENCE = eqcheck

# RTL AND CONSTRAINTS
RTL_FILES ?= rtl/amu_pkg.sv $(filter-out rtl/amu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= $(firstword $(wildcard constraints/$(LEVEL)_func.sdc) $(LEVEL_BUILD)/minimal_func.sdc)
MISSION_SDC ?= $(firstword $(wildcard constraints/func_scan_off.sdc) $(LEVEL_BUILD)/minimal_scan_off.sdc)
SHIFT_SDC ?= $(firstword $(wildcard constraints/$(LEVEL)_shift.sdc) $(LEVEL_BUILD)/minimal_shift.sdc)

# SLOW CORNER LIBRARIES
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT
SLOW_CELL_LIBS = $(foreach vt,$(VT_NAMES),\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS = $(foreach vt,$(VT_NAMES),\
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
MACRO_LIBS = $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram7_256x34.lib $(KIT_LIBS)/fakeram7_256x32.lib
CELL_LEFS = $(foreach vt,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The top takes the partition as a hardened block, so the partition is placed and its views are written first
PARTITION_VIEW = $(abspath $(BUILD))/amu_collect/views/amu_collect_slow.lib
PARTITION_LIBS = $(if $(filter amu,$(LEVEL)),$(PARTITION_VIEW))
SYNTH_BOXES = $(if $(filter amu,$(LEVEL)),amu_collect)
PARTITION_FIRST = $(if $(filter amu,$(LEVEL)),partition)

# A top taken past placement needs the routed partition, its GDS and its views from the routed layout
PARTITION_STAGE = place

.PHONY: partition
partition:
	$(MAKE) --no-print-directory $(PARTITION_STAGE) LEVEL=amu_collect THREADS=$(THREADS)

# Platform bars, cells without a scan twin, and no SLVT register, latch or clock gate
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# The platform's list is replaced on the command line, so the layout may size scan flops
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# SYNTHESIS
.PHONY: synth
synth: platform $(PARTITION_FIRST)
	mkdir -p $(SYNTH_DIR)
	$(STAMP) $(SYNTH_DIR)/synth.key --log $(SYNTH_DIR)/synth.log $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(PARTITION_LIBS) -- \
	  env SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) \
	    SYNTH_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(PARTITION_LIBS)" \
	    SYNTH_TECH_LEF=$(KIT)/lef/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BOXES)" \
	    SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FUNC_SDC)) SYNTH_SDC_DIR=/opt/signoff \
	    $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
	$(SYNTHESIS) counts $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(PARTITION_LIBS)) --top $(LEVEL) \
	  -o $(SYNTH_DIR)/counts.txt $(SYNTH_DIR)/$(LEVEL).v
	tools/cell_summary.sh $(SYNTH_DIR)/counts.txt | tee $(SYNTH_DIR)/summary.txt

# LAYOUT THROUGH THE STOCK FLOW
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(FLOW_DIR) PLATFORM_DIR=$(KIT) \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) FLOW_SDC=$(abspath $(FUNC_SDC)) \
  SHIFT_SDC=$(abspath $(SHIFT_SDC)) PROJECT_FLOW=$(abspath flow) BUILD_ROOT=$(abspath $(BUILD)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
RESULTS = $(FLOW_DIR)/results/asap7/$(LEVEL)/base
SAVE_DEF = $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) flow/write_def.tcl

# Each step reruns only when its own files or an earlier step changed
FLOOR_FILES = flow/$(LEVEL)/config.mk flow/common.mk flow/outline.tcl flow/scan_swap.tcl $(wildcard flow/floorplan_$(LEVEL).tcl)
MACRO_FILES = flow/macros_$(LEVEL).tcl
TAP_FILES = flow/common.mk
PDN_FILES = flow/pdn_$(LEVEL).tcl
PLACE_FILES = flow/$(LEVEL)/place.mk flow/pins_$(LEVEL).tcl flow/scan_stitch.tcl flow/repair_dont_use.tcl

define flow_step
	$(STAMP) $(RESULTS)/$(1).key $(RESULTS)/$(2).key $(3) -- \
	  sh -c '$(ORFS) do-$(1) $(4) && RESULTS_DIR=$(RESULTS) STEP=$(1) $(SAVE_DEF)'
endef

.PHONY: place floorplan
floorplan: synth
	mkdir -p $(RESULTS)
	$(STAMP) $(RESULTS)/1_synth.key $(SYNTH_DIR)/$(LEVEL).v $(FUNC_SDC) flow/$(LEVEL)/config.mk flow/common.mk \
	  $(PARTITION_LIBS) $(if $(PARTITION_LIBS),$(VIEW_DIR)/amu_collect.lef) -- \
	  sh -c 'cp $(SYNTH_DIR)/$(LEVEL).v $(RESULTS)/1_2_yosys.v && cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth'
	$(call flow_step,2_1_floorplan,1_synth,$(FLOOR_FILES))
	$(call flow_step,2_2_floorplan_macro,2_1_floorplan,$(MACRO_FILES))
	$(call flow_step,2_3_floorplan_tapcell,2_2_floorplan_macro,$(TAP_FILES))
	$(call flow_step,2_4_floorplan_pdn,2_3_floorplan_tapcell,$(PDN_FILES),do-2_floorplan do-2_floorplan.sdc)

REPORT_LIBS = $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(PARTITION_LIBS)
REPORTS = $(FLOW_DIR)/reports/asap7/$(LEVEL)/base

place: floorplan
	$(call flow_step,3_1_place_gp_skip_io,2_4_floorplan_pdn,$(PLACE_FILES))
	$(call flow_step,3_2_place_iop,3_1_place_gp_skip_io,$(PLACE_FILES))
	$(call flow_step,3_3_place_gp,3_2_place_iop,$(PLACE_FILES))
	$(call flow_step,3_4_place_resized,3_3_place_gp,$(PLACE_FILES))
	$(call flow_step,3_5_place_dp,3_4_place_resized,$(PLACE_FILES),do-3_place do-3_place.sdc)
	$(call flow_step,3_6_place_repair_timing,3_5_place_dp,$(PLACE_FILES))
	for mode in func:$(abspath $(FUNC_SDC)),$(abspath $(MISSION_SDC)) shift:$(abspath $(SHIFT_SDC)); do \
	  sdc=$${mode#*:}; \
	  RESULTS_DIR=$(RESULTS) STEP=3_6_place_repair_timing KIT=$(KIT) REPORT_LIBS="$(REPORT_LIBS)" \
	    $(if $(PARTITION_LIBS),PARTITION_SLOW_VIEW=$(PARTITION_VIEW)) \
	    REPORT_SDC="$${sdc/,/ }" $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) flow/report_place.tcl \
	    > $(REPORTS)/place_timing_$${mode%%:*}.txt 2>&1; \
	done
	RESULTS_DIR=$(RESULTS) STEP=3_6_place_repair_timing TOP_LAYER=$(if $(filter amu,$(LEVEL)),M7,M5) \
	  CONGESTION_REPORT=$(REPORTS)/place_congestion.rpt \
	  $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) flow/congestion.tcl > $(REPORTS)/place_congestion.txt 2>&1
	grep -A1 "worst slack\|tns" $(REPORTS)/place_timing_func.txt | head -8
	grep "routable\|overflow" $(REPORTS)/place_congestion.txt | tail -4
	$(MAKE) --no-print-directory picture LEVEL=$(LEVEL) PICTURE_DEF=$(RESULTS)/3_6_place_repair_timing.def
	$(if $(filter amu_collect,$(LEVEL)),$(MAKE) --no-print-directory views LEVEL=amu_collect)

# CLOCK TREE
# The stock tree step starts from the copy of detailed placement, so the repaired placement takes its place.
PORT_REGISTER_SPREAD = $(VIEW_DIR)/amu_collect_slow_port_registers.txt
CTS_FILES = flow/$(LEVEL)/cts.mk flow/cts_prepare.tcl flow/cts_repair.tcl $(FUNC_SDC) \
  $(wildcard flow/clock_$(LEVEL).tcl flow/clock_balance_$(LEVEL).tcl flow/clock_taps_$(LEVEL).tcl) \
  $(if $(PARTITION_LIBS),flow/partition_latency.tcl $(PORT_REGISTER_SPREAD))

.PHONY: cts
cts: place
	$(STAMP) $(RESULTS)/4_1_cts.key $(RESULTS)/3_6_place_repair_timing.key $(CTS_FILES) -- \
	  sh -c 'cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb && $(ORFS) do-4_1_cts do-4_cts && \
	    RESULTS_DIR=$(RESULTS) STEP=4_1_cts $(SAVE_DEF)'
	grep -A1 "^worst slack\|^tns\|skew" $(FLOW_DIR)/logs/asap7/$(LEVEL)/base/4_1_cts.log | tail -12

# ROUTING
ROUTE_FILES = flow/$(LEVEL)/route.mk $(wildcard flow/route_$(LEVEL).tcl flow/clock_trim_$(LEVEL).tcl flow/clock_taps_$(LEVEL).tcl) \
  $(if $(PARTITION_LIBS),flow/partition_latency.tcl $(PORT_REGISTER_SPREAD))

.PHONY: grt route
grt: cts
	$(call flow_step,5_1_grt,4_1_cts,$(ROUTE_FILES))
	grep "overflow\|worst slack\|tns" $(FLOW_DIR)/logs/asap7/$(LEVEL)/base/5_1_grt.log | tail -8

route: grt
	$(call flow_step,5_2_route,5_1_grt,$(ROUTE_FILES))
	$(call flow_step,5_3_fillcell,5_2_route,$(ROUTE_FILES),do-5_route do-5_route.sdc)

# FINISH AND GDS
# The final step writes 6_final.odb, .def, .v and .spef; the GDS merges the memories' and partitions' GDS.
FINAL_FILES = flow/mesh_rc.tcl $(wildcard flow/bumps_$(LEVEL).tcl)

.PHONY: final gds
final: route
	$(call flow_step,6_1_fill,5_3_fillcell,$(FINAL_FILES),do-6_1_fill.sdc do-6_final.sdc do-6_report)

gds: final
	$(STAMP) $(RESULTS)/6_final_gds.key $(RESULTS)/6_1_fill.key $(if $(PARTITION_LIBS),$(VIEW_DIR)/amu_collect.gds) \
	  flow/gds_no_dates.py -- \
	  sh -c 'rm -f $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds && $(ORFS) do-gds && \
	    python3 flow/gds_no_dates.py $(RESULTS)/6_final.gds'
	ls -l $(RESULTS)/6_final.gds $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory picture LEVEL=$(LEVEL) PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_STAGE=route
	$(if $(filter amu_collect,$(LEVEL)),$(MAKE) --no-print-directory views LEVEL=amu_collect THREADS=$(THREADS))

# The top's tree and routing stand on the routed partition
cts: PARTITION_STAGE = $(if $(filter amu,$(LEVEL)),gds,place)

# PARTITION VIEWS
# From the routed partition with its extracted parasitics once it exists, else from placement. Each corner
# is written in a session of its own, so that a view carries only its own corner's delays.
VIEW_DIR = $(abspath $(BUILD))/amu_collect/views
VIEW_STEP = $(if $(wildcard $(RESULTS)/6_final.odb),6_final,3_6_place_repair_timing)
VIEW_KEY = $(if $(filter 6_final,$(VIEW_STEP)),$(RESULTS)/6_1_fill.key,$(RESULTS)/3_6_place_repair_timing.key)
TYPICAL_CELL_LIBS = $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))

.PHONY: views
views:
	mkdir -p $(VIEW_DIR)
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEW_DIR)/view_func.sdc
	for corner in slow typical fast; do \
	  libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS)"; \
	  if [ $$corner = typical ]; then libs="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS)"; fi; \
	  if [ $$corner = fast ]; then libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; fi; \
	  $(STAMP) $(VIEW_DIR)/views_$$corner.key --log $(VIEW_DIR)/views_$$corner.log \
	    $(VIEW_KEY) $(VIEW_DIR)/view_func.sdc $(MISSION_SDC) flow/views.tcl -- \
	    env RESULTS_DIR=$(RESULTS) STEP=$(VIEW_STEP) KIT=$(KIT) VIEW_LIBS="$$libs" VIEW_NAME=amu_collect \
	      VIEW_SDC=$(VIEW_DIR)/view_func.sdc VIEW_MISSION_SDC=$(abspath $(MISSION_SDC)) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner \
	      $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) flow/views.tcl; \
	done
	if [ $(VIEW_STEP) = 6_final ]; then cp $(RESULTS)/6_final.gds $(VIEW_DIR)/amu_collect.gds; fi

# TOP VIEWS FOR CHIP INTEGRATION
# The routed top's abstract and timing views, one corner a session as for the partition, with the
# partitions in each session as their own view of the same corner.
TOP_VIEW_DIR = $(abspath $(BUILD))/amu/views
TOP_RESULTS = $(abspath $(BUILD))/amu/flow/results/asap7/amu/base

.PHONY: top-views
top-views:
	$(MAKE) --no-print-directory gds LEVEL=amu THREADS=$(THREADS)
	mkdir -p $(TOP_VIEW_DIR)
	grep -v set_driving_cell constraints/amu_func.sdc > $(TOP_VIEW_DIR)/view_func.sdc
	for corner in slow typical fast; do \
	  libs="$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/amu_collect_slow.lib"; \
	  if [ $$corner = typical ]; then libs="$(TYPICAL_CELL_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/amu_collect_typical.lib"; fi; \
	  if [ $$corner = fast ]; then libs="$(FAST_CELL_LIBS) $(MACRO_LIBS) $(VIEW_DIR)/amu_collect_fast.lib"; fi; \
	  $(STAMP) $(TOP_VIEW_DIR)/views_$$corner.key --log $(TOP_VIEW_DIR)/views_$$corner.log \
	    $(TOP_RESULTS)/6_1_fill.key $(TOP_VIEW_DIR)/view_func.sdc flow/views.tcl $(VIEW_DIR)/amu_collect_$$corner.lib -- \
	    env RESULTS_DIR=$(TOP_RESULTS) STEP=6_final KIT=$(KIT) VIEW_LIBS="$$libs" VIEW_NAME=amu \
	      VIEW_SDC=$(TOP_VIEW_DIR)/view_func.sdc VIEW_DIR=$(TOP_VIEW_DIR) VIEW_CORNER=$$corner \
	      $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) flow/views.tcl; \
	done

# EQUIVALENCE OF THE LAST LAYOUT NETLIST
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs one folder below.
EQ_DIR = $(realpath $(BUILD))/$(LEVEL)/eqcheck
EQ_LIBS = $(foreach lib,$(SLOW_CELL_LIBS) $(MACRO_LIBS) $(PARTITION_LIBS),$(realpath $(lib)))
EQ_CLOCKS = $(if $(filter amu,$(LEVEL)),clk_core clk_ring,clk_core)
EQ_RESETS = $(if $(filter amu,$(LEVEL)),{rst_core_n: 0$(comma) rst_ring_n: 0},{rst_core_n: 0})
EQ_CONSTANTS = $(if $(filter amu,$(LEVEL)),{scan_en: 0$(comma) test_mode: 0},{scan_en: 0})
EQ_LAST = 3_6_place_repair_timing

.PHONY: equivalence
equivalence: place
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	RESULTS_DIR=$(RESULTS) STEP=$(EQ_LAST) NETLIST_FILE=$(EQ_DIR)/in/net.v NETLIST_REMOVE_PORTS='scan_out*' \
	  $(if $(SYNTH_BOXES),NETLIST_TIE_BLOCK_PINS='scan_in*') \
	  $(ROUTER) -exit -no_splash -threads $(FLOW_THREADS) flow/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(SYNTHESIS) ref --top $(LEVEL) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(SYNTH_BOXES)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(EQ_CLOCKS))]"; \
	  $(if $(filter amu,$(LEVEL)),echo "control_rule: off";) \
	  echo "reset: $(EQ_RESETS)"; \
	  echo "reset_cycles: 8"; \
	  echo "constants: $(EQ_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 3000"; \
	  echo "report_json: report.json"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
