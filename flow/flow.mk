# Physical flow of sk_flagger on ORFS: make synth | floorplan | place | cts | check-floorplan

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
NUM_SCALES ?= 5
NUM_CORES ?= 8

FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/sk_flagger/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/sk_flagger/base
FLOW_PYTHON = openroad -python -exit -no_splash
PLACED_ODB = $(FLOW_BUILD)/placed.odb

# Cell lists
$(FLOW_BUILD)/cells.mk: $(FLOW_ROOT)/flow/cell_lists.py
	mkdir -p $(FLOW_BUILD)
	python3 $< --liberty $(FLOW_KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(FLOW_KIT_CELLS)/lef/sg13g2_stdcell.lef --platform-config $(FLOW_PLATFORM)/config.mk --output $@

-include $(FLOW_BUILD)/cells.mk

# The platform appends to or overwrites these lists, so they go on the command line.
FLOW_ORFS = $(MAKE) -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  PROJECT_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
  NUM_SCALES=$(NUM_SCALES) NUM_CORES=$(NUM_CORES) \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" CTS_BUF_LIST="$(CTS_BUF_LIST)" FILL_CELLS="$(FILL_CELLS)" \
  TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" \
  SKIP_REPORT_METRICS=1

.PHONY: synth floorplan place cts check-floorplan

synth: $(FLOW_BUILD)/cells.mk
	$(FLOW_ORFS) synth
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/cell_count.py $(FLOW_BUILD)/synth.odb | tee $(FLOW_BUILD)/synth_cells.txt

floorplan: synth
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py --database $(FLOW_BUILD)/synth.odb \
	  --output $(FLOW_BUILD) $(FLOORPLAN_ARGS)
	$(FLOW_ORFS) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb

place: floorplan
	$(FLOW_ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $(PLACED_ODB)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing_func SIGNOFF_MODE=func
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing_shift SIGNOFF_MODE=shift
	cp $(FLOW_LOGS)/placed_timing_func.log $(FLOW_LOGS)/placed_timing_shift.log $(FLOW_BUILD)/
	cd $(FLOW_BUILD) && QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(FLOW_ROOT)/flow/save_images.tcl

cts: place
	$(FLOW_ORFS) cts
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb

check-floorplan:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --database $(PLACED_ODB) --config $(FLOW_ROOT)/flow/config.mk
