# Metal-only changes of the released layout on its spare cells (doc/eco.rst)
# Included by the top Makefile after flow/flow.mk, scripts/own_checks.mk and
# flow/views.mk, whose variables and targets the rules use.
#
#   make eco-variant ECO=NAME    eco/NAME.eco on a copy of the released base, as
#                                the ORFS variant eco_NAME, with its views
#   make eco-signoff ECO=NAME    signoff/eco_NAME.toml, then the own checks on the
#                                variant (SIGNOFF_ARGS=--record keeps its figures)
#   make eco-own-checks ECO=NAME the own checks on the variant alone
#   make eco-paths               launch registers of the base's tightest setup
#                                paths and long nets, with the nearest spares

ECO_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO         ?= trial
ECO_VARIANT  = eco_$(ECO)
ECO_FILE     = $(ECO_MK_DIR)/$(ECO).eco
ECO_PATCH    = $(wildcard $(ECO_MK_DIR)/$(ECO).patch)
ECO_RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/tyne_mpa/$(ECO_VARIANT)
ECO_LOGS     = $(WORK_HOME)/logs/ihp-sg13g2/tyne_mpa/$(ECO_VARIANT)
ECO_DIR      = $(BUILD)/$(ECO_VARIANT)
ECO_GDS      = $(ECO_RESULTS)/6_final.gds
ECO_CONFIG   = signoff/$(ECO_VARIANT).toml
ECO_DIGEST   = $(ROOT_DIR)/views/tyne_mpa_components.sha256
ECO_ORFS     = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-variant eco-views eco-own-checks eco-signoff eco-paths eco-tree

eco-variant: $(ECO_GDS) eco-views

# The base must be the released one
# The digest covers the base's cells and places (scripts/base_digest.py), so a
# base rebuilt from other sources stops here before any change is made.
$(ECO_DIR)/base.ok: $(GDS) $(wildcard $(ECO_DIGEST)) $(ROOT_DIR)/scripts/base_digest.py
	mkdir -p $(@D)
	rm -f $@
	@test -f $(ECO_DIGEST) || { echo "no $(ECO_DIGEST), the digest of the released base"; exit 1; }
	$(PYTHON_EXE) $(ROOT_DIR)/scripts/base_digest.py $(RESULTS)/6_final.def --check $(ECO_DIGEST)
	$(STAMP) $@

# Spares wired in on a copy of the routed base
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/base.ok $(ECO_FILE) $(ECO_MK_DIR)/apply.tcl $(FLOW_MK_DIR)/spares.tcl
	$(STAMP) $(ECO_DIR)/apply.start
	rm -rf $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_MK_DIR)/apply.tcl ECO_FILE=$(ECO_FILE) ECO_BASE=$(RESULTS) \
	  ECO_LOG=$(ECO_LOGS)/eco_apply.log RUN_LOG_NAME_STEM=eco_apply
	@test -f $@ || { echo "apply.tcl did not pass, see $(ECO_LOGS)/eco_apply.log"; exit 1; }
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(STAMP) $(ECO_DIR)/apply.end

# Final database, DEF, netlist, SPEF and GDS of the variant
$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb
	$(STAMP) $(ECO_DIR)/gds.start
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	@test -f $@ || { echo "no GDS, see $(ECO_LOGS)/6_1_merge.log"; exit 1; }
	$(PYTHON_EXE) $(ROOT_DIR)/scripts/base_digest.py $(ECO_RESULTS)/6_final.def --check $(ECO_DIGEST)
	$(STAMP) $(ECO_DIR)/gds.end

# Views of the variant, beside its other outputs
eco-views: $(ECO_GDS)
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(ECO_VARIANT) LOGS=$(ECO_LOGS) \
	  VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_GDS) VIEWS_DEF=$(ECO_RESULTS)/6_final.def \
	  VIEWS_SPEF_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views

eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO_RESULTS)/6_final.odb OWN_GDS=$(ECO_GDS) \
	  OWN_DIR=$(ECO_DIR)/own

# Sign-off of the variant, then the own checks
# The sign-off compares no views ([[rebuilt]]), so it waits for the GDS alone.
# A change with a patch of the RTL or the bench is judged in a patched copy of
# the project (make eco-tree), whose build folder is this one.
ECO_ROOT = $(if $(ECO_PATCH),$(ECO_DIR)/tree,$(ROOT_DIR))

eco-signoff: $(ECO_GDS) $(if $(ECO_PATCH),eco-tree)
	cd $(ECO_ROOT) && signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/$(ECO_VARIANT); status=$$?; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-tree:
	@test -n "$(ECO_PATCH)" || { echo "eco/$(ECO).patch does not exist"; exit 1; }
	rm -rf $(ECO_DIR)/tree
	mkdir -p $(ECO_DIR)/tree
	git -C $(ROOT_DIR) archive HEAD | tar -x -C $(ECO_DIR)/tree
	patch -d $(ECO_DIR)/tree -p1 < $(ECO_PATCH)
	ln -s $(abspath $(BUILD)) $(ECO_DIR)/tree/build

# Launch registers of the tightest setup paths at the slow corner, and the
# longest nets, each with the nearest unused spare that could serve it
ECO_PATHS ?= 20
eco-paths: $(GDS)
	rm -f $(BUILD)/eco_paths.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_MK_DIR)/paths.tcl ECO_BASE=$(RESULTS) ECO_SPEF=$(STAGE_DIR)/eco_slow.spef \
	  ECO_PATHS=$(ECO_PATHS) ECO_REPORT=$(BUILD)/eco_paths.txt RUN_LOG_NAME_STEM=eco_paths
	@test -f $(BUILD)/eco_paths.txt || { echo "paths.tcl did not pass, see $(ECO_LOGS)/eco_paths.log"; exit 1; }
	@cat $(BUILD)/eco_paths.txt
