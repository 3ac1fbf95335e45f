ECO_PATCH ?= eco/fifo_reset.patch
ECO_RTL_STAMP = $(ECO_RTL_DIR)/.patched
ECO_RTL_STAGING = $(ECO_RTL_DIR).staging
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/aal5_sar.v

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_RTL_STAMP)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_RTL_DIR).sum: $(wildcard rtl/*.sv) $(ECO_PATCH) FORCE
	$(checksum)

# The copy is patched in a staging folder and takes the place of the last one
# only when every hunk applied exactly. An offset or fuzz means that the patch
# was made against other RTL than the frozen release's.
$(ECO_RTL_STAMP): $(ECO_RTL_DIR).sum
	rm -rf $(ECO_RTL_STAGING)
	mkdir -p $(ECO_RTL_STAGING)/rtl
	cp rtl/*.sv $(ECO_RTL_STAGING)/rtl/
	@if ! patch -p1 -F0 -f --dry-run -d $(ECO_RTL_STAGING) -i $(abspath $(ECO_PATCH)) \
	    > $(ECO_RTL_STAGING)/dry_run.log 2>&1 || grep -qiE 'offset|fuzz' $(ECO_RTL_STAGING)/dry_run.log; then \
	  cat $(ECO_RTL_STAGING)/dry_run.log; \
	  echo "eco-rtl: FAIL, $(ECO_PATCH) does not apply exactly to rtl/"; \
	  exit 1; \
	fi
	patch -p1 -F0 -f -s --no-backup-if-mismatch -d $(ECO_RTL_STAGING) -i $(abspath $(ECO_PATCH))
	@if diff -rq rtl $(ECO_RTL_STAGING)/rtl > /dev/null; then \
	  echo "eco-rtl: FAIL, $(ECO_PATCH) changes nothing in rtl/"; \
	  exit 1; \
	fi
	rm -rf $(ECO_RTL_DIR)
	mv $(ECO_RTL_STAGING)/rtl $(ECO_RTL_DIR)
	rm -rf $(ECO_RTL_STAGING)
	touch $@
	@echo "eco-rtl: $(ECO_PATCH) applied to a copy of rtl/ in $(ECO_RTL_DIR)"

# the ECO's reference netlist, by the release's synthesis script and settings
$(ECO_SYNTH_NETLIST): $(ECO_RTL_STAMP) $(filter-out rtl/%,$(SYNTH_INPUTS))
	mkdir -p $(ECO_SYNTH_DIR)
	$(ECO_SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# the design description of the ECO names the patched copy
eco/design.json: design.json
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name[len("rtl/"):] if name.startswith("rtl/") else name \
	                     for name in design["files"]]; \
	  open(sys.argv[3], "w").write(json.dumps(design, indent=2) + "\n")' $< $(ECO_RTL_DIR) $@
