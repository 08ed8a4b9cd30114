# pet_trainer: verification, implementation and sign-off

SIGNOFF_CONFIG = signoff/pet_trainer.toml
PYTHON ?= python3
PYTHON_EXE ?= python3

.PHONY: all vectors check-vectors model-test bench mutants xcheck early check-floorplan picture layout-picture test clean signoff views check-views update-views lists check-lists
all: gds

include flow/Makefile
include flow/lists.mk
include flow/views.mk

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py

check-vectors:
	$(PYTHON) model/gen_vectors.py --check

model-test:
	$(PYTHON) model/test_model.py

# Bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Four-state check of the control outputs after reset
xcheck:
	bash tests/xcheck/run.sh

# Constraints and floorplan of the placed design
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/4_place.odb

check-floorplan: scan
	openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# Whole sign-off of the final layout, then the project's own checks
signoff: gds views
	bash scripts/signoff.sh

# What CI runs on every landing
test:
	bash scripts/ci_test.sh

clean: flow_clean

# Placement picture for runs/ and the README
PICTURE_LEFS = $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

picture: place
	echo "read_db $(STAGE_DIR)/4_place.odb; write_def $(STAGE_DIR)/4_place.def" > $(STAGE_DIR)/write_def.tcl
	openroad -exit -no_init $(STAGE_DIR)/write_def.tcl
	$(PYTHON) flow/scripts/picture.py $(STAGE_DIR)/4_place.def runs/place_layout.png --lef $(PICTURE_LEFS)

# Picture of the final layout
layout-picture: gds
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(STAGE_DIR)/6_final.gds runs/final_layout.png
