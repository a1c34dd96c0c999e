# Hand-off views

HANDOFF_DIR ?= build/handoff
PYTHON_EXE ?= python3
HANDOFF_BRANCH := build/branch/results/asap7/pimc_branch/base
HANDOFF_TOP := build/top/results/asap7/pimc_top/base
HANDOFF_VIEWS := build/branch/views

# Collect the hand-off set from the final databases
.PHONY: handoff
handoff: final-top
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/top $(HANDOFF_DIR)/branch
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/top/pimc_top_flat.gds
	$(PYTHON_EXE) flow/handoff/top_gds.py --flat $(HANDOFF_TOP)/6_final.gds --top pimc_top \
	  --partition pimc_branch --out $(HANDOFF_DIR)/top/pimc_top.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/top/pimc_top.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/top/pimc_top.spef
	cp flow/top/func.sdc $(HANDOFF_DIR)/top/pimc_top_func.sdc
	cp flow/top/shift.sdc $(HANDOFF_DIR)/top/pimc_top_shift.sdc
	cp $(HANDOFF_BRANCH)/6_final.gds $(HANDOFF_DIR)/branch/pimc_branch.gds
	cp $(HANDOFF_BRANCH)/6_final.v $(HANDOFF_DIR)/branch/pimc_branch.v
	cp $(HANDOFF_BRANCH)/6_final.spef $(HANDOFF_DIR)/branch/pimc_branch.spef
	cp $(HANDOFF_VIEWS)/pimc_branch.lef $(HANDOFF_VIEWS)/pimc_branch_slow.lib \
	  $(HANDOFF_VIEWS)/pimc_branch_fast.lib $(HANDOFF_VIEWS)/pimc_branch_typ.lib $(HANDOFF_DIR)/branch/
	cat flow/branch/func_mode.sdc flow/branch/func.sdc > $(HANDOFF_DIR)/branch/pimc_branch_func.sdc
	cp flow/branch/shift.sdc $(HANDOFF_DIR)/branch/pimc_branch_shift.sdc
	@ls -l $(HANDOFF_DIR)/top $(HANDOFF_DIR)/branch
