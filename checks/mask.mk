# Mask change list of the metal-only ECO: every GDS layer of release 1.5's
# hand-off layout against the ECO's, compared flat, failing where a layer
# differs that is not a routing or via layer, or that the [frozen] layers of
# the ECO's configuration hold; and the changes of the abstract between the
# same two hand-offs
CHECKS_BUILD ?= build/checks
HANDOFF_DIR ?= build/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_CONFIG ?= signoff/aal5_sar_eco.toml
MASK_BEFORE ?= $(HANDOFF_DIR)/aal5_sar.gds
MASK_AFTER ?= $(if $(ECO_HANDOFF),$(ECO_HANDOFF)/aal5_sar.gds)
MASK_METALS = li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5
MASK_FROZEN = $(shell python3 -c 'import tomllib, sys; print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["layers"]))' \
  $(MASK_CONFIG) 2>/dev/null)
MASK_LAYERS ?= $(subst $(eval) ,$(comma),$(filter-out $(MASK_FROZEN),$(MASK_METALS)))
comma := ,
MASK_TOP ?=
# li1 may change only under a new contact, where its pad lands on a cell pin
MASK_ONLY_UNDER ?= li1.drawing:mcon.drawing
MASK_OUT ?= $(CHECKS_BUILD)/mask_changes/mask_changes.rst
MASK_THREADS ?= 4
LEF_BEFORE ?= $(HANDOFF_DIR)/aal5_sar.lef
LEF_AFTER ?= $(if $(ECO_HANDOFF),$(ECO_HANDOFF)/aal5_sar.lef)
.PHONY: mask-changes lef-changes

mask-changes:
	@test -n "$(MASK_AFTER)" || { echo "mask-changes: set MASK_AFTER to the changed layout's GDS"; exit 1; }
	@test -n "$(MASK_FROZEN)" || { echo "mask-changes: $(MASK_CONFIG) names no [frozen] layers"; exit 1; }
	$(KLAYOUT_PYTHON) checks/mask_changes.py --before $(MASK_BEFORE) --after $(MASK_AFTER) \
	  --layers-allowed "$(MASK_LAYERS)" $(if $(MASK_TOP),--top $(MASK_TOP)) --threads $(MASK_THREADS) \
	  --only-under $(MASK_ONLY_UNDER) --out $(MASK_OUT) --json $(basename $(MASK_OUT)).json

lef-changes:
	@test -n "$(LEF_AFTER)" || { echo "lef-changes: set LEF_AFTER to the changed layout's LEF"; exit 1; }
	python3 checks/lef_changes.py --before $(LEF_BEFORE) --after $(LEF_AFTER)
