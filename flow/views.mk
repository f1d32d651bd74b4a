# Hand-off views of tyne_mpa, their checks, and power at three loads
# Included by the top Makefile after flow/flow.mk and scripts/own_checks.mk,
# whose variables (RESULTS, STAGE_DIR, BUILD, GDS, run_script, own_check, ...)
# the rules use.
#
#   make views    GDS, LEF, Liberty at slow, typical and fast (a session each),
#                 the netlist with and without physical cells, SPEF by corner
#                 and a stand-alone SDC for each mode, in VIEWS_DIR; the
#                 spare-cell report and the digest of the placed components;
#                 then the checks of views-check
#   make views-check  view_pins, view_timing and view_sdc, one verdict each
#   make spare-report the spare-cell report alone
#   make power    power at idle, quarter and full load, typical and slow corners
#
# The inputs can be named, to make the views of a copy of a database:
#   make views VIEWS_ODB=DIR/6_final.odb VIEWS_GDS=DIR/6_final.gds \
#     VIEWS_DEF=DIR/6_final.def VIEWS_SPARES=STAGE/spares_inserted.txt \
#     VIEWS_SPEF_DIR=DIR VIEWS_DIR=OUT
# VIEWS_SPEF_DIR holds final_slow.spef and final_fast.spef (flow/extract.tcl)
# and final_typ.spef (nominal); each is extracted there when it is missing or
# older than the GDS.

VIEWS_ODB      ?= $(RESULTS)/6_final.odb
VIEWS_GDS      ?= $(GDS)
VIEWS_DEF      ?= $(RESULTS)/6_final.def
VIEWS_SPARES   ?= $(STAGE_DIR)/spares_inserted.txt
VIEWS_SPEF_DIR ?= $(STAGE_DIR)
VIEWS_DIR      ?= $(BUILD)/views
VIEWS_WORK     ?= $(VIEWS_DIR)/work
POWER_DIR      ?= $(BUILD)/power
POWER_REPORT   ?= $(POWER_DIR)/power.txt
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

VIEWS_TCL_DIR   = $(FLOW_MK_DIR)/views
VIEWS_CORNERS   = slow typ fast
VIEWS_MODES     = func shift capture
# Every constraint file: a mode's SDC sources the shared ones
VIEWS_SDC_SRC   = $(wildcard $(FLOW_MK_DIR)/sdc/*)

VIEWS_LIBS  = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tyne_mpa_%.lib)
VIEWS_SPEFS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/tyne_mpa_%.spef)
VIEWS_SDCS  = $(VIEWS_MODES:%=$(VIEWS_DIR)/tyne_mpa_%.sdc)
VIEWS_PHYS  = $(VIEWS_DIR)/tyne_mpa.lef $(VIEWS_DIR)/tyne_mpa.v $(VIEWS_DIR)/tyne_mpa_lvs.v
VIEWS_FILES = $(VIEWS_DIR)/tyne_mpa.gds $(VIEWS_PHYS) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)
VIEWS_SPARE_REPORT = $(VIEWS_DIR)/tyne_mpa_spares.txt
VIEWS_DIGEST       = $(VIEWS_DIR)/tyne_mpa_components.sha256

# Checks' timing runs: flat and through each view by corner, and each mode at
# each corner with the project's SDC (sdc_) and with the stand-alone one (alone_)
VIEWS_FLAT    = $(VIEWS_CORNERS:%=$(VIEWS_WORK)/flat_%.tsv)
VIEWS_MODEL   = $(VIEWS_CORNERS:%=$(VIEWS_WORK)/model_%.tsv)
VIEWS_PAIRS   = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_ALONE   = $(VIEWS_PAIRS:%=$(VIEWS_WORK)/alone_%.tsv)

.PHONY: views views-check spare-report power

views: $(VIEWS_FILES) $(VIEWS_SPARE_REPORT) $(VIEWS_DIGEST) views-check

# Parasitics of the final database
$(VIEWS_SPEF_DIR)/final_slow.spef $(VIEWS_SPEF_DIR)/final_fast.spef &: $(VIEWS_GDS) \
    $(FLOW_MK_DIR)/extract.tcl $(FLOW_MK_DIR)/rc.tcl
	$(call run_script,$(FLOW_MK_DIR)/extract.tcl ODB_FILE=$(VIEWS_ODB) SPEF_PREFIX=$(VIEWS_SPEF_DIR)/final,$(VIEWS_SPEF_DIR)/final_fast.spef,extract_final)

$(VIEWS_SPEF_DIR)/final_typ.spef: $(VIEWS_GDS) $(VIEWS_TCL_DIR)/extract_typ.tcl
	$(call run_script,$(VIEWS_TCL_DIR)/extract_typ.tcl ODB_FILE=$(VIEWS_ODB) VIEW_SPEF=$@,$@,extract_final_typ)

# Copies: the GDS and the SPEF of each corner
$(VIEWS_DIR)/tyne_mpa.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_SPEFS): $(VIEWS_DIR)/tyne_mpa_%.spef: $(VIEWS_SPEF_DIR)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

# Spare cells against the insertion record, and the digest of every placed
# component, fill included, that a metal-only change must keep
spare-report: $(VIEWS_SPARE_REPORT)

$(VIEWS_SPARE_REPORT): $(VIEWS_GDS) $(wildcard $(VIEWS_SPARES)) $(ROOT_DIR)/scripts/spare_report.tcl \
    $(FLOW_MK_DIR)/spares.tcl $(FLOW_MK_DIR)/plan.tcl
	mkdir -p $(@D)
	ODB_FILE=$(VIEWS_ODB) SPARES_LIST=$(VIEWS_SPARES) SPARE_REPORT=$@ \
	  openroad -no_splash -no_init -exit $(ROOT_DIR)/scripts/spare_report.tcl

$(VIEWS_DIGEST): $(VIEWS_GDS) $(ROOT_DIR)/scripts/base_digest.py
	mkdir -p $(@D)
	$(VIEWS_PYTHON) $(ROOT_DIR)/scripts/base_digest.py $(VIEWS_DEF) --out $@

# LEF abstract, and the netlists with the physical cells (LVS) and without them
$(VIEWS_PHYS) &: $(VIEWS_GDS) $(VIEWS_TCL_DIR)/physical.tcl
	mkdir -p $(VIEWS_DIR)
	$(call run_script,$(VIEWS_TCL_DIR)/physical.tcl ODB_FILE=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR),$(VIEWS_DIR)/tyne_mpa.lef,views_physical)

# Liberty of each corner, in a session of its own
$(VIEWS_LIBS): $(VIEWS_DIR)/tyne_mpa_%.lib: $(VIEWS_SPEF_DIR)/final_%.spef $(VIEWS_GDS) \
    $(VIEWS_TCL_DIR)/liberty.tcl $(VIEWS_SDC_SRC)
	mkdir -p $(@D)
	$(call run_script,$(VIEWS_TCL_DIR)/liberty.tcl VIEW_CORNER=$* ODB_FILE=$(VIEWS_ODB) VIEW_SPEF=$< VIEW_SDC=$(FLOW_MK_DIR)/sdc/views.sdc VIEW_LIB=$@,$@,views_lib_$*)

# Timing of each mode at each corner: with the project's SDC for the clock
# arrivals that the stand-alone SDC writes out, and with the stand-alone SDC
# for view_sdc
define views_mode_corner
$(VIEWS_WORK)/sdc_$(1)_$(2).tsv: $(VIEWS_SPEF_DIR)/final_$(2).spef $(VIEWS_GDS) $(VIEWS_TCL_DIR)/sdc_timing.tcl $(VIEWS_SDC_SRC)
	mkdir -p $$(@D)
	$$(call run_script,$(VIEWS_TCL_DIR)/sdc_timing.tcl VIEW_CORNER=$(2) ODB_FILE=$(VIEWS_ODB) VIEW_SDC=$(FLOW_MK_DIR)/sdc/$(1).sdc VIEW_SPEF=$(VIEWS_SPEF_DIR)/final_$(2).spef VIEW_TSV=$$@,$$@,views_sdc_$(1)_$(2))

$(VIEWS_WORK)/alone_$(1)_$(2).tsv: $(VIEWS_DIR)/tyne_mpa_$(1).sdc $(VIEWS_SPEF_DIR)/final_$(2).spef $(VIEWS_TCL_DIR)/sdc_timing.tcl
	mkdir -p $$(@D)
	$$(call run_script,$(VIEWS_TCL_DIR)/sdc_timing.tcl VIEW_CORNER=$(2) ODB_FILE=$(VIEWS_ODB) VIEW_SDC=$(VIEWS_DIR)/tyne_mpa_$(1).sdc VIEW_SPEF=$(VIEWS_SPEF_DIR)/final_$(2).spef VIEW_TSV=$$@,$$@,views_alone_$(1)_$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_mode_corner,$(mode),$(corner)))))

# Stand-alone SDC of each mode: the mode's files in one, with the sign-off
# the sign-off SDC library's port budgets written out by corner
define views_sdc
$(VIEWS_DIR)/tyne_mpa_$(1).sdc: $(VIEWS_CORNERS:%=$(VIEWS_WORK)/sdc_$(1)_%.tsv) $(VIEWS_TCL_DIR)/flatten_sdc.tcl $(VIEWS_SDC_SRC)
	mkdir -p $$(@D)
	tclsh $(VIEWS_TCL_DIR)/flatten_sdc.tcl $(1) $(ROOT_DIR) $$@ $(VIEWS_CORNERS:%=$(VIEWS_WORK)/sdc_$(1)_%.tsv)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

# Port timing for view_timing: flat, and through each Liberty view alone (in sta,
# which links a netlist without a technology)
$(VIEWS_FLAT): $(VIEWS_WORK)/flat_%.tsv: $(VIEWS_SPEF_DIR)/final_%.spef $(VIEWS_GDS) $(VIEWS_TCL_DIR)/port_timing.tcl
	mkdir -p $(@D)
	$(call run_script,$(VIEWS_TCL_DIR)/port_timing.tcl VIEW_KIND=flat VIEW_CORNER=$* ODB_FILE=$(VIEWS_ODB) VIEW_SPEF=$< VIEW_TSV=$@,$@,views_flat_$*)

$(VIEWS_WORK)/wrapper.v: $(VIEWS_DIR)/tyne_mpa.v $(ROOT_DIR)/scripts/check_views.py
	mkdir -p $(@D)
	$(VIEWS_PYTHON) $(ROOT_DIR)/scripts/check_views.py wrapper $< $@

$(VIEWS_MODEL): $(VIEWS_WORK)/model_%.tsv: $(VIEWS_DIR)/tyne_mpa_%.lib $(VIEWS_WORK)/wrapper.v $(VIEWS_TCL_DIR)/port_timing.tcl
	VIEW_KIND=model VIEW_CORNER=$* VIEW_LIB=$< VIEW_WRAPPER=$(VIEWS_WORK)/wrapper.v VIEW_TSV=$@ \
	  sta -no_init -no_splash -exit $(VIEWS_TCL_DIR)/port_timing.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 || \
	  { echo "port_timing.tcl did not pass on $<, see $(VIEWS_WORK)/model_$*.log"; exit 1; }
	@test -f $@ || { echo "no $@, see $(VIEWS_WORK)/model_$*.log"; exit 1; }

# The checks, each with a verdict line as in make own-checks, logs in VIEWS_WORK/logs
views-check: OWN_DIR = $(VIEWS_WORK)
views-check: $(VIEWS_FILES) $(VIEWS_FLAT) $(VIEWS_MODEL) $(VIEWS_ALONE)
	@mkdir -p $(OWN_LOGS); passed=0; failed=0; \
	$(call own_check,view_pins,$(VIEWS_PYTHON) scripts/check_views.py pins --lef $(VIEWS_DIR)/tyne_mpa.lef --netlist $(VIEWS_DIR)/tyne_mpa.v --lvs-netlist $(VIEWS_DIR)/tyne_mpa_lvs.v --gds $(VIEWS_DIR)/tyne_mpa.gds); \
	$(call own_check,view_timing,$(VIEWS_PYTHON) scripts/check_views.py timing $(foreach corner,$(VIEWS_CORNERS),$(corner):$(VIEWS_WORK)/flat_$(corner).tsv:$(VIEWS_WORK)/model_$(corner).tsv)); \
	$(call own_check,view_sdc,$(VIEWS_PYTHON) scripts/check_views.py sdc $(foreach pair,$(VIEWS_PAIRS),$(pair):$(VIEWS_WORK)/sdc_$(pair).tsv:$(VIEWS_WORK)/alone_$(pair).tsv)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Power at idle, quarter and full load on the simulation netlist of the views,
# with the typical and slow SPEF (scripts/power_ratios.py)
power: $(VIEWS_DIR)/tyne_mpa.v $(VIEWS_SPEF_DIR)/final_typ.spef $(VIEWS_SPEF_DIR)/final_slow.spef
	mkdir -p $(POWER_DIR)
	$(VIEWS_PYTHON) scripts/power_ratios.py --odb $(VIEWS_ODB) --netlist $(VIEWS_DIR)/tyne_mpa.v \
	  --work $(POWER_DIR) --jobs $(NUM_CORES) --corners typ,slow \
	  --spef typ=$(VIEWS_SPEF_DIR)/final_typ.spef --spef slow=$(VIEWS_SPEF_DIR)/final_slow.spef \
	  --report $(POWER_REPORT)
	@cat $(POWER_REPORT)
