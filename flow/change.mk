# Metal-only change on the base's final database: the rehearsal, its sign-off and own checks
# The rehearsal keeps the function, so its sign-off proves the changed layout equivalent to the
# base's synthesized netlist and runs the bench on the base's RTL.

CHANGE_PATCH = flow/changes/rehearsal.patch
CHANGE_RESULTS = $(METAL_CHANGE_RESULTS)
CHANGE_CONFIG = signoff/metal_change.toml
CHANGE_HANDOFF = $(METAL_CHANGE_HANDOFF)
CHANGE_CHECKS = $(BUILD)/checks/$(METAL_CHANGE)

.PHONY: rehearsal rehearsal-signoff change-checks change-paths change-picture check-changed-nets

# Only the changed nets, and those whose wires the router must move, are routed again
# (METAL_CHANGE_ROUTE=nets). The hand-off gets the spare list of the changed database and the
# list of the layers that the change alters, with their areas: the masks to make again.
rehearsal: finish
	$(MAKE) metal-change PATCH=$(CHANGE_PATCH) METAL_CHANGE_ROUTE=nets
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/spare_list.py --database $(CHANGE_RESULTS)/6_final.odb \
	  --output $(CHANGE_HANDOFF)/spares.csv
	$(MAKE) check-base-layers CHANGED_GDS=$(CHANGE_RESULTS)/6_final.gds LAYERS_CSV=$(CHANGE_HANDOFF)/changed_layers.csv \
	  CHECKS_BUILD=$(CHANGE_CHECKS)

# The command and every own check run even when one fails, and the target fails if any did.
rehearsal-signoff: cases
	status=0; \
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(METAL_CHANGE) $(if $(RECORD),--record) \
	  || status=1; \
	$(MAKE) change-checks || status=1; \
	exit $$status

# Own checks on the change
# The placement, the stage databases and the floorplan are the base's; the final database,
# GDS and views are the change's.
CHANGE_CHECK_VARS = CHECKS_RESULTS=$(CHANGE_RESULTS) CHECKS_BUILD=$(CHANGE_CHECKS) \
  CROSSINGS_DATABASES="$(FLOW_RESULTS)/3_place.odb $(CHANGE_RESULTS)/6_final.odb" \
  CLOCK_DATABASE=$(CHANGE_RESULTS)/6_final.odb STAGE_RESULTS=$(FLOW_RESULTS) \
  UTILIZATION_DATABASES="$(FLOW_RESULTS)/3_place.odb $(CHANGE_RESULTS)/6_final.odb" \
  VIEWS_DIR=$(CHANGE_HANDOFF) STAGE_SIGNOFF_REPORT=$(BUILD)/signoff/$(METAL_CHANGE)/report.json \
  POWER_SIGNOFF=$(BUILD)/signoff/$(METAL_CHANGE) SPARES_SITES=$(FLOW_RESULTS)/spare_sites.json \
  FINAL_REPORT_LOGS=$(METAL_CHANGE_LOGS) \
  BASE_GDS=$(FLOW_RESULTS)/6_final.gds CHANGED_GDS=$(CHANGE_RESULTS)/6_final.gds

change-checks:
	$(MAKE) -k $(OWN_CHECKS) check-base-layers change-paths check-changed-nets $(CHANGE_CHECK_VARS)

# Nets whose wires differ from the base's, by the routing of each net in the two databases'
# DEF. A change that routes only its nets should move at most a tenth of what the whole-block
# route of release 1.4 moved (7,453 nets).
CHANGED_NETS_LIMIT = 750

check-changed-nets:
	mkdir -p $(CHANGE_CHECKS)
	$(CHECKS_OPENROAD_PYTHON) scripts/changed_nets.py --base $(FLOW_RESULTS)/6_final.odb \
	  --change $(CHANGE_RESULTS)/6_final.odb --build $(CHANGE_CHECKS)/nets --limit $(CHANGED_NETS_LIMIT) \
	  > $(CHANGE_CHECKS)/nets.log 2>&1; status=$$?; grep -v "^\[INFO\|^\[WARNING ORD-0039" $(CHANGE_CHECKS)/nets.log; \
	  grep -q "^CHANGED-NETS PASS" $(CHANGE_CHECKS)/nets.log || status=1; exit $$status

# Worst slack through each net of the patch, setup at slow and hold at fast, func and shift,
# from the sign-off run's parasitics. A negative slack fails the target.
change-paths:
	mkdir -p $(CHANGE_CHECKS)/paths
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CHANGE_CHECKS)/paths/$${mode}_$${corner}.log; \
	    CHANGE_DATABASE=$(CHANGE_RESULTS)/6_final.odb CHANGE_PATCH=$(CHANGE_PATCH) \
	      CHANGE_SPEF_DIR=$(BUILD)/signoff/$(METAL_CHANGE)/parasitics CHANGE_CORNER=$$corner SIGNOFF_MODE=$$mode \
	      PROJECT_ROOT=$(CURDIR) $(CHECKS_OPENROAD) scripts/change_paths.tcl > $$log 2>&1 || failed=1; \
	    grep -v "^\[INFO\|^\[WARNING ORD-0039\|^\[WARNING STA" $$log; \
	    grep -q "^CHANGE PATHS .* worst [0-9]" $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# Picture of the change for a run record: make change-picture RUN=r26 [EXTRA_NETS="net1 net2"]
change-picture:
	test -n "$(RUN)"
	cd $(FLOW_BUILD) && CHANGE_ODB=$(CHANGE_RESULTS)/6_final.odb CHANGE_PATCH=$(CURDIR)/$(CHANGE_PATCH) \
	  $(if $(EXTRA_NETS),CHANGE_EXTRA_NETS="$(EXTRA_NETS)") \
	  CHANGE_PNG=$(FLOW_BUILD)/change_nets.png $(FLOW_GUI) $(FLOW_ROOT)/flow/save_change_image.tcl
	convert $(FLOW_BUILD)/change_nets.png -colors 64 runs/$(RUN)_change_nets.png
