FLOW_OUT ?= build/flow
FLOW_THREADS ?= 8
DESIGN_JSON ?= design.json
WINDOW_POSITIONS ?=
EARLY_OUT ?= build/signoff-early
CHECK_ODB ?= $(FLOW_OUT)/place.odb
SIGNOFF_CONFIG ?= signoff/dursley.toml

SDC_FUNC := $(addprefix constraints/func/,clocks.sdc test.sdc digitizer.sdc spi.sdc events.sdc crossings.sdc memories.sdc)
SDC_SHIFT := $(addprefix constraints/shift/,clocks.sdc test.sdc scan.sdc asynchronous.sdc memories.sdc)
FLOW_SDC ?= $(SDC_FUNC)

flow_design_files = $(shell python3 -c 'import json, pathlib, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + [str(f) for i in (d.get("inc") or []) for f in sorted(pathlib.Path(i).rglob("*")) if f.is_file()]))' \
  $(DESIGN_JSON))
flow_setup := flow/kit.tcl flow/settings.tcl flow/setup.tcl $(SDC_SHIFT)
flow_env = FLOW_OUT=$(FLOW_OUT) FLOW_THREADS=$(FLOW_THREADS) DESIGN_JSON=$(DESIGN_JSON) \
  WINDOW_POSITIONS='$(WINDOW_POSITIONS)' FLOW_SDC='$(FLOW_SDC)' FLOW_SDC_SHIFT='$(SDC_SHIFT)' TMPDIR=/tmp

# A stage reruns when the content of its inputs changes, whatever their dates: its stamp holds their hash
# and is rewritten only when that hash differs.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define flow_run
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(flow_env) $(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_OUT)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s on $(FLOW_THREADS) threads" > $(FLOW_OUT)/reports/$(1).runtime
endef

# synthesis
$(FLOW_OUT)/stamps/synth: flow-force
	$(call flow_stamp,$(DESIGN_JSON) $(flow_design_files) flow/synth.tcl flow/kit.tcl,$(WINDOW_POSITIONS))

$(FLOW_OUT)/synth/dursley_chip.v: $(FLOW_OUT)/stamps/synth
	$(call flow_run,synth,yosys -q -l $(FLOW_OUT)/logs/synth.yosys.log -c flow/synth.tcl)
	@cat $(FLOW_OUT)/synth/cells.txt

# floorplan, grid and placement, each saved as FLOW_OUT/STAGE.odb; a later stage (clock tree, routing, ECO)
# joins with $(eval $(call flow_stage,STAGE,PREVIOUS)) and its script flow/STAGE.tcl
define flow_stage
$(FLOW_OUT)/stamps/$(1): $(2) flow-force
	$$(call flow_stamp,$(2) flow/$(1).tcl $$(flow_setup) $$(FLOW_SDC) $$(stage_inputs_$(1)),)

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/stamps/$(1)
	$$(call flow_run,$(1),openroad -no_init -exit flow/$(1).tcl)
	@if [ -f $(FLOW_OUT)/reports/$(1).txt ]; then cat $(FLOW_OUT)/reports/$(1).txt; fi
	@if [ -f $(FLOW_OUT)/reports/$(1).timing.txt ]; then cat $(FLOW_OUT)/reports/$(1).timing.txt; fi
endef

# scripts that a stage sources besides its own
stage_inputs_scan_stitch := flow/scan_chains.tcl
stage_inputs_cts := flow/clock_balance.tcl flow/clock_bands.tcl flow/scan_restitch.tcl flow/scan_chains.tcl

$(eval $(call flow_stage,floorplan,$(FLOW_OUT)/synth/dursley_chip.v))
$(eval $(call flow_stage,scan,$(FLOW_OUT)/floorplan.odb))
$(eval $(call flow_stage,grid,$(FLOW_OUT)/scan.odb))
$(eval $(call flow_stage,spares,$(FLOW_OUT)/grid.odb))
$(eval $(call flow_stage,global_place,$(FLOW_OUT)/spares.odb))
$(eval $(call flow_stage,scan_stitch,$(FLOW_OUT)/global_place.odb))
$(eval $(call flow_stage,place,$(FLOW_OUT)/scan_stitch.odb))
$(eval $(call flow_stage,cts,$(FLOW_OUT)/place.odb))
$(eval $(call flow_stage,shift_hold,$(FLOW_OUT)/cts.odb))
$(eval $(call flow_stage,global_route,$(FLOW_OUT)/shift_hold.odb))
$(eval $(call flow_stage,detailed_route,$(FLOW_OUT)/global_route.odb))

# repair on the extracted wires of the detailed route, and an incremental route of the nets it touched, twice;
# the first round also balances the clock tree on those wires, and each round repairs hold once more on its own
# wires in both modes and reports its slack in both modes, one corner a session
$(FLOW_OUT)/stamps/eco: $(FLOW_OUT)/detailed_route.odb flow-force
	$(call flow_stamp,$(FLOW_OUT)/detailed_route.odb flow/eco.tcl flow/antenna.tcl flow/extract.tcl flow/clock_balance.tcl $(flow_setup) $(FLOW_SDC),)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/stamps/eco
	$(call flow_run,eco_first,env ECO_FROM=detailed_route ECO_NAME=eco_first openroad -no_init -exit flow/eco.tcl)
	@cat $(FLOW_OUT)/reports/eco_first.txt $(FLOW_OUT)/reports/eco_first.timing.txt
	$(call flow_run,eco,env ECO_FROM=eco_first ECO_NAME=eco openroad -no_init -exit flow/eco.tcl)
	@cat $(FLOW_OUT)/reports/eco.txt $(FLOW_OUT)/reports/eco.timing.txt

# the global route's wire estimate against the detailed route's extracted wires, per corner, on the worst
# nets by slack and by capacitance, or with CORRELATION_NETS=clock on every clock net and register clock pin
# at slow, with the clock factors of settings.tcl and without; reads what is built and builds nothing
CORRELATION_COUNT ?= 300
CORRELATION_NETS ?= worst
correlation_report = $(FLOW_OUT)/reports/global_route.correlation$(if $(filter clock,$(CORRELATION_NETS)),_clock).txt
.PHONY: wire-correlation
wire-correlation:
	@$(flow_env) CORRELATION_STAGE=global_route CORRELATION_COUNT=$(CORRELATION_COUNT) CORRELATION_NETS=$(CORRELATION_NETS) \
	  CORRELATION_EXTRACTED=detailed_route CORRELATION_REPORT=$(correlation_report) \
	  openroad -no_init -exit scripts/wire_correlation.tcl \
	  > $(FLOW_OUT)/logs/wire_correlation.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/wire_correlation.log; exit 1; }
	python3 scripts/wire_correlation.py $(correlation_report) \
	  --spef slow=$(FLOW_OUT)/detailed_route.slow.spef --spef fast=$(FLOW_OUT)/detailed_route.fast.spef \
	  $(if $(filter clock,$(CORRELATION_NETS)),--estimate slow=$(FLOW_OUT)/correlation_estimate_slow.spef)

# finishing: fill cells, the DEF, and the GDS with seal ring and density fill, all from one run
$(FLOW_OUT)/stamps/finish: $(FLOW_OUT)/eco.odb flow-force
	$(call flow_stamp,$(FLOW_OUT)/eco.odb flow/finish.tcl flow/extract.tcl flow/gds.py flow/fill.py $(flow_setup) $(FLOW_SDC),)

$(FLOW_OUT)/finish.odb $(FLOW_OUT)/dursley_chip.gds &: $(FLOW_OUT)/stamps/finish
	$(call flow_run,finish,openroad -no_init -exit flow/finish.tcl)
	@cat $(FLOW_OUT)/reports/finish.timing.txt

.PHONY: flow-force synth floorplan grid spares global-place place cts shift-hold global-route detailed-route eco finish clock-skew congestion-map flow-ci check-floorplan early flow-image flow-clean \
  check-floorplan-faults flow-ci-faults check-floorplan-routed-fault
flow-force:

synth: $(FLOW_OUT)/synth/dursley_chip.v
floorplan: $(FLOW_OUT)/floorplan.odb
grid: $(FLOW_OUT)/grid.odb
spares: $(FLOW_OUT)/spares.odb
global-place: $(FLOW_OUT)/global_place.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
shift-hold: $(FLOW_OUT)/shift_hold.odb
global-route: $(FLOW_OUT)/global_route.odb
detailed-route: $(FLOW_OUT)/detailed_route.odb
eco: $(FLOW_OUT)/eco.odb
finish: $(FLOW_OUT)/finish.odb $(FLOW_OUT)/dursley_chip.gds

# skew and insertion delay of every clock at each corner, one corner a session
CLOCK_STAGE ?= cts
clock-skew: $(FLOW_OUT)/$(CLOCK_STAGE).odb
	@for corner in slow fast; do \
	  $(flow_env) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner openroad -no_init -exit scripts/clock_skew.tcl \
	    > $(FLOW_OUT)/logs/clock_skew_$(CLOCK_STAGE)_$$corner.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/clock_skew_$(CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  cat $(FLOW_OUT)/reports/$(CLOCK_STAGE).clock_skew.$$corner.txt; echo; \
	done

# the clock network's power at typical with every gate open, on a stage's estimate or extracted wires, to
# compare stages and trials
clock-power: $(FLOW_OUT)/$(CLOCK_STAGE).odb
	@$(flow_env) CLOCK_STAGE=$(CLOCK_STAGE) openroad -no_init -exit scripts/clock_power.tcl \
	  > $(FLOW_OUT)/logs/clock_power_$(CLOCK_STAGE).log 2>&1 || { tail -20 $(FLOW_OUT)/logs/clock_power_$(CLOCK_STAGE).log; exit 1; }
	@cat $(FLOW_OUT)/reports/$(CLOCK_STAGE).clock_power.txt

# how much of each failing setup path at the slow corner is clock skew, on a stage's database and the hand-off's
# slow-corner SPEF (make handoff first); reads what is built and builds nothing
SKEW_STAGE ?= finish
CORE_PERIOD ?= 8.68
.PHONY: setup-skew clock-power
setup-skew:
	@$(flow_env) SKEW_STAGE=$(SKEW_STAGE) SKEW_SPEF=$(HANDOFF_OUT)/dursley_chip_slow_1p08V_125C.spef \
	  SKEW_REPORT=$(FLOW_OUT)/reports/setup_skew.rpt openroad -no_init -exit scripts/setup_skew.tcl \
	  > $(FLOW_OUT)/logs/setup_skew.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/setup_skew.log; exit 1; }
	python3 scripts/setup_skew.py $(FLOW_OUT)/reports/setup_skew.rpt $(CORE_PERIOD)

# CI: synthesis through global placement and scan stitching, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply pin
flow-ci: $(FLOW_OUT)/scan_stitch.odb
	$(call flow_run,check_ci,FLOW_CHECK_STAGE=scan_stitch openroad -no_init -exit flow/check_ci.tcl)
	@cat $(FLOW_OUT)/reports/ci.txt

check-floorplan: $(CHECK_ODB)
	@$(flow_env) CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

early: $(FLOW_OUT)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/place.odb --out $(EARLY_OUT) -j $(FLOW_THREADS)

IMAGE_STAGE ?= place
flow-image: $(FLOW_OUT)/$(IMAGE_STAGE).odb
	$(call flow_run,image,IMAGE_STAGE=$(IMAGE_STAGE) openroad -no_init -exit flow/image.tcl)
	$(call flow_run,image_render,klayout -zz -r flow/image.py -rd layout=$(FLOW_OUT)/image/$(IMAGE_STAGE).def \
	  -rd lefs=$(FLOW_OUT)/image/lefs.txt -rd out=$(FLOW_OUT)/reports/$(IMAGE_STAGE).png)
	@echo $(FLOW_OUT)/reports/$(IMAGE_STAGE).png

# placement coloured by unit, with the nets that cross each macro row counted by the unit that drives them
.PHONY: unit-image
unit-image: $(FLOW_OUT)/$(IMAGE_STAGE).odb
	$(call flow_run,unit_image,IMAGE_STAGE=$(IMAGE_STAGE) openroad -no_init -exit flow/unit_image.tcl)
	$(call flow_run,unit_image_render,klayout -zz -r flow/unit_image.py -rd prefix=$(FLOW_OUT)/image/$(IMAGE_STAGE) \
	  -rd report=$(FLOW_OUT)/reports/$(IMAGE_STAGE).units.txt -rd out=$(FLOW_OUT)/reports/$(IMAGE_STAGE).units.png \
	  -rd title="$(IMAGE_STAGE) stage of $(FLOW_OUT)")
	@cat $(FLOW_OUT)/reports/$(IMAGE_STAGE).units.txt
	@echo $(FLOW_OUT)/reports/$(IMAGE_STAGE).units.png

# routed clock nets over the macros, coloured by layer (IMAGE_STAGE=detailed_route or later), with the nets below
# those named in IMAGE_NETS in red
.PHONY: clock-image
clock-image: $(FLOW_OUT)/$(IMAGE_STAGE).odb
	$(call flow_run,clock_image,IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_NETS='$(IMAGE_NETS)' openroad -python -exit flow/clock_image_dump.py)
	$(call flow_run,clock_image_render,klayout -zz -r flow/clock_image.py -rd prefix=$(FLOW_OUT)/image/$(IMAGE_STAGE) \
	  -rd out=$(FLOW_OUT)/reports/$(IMAGE_STAGE).clock.png)
	@echo $(FLOW_OUT)/reports/$(IMAGE_STAGE).clock.png

# routing congestion at global route, from the GUI's heat map, which needs a display even when drawn off screen
congestion-map: $(FLOW_OUT)/global_route.odb
	$(call flow_run,congestion,QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/congestion.tcl)
	python3 flow/heatmap.py $(FLOW_OUT)/reports/global_route.congestion.csv $(FLOW_OUT)/reports/global_route.congestion.png
	@echo $(FLOW_OUT)/reports/global_route.congestion.png

# the floorplan check on damaged copies of the placed database, each of which it must fail
check-floorplan-faults: $(FLOW_OUT)/place.odb
	@for fault in rotate_macro cell_in_keepout scan_link_cut; do \
	  $(flow_env) FLOW_FAULT=$$fault openroad -no_init -exit flow/fault.tcl > $(FLOW_OUT)/logs/fault_$$fault.log 2>&1 || exit 1; \
	  if $(flow_env) CHECK_ODB=$(FLOW_OUT)/faults/$$fault.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(FLOW_OUT)/logs/check_$$fault.log 2>&1; then echo "$$fault: the check passed a damaged layout"; exit 1; fi; \
	  echo "$$fault:"; grep "^FAIL" $(FLOW_OUT)/logs/check_$$fault.log; \
	done

# the routing-layer test of the floorplan check on a routed copy with one signal wire on TopMetal1
FAULT_ROUTED_STAGE ?= finish
check-floorplan-routed-fault: $(FLOW_OUT)/$(FAULT_ROUTED_STAGE).odb
	@$(flow_env) FLOW_FAULT=signal_on_topmetal1 FLOW_FAULT_STAGE=$(FAULT_ROUTED_STAGE) openroad -no_init -exit flow/fault.tcl \
	  > $(FLOW_OUT)/logs/fault_signal_on_topmetal1.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/fault_signal_on_topmetal1.log; exit 1; }
	@grep "^signal net" $(FLOW_OUT)/logs/fault_signal_on_topmetal1.log
	@if $(flow_env) CHECK_ODB=$(FLOW_OUT)/faults/signal_on_topmetal1.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/logs/check_signal_on_topmetal1.log 2>&1; then echo "signal_on_topmetal1: the check passed a damaged layout"; exit 1; fi
	@grep "^FAIL" $(FLOW_OUT)/logs/check_signal_on_topmetal1.log

# hold repair cells of a stage, split by the kind of pin that each chain of them ends on; reads
# HOLD_FROM/HOLD_STAGE.odb and builds nothing
HOLD_STAGE ?= cts
HOLD_FROM ?= $(FLOW_OUT)
.PHONY: hold-cells
hold-cells:
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@$(flow_env) HOLD_STAGE=$(HOLD_STAGE) HOLD_FROM=$(HOLD_FROM) openroad -no_init -exit scripts/hold_cells.tcl \
	  > $(FLOW_OUT)/logs/hold_cells_$(HOLD_STAGE).log 2>&1 || { tail -5 $(FLOW_OUT)/logs/hold_cells_$(HOLD_STAGE).log; exit 1; }
	@cat $(FLOW_OUT)/reports/$(HOLD_STAGE).hold_cells.txt

# clk_core register spread at slow, clock power, slack of both modes and hold cells of each built stage, one table;
# reads what is built and builds nothing
CLOCK_STAGES ?= cts global_route detailed_route eco_first eco finish
.PHONY: clock-stages
clock-stages:
	@for stage in $(CLOCK_STAGES); do \
	  test -f $(FLOW_OUT)/$$stage.odb || { echo "clock-stages: no $(FLOW_OUT)/$$stage.odb"; exit 1; }; \
	  $(flow_env) CLOCK_STAGE=$$stage CLOCK_CORNER=slow openroad -no_init -exit scripts/clock_skew.tcl \
	    > $(FLOW_OUT)/logs/clock_skew_$${stage}_slow.log 2>&1 || { tail -5 $(FLOW_OUT)/logs/clock_skew_$${stage}_slow.log; exit 1; }; \
	  $(flow_env) CLOCK_STAGE=$$stage openroad -no_init -exit scripts/clock_power.tcl \
	    > $(FLOW_OUT)/logs/clock_power_$$stage.log 2>&1 || { tail -5 $(FLOW_OUT)/logs/clock_power_$$stage.log; exit 1; }; \
	  $(flow_env) HOLD_STAGE=$$stage HOLD_FROM=$(FLOW_OUT) openroad -no_init -exit scripts/hold_cells.tcl \
	    > $(FLOW_OUT)/logs/hold_cells_$$stage.log 2>&1 || { tail -5 $(FLOW_OUT)/logs/hold_cells_$$stage.log; exit 1; }; \
	done
	python3 scripts/clock_stages.py $(FLOW_OUT)/reports $(CLOCK_STAGES)

# shift through every scan chain of the placed netlist, and once through a copy with one link cut, which must fail
.PHONY: scan-shift scan-shift-fault
SCAN_STAGE ?= place
scan-shift: $(FLOW_OUT)/$(SCAN_STAGE).odb
	@$(flow_env) tclsh scripts/scan_shift.tcl $(FLOW_OUT)/$(SCAN_STAGE).odb $(FLOW_OUT)/scan_shift_$(SCAN_STAGE)

scan-shift-fault: $(FLOW_OUT)/place.odb
	@$(flow_env) FLOW_FAULT=scan_link_cut openroad -no_init -exit flow/fault.tcl > $(FLOW_OUT)/logs/fault_scan_link_cut.log 2>&1
	@grep "^cut" $(FLOW_OUT)/logs/fault_scan_link_cut.log
	@if $(flow_env) tclsh scripts/scan_shift.tcl $(FLOW_OUT)/faults/scan_link_cut.odb $(FLOW_OUT)/faults/scan_shift; then \
	  echo "scan_link_cut: the scan shift passed a cut chain"; exit 1; fi

# the flow checks on a constraint that matches nothing, an input left without a delay, and damaged copies of the
# placed database, each of which they must fail
flow-ci-faults: $(FLOW_OUT)/place.odb
	@mkdir -p $(FLOW_OUT)/faults
	@echo 'set_input_delay -clock adc_clk -max 1.0 [get_ports adc_strobe]' > $(FLOW_OUT)/faults/unmatched.sdc
	@for fault in unmatched unconstrained rotate_macro supply_pin_open sram_straps_removed; do \
	  sdc='$(FLOW_SDC)'; stage=faults/$$fault; \
	  case $$fault in \
	    unmatched) sdc="$$sdc $(FLOW_OUT)/faults/unmatched.sdc"; stage=place;; \
	    unconstrained) sdc=$$(echo "$$sdc" | sed 's|constraints/func/digitizer.sdc||'); stage=place;; \
	    *) $(flow_env) FLOW_FAULT=$$fault openroad -no_init -exit flow/fault.tcl > $(FLOW_OUT)/logs/fault_$$fault.log 2>&1 || exit 1;; \
	  esac; \
	  if $(flow_env) FLOW_SDC="$$sdc" FLOW_CHECK_STAGE=$$stage openroad -no_init -exit flow/check_ci.tcl \
	    > $(FLOW_OUT)/logs/check_ci_$$fault.log 2>&1; then echo "$$fault: the flow checks passed it"; exit 1; fi; \
	  echo "$$fault:"; grep "^FAIL" $(FLOW_OUT)/logs/check_ci_$$fault.log | head -3; \
	done

flow-clean:
	rm -rf $(FLOW_OUT)

# hand-off views of the finished chip: GDS, abstract, netlist, parasitics and timing model at each corner,
# and each mode's constraints in one file
HANDOFF_OUT ?= $(FLOW_OUT)/handoff
.PHONY: handoff
handoff: $(FLOW_OUT)/finish.odb
	@mkdir -p $(HANDOFF_OUT)
	@for corner in typical slow fast; do \
	  $(flow_env) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CORNER=$$corner openroad -no_init -exit flow/handoff.tcl \
	    > $(FLOW_OUT)/logs/handoff_$$corner.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/handoff_$$corner.log; exit 1; }; \
	done
	cat $(SDC_FUNC) > $(HANDOFF_OUT)/dursley_chip.func.sdc
	cat $(SDC_SHIFT) > $(HANDOFF_OUT)/dursley_chip.shift.sdc
	cp $(FLOW_OUT)/dursley_chip.gds $(HANDOFF_OUT)/
	@for corner in typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C; do \
	  for view in spef lib; do \
	    test -s $(HANDOFF_OUT)/dursley_chip_$$corner.$$view || { echo "handoff: no $$view at $$corner"; exit 1; }; \
	  done; \
	done
	@for view in v fill.v pg.v lef; do \
	  test -s $(HANDOFF_OUT)/dursley_chip.$$view || { echo "handoff: no dursley_chip.$$view"; exit 1; }; \
	done
	@ls -l $(HANDOFF_OUT)

# The hand-off views read back: the netlists link against the kit, the abstract and the GDS agree on the
# top cell's size and pins, each Liberty view is of its own corner, and each mode's SDC reads on the final
# netlist. Reads what is built and builds nothing.
.PHONY: handoff-readback handoff-readback-fault
handoff-readback:
	@$(flow_env) HANDOFF_OUT=$(HANDOFF_OUT) python3 scripts/handoff_readback.py $(HANDOFF_OUT) $(FLOW_OUT)/readback

# the same on a copy of the views whose abstract has lost a pin, which it must fail
handoff-readback-fault:
	@rm -rf $(FLOW_OUT)/faults/handoff && mkdir -p $(FLOW_OUT)/faults/handoff
	@for file in $(HANDOFF_OUT)/*; do ln -s $$(realpath $$file) $(FLOW_OUT)/faults/handoff/; done
	@rm $(FLOW_OUT)/faults/handoff/dursley_chip.lef
	@sed '/^  PIN spi_miso$$/,/^  END spi_miso$$/d' $(HANDOFF_OUT)/dursley_chip.lef > $(FLOW_OUT)/faults/handoff/dursley_chip.lef
	@test "$$(diff $(HANDOFF_OUT)/dursley_chip.lef $(FLOW_OUT)/faults/handoff/dursley_chip.lef | grep -c '^<')" -gt 5 || \
	  { echo "handoff-readback-fault: the pin was not removed"; exit 1; }
	@if $(flow_env) python3 scripts/handoff_readback.py $(FLOW_OUT)/faults/handoff $(FLOW_OUT)/faults/readback; then \
	  echo "handoff-readback-fault: the read-back passed an abstract without spi_miso"; exit 1; fi

# Power of each netlist run of the final netlist split by clock branch, tree level and unit, on the
# hand-off's typical SPEF. Needs make power NETLIST_STAGE=finish and make handoff; builds nothing.
POWER_GROUPS_DIR ?= $(BUILD)/netlist/finish
.PHONY: power-groups
power-groups:
	@for run in $(POWER_RUNS); do \
	  test -f $(POWER_GROUPS_DIR)/$$run.saif || { echo "no $(POWER_GROUPS_DIR)/$$run.saif"; exit 1; }; \
	  $(flow_env) POWER_ODB=$(FLOW_OUT)/finish.odb POWER_SDC='$(POWER_SDC)' \
	    POWER_SPEF=$(HANDOFF_OUT)/dursley_chip_typ_1p20V_25C.spef POWER_SAIF=$(POWER_GROUPS_DIR)/$$run.saif \
	    POWER_SCOPE=netlist_tb/bench/dut POWER_GROUPS_REPORT=$(POWER_GROUPS_DIR)/$$run.groups.txt \
	    openroad -no_init -exit scripts/power_groups.tcl > $(POWER_GROUPS_DIR)/$$run.groups.log 2>&1 || \
	    { tail -20 $(POWER_GROUPS_DIR)/$$run.groups.log; exit 1; }; \
	  echo "$(POWER_GROUPS_DIR)/$$run.groups.txt"; \
	done

# pad list of the finished database, held to the floorplan's pad order; rewrites doc/pads.rst
.PHONY: pad-list pad-list-fault
PAD_LIST ?= doc/pads.rst
pad-list:
	@test -f $(FLOW_OUT)/finish.odb || { echo "no $(FLOW_OUT)/finish.odb"; exit 1; }
	@$(flow_env) PAD_ODB=$(FLOW_OUT)/finish.odb PAD_SETTINGS=flow/settings.tcl PAD_LIST=$(PAD_LIST) \
	  openroad -no_init -exit scripts/pad_list.tcl

# the same against a pad order with spi_sclk and spi_cs_n swapped, which it must fail
pad-list-fault:
	@test -f $(FLOW_OUT)/finish.odb || { echo "no $(FLOW_OUT)/finish.odb"; exit 1; }
	@mkdir -p $(FLOW_OUT)/faults
	@sed 's/spi_sclk spi_cs_n/spi_cs_n spi_sclk/' flow/settings.tcl > $(FLOW_OUT)/faults/pad_swap_settings.tcl
	@! cmp -s flow/settings.tcl $(FLOW_OUT)/faults/pad_swap_settings.tcl || { echo "pad-list-fault: nothing swapped"; exit 1; }
	@if $(flow_env) PAD_ODB=$(FLOW_OUT)/finish.odb PAD_SETTINGS=$(FLOW_OUT)/faults/pad_swap_settings.tcl \
	  PAD_LIST=$(FLOW_OUT)/faults/pads.rst openroad -no_init -exit scripts/pad_list.tcl; then \
	  echo "pad-list-fault: the pad list passed a swapped pad order"; exit 1; fi
