# Build targets of tyne_mpa, synthesis through the GDS

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR    := $(abspath $(FLOW_MK_DIR)/..)

# Pinned, so that stage times compare from run to run
NUM_CORES := 8
BUILD     ?= $(ROOT_DIR)/build
STAGE_DIR  = $(BUILD)/tyne_mpa
WORK_HOME  = $(BUILD)/orfs
RESULTS    = $(WORK_HOME)/results/ihp-sg13g2/tyne_mpa/base
LOGS       = $(WORK_HOME)/logs/ihp-sg13g2/tyne_mpa/base
SIZE_FILE  = $(STAGE_DIR)/size.mk

export PYTHON_EXE ?= /opt/eda/bin/python3

# Yosys's abc hangs where TMPDIR is a long path.
export TMPDIR = /tmp

RTL_FILES ?= $(shell $(PYTHON_EXE) $(FLOW_MK_DIR)/rtl_files.py $(ROOT_DIR))

ORFS = $(MAKE) --no-print-directory -C $(ROOT_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) SIZE_FILE=$(SIZE_FILE) RTL_FILES="$(RTL_FILES)"

# An openroad script in the flow's environment. The ORFS run target hides the exit
# status behind tee, so each script writes its result file last and make tests it.
define run_script
	rm -f $(2)
	$(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(3)
	@test -f $(2) || { echo "$(notdir $(1)) did not pass, see $(LOGS)/$(3).log"; exit 1; }
endef

# Scripts by stage, so that a later stage's change leaves the earlier ones standing
CTS_TCL   = $(addprefix $(FLOW_MK_DIR)/,cts_pre.tcl cts_post.tcl clock_balance.tcl eco_clock.tcl clock_size.tcl)
ROUTE_TCL = $(addprefix $(FLOW_MK_DIR)/,global_route_pre.tcl global_route_post.tcl)
ECO_TCL   = $(addprefix $(FLOW_MK_DIR)/,eco.tcl eco_clock.tcl extract.tcl)
IMAGE_TCL = $(FLOW_MK_DIR)/image.tcl
FLOW_TCL  = $(filter-out $(CTS_TCL) $(ROUTE_TCL) $(ECO_TCL) $(IMAGE_TCL),$(wildcard $(FLOW_MK_DIR)/*.tcl)) \
  $(FLOW_MK_DIR)/config.mk $(wildcard $(FLOW_MK_DIR)/pins_frozen.txt)
LATE_MK   = $(FLOW_MK_DIR)/config_route.mk $(FLOW_MK_DIR)/slack.tcl
GDS       = $(RESULTS)/6_final.gds
# The flow reads flow.sdc and the shared files; the sign-off modes' own files
# rebuild nothing.
SDC      = $(FLOW_MK_DIR)/sdc/flow.sdc $(wildcard $(FLOW_MK_DIR)/sdc/*.tcl)
STAMP    = date +%s >

.PHONY: synth floorplan place cts grt route eco gds images check_place check_floorplan clean_flow

synth: $(STAGE_DIR)/synth.odb
floorplan: $(STAGE_DIR)/floorplan.odb
place: $(STAGE_DIR)/placed.odb
cts: $(STAGE_DIR)/cts.odb
grt: $(STAGE_DIR)/grt.odb
route: $(STAGE_DIR)/routed.odb
eco: $(STAGE_DIR)/eco.odb
gds: $(GDS)
images: $(ROOT_DIR)/runs/placed.png $(ROOT_DIR)/runs/routed.png

# Synthesis
# ORFS reads the RTL with slang and maps it; size.tcl then derives the outline
# from the mapped area.
$(STAGE_DIR)/synth.odb: $(RTL_FILES) $(SDC) $(FLOW_MK_DIR)/config.mk $(FLOW_MK_DIR)/size.tcl $(FLOW_MK_DIR)/plan.tcl
	@test -n "$(strip $(RTL_FILES))" || { echo "No RTL found in rtl/ or design.json"; exit 1; }
	mkdir -p $(STAGE_DIR)
	$(STAMP) $(STAGE_DIR)/synth.start
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) synth
	$(call run_script,$(FLOW_MK_DIR)/size.tcl,$(SIZE_FILE),size)
	cp $(RESULTS)/1_2_yosys.v $(STAGE_DIR)/synth.v
	cp $(RESULTS)/1_synth.odb $@
	$(STAMP) $(STAGE_DIR)/synth.end

# Floorplan, macros, pins, scan replacement and power grid
$(STAGE_DIR)/floorplan.odb: $(STAGE_DIR)/synth.odb $(FLOW_TCL) $(SDC)
	$(STAMP) $(STAGE_DIR)/floorplan.start
	cp $(STAGE_DIR)/synth.odb $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@
	$(STAMP) $(STAGE_DIR)/floorplan.end

# Global placement, scan stitching, the placed checks, buffering, legal placement
# and setup repair
$(STAGE_DIR)/placed.odb: $(STAGE_DIR)/floorplan.odb $(FLOW_TCL) $(SDC) \
    $(ROOT_DIR)/scripts/check_floorplan.tcl
	$(STAMP) $(STAGE_DIR)/place.start
	cp $(STAGE_DIR)/floorplan.odb $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call run_script,$(FLOW_MK_DIR)/check_place.tcl CHECK_MODE=func,$(STAGE_DIR)/check_place_func.ok,check_place_func)
	$(call run_script,$(FLOW_MK_DIR)/check_place.tcl CHECK_MODE=shift,$(STAGE_DIR)/check_place_shift.ok,check_place_shift)
	$(call run_script,$(FLOW_MK_DIR)/check_place.tcl CHECK_MODE=capture,$(STAGE_DIR)/check_place_capture.ok,check_place_capture)
	$(call run_script,$(FLOW_MK_DIR)/check_place.tcl CHECK_MODE=flow,$(STAGE_DIR)/check_place_flow.ok,check_place_flow)
	$(call run_script,$(ROOT_DIR)/scripts/check_floorplan.tcl,$(STAGE_DIR)/check_floorplan.ok,check_floorplan)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	rm -f $(RESULTS)/3_place.odb
	$(call run_script,$(FLOW_MK_DIR)/place_repair.tcl,$(RESULTS)/3_place.sdc,3_6_place_repair)
	cp $(RESULTS)/3_place.sdc $(STAGE_DIR)/placed.sdc
	cp $(RESULTS)/3_place.odb $@
	$(STAMP) $(STAGE_DIR)/place.end
	@$(PYTHON_EXE) $(FLOW_MK_DIR)/stage_times.py $(STAGE_DIR)

# Clock tree, SRAM clocks, and setup and hold repair with the built tree
$(STAGE_DIR)/cts.odb: $(STAGE_DIR)/placed.odb $(CTS_TCL) $(LATE_MK) $(SDC)
	$(STAMP) $(STAGE_DIR)/cts.start
	rm -f $(RESULTS)/4_*
	cp $(STAGE_DIR)/placed.odb $(RESULTS)/3_place.odb
	cp $(STAGE_DIR)/placed.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	cp $(RESULTS)/4_cts.sdc $(STAGE_DIR)/cts.sdc
	cp $(RESULTS)/4_cts.odb $@
	$(STAMP) $(STAGE_DIR)/cts.end
	@$(PYTHON_EXE) $(FLOW_MK_DIR)/stage_times.py $(STAGE_DIR)

# Global route, SRAM antenna diodes, repair at global route and antenna repair
$(STAGE_DIR)/grt.odb: $(STAGE_DIR)/cts.odb $(ROUTE_TCL) $(LATE_MK)
	$(STAMP) $(STAGE_DIR)/grt.start
	rm -f $(RESULTS)/5_*
	cp $(STAGE_DIR)/cts.odb $(RESULTS)/4_cts.odb
	cp $(STAGE_DIR)/cts.sdc $(RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.sdc $(STAGE_DIR)/grt.sdc
	cp $(RESULTS)/5_1_grt.odb $@
	$(STAMP) $(STAGE_DIR)/grt.end
	@$(PYTHON_EXE) $(FLOW_MK_DIR)/stage_times.py $(STAGE_DIR)

# Detailed route on Metal2 to Metal5, antenna repair and fill cells
$(STAGE_DIR)/routed.odb: $(STAGE_DIR)/grt.odb
	$(STAMP) $(STAGE_DIR)/route.start
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	cp $(STAGE_DIR)/grt.odb $(RESULTS)/5_1_grt.odb
	cp $(STAGE_DIR)/grt.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.sdc $(STAGE_DIR)/routed.sdc
	cp $(RESULTS)/5_route.odb $@
	$(STAMP) $(STAGE_DIR)/route.end
	@$(PYTHON_EXE) $(FLOW_MK_DIR)/stage_times.py $(STAGE_DIR)

# Last setup, hold and slew misses on the routed database
# Each round is a session of its own on the last round's database and SPEF.
# The rounds stop when one finds nothing to fix or fixes nothing, or after
# ECO_ROUNDS. A round that stops with an error ends the rounds: it leaves
# eco_roundN.failed and no database, and the earlier databases stay the
# candidates (the release 1.3 build's third round stopped in repair_timing with
# RSZ-0074 on a net whose global route reached 1 of its 4 pins). The stage
# keeps the best of the routed database and the rounds' outputs
# (flow/eco_best.py), not the last.
ECO_ROUNDS ?= 3
$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/routed.odb $(ECO_TCL) $(FLOW_MK_DIR)/clock_balance.tcl $(FLOW_MK_DIR)/eco_best.py $(LATE_MK) \
    $(FLOW_MK_DIR)/eco_reroute.txt
	$(STAMP) $(STAGE_DIR)/eco.start
	$(call run_script,$(FLOW_MK_DIR)/extract.tcl ODB_FILE=$< SPEF_PREFIX=$(STAGE_DIR)/routed,$(STAGE_DIR)/routed_fast.spef,extract_routed)
	rm -f $(STAGE_DIR)/eco_round* $(STAGE_DIR)/routed.score $(STAGE_DIR)/eco.best
	input=$(STAGE_DIR)/routed; candidates=$$input; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  output=$(STAGE_DIR)/eco_round$$round; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=$$output \
	    RUN_LOG_NAME_STEM=eco_round$$round; \
	  if [ ! -f $$output.sdc ]; then \
	    echo "eco round $$round did not pass, see $(LOGS)/eco_round$$round.log; the stage keeps the best of the earlier databases" \
	      | tee $(STAGE_DIR)/eco_round$$round.failed; \
	    rm -f $$output.odb $$output.score $$output.status $${output}_slow.spef $${output}_fast.spef; \
	    break; \
	  fi; \
	  input=$$output; candidates="$$candidates $$output"; \
	  [ "$$(cat $$output.status)" = changed ] || break; \
	done; \
	best=$$($(PYTHON_EXE) $(FLOW_MK_DIR)/eco_best.py $$candidates) || exit 1; \
	echo "$$best" > $(STAGE_DIR)/eco.best; \
	for suffix in .sdc _slow.spef _fast.spef .odb; do cp $$best$$suffix $(STAGE_DIR)/eco$$suffix; done
	$(STAMP) $(STAGE_DIR)/eco.end
	@$(PYTHON_EXE) $(FLOW_MK_DIR)/stage_times.py $(STAGE_DIR)

# Final database, DEF, netlist, extraction and the GDS
$(GDS): $(STAGE_DIR)/eco.odb
	$(STAMP) $(STAGE_DIR)/gds.start
	rm -f $(RESULTS)/6_*
	cp $(STAGE_DIR)/eco.odb $(RESULTS)/5_route.odb
	cp $(STAGE_DIR)/eco.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@test -f $@ || { echo "no GDS, see $(LOGS)/6_1_merge.log"; exit 1; }
	$(STAMP) $(STAGE_DIR)/gds.end
	@$(PYTHON_EXE) $(FLOW_MK_DIR)/stage_times.py $(STAGE_DIR)

# Pictures of the placed and the routed layout
$(ROOT_DIR)/runs/placed.png: $(STAGE_DIR)/placed.odb $(IMAGE_TCL)
	$(call run_script,$(IMAGE_TCL) ODB_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=640 HEAT_MAP=Placement HEAT_MAP_TITLE="Placement Density",$@,image_placed)

$(ROOT_DIR)/runs/routed.png: $(STAGE_DIR)/routed.odb $(IMAGE_TCL)
	$(call run_script,$(IMAGE_TCL) ODB_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=640,$@,image_routed)

# Checks of the placed database on their own, for example on a damaged copy
check_place:
	$(call run_script,$(FLOW_MK_DIR)/check_place.tcl CHECK_MODE=$(or $(CHECK_MODE),func),$(STAGE_DIR)/check_place_$(or $(CHECK_MODE),func).ok,check_place_$(or $(CHECK_MODE),func))

check_floorplan:
	$(call run_script,$(ROOT_DIR)/scripts/check_floorplan.tcl,$(STAGE_DIR)/check_floorplan.ok,check_floorplan)

clean_flow:
	rm -rf $(WORK_HOME) $(STAGE_DIR)

# The check scripts write their results beside the stage databases.
export STAGE_DIR

# Clock tree by level and cell type, with its power under the bench's SAIF
# (scripts/clock_tree_table.tcl). The SAIFs are those that make power writes;
# TREE_ACTIVITY = tree lets the clock and the gates' enables set the tree's
# activity, for a database other than the one that the SAIFs were written on.
TREE_ODB      ?= $(STAGE_DIR)/cts.odb
TREE_SPEF     ?=
TREE_ACTIVITY ?= tree
TREE_SAIF_DIR ?= $(BUILD)/power
TREE_OUT      ?= $(STAGE_DIR)/tree_table.txt
.PHONY: tree-table
tree-table:
	TREE_ODB=$(TREE_ODB) TREE_SPEF=$(TREE_SPEF) TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_OUT=$(TREE_OUT) \
	  TREE_SAIFS="$(foreach run,workload idle quarter,$(run)=$(TREE_SAIF_DIR)/$(run).window.saif)" \
	  openroad -no_init -no_splash -threads 1 -exit $(ROOT_DIR)/scripts/clock_tree_table.tcl > $(TREE_OUT).log 2>&1 || \
	  { echo "clock_tree_table.tcl did not pass, see $(TREE_OUT).log"; exit 1; }
	@cat $(TREE_OUT)
