# Build targets of tyne_mpa, synthesis through global placement

FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR    := $(abspath $(FLOW_MK_DIR)/..)

NUM_CORES ?= 8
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

FLOW_TCL = $(wildcard $(FLOW_MK_DIR)/*.tcl) $(FLOW_MK_DIR)/config.mk
SDC      = $(wildcard $(FLOW_MK_DIR)/sdc/*)
STAMP    = date +%s >

.PHONY: synth floorplan place check_place check_floorplan clean_flow

synth: $(STAGE_DIR)/synth.odb
floorplan: $(STAGE_DIR)/floorplan.odb
place: $(STAGE_DIR)/placed.odb

# Synthesis
# ORFS reads the RTL with slang and maps it; size.tcl then derives the outline
# from the mapped area.
$(STAGE_DIR)/synth.odb: $(RTL_FILES) $(SDC) $(FLOW_MK_DIR)/config.mk $(FLOW_MK_DIR)/size.tcl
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

# Global placement, scan stitching and the placed checks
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
	cp $(RESULTS)/3_3_place_gp.odb $@
	$(STAMP) $(STAGE_DIR)/place.end
	@$(PYTHON_EXE) $(FLOW_MK_DIR)/stage_times.py $(STAGE_DIR)

# Checks of the placed database on their own, for example on a damaged copy
check_place:
	$(call run_script,$(FLOW_MK_DIR)/check_place.tcl CHECK_MODE=$(or $(CHECK_MODE),func),$(STAGE_DIR)/check_place_$(or $(CHECK_MODE),func).ok,check_place_$(or $(CHECK_MODE),func))

check_floorplan:
	$(call run_script,$(ROOT_DIR)/scripts/check_floorplan.tcl,$(STAGE_DIR)/check_floorplan.ok,check_floorplan)

clean_flow:
	rm -rf $(WORK_HOME) $(STAGE_DIR)

# The check scripts write their results beside the stage databases.
export STAGE_DIR
