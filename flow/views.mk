# Hand-off views of pet_trainer, included from the top Makefile after flow/Makefile

VIEWS_DIR ?= $(STAGE_DIR)/views
VIEWS_DB ?= $(STAGE_DIR)/6_final.odb
VIEWS_GDS ?= $(STAGE_DIR)/6_final.gds
VIEWS_THREADS = 4
VIEWS_CORNERS = slow typ fast
COMMITTED_VIEWS_DIR = $(PROJECT_DIR)/views

# Capacitance scale of each corner's SPEF against the rules' nominal extraction, as sign-off has it
VIEWS_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88

# Like the own stages, the views run in the ORFS environment, with their logs in VIEWS_DIR.
views_run = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(VIEWS_DIR)/orfs \
	PROJECT_DIR=$(PROJECT_DIR) \
	RTL_DIR=$(RTL_DIR) \
	NUM_CORES=$(VIEWS_THREADS) \
	run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pet_trainer_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pet_trainer_$(corner).spef)
VIEWS_ABSTRACT = $(VIEWS_DIR)/pet_trainer.lef $(VIEWS_DIR)/pet_trainer.v $(VIEWS_DIR)/pet_trainer_pg.v
VIEWS_SDCS = $(VIEWS_DIR)/pet_trainer_func.sdc $(VIEWS_DIR)/pet_trainer_shift.sdc

.PHONY: views check-views update-views
views: $(VIEWS_ABSTRACT) $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SDCS) $(VIEWS_DIR)/pet_trainer.gds

# LEF and netlists
$(VIEWS_ABSTRACT) &: $(VIEWS_DB) $(FLOW_DIR)/scripts/views_abstract.tcl
	$(call views_run,views_abstract,views_abstract)

# SPEF
$(VIEWS_SPEFS) &: $(VIEWS_DB) $(FLOW_DIR)/scripts/views_extract.tcl
	$(call views_run,views_extract,views_extract) VIEWS_CAP_SCALE="$(VIEWS_CAP_SCALE)"

# Liberty, one corner at a time
$(VIEWS_DIR)/pet_trainer_%.lib: $(VIEWS_DIR)/pet_trainer_%.spef $(VIEWS_DB) \
		$(FLOW_DIR)/scripts/views_model.tcl $(PROJECT_DIR)/constraints/func.sdc
	$(call views_run,views_model,views_model_$*) VIEWS_CORNER=$*

# Constraints and layout as delivered
$(VIEWS_DIR)/pet_trainer_%.sdc: $(PROJECT_DIR)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pet_trainer.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Liberty against flat timing of the routed block
check-views: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_DIR)/pet_trainer.v
	$(PYTHON) $(PROJECT_DIR)/scripts/check_liberty.py --views $(VIEWS_DIR) \
	  --sdc $(PROJECT_DIR)/constraints/func.sdc --corners $(VIEWS_CORNERS)

# The committed LEF and Liberty
update-views: $(VIEWS_DIR)/pet_trainer.lef $(VIEWS_LIBS)
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $^ $(COMMITTED_VIEWS_DIR)/
