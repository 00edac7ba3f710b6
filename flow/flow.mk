# Physical flow of sk_flagger on ORFS

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
NUM_SCALES ?= 5
NUM_CORES ?= 8

FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/sk_flagger/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/sk_flagger/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/sk_flagger/base
FLOW_PYTHON = openroad -python -exit -no_splash
FLOW_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
PLACED_ODB = $(FLOW_BUILD)/placed.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
HANDOFF = $(FLOW_ROOT)/build/handoff
STAMPS = $(FLOW_BUILD)/stamps

# Cell lists
# Written only when their content changes, so a fresh checkout does not restart synthesis.
$(FLOW_BUILD)/cells.mk: $(FLOW_ROOT)/flow/cell_lists.py
	mkdir -p $(FLOW_BUILD)
	python3 $< --liberty $(FLOW_KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(FLOW_KIT_CELLS)/lef/sg13g2_stdcell.lef --platform-config $(FLOW_PLATFORM)/config.mk --output $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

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

# Stage inputs
# A stage runs again only when the content of its inputs, or an earlier stage, changes. Its
# .inputs file is rewritten only then, so the new file dates of a fresh checkout redo nothing.
STAGE_FILES_synth = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(FLOW_ROOT)/constraints/sk_flagger.sdc \
  $(FLOW_BUILD)/cells.mk
STAGE_TEXT_synth = NUM_SCALES=$(NUM_SCALES) NUM_CORES=$(NUM_CORES)
STAGE_FILES_floorplan = $(addprefix $(FLOW_ROOT)/flow/,floorplan.py bands.py tracks.tcl fastroute.tcl scan_replace.tcl \
  pdn.tcl pdn_vias.tcl layer_rc.tcl)
STAGE_TEXT_floorplan = $(FLOORPLAN_ARGS)
STAGE_FILES_place = $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl pre_resize.tcl spares.tcl spare_sites.py \
  post_resize.tcl report_placed.tcl save_images.tcl)
STAGE_FILES_cts = $(addprefix $(FLOW_ROOT)/flow/,cts_stage.tcl clock_tree.tcl cts.tcl report_stage.tcl)
STAGE_FILES_grt = $(addprefix $(FLOW_ROOT)/flow/,global_route.tcl macro_diodes.tcl global_route_report.tcl report_stage.tcl)
STAGE_FILES_route =
STAGE_FILES_eco = $(FLOW_ROOT)/flow/eco.tcl
STAGE_FILES_finish = $(addprefix $(FLOW_ROOT)/flow/,report_stage.tcl report_modes.tcl save_route_images.tcl)
STAGE_FILES_handoff = $(addprefix $(FLOW_ROOT)/flow/,write_views.tcl write_abstract.tcl spare_list.py)

$(STAMPS)/%.inputs: FORCE
	@mkdir -p $(STAMPS)
	@cd $(FLOW_ROOT) && python3 flow/stage_inputs.py $* --config flow/config.mk --build $(FLOW_BUILD) --output $@ \
	  --text "$(STAGE_TEXT_$*)" $(STAGE_FILES_$*)

$(STAMPS)/synth.inputs: $(FLOW_BUILD)/cells.mk

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts grt route eco finish handoff flow pictures check-floorplan

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
finish: $(STAMPS)/finish.done
handoff: $(STAMPS)/handoff.done
flow: handoff

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/cell_count.py $(FLOW_BUILD)/synth.odb | tee $(FLOW_BUILD)/synth_cells.txt
	touch $@

# Floorplan
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs $(STAMPS)/synth.done
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py --database $(FLOW_BUILD)/synth.odb \
	  --output $(FLOW_BUILD) $(FLOORPLAN_ARGS)
	$(FLOW_ORFS) do-floorplan
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/bands.py --database $(FLOW_RESULTS)/2_floorplan.odb \
	  --floorplan $(FLOW_BUILD)/floorplan.json --output $(FLOW_RESULTS)/2_floorplan.odb \
	  --report $(FLOW_BUILD)/bands.txt --density $(FLOW_BUILD)/bands.mk
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb
	touch $@

# Placement
$(STAMPS)/place.done: $(STAMPS)/place.inputs $(STAMPS)/floorplan.done
	grep -q "^export PLACE_DENSITY = " $(FLOW_BUILD)/bands.mk
	$(FLOW_ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $(PLACED_ODB)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing_func SIGNOFF_MODE=func
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing_shift SIGNOFF_MODE=shift
	cp $(FLOW_LOGS)/placed_timing_func.log $(FLOW_LOGS)/placed_timing_shift.log $(FLOW_BUILD)/
	cd $(FLOW_BUILD) && $(FLOW_GUI) $(FLOW_ROOT)/flow/save_images.tcl
	touch $@

# Clock tree: the project's own tree, not the stock builder, then the macro clock taps and repair
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs $(STAMPS)/place.done
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cts_stage.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(FLOW_ORFS) do-4_cts
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb
	touch $@

# Global route, with repair and antenna diodes
$(STAMPS)/grt.done: $(STAMPS)/grt.inputs $(STAMPS)/cts.done
	$(FLOW_ORFS) do-grt
	touch $@

# Detailed route
# The routed database is kept as 5_3_routed.odb, the ECO's input, since 5_route.odb, which the
# finish stage reads, is the ECO's output.
$(STAMPS)/route.done: $(STAMPS)/route.inputs $(STAMPS)/grt.done
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_routed.odb
	touch $@

# Hold, setup and electrical ECO on the routed database, with extracted wires
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs $(STAMPS)/route.done
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_3_routed.odb ECO_OUTPUT=5_4_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# Final database, reports, GDS and pictures
# ORFS's own report, 6_report.log, times the flow's set with the test pins free. Each sign-off
# mode is then timed with its pins held as sign-off holds them, on extracted wires at every
# corner; make check-final-report judges the summary lines.
$(STAMPS)/finish.done: $(STAMPS)/finish.inputs $(STAMPS)/eco.done
	$(FLOW_ORFS) do-finish
	for mode in func shift; do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_modes.tcl RUN_LOG_NAME_STEM=6_report_$$mode SIGNOFF_MODE=$$mode || exit 1; \
	  grep "^final $$mode " $(FLOW_LOGS)/6_report_$$mode.log || exit 1; \
	done
	$(FLOW_ORFS) do-gds
	for picture in congestion layout clock; do \
	  cd $(FLOW_BUILD) && PICTURE=$$picture RESULTS_DIR=$(FLOW_RESULTS) \
	    $(FLOW_GUI) $(FLOW_ROOT)/flow/save_route_images.tcl || exit 1; \
	done
	touch $@

# Pictures for a run record in runs/, at a size fit to commit: make pictures RUN=r4
pictures: finish
	test -n "$(RUN)"
	for picture in global_route_congestion routed_layout routed_clock_tree; do \
	  convert $(FLOW_BUILD)/$$picture.png -colors 64 $(FLOW_ROOT)/runs/$(RUN)_$$picture.png || exit 1; \
	done

# Hand-off views: GDS, LEF, netlist, SPEF and Liberty by corner, SDC by mode, and the spare cell list
# Each corner's SPEF and Liberty come from a session that loads that corner alone, and the
# Liberty from the constraints without their driving cells. That copy of the constraints
# and the sessions' logs stay in logs/ beside the views.
$(STAMPS)/handoff.done: $(STAMPS)/handoff.inputs $(STAMPS)/finish.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	sed '/set_driving_cell/d' $(FLOW_ROOT)/constraints/sk_flagger.sdc > $(HANDOFF)/logs/views.sdc
	for corner in slow typ fast; do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_views.tcl LOG_DIR=$(HANDOFF)/logs RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF)/logs/views.sdc HANDOFF_DIR=$(HANDOFF) SIGNOFF_MODE= || exit 1; \
	done
	for mode in func shift; do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/write_abstract.tcl LOG_DIR=$(HANDOFF)/logs RUN_LOG_NAME_STEM=views_$$mode \
	    SIGNOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) || exit 1; \
	done
	cp $(FINAL_GDS) $(HANDOFF)/sk_flagger.gds
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/spare_list.py --database $(FINAL_ODB) --output $(HANDOFF)/spares.csv
	touch $@

check-floorplan:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --database $(PLACED_ODB) --config $(FLOW_ROOT)/flow/config.mk

# Metal-only change on the final database: make metal-change PATCH=flow/changes/NAME.patch
# The change is a variant of its own beside base, with its own final database, GDS and views.
METAL_CHANGE = metal_change
METAL_CHANGE_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/sk_flagger/$(METAL_CHANGE)
METAL_CHANGE_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/sk_flagger/$(METAL_CHANGE)
METAL_CHANGE_HANDOFF = $(FLOW_ROOT)/build/$(METAL_CHANGE)/handoff
METAL_CHANGE_ROUTE = nets

.PHONY: metal-change
metal-change: finish
	test -f "$(PATCH)"
	rm -rf $(METAL_CHANGE_RESULTS) $(METAL_CHANGE_LOGS) $(FLOW_BUILD)/reports/ihp-sg13g2/sk_flagger/$(METAL_CHANGE) \
	  $(FLOW_BUILD)/objects/ihp-sg13g2/sk_flagger/$(METAL_CHANGE) $(METAL_CHANGE_HANDOFF)
	mkdir -p $(METAL_CHANGE_LOGS) $(METAL_CHANGE_HANDOFF)/logs
	date +%s > $(METAL_CHANGE_LOGS)/start_time
	$(FLOW_ORFS) run FLOW_VARIANT=$(METAL_CHANGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_change.tcl \
	  RUN_LOG_NAME_STEM=6_0_metal_change METAL_CHANGE_BASE=$(FINAL_ODB) METAL_CHANGE_PATCH=$(abspath $(PATCH)) \
	  METAL_CHANGE_ROUTE=$(METAL_CHANGE_ROUTE)
	$(FLOW_ORFS) FLOW_VARIANT=$(METAL_CHANGE) do-6_report
	for mode in func shift; do \
	  $(FLOW_ORFS) run FLOW_VARIANT=$(METAL_CHANGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/report_modes.tcl \
	    RUN_LOG_NAME_STEM=6_report_$$mode SIGNOFF_MODE=$$mode || exit 1; \
	  grep "^final $$mode " $(METAL_CHANGE_LOGS)/6_report_$$mode.log || exit 1; \
	done
	$(FLOW_ORFS) FLOW_VARIANT=$(METAL_CHANGE) do-gds
	sed '/set_driving_cell/d' $(FLOW_ROOT)/constraints/sk_flagger.sdc > $(METAL_CHANGE_HANDOFF)/logs/views.sdc
	for corner in slow typ fast; do \
	  $(FLOW_ORFS) run FLOW_VARIANT=$(METAL_CHANGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/write_views.tcl \
	    LOG_DIR=$(METAL_CHANGE_HANDOFF)/logs RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_SDC=$(METAL_CHANGE_HANDOFF)/logs/views.sdc HANDOFF_DIR=$(METAL_CHANGE_HANDOFF) SIGNOFF_MODE= || exit 1; \
	done
	for mode in func shift; do \
	  $(FLOW_ORFS) run FLOW_VARIANT=$(METAL_CHANGE) RUN_SCRIPT=$(FLOW_ROOT)/flow/write_abstract.tcl \
	    LOG_DIR=$(METAL_CHANGE_HANDOFF)/logs RUN_LOG_NAME_STEM=views_$$mode SIGNOFF_MODE=$$mode \
	    HANDOFF_DIR=$(METAL_CHANGE_HANDOFF) || exit 1; \
	done
	cp $(METAL_CHANGE_RESULTS)/6_final.gds $(METAL_CHANGE_HANDOFF)/sk_flagger.gds
	echo "metal change $(PATCH): $$(( $$(date +%s) - $$(cat $(METAL_CHANGE_LOGS)/start_time) )) s to GDS and views" \
	  | tee $(METAL_CHANGE_LOGS)/run_time.log
