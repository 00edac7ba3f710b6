# Release 1.4: the replacement-off bit, a functional change on release 1.3's base layers
# The RTL in rtl/ stays release 1.3's, so that make rebuilds the base from it. The change's
# RTL is rtl/ with eco/replace_off/rtl.patch applied, in a copy under build/eco/.

ECO = replace_off
ECO_BUILD = $(BUILD)/eco/$(ECO)
ECO_RTL = $(ECO_BUILD)/rtl
ECO_SYNTH_VARIANT = $(ECO)_synth
ECO_SYNTH_NETLIST = $(FLOW_BUILD)/results/ihp-sg13g2/sk_flagger/$(ECO_SYNTH_VARIANT)/1_2_yosys.v

.PHONY: eco-rtl eco-synth

# Changed RTL
# The copy is made again whenever rtl/ or the patch changes in content.
eco-rtl:
	mkdir -p $(ECO_BUILD)
	rm -rf $(ECO_RTL).new
	mkdir -p $(ECO_RTL).new/rtl
	cp rtl/*.sv $(ECO_RTL).new/rtl/
	cd $(ECO_RTL).new && patch -p0 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/$(ECO)/rtl.patch
	if diff -rq $(ECO_RTL).new/rtl $(ECO_RTL) > /dev/null 2>&1; then rm -rf $(ECO_RTL).new; \
	else rm -rf $(ECO_RTL) && mv $(ECO_RTL).new/rtl $(ECO_RTL) && rm -rf $(ECO_RTL).new; fi

# Resynthesis of the changed RTL with the base's synthesis settings
# The netlist is the reference of the change: the bench runs on it, and equivalence compares
# the changed layout with it.
eco-synth: eco-rtl $(FLOW_BUILD)/cells.mk
	cd $(CURDIR) && python3 flow/stage_inputs.py synth --config flow/config.mk --build $(FLOW_BUILD) \
	  --output $(ECO_BUILD)/synth.inputs --text "NUM_SCALES=$(NUM_SCALES)" $(sort $(wildcard $(ECO_RTL)/*.sv)) \
	  constraints/sk_flagger.sdc $(FLOW_BUILD)/cells.mk
	if [ ! -f $(ECO_SYNTH_NETLIST) ] || [ $(ECO_BUILD)/synth.inputs -nt $(ECO_SYNTH_NETLIST) ]; then \
	  $(FLOW_ORFS) FLOW_VARIANT=$(ECO_SYNTH_VARIANT) VERILOG_FILES="$(sort $(abspath $(wildcard $(ECO_RTL)/*.sv)))" \
	    do-yosys-canonicalize do-yosys || exit 1; \
	fi
	test -f $(ECO_SYNTH_NETLIST)

# The change on release 1.3's final database
# The layout patch names the nets of the base that make flow builds from rtl/ at this commit.
ECO_PATCH = eco/$(ECO)/layout.patch
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/sk_flagger/$(ECO)
ECO_CONFIG = signoff/$(ECO).toml

.PHONY: eco-change eco-signoff eco-checks eco-paths eco-picture

# Beside the views of the stage, the hand-off gets the spare list of the changed database and
# the list of the layers that the change alters, with their areas: the masks to make again.
ECO_HANDOFF = $(BUILD)/$(ECO)/handoff

eco-change: finish eco-synth
	$(MAKE) metal-change METAL_CHANGE=$(ECO) PATCH=$(ECO_PATCH) METAL_CHANGE_ROUTE=all
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/spare_list.py --database $(ECO_RESULTS)/6_final.odb --output $(ECO_HANDOFF)/spares.csv
	$(MAKE) check-base-layers CHANGED_GDS=$(ECO_RESULTS)/6_final.gds LAYERS_CSV=$(ECO_HANDOFF)/changed_layers.csv \
	  CHECKS_BUILD=$(BUILD)/checks/$(ECO)

eco-signoff: cases
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(ECO) $(if $(RECORD),--record)

# Own checks on the change
# The placement, the stage databases and the floorplan are the base's; the final database,
# GDS, views and RTL are the change's.
ECO_CHECK_VARS = CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_BUILD=$(BUILD)/checks/$(ECO) \
  CROSSINGS_DATABASES="$(FLOW_RESULTS)/3_place.odb $(ECO_RESULTS)/6_final.odb" \
  RESET_X_RTL="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/$(ECO)/design.json"))["files"]))')" \
  CLOCK_DATABASE=$(ECO_RESULTS)/6_final.odb STAGE_RESULTS=$(FLOW_RESULTS) UTILIZATION_DATABASES="$(FLOW_RESULTS)/3_place.odb $(ECO_RESULTS)/6_final.odb" \
  VIEWS_DIR=$(BUILD)/$(ECO)/handoff STAGE_SIGNOFF_REPORT=$(BUILD)/signoff/$(ECO)/report.json \
  BASE_GDS=$(FLOW_RESULTS)/6_final.gds CHANGED_GDS=$(ECO_RESULTS)/6_final.gds

eco-checks:
	$(MAKE) -k $(OWN_CHECKS) check-base-layers eco-paths $(ECO_CHECK_VARS)

# Worst slack through each net of the patch, setup at slow and hold at fast, func and shift,
# from the sign-off run's parasitics. A negative slack fails the target.
eco-paths:
	mkdir -p $(BUILD)/checks/$(ECO)/paths
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(BUILD)/checks/$(ECO)/paths/$${mode}_$${corner}.log; \
	    CHANGE_DATABASE=$(ECO_RESULTS)/6_final.odb CHANGE_PATCH=$(ECO_PATCH) \
	      CHANGE_SPEF_DIR=$(BUILD)/signoff/$(ECO)/parasitics CHANGE_CORNER=$$corner SIGNOFF_MODE=$$mode \
	      PROJECT_ROOT=$(CURDIR) $(CHECKS_OPENROAD) scripts/change_paths.tcl > $$log 2>&1 || failed=1; \
	    grep -v "^\[INFO\|^\[WARNING ORD-0039\|^\[WARNING STA" $$log; \
	    grep -q "^CHANGE PATHS .* worst [0-9]" $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# Picture of the change for a run record: make eco-picture RUN=r23 [EXTRA_NETS="net1 net2"]
eco-picture:
	test -n "$(RUN)"
	cd $(FLOW_BUILD) && CHANGE_ODB=$(ECO_RESULTS)/6_final.odb CHANGE_PATCH=$(CURDIR)/$(ECO_PATCH) \
	  $(if $(EXTRA_NETS),CHANGE_EXTRA_NETS="$(EXTRA_NETS)") \
	  CHANGE_PNG=$(FLOW_BUILD)/change_nets.png $(FLOW_GUI) $(FLOW_ROOT)/flow/save_change_image.tcl
	convert $(FLOW_BUILD)/change_nets.png -colors 64 runs/$(RUN)_change_nets.png
