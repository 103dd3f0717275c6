# a metal-only change on the finished database of the sources' own build

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_BASE := $(FLOW_OUT)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := signoff/dursley_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-synth eco-metal eco-finish eco-handoff eco-bench eco-model-cases signoff-eco signoff-eco-run

# The ECO's own stages take the flow's settings with their output in ECO_FLOW. The variables are private
# so that the base's stages, built as prerequisites, keep their own.
eco_stages := $(ECO_DESIGN) $(ECO_FLOW)/synth/dursley_chip.v $(ECO_FLOW)/metal_eco.odb $(ECO_FLOW)/finish.odb \
  $(ECO_FLOW)/dursley_chip.gds
$(eco_stages): private FLOW_OUT := $(ECO_FLOW)
$(eco_stages): private DESIGN_JSON := $(ECO_DESIGN)

# patched copy
eco_sources = design.json $(sort $(wildcard rtl/*.sv) $(shell find tb model tests/cases -type f ! -name '*.pyc'))
eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

$(ECO_DIR)/stamps/src: flow-force
	$(call flow_stamp,$(eco_sources) $(ECO_PATCHES),)

# The sign-off bench and the netlist runs start from the project's root and read their cases there, so
# the patches may add a case but must leave every existing one as it is.
$(ECO_DESIGN): $(ECO_DIR)/stamps/src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(eco_sources) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@for case in tests/cases/*/; do \
	  diff -rq $$case $(ECO_SRC)/$$case || { echo "eco-src: the patches change $$case"; exit 1; }; \
	done
	@printf 'SHELL := /bin/bash\ninclude tb/bench.mk\n' > $(ECO_SRC)/Makefile
	@python3 -c 'import json, sys; \
	  src = sys.argv[1]; design = json.load(open(src + "/design.json")); copy = lambda path: src + "/" + path; \
	  design["files"] = [copy(path) for path in design["files"]]; \
	  design["inc"] = [copy(path) for path in design["inc"] or []]; \
	  design["model"] = copy(design["model"]); \
	  bench = design["bench"]; \
	  bench["files"] = [copy(path) for path in bench["files"]]; \
	  bench["inc"] = [copy(path) for path in bench["inc"] or []]; \
	  bench["data"] = [copy(path) for path in bench["data"] or []]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@.partial
	@mv $@.partial $@
	@echo "eco-src: $(ECO_SRC) patched with $(ECO_PATCHES)"

eco-src: $(ECO_DESIGN)

# the bench and the model's cases in the copy, with the bench's own make file
eco-bench: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_DIR)) bench

eco-model-cases: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -C $(ECO_SRC) model-cases

# synthesis of the patched RTL, the netlist that equiv holds the final one to
$(ECO_DIR)/stamps/synth: $(ECO_DESIGN) flow-force
	$(call flow_stamp,$(ECO_DESIGN) $(eco_design_files) flow/synth.tcl flow/kit.tcl,$(WINDOW_POSITIONS))

$(ECO_FLOW)/synth/dursley_chip.v: $(ECO_DIR)/stamps/synth
	$(call flow_run,synth,yosys -q -l $(ECO_FLOW)/logs/synth.yosys.log -c flow/synth.tcl)
	@cat $(ECO_FLOW)/synth/cells.txt

eco-synth: $(ECO_FLOW)/synth/dursley_chip.v

# The metal change on the base's finished database. The stage sources the change script and stops without one.
ECO_CHANGE ?= eco/change.tcl

$(ECO_DIR)/stamps/metal: $(ECO_BASE)/finish.odb flow-force
	$(call flow_stamp,$(ECO_BASE)/finish.odb $(ECO_CHANGE) eco/metal.tcl flow/antenna.tcl flow/extract.tcl \
	  $(flow_setup) $(FLOW_SDC),)

$(ECO_FLOW)/metal_eco.odb: $(ECO_DIR)/stamps/metal
	$(call flow_run,metal_eco,env METAL_BASE=$(ECO_BASE)/finish.odb METAL_CHANGE=$(ECO_CHANGE) \
	  openroad -no_init -exit eco/metal.tcl)
	@cat $(ECO_FLOW)/reports/metal_eco.txt $(ECO_FLOW)/reports/metal_eco.timing.txt

eco-metal: $(ECO_FLOW)/metal_eco.odb

# The floorplan and the scan chains are the base's, and the floorplan and scan checks read them from
# FLOW_OUT, so they are copied beside the finished database.
$(ECO_DIR)/stamps/finish: $(ECO_FLOW)/metal_eco.odb flow-force
	$(call flow_stamp,$(ECO_FLOW)/metal_eco.odb eco/finish.tcl flow/gds.py flow/fill.py $(flow_setup) $(FLOW_SDC),)

$(ECO_FLOW)/finish.odb $(ECO_FLOW)/dursley_chip.gds &: $(ECO_DIR)/stamps/finish
	$(call flow_run,finish,openroad -no_init -exit eco/finish.tcl)
	@cp $(ECO_BASE)/floorplan.odb $(ECO_FLOW)/floorplan.odb
	@cp $(ECO_BASE)/reports/scan_stitch.txt $(ECO_FLOW)/reports/scan_stitch.txt

eco-finish: $(ECO_FLOW)/finish.odb $(ECO_FLOW)/dursley_chip.gds

# The normal targets run on the changed build with FLOW_OUT and BUILD moved into ECO_DIR. The finished
# database is taken as it stands, since the normal flow's rules would rebuild it from a routed stage
# that this build does not have.
eco_make = $(MAKE) --no-print-directory -o $(ECO_FLOW)/finish.odb BUILD=$(ECO_DIR) FLOW_OUT=$(ECO_FLOW)

eco-handoff: $(ECO_FLOW)/finish.odb
	@$(eco_make) handoff

# sign-off of a metal change (make signoff-eco): the base and the ECO built, the sign-off run, then the own
# checks on the changed build, whose netlist runs take the patched bench, and the mask comparison with the base
eco_check_settings := SCAN_STAGE=finish FOUR_STATE_DESIGN=finish NETLIST_STAGE=finish CLOCK_STAGE=finish \
  CHECK_ODB=$(ECO_FLOW)/finish.odb NETLIST_BENCH=$(ECO_SRC)/tb/dursley_tb.sv \
  SPARES_USED=$(ECO_FLOW)/reports/metal_eco.spares.txt \
  MASK_BASE=$(ECO_BASE)/dursley_chip.gds MASK_NEW=$(ECO_FLOW)/dursley_chip.gds

# The mask comparison is also run against copies of the base that it must fail and pass. The list is
# expanded when used, since the Makefile sets OWN_CHECKS after it includes this file.
ECO_CHECKS = $(OWN_CHECKS) mask-compare mask-compare-fault

signoff-eco:
	@$(MAKE) --no-print-directory finish eco-synth eco-finish
	@$(MAKE) --no-print-directory eco-handoff
	@echo "checks after the sign-off run: $(ECO_CHECKS)"
	@failed=""; \
	$(MAKE) --no-print-directory signoff-eco-run || failed="$$failed signoff-eco-run"; \
	for check in $(ECO_CHECKS); do \
	  echo "== $$check"; \
	  $(eco_make) $(eco_check_settings) $$check || failed="$$failed $$check"; \
	done; \
	echo "== open items (tb/pending)"; cat tb/pending; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"

signoff-eco-run:
	signoff run $(ECO_CONFIG) --out $(ECO_DIR)/signoff -j $(SIGNOFF_THREADS)
