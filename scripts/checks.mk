# Project checks beside sign-off: make checks, or make check-NAME

CHECKS_BUILD = $(BUILD)/checks
CHECKS_RESULTS = $(FLOW_RESULTS)
CHECKS_OPENROAD = openroad -exit -no_splash -threads 4
CHECKS_OPENROAD_PYTHON = openroad -python -exit -no_splash -threads 4
CHECKS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECKS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CHECKS_SRAM_MODELS = $(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM)/$(macro).v) \
	$(wildcard $(CHECKS_SRAM)/*_core_behavioral*.v)

.PHONY: checks check-reset-x check-scan-shift check-clock check-rc-correlation check-stage-margins check-no-topmetal2

checks: check-crossings check-reset-x check-scan-shift check-clock check-rc-correlation check-stage-margins check-no-topmetal2 \
  check-spares check-antenna-gds

# Four-state reset
# The RTL's assertions see unknown enables before rst_n first falls, so their messages are
# left out of the output. They stay in sim.log.
RESET_X_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_CYCLES = 40000

check-reset-x:
	mkdir -p $(CHECKS_BUILD)/reset_x
	@echo "reading $(RESET_X_RTL)"
	iverilog -g2012 -DFUNCTIONAL -o $(CHECKS_BUILD)/reset_x/sim.vvp -s sk_reset_x_tb tests/reset_x/sk_reset_x_tb.sv \
	  $(RESET_X_RTL) $(CHECKS_SRAM_MODELS) $(CHECKS_CELLS)/verilog/sg13g2_udp.v $(CHECKS_CELLS)/verilog/sg13g2_stdcell.v \
	  > $(CHECKS_BUILD)/reset_x/compile.log 2>&1 || { grep -v "sorry:\|warning:" $(CHECKS_BUILD)/reset_x/compile.log | tail -20; exit 1; }
	vvp -n $(CHECKS_BUILD)/reset_x/sim.vvp +cycles=$(RESET_X_CYCLES) > $(CHECKS_BUILD)/reset_x/sim.log 2>&1; \
	  grep -v "^ERROR:\|^ *Time:" $(CHECKS_BUILD)/reset_x/sim.log
	grep -qx "RESET-X PASS" $(CHECKS_BUILD)/reset_x/sim.log

# Scan shift through every chain of the latest netlist with scan
SCAN_DATABASE = $(or $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb $(CHECKS_RESULTS)/4_cts.odb \
	$(CHECKS_RESULTS)/3_place.odb)),$(CHECKS_RESULTS)/6_final.odb)

check-scan-shift:
	mkdir -p $(CHECKS_BUILD)/scan
	test -f $(SCAN_DATABASE)
	$(CHECKS_OPENROAD_PYTHON) scripts/scan_netlist.py --database $(SCAN_DATABASE) \
	  --netlist $(CHECKS_BUILD)/scan/netlist.v --chains $(CHECKS_BUILD)/scan/chains.txt
	yosys -q -p "read_liberty -ignore_miss_func $(CHECKS_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  write_verilog -noattr $(CHECKS_BUILD)/scan/cells.v"
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	  --top-module sk_scan_shift_tb -Mdir $(CHECKS_BUILD)/scan/obj tests/scan_shift/sk_scan_shift_tb.sv \
	  tests/scan_shift/sg13g2_slgcp_1.v $(CHECKS_BUILD)/scan/cells.v $(CHECKS_BUILD)/scan/netlist.v $(CHECKS_SRAM_MODELS) \
	  > $(CHECKS_BUILD)/scan/build.log 2>&1 || { tail -20 $(CHECKS_BUILD)/scan/build.log; exit 1; }
	$(CHECKS_BUILD)/scan/obj/Vsk_scan_shift_tb +chains=$(CHECKS_BUILD)/scan/chains.txt +verilator+rand+reset+2 \
	  > $(CHECKS_BUILD)/scan/sim.log 2>&1; grep -v "^- " $(CHECKS_BUILD)/scan/sim.log
	grep -qx "SCAN-SHIFT PASS" $(CHECKS_BUILD)/scan/sim.log

# Clock tree at each corner, and utilization
CLOCK_DATABASE = $(CHECKS_RESULTS)/4_cts.odb
CLOCK_CORNERS = slow fast typ
UTILIZATION_DATABASES = $(CHECKS_RESULTS)/3_place.odb $(CHECKS_RESULTS)/6_final.odb

check-clock:
	mkdir -p $(CHECKS_BUILD)/clock
	test -f $(CLOCK_DATABASE)
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_CORNER=$$corner PROJECT_ROOT=$(CURDIR) SIGNOFF_MODE=func \
	    $(CHECKS_OPENROAD) scripts/clock_arrivals.tcl > $(CHECKS_BUILD)/clock/$$corner.log 2>&1 || failed=1; \
	  grep -v "^\[INFO ODB\|^\[WARNING ORD-0039" $(CHECKS_BUILD)/clock/$$corner.log; \
	  grep -q "^CLOCK PASS" $(CHECKS_BUILD)/clock/$$corner.log || failed=1; \
	done; \
	$(CHECKS_OPENROAD_PYTHON) scripts/utilization.py $(UTILIZATION_DATABASES) || failed=1; \
	exit $$failed

# Flow correlation on the final database
RC_DATABASE = $(CHECKS_RESULTS)/6_final.odb
RC_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
RC_LAYER_RC = flow/layer_rc.tcl
RC_ESTIMATE = placement

check-rc-correlation:
	mkdir -p $(CHECKS_BUILD)/rc
	$(CHECKS_OPENROAD_PYTHON) scripts/rc_correlation.py --database $(RC_DATABASE) --rules $(RC_RULES) \
	  --project $(CURDIR) --layer-rc $(RC_LAYER_RC) --estimate $(RC_ESTIMATE) --spef $(CHECKS_BUILD)/rc/extracted.spef > $(CHECKS_BUILD)/rc/rc.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^\[WARNING ORD-0039" $(CHECKS_BUILD)/rc/rc.log; exit $$status

# Stage margins; RECORD=1 adds this run to the runs table
STAGE_SIGNOFF_REPORT = $(BUILD)/signoff/sk_flagger/report.json
STAGE_RESULTS = $(CHECKS_RESULTS)

check-stage-margins:
	$(PYTHON) scripts/stage_margins.py --results $(STAGE_RESULTS) --signoff $(STAGE_SIGNOFF_REPORT) \
	  --build $(CHECKS_BUILD)/stage $(if $(RECORD),--record runs/stage_margins.csv)

# TopMetal2 belongs to the chip
TOPMETAL2_GDS = $(CHECKS_RESULTS)/6_final.gds

check-no-topmetal2:
	test -n "$(PYTHON_EXE)"
	$(PYTHON_EXE) scripts/check_topmetal2.py --gds $(TOPMETAL2_GDS) --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Hand-off views read back as the chip reads them
VIEWS_DIR = $(BUILD)/handoff
VIEWS_BUILD = $(CHECKS_BUILD)/views
VIEWS_DATABASE = $(CHECKS_RESULTS)/6_final.odb
VIEWS_CORNERS = slow typ fast
VIEWS_STA = sta -no_splash -exit
VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_OUT=$(abspath $(VIEWS_BUILD)) \
  VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) VIEWS_SDC=$(abspath $(VIEWS_BUILD))/views.sdc \
  PROJECT_ROOT=$(CURDIR) SIGNOFF_MODE=

.PHONY: check-views

check-views:
	mkdir -p $(VIEWS_BUILD)
	test -f $(VIEWS_DATABASE)
	sed '/set_driving_cell/d' constraints/sk_flagger.sdc > $(VIEWS_BUILD)/views.sdc
	failed=0; \
	$(VIEWS_ENV) VIEWS_STEP=abstract $(CHECKS_OPENROAD) scripts/read_views.tcl > $(VIEWS_BUILD)/abstract.log 2>&1; \
	grep -v "^\[INFO\|^\[WARNING ORD-0039" $(VIEWS_BUILD)/abstract.log; \
	grep -q "^VIEWS PASS" $(VIEWS_BUILD)/abstract.log || failed=1; \
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_ENV) VIEWS_STEP=block VIEWS_CORNER=$$corner $(CHECKS_OPENROAD) scripts/read_views.tcl \
	    > $(VIEWS_BUILD)/block_$$corner.log 2>&1; \
	  grep "^FAIL\|^VIEWS\|^clock\|^parasitics\|rror" $(VIEWS_BUILD)/block_$$corner.log; \
	  grep -q "^VIEWS PASS" $(VIEWS_BUILD)/block_$$corner.log || failed=1; \
	  $(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$$corner $(VIEWS_STA) scripts/read_views.tcl \
	    > $(VIEWS_BUILD)/model_$$corner.log 2>&1; \
	  grep "^FAIL\|^VIEWS\|^compared\|rror" $(VIEWS_BUILD)/model_$$corner.log; \
	  grep -q "^VIEWS PASS" $(VIEWS_BUILD)/model_$$corner.log || failed=1; \
	done; \
	exit $$failed

# Signal nets across the middle macro row
CROSSINGS_DATABASES = $(CHECKS_RESULTS)/3_place.odb $(CHECKS_RESULTS)/6_final.odb
CROSSINGS_FLOORPLAN = $(FLOW_BUILD)/floorplan.json

.PHONY: check-crossings

check-crossings:
	mkdir -p $(CHECKS_BUILD)/crossings
	test -f $(CROSSINGS_FLOORPLAN)
	failed=0; \
	for database in $(CROSSINGS_DATABASES); do \
	  name=$$(basename $$database .odb); \
	  $(CHECKS_OPENROAD_PYTHON) scripts/crossings.py --database $$database --floorplan $(CROSSINGS_FLOORPLAN) \
	    --report $(CHECKS_BUILD)/crossings/$$name.tsv > $(CHECKS_BUILD)/crossings/$$name.log 2>&1 || failed=1; \
	  grep -v "^\[INFO\|^\[WARNING ORD-0039" $(CHECKS_BUILD)/crossings/$$name.log; \
	  grep -q "^CROSSINGS PASS" $(CHECKS_BUILD)/crossings/$$name.log || failed=1; \
	done; \
	exit $$failed

# Spare cells against the flow's placement plan
# A metal-only change keeps the base's plan, so a variant folder without its own takes the base's.
SPARES_DATABASE = $(CHECKS_RESULTS)/6_final.odb
SPARES_SITES = $(firstword $(wildcard $(CHECKS_RESULTS)/spare_sites.json) $(FLOW_RESULTS)/spare_sites.json)

# The flow's own final report in each mode, with sign-off's holds: no negative slack and no slew,
# capacitance or fanout miss. A missing or unparsed summary line fails.
FINAL_REPORT_LOGS = $(FLOW_LOGS)

.PHONY: check-final-report

check-final-report:
	status=0; \
	for mode in func shift; do \
	  line=$$(grep "^final $$mode setup " $(FINAL_REPORT_LOGS)/6_report_$$mode.log); \
	  if [ -z "$$line" ]; then echo "CHECK-FINAL-REPORT FAIL: no summary line for $$mode in $(FINAL_REPORT_LOGS)"; status=1; continue; fi; \
	  echo "$$line"; \
	  echo "$$line" | awk '$$3 != "setup" || $$5 != "tns" || $$7 != "hold" || $$9 != "tns" || $$11 != "max_slew" \
	    || $$13 != "max_capacitance" || $$15 != "max_fanout" || NF != 16 { exit 2 } \
	    $$4 < 0 || $$6 < 0 || $$8 < 0 || $$10 < 0 || $$12 != 0 || $$14 != 0 || $$16 != 0 { exit 1 }'; \
	  case $$? in 0) ;; 1) echo "CHECK-FINAL-REPORT FAIL: $$mode misses"; status=1 ;; \
	    *) echo "CHECK-FINAL-REPORT FAIL: $$mode summary not parsed"; status=1 ;; esac; \
	done; \
	[ $$status -eq 0 ] && echo "CHECK-FINAL-REPORT PASS"; exit $$status

.PHONY: check-spares

check-spares:
	mkdir -p $(CHECKS_BUILD)/spares
	$(CHECKS_OPENROAD_PYTHON) scripts/check_spares.py --database $(SPARES_DATABASE) --sites $(SPARES_SITES) \
	  > $(CHECKS_BUILD)/spares/spares.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^\[WARNING ORD-0039" $(CHECKS_BUILD)/spares/spares.log; \
	  grep -q "^CHECK-SPARES " $(CHECKS_BUILD)/spares/spares.log || echo "CHECK-SPARES FAIL: no verdict, status $$status"; \
	  grep -q "^CHECK-SPARES PASS" $(CHECKS_BUILD)/spares/spares.log || status=1; exit $$status

# Antennas in the GDS, with the macros' metal and gates
# check_antennas, in the flow and in sign-off, sees a macro only through its LEF, and the kit's
# antenna deck counts a diode or driver that only a higher metal joins. scripts/antenna_gds.py
# runs a run-time copy of the kit's deck that counts each layer's metal until a diode joins it.
# It takes about ten minutes.
ANTENNA_GDS = $(CHECKS_RESULTS)/6_final.gds
ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: check-antenna-gds

check-antenna-gds:
	mkdir -p $(CHECKS_BUILD)/antenna_gds
	$(PYTHON) scripts/antenna_gds.py --gds $(ANTENNA_GDS) --kit-deck $(ANTENNA_DECK) --out $(CHECKS_BUILD)/antenna_gds \
	  --threads 4 > $(CHECKS_BUILD)/antenna_gds/check.log 2>&1; \
	  status=$$?; tail -40 $(CHECKS_BUILD)/antenna_gds/check.log; \
	  grep -q "^CHECK-ANTENNA-GDS " $(CHECKS_BUILD)/antenna_gds/check.log || echo "CHECK-ANTENNA-GDS FAIL: no verdict, status $$status"; \
	  grep -q "^CHECK-ANTENNA-GDS PASS" $(CHECKS_BUILD)/antenna_gds/check.log || status=1; exit $$status

# Layers other than metal and via of a metal-only change against its base
BASE_GDS = $(FLOW_RESULTS)/6_final.gds
LAYERS_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYERS_CSV = $(CHECKS_BUILD)/base_layers/layers.csv

.PHONY: check-base-layers

check-base-layers:
	@test -n "$(CHANGED_GDS)" || { echo "BASE-LAYERS FAIL: CHANGED_GDS is not set"; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "BASE-LAYERS FAIL: PYTHON_EXE is not set"; exit 1; }
	mkdir -p $(dir $(LAYERS_CSV))
	nice $(PYTHON_EXE) scripts/compare_layers.py --base $(BASE_GDS) --changed $(CHANGED_GDS) --layers $(LAYERS_MAP) \
	  --csv $(LAYERS_CSV) --threads 4

# Power by group at the typical corner, with the workload's activity
# The sign-off run's SPEF belongs to the final database. Any other database, such as a stage's
# 4_cts.odb, takes the placement estimate unless POWER_SPEF names a SPEF of its own.
POWER_BUILD = $(CHECKS_BUILD)/power
POWER_SIGNOFF = $(BUILD)/signoff/sk_flagger
POWER_DATABASE = $(CHECKS_RESULTS)/6_final.odb
POWER_SPEF = $(if $(filter $(CHECKS_RESULTS)/6_final.odb,$(POWER_DATABASE)),$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef)
POWER_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REPORT = $(POWER_SIGNOFF)/report.json
POWER_OUTPUT = $(POWER_BUILD)/groups.csv

.PHONY: power-groups

power-groups:
	mkdir -p $(POWER_BUILD) $(dir $(POWER_OUTPUT))
	POWER_DATABASE=$(POWER_DATABASE) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_REPORT=$(POWER_REPORT) POWER_OUTPUT=$(POWER_OUTPUT) PROJECT_ROOT=$(CURDIR) \
	  $(CHECKS_OPENROAD) scripts/power_groups.tcl > $(POWER_BUILD)/power.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^\[WARNING ORD-0039\|^\[WARNING STA-16[45]" $(POWER_BUILD)/power.log; \
	  grep -q "^POWER DONE" $(POWER_BUILD)/power.log || status=1; exit $$status
