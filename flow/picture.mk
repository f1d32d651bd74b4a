# Pictures of the final layout for the README and the run records
# Included by the top Makefile after flow/flow.mk, whose RESULTS and ROOT_DIR it uses.
# The DEF has no rule of its own here, so a picture never starts the flow: it
# is drawn from whatever 6_final.def the last make gds left.

PICTURE_SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PICTURE_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,$(PICTURE_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

.PHONY: unit_picture clock_picture

# Cells coloured by unit
UNIT_PICTURE     ?= $(ROOT_DIR)/runs/units.png
UNIT_PICTURE_DEF ?= $(RESULTS)/6_final.def

unit_picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(UNIT_PICTURE_DEF) $(ROOT_DIR)/scripts/unit_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT_DIR)/scripts/unit_picture.py $< $@ $(addprefix --lef ,$(PICTURE_LEFS))

# Routed clock nets coloured by tree level
CLOCK_PICTURE     ?= $(ROOT_DIR)/runs/clock_tree.png
CLOCK_PICTURE_DEF ?= $(RESULTS)/6_final.def

clock_picture: $(CLOCK_PICTURE)

$(CLOCK_PICTURE): $(CLOCK_PICTURE_DEF) $(ROOT_DIR)/scripts/clock_picture.py $(ROOT_DIR)/scripts/unit_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(ROOT_DIR)/scripts/clock_picture.py $< $@ $(addprefix --lef ,$(PICTURE_LEFS))

# Layout figures of doc/integration.rst, from the sign-off report, the own
# checks and the committed views of the last run; LAYOUT_RUN names that run
LAYOUT_RUN ?= $(error name the run: make layout_figures LAYOUT_RUN=LABEL)
.PHONY: layout_figures

layout_figures:
	$(PYTHON_EXE) $(ROOT_DIR)/scripts/layout_figures.py $(LAYOUT_RUN) --root $(ROOT_DIR) --output $(ROOT_DIR)/doc/layout_figures.rst
