# Implementation flow of pet_trainer, included from the top Makefile

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR = $(PROJECT_DIR)/flow
RTL_DIR ?= $(PROJECT_DIR)/rtl
STAGE_DIR = $(PROJECT_DIR)/build/pet_trainer
PLATFORM_COPY = $(PROJECT_DIR)/build/platform/ihp-sg13g2
STOCK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_THREADS = 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(STAGE_DIR)/orfs \
	PROJECT_DIR=$(PROJECT_DIR) \
	RTL_DIR=$(RTL_DIR) \
	NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS = $(STAGE_DIR)/orfs/results/ihp-sg13g2/pet_trainer/base

# Own stages run in the ORFS environment, so they see the same kit, corners and settings.
run_stage = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1) STAGE_DIR=$(STAGE_DIR)

.PHONY: setup synth floorplan pdn place scan cts grt route eco final gds flow_clean
setup: $(PLATFORM_COPY)/config.mk
synth: $(STAGE_DIR)/1_synth.v
floorplan: $(STAGE_DIR)/2_floorplan.odb
pdn: $(STAGE_DIR)/3_pdn.odb
place: $(STAGE_DIR)/4_place.odb
scan: $(STAGE_DIR)/4_scan.odb
cts: $(STAGE_DIR)/4_cts.odb
grt: $(STAGE_DIR)/5_grt.odb
route: $(STAGE_DIR)/5_route.odb
eco: $(STAGE_DIR)/5_eco.odb
final: $(STAGE_DIR)/6_final.odb
gds: $(STAGE_DIR)/6_final.gds

# Content stamps
# A stamp changes only when the content of its files does, so that a touched but unchanged file
# starts no stage again.
define content_stamp
$(STAGE_DIR)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) /dev/null > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,setup,$(FLOW_DIR)/setup/platform.tcl $(STOCK_PLATFORM)/config.mk))
$(eval $(call content_stamp,rtl,$(sort $(wildcard $(RTL_DIR)/*.sv))))
$(eval $(call content_stamp,synth_settings,$(FLOW_DIR)/config.mk $(PROJECT_DIR)/constraints/func.sdc))
$(eval $(call content_stamp,stage,$(FLOW_DIR)/scripts/stage.tcl $(FLOW_DIR)/scripts/grid_check.tcl))
$(eval $(call content_stamp,backend,$(FLOW_DIR)/backend.mk))
$(eval $(call content_stamp,rc,$(FLOW_DIR)/rc/layer_rc.tcl $(FLOW_DIR)/scripts/corner_rc.tcl))
$(eval $(call content_stamp,clock_report,$(PROJECT_DIR)/scripts/clock_report.tcl))
$(foreach stage,synth_check floorplan pdn place scan cts grt route eco final,\
  $(eval $(call content_stamp,$(stage),$(FLOW_DIR)/scripts/$(stage).tcl)))
$(foreach script,clock_taps useful_skew grt_routed grt_repair route_checks sram_outputs,\
  $(eval $(call content_stamp,$(script),$(FLOW_DIR)/scripts/$(script).tcl)))

.PHONY: FORCE
FORCE:

# Set-up
$(PLATFORM_COPY)/config.mk: $(STAGE_DIR)/stamps/setup.md5
	STOCK_PLATFORM_DIR=$(STOCK_PLATFORM) PLATFORM_DIR=$(PLATFORM_COPY) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/setup/platform.tcl

# Synthesis
# The netlist is published only once its timing check has passed.
$(ORFS_RESULTS)/1_2_yosys.v: $(PLATFORM_COPY)/config.mk $(STAGE_DIR)/stamps/rtl.md5 $(STAGE_DIR)/stamps/synth_settings.md5
	$(ORFS) clean_synth
	$(ORFS) $@

$(STAGE_DIR)/1_synth.v: $(ORFS_RESULTS)/1_2_yosys.v $(STAGE_DIR)/stamps/stage.md5 $(STAGE_DIR)/stamps/synth_check.md5
	$(call run_stage,synth_check) NETLIST=$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Own stages
$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/1_synth.v $(STAGE_DIR)/stamps/floorplan.md5
	$(call run_stage,floorplan)

$(STAGE_DIR)/3_pdn.odb: $(STAGE_DIR)/2_floorplan.odb $(STAGE_DIR)/stamps/pdn.md5
	$(call run_stage,pdn)

$(STAGE_DIR)/4_place.odb: $(STAGE_DIR)/3_pdn.odb $(STAGE_DIR)/stamps/place.md5 $(STAGE_DIR)/stamps/rc.md5 \
		$(STAGE_DIR)/stamps/clock_taps.md5
	$(call run_stage,place)

$(STAGE_DIR)/4_scan.odb: $(STAGE_DIR)/4_place.odb $(STAGE_DIR)/stamps/scan.md5
	$(call run_stage,scan)

# Closing checks apart from their stage
# A run with STAGE_CHECKS=apart publishes the placed and the stitched database before these checks,
# and runs them here beside the next step. They have no prerequisites, so that no second make judges
# the content stamps at the same time as the make of that step.
.PHONY: check-place check-scan
check-place check-scan:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/checks.tcl RUN_LOG_NAME_STEM=$@ STAGE_DIR=$(STAGE_DIR) \
	  CHECK_STAGE=$(@:check-%=%)

$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/4_scan.odb $(STAGE_DIR)/stamps/cts.md5 $(STAGE_DIR)/stamps/backend.md5 $(STAGE_DIR)/stamps/clock_report.md5 \
		$(STAGE_DIR)/stamps/clock_taps.md5 $(STAGE_DIR)/stamps/useful_skew.md5
	$(call run_stage,cts)

$(STAGE_DIR)/5_grt_diodes.odb: $(STAGE_DIR)/4_cts.odb $(STAGE_DIR)/stamps/grt.md5 $(STAGE_DIR)/stamps/grt_routed.md5 \
		$(STAGE_DIR)/stamps/clock_taps.md5
	$(call run_stage,grt)

$(STAGE_DIR)/5_grt.odb: $(STAGE_DIR)/5_grt_diodes.odb $(STAGE_DIR)/stamps/grt_repair.md5 \
		$(STAGE_DIR)/stamps/grt_routed.md5 $(STAGE_DIR)/stamps/clock_report.md5 $(STAGE_DIR)/stamps/clock_taps.md5 \
		$(STAGE_DIR)/stamps/useful_skew.md5 $(STAGE_DIR)/stamps/sram_outputs.md5
	$(call run_stage,grt_repair)

$(STAGE_DIR)/5_route.odb: $(STAGE_DIR)/5_grt.odb $(STAGE_DIR)/stamps/route.md5 $(STAGE_DIR)/stamps/route_checks.md5 \
		$(STAGE_DIR)/stamps/backend.md5
	$(call run_stage,route)

$(STAGE_DIR)/5_eco.odb: $(STAGE_DIR)/5_route.odb $(STAGE_DIR)/stamps/eco.md5 $(STAGE_DIR)/stamps/route_checks.md5 \
		$(STAGE_DIR)/stamps/backend.md5 $(STAGE_DIR)/stamps/clock_taps.md5 $(STAGE_DIR)/stamps/sram_outputs.md5
	$(call run_stage,eco)

$(STAGE_DIR)/6_final.odb: $(STAGE_DIR)/5_eco.odb $(STAGE_DIR)/stamps/final.md5
	$(call run_stage,final)

# GDS
# The kit's stream-out runs on the final DEF from the ORFS results folder, where its layer map and
# technology file expect it.
$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb
	cp $(STAGE_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

flow_clean:
	rm -rf $(STAGE_DIR) $(PLATFORM_COPY)
