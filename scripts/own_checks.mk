# Own checks beside the sign-off command
# make own-checks runs each script on the final database, layout and netlist of
# signoff/tyne_mpa.toml [files], one verdict line each. Before routing, name the
# inputs: make own-checks OWN_ODB=build/tyne_mpa/placed.odb OWN_GDS=FILE. With
# OWN_ODB named, power_sources reads the DEF beside it (OWN_DEF), and scan_shift
# the chain list beside it where there is one.

OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_DIR    ?= build/own
OWN_LOGS    = $(OWN_DIR)/logs
OWN_ODB    ?=
OWN_GDS    ?=
OWN_DEF    ?= $(if $(OWN_ODB),$(basename $(OWN_ODB)).def,$(RESULTS)/6_final.def)

# Arguments where inputs are named
own_odb_arg = $(if $(OWN_ODB),--odb $(OWN_ODB))
own_odb_env = $(if $(OWN_ODB),ODB_FILE=$(OWN_ODB))

# One check: runs it, keeps its log and prints its verdict line. A check that
# exits non-zero or prints no verdict counts as failed.
define own_check
$(2) > $(OWN_LOGS)/$(1).log 2>&1; status=$$?; \
line=$$(grep -E '^$(1): (PASS|FAIL)' $(OWN_LOGS)/$(1).log | tail -n 1); \
if [ $$status -eq 0 ] && echo "$$line" | grep -q '^$(1): PASS'; then \
  passed=$$((passed + 1)); echo "$$line"; \
else \
  failed=$$((failed + 1)); echo "$${line:-$(1): FAIL: exit $$status with no verdict} (see $(OWN_LOGS)/$(1).log)"; \
fi
endef

.PHONY: own-checks

own-checks:
	@mkdir -p $(OWN_LOGS); passed=0; failed=0; \
	$(call own_check,scan_shift,$(OWN_PYTHON) scripts/scan_shift.py $(own_odb_arg) --work $(OWN_DIR)/scan_shift); \
	$(call own_check,four_state,$(OWN_PYTHON) scripts/four_state.py $(own_odb_arg) --work $(OWN_DIR)/four_state); \
	$(call own_check,gated_flops,$(own_odb_env) openroad -no_splash -no_init -exit scripts/gated_flops.tcl); \
	$(call own_check,utilization,$(own_odb_env) openroad -no_splash -no_init -exit scripts/utilization.tcl); \
	$(call own_check,clock_tree,$(own_odb_env) WORK_DIR=$(OWN_DIR)/clock_tree openroad -no_splash -no_init -exit scripts/clock_tree.tcl); \
	$(call own_check,no_topmetal2,$(OWN_PYTHON) scripts/no_topmetal2.py $(OWN_GDS)); \
	$(call own_check,power_sources,$(OWN_PYTHON) scripts/power_sources.py $(OWN_DEF) --check signoff/tyne_mpa.toml); \
	$(call own_check,power_ratios,$(OWN_PYTHON) scripts/power_ratios.py $(own_odb_arg) --work $(OWN_DIR)/power_ratios); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
