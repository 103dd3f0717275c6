# top-level testbench on a netlist written from a flow database, its activity and power

NETLIST_STAGE ?= $(shell if [ $(FLOW_OUT)/cts.odb -nt $(FLOW_OUT)/place.odb ]; then echo cts; else echo place; fi)
NETLIST_FAULT ?=
NETLIST_DIR = $(BUILD)/netlist/$(NETLIST_STAGE)$(if $(NETLIST_FAULT),-$(NETLIST_FAULT))
NETLIST_BINARY = $(NETLIST_DIR)/obj/netlist_tb
NETLIST_SEED ?= 1
NETLIST_THREADS ?= 3
NETLIST_BENCH ?= tb/dursley_tb.sv
RUN ?= workload

# The quarter-load limit is held on both quarter runs, each with the full-load burst and 96 channels enabled
# (channels 0 to 95, and every fourth channel), as the specification's Power section states.
POWER_RUNS := workload idle quarter_contiguous quarter_interleaved
POWER_SDC := $(SDC_FUNC)
POWER_LIMITS := idle=0.15 quarter_contiguous=0.45 quarter_interleaved=0.45

.PHONY: netlist-bench netlist-bist power sram-enables sram-enables-fault netlist-force
.PRECIOUS: $(NETLIST_DIR)/%.log $(NETLIST_DIR)/%.saif

# Standard cells come from the kit's Liberty, the clock gate and latches from tests/scan/gate_models.sv,
# pads from tb/cells and macros from the kit's behavioural models.
$(BUILD)/netlist/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  delete sg13g2_dlhrq_1 sg13g2_dllrq_1; write_verilog -noattr $@"

# The database is read as it stands and never rebuilt from here, because a flow stage runs on more threads
# than these checks. The netlist is written again only when the database is newer.
ifeq ($(NETLIST_FAULT),)
$(NETLIST_DIR)/netlist.v: netlist-force
	@test -f $(FLOW_OUT)/$(NETLIST_STAGE).odb || { echo "no $(FLOW_OUT)/$(NETLIST_STAGE).odb"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(FLOW_OUT)/$(NETLIST_STAGE).odb -nt $@ ]; then \
	  echo "netlist of $(FLOW_OUT)/$(NETLIST_STAGE).odb"; \
	  SCAN_ODB=$(FLOW_OUT)/$(NETLIST_STAGE).odb SCAN_NETLIST=$@.partial openroad -no_init -exit scripts/scan_netlist.tcl \
	    > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }; \
	  mv $@.partial $@; fi

# the basis macro's A_MEN tied high, which the enable check must catch
else ifeq ($(NETLIST_FAULT),men_high)
$(NETLIST_DIR)/netlist.v: $(BUILD)/netlist/$(NETLIST_STAGE)/netlist.v
	@mkdir -p $(@D)
	sed '/u_basis_mem\.g_macro\.u_sram /,/;/ s/\.A_MEN([^)]*)/.A_MEN(1'"'"'b1)/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "men_high: expected one changed line"; exit 1; }
	@diff $< $@ | grep '^>'

# the array's root clock gate held open, which the idle gate check must catch
else ifeq ($(NETLIST_FAULT),gate_high)
$(NETLIST_DIR)/netlist.v: $(BUILD)/netlist/$(NETLIST_STAGE)/netlist.v
	@mkdir -p $(@D)
	sed '/u_core\.u_array_gate\.u_cell /,/;/ s/\.GATE([^)]*)/.GATE(1'"'"'b1)/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "gate_high: expected one changed line"; exit 1; }
	@diff $< $@ | grep '^>'
endif

netlist_inputs = $(NETLIST_DIR)/netlist.v $(BUILD)/netlist/cells.v tests/scan/gate_models.sv tests/netlist/netlist_tb.sv \
	$(NETLIST_BENCH) $(wildcard tb/cells/sg13g2_IOPad*.v)

# the netlist bench in folder $(1) as binary $(2), with the extra files $(3)
define netlist_build
@mkdir -p $(1)
@start=$$(date +%s); \
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL --x-initial unique --x-assign unique --trace-saif --trace-underscore \
	--top-module netlist_tb --Mdir $(1)/obj -o $(2) -j $(NETLIST_THREADS) \
	$(BENCH_SRAMS) $(BUILD)/netlist/cells.v tests/scan/gate_models.sv $(wildcard tb/cells/sg13g2_IOPad*.v) \
	$(NETLIST_DIR)/netlist.v $(NETLIST_BENCH) tests/netlist/netlist_tb.sv $(3) \
	> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }; \
echo "built in $$(( $$(date +%s) - start )) s"
endef

$(NETLIST_BINARY): $(netlist_inputs)
	@echo "building the $(NETLIST_STAGE) netlist bench"
	$(call netlist_build,$(NETLIST_DIR),netlist_tb,)

# A run's log is kept only when it passes, so the power and enable checks never read a failed run.
define netlist_run
/usr/bin/time -a -o $(2).partial -f "$(1) on the $(NETLIST_STAGE) netlist: %e s" \
	$(NETLIST_BINARY) +verilator+seed+$(NETLIST_SEED) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(2).partial 2>&1; \
grep "^FIGURE\|^BIST\|^$(1):\|^BENCH\| netlist: " $(2).partial; \
if grep -q "^BENCH PASS" $(2).partial && ! grep -q "BENCH FAIL" $(2).partial; then mv $(2).partial $(2); \
else tail -5 $(2).partial; exit 1; fi
endef

$(NETLIST_DIR)/%.log: $(NETLIST_BINARY)
	@$(call netlist_run,$*,$@)

netlist-bench: $(NETLIST_BINARY)
	@$(call netlist_run,$(RUN),$(NETLIST_DIR)/$(RUN).log)

# The bench reads STATUS with BIST_DONE set and every BIST_FAIL bit clear, then waits for the events
# after it, so a pass shows both.
netlist-bist: $(NETLIST_BINARY)
	@$(call netlist_run,bist,$(NETLIST_DIR)/bist.log)
	@grep -q "^BIST STATUS .* BIST_FAIL 000 " $(NETLIST_DIR)/bist.log || { echo "no BIST_DONE read with BIST_FAIL clear"; exit 1; }
	@grep -q "^BIST EVENTS AFTER [1-9]" $(NETLIST_DIR)/bist.log || { echo "no event after BIST"; exit 1; }

# activity over the window that the run prints, then the same database at the typical corner
power_marks = $(if $(filter idle,$(1)),idle_start_ns idle_end_ns,load_start_ns load_end_ns)

$(NETLIST_DIR)/%.saif: $(NETLIST_DIR)/%.log
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "$(word 1,$(call power_marks,$*))" {print $$3}' $<); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$(word 2,$(call power_marks,$*))" {print $$3}' $<); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "$*: no $(call power_marks,$*) in $<"; exit 1; fi; \
	/usr/bin/time -a -o $(NETLIST_DIR)/$*.activity.log -f "$* activity on the $(NETLIST_STAGE) netlist: %e s" \
		$(NETLIST_BINARY) +verilator+seed+$(NETLIST_SEED) +test=$* +period_ns=$(BENCH_PERIOD_NS) \
		+saif=$(NETLIST_DIR)/$*.full.saif +saif_from_ns=$$from +saif_to_ns=$$to > $(NETLIST_DIR)/$*.activity.log 2>&1; \
	grep "^ACTIVITY\| netlist: " $(NETLIST_DIR)/$*.activity.log; \
	python3 scripts/saif_window.py $(NETLIST_DIR)/$*.full.saif $(NETLIST_DIR)/$*.activity.log $@.partial && mv $@.partial $@
	@rm -f $(NETLIST_DIR)/$*.full.saif

$(NETLIST_DIR)/%.power.txt: $(NETLIST_DIR)/%.saif scripts/power.tcl
	@POWER_ODB=$(FLOW_OUT)/$(NETLIST_STAGE).odb POWER_SAIF=$< POWER_SCOPE=netlist_tb/bench/dut POWER_SDC='$(POWER_SDC)' \
		POWER_REPORT=$@.partial openroad -no_init -exit -threads $(NETLIST_THREADS) scripts/power.tcl \
		> $(NETLIST_DIR)/$*.power.log 2>&1 || { tail -20 $(NETLIST_DIR)/$*.power.log; exit 1; }
	@mv $@.partial $@

power: $(foreach run,$(POWER_RUNS),$(NETLIST_DIR)/$(run).power.txt)
	@python3 scripts/power_table.py --stage $(NETLIST_STAGE) --commit "$$(git describe --always --dirty)" \
		--full $(NETLIST_DIR)/workload.power.txt $(foreach limit,$(POWER_LIMITS),--limit $(limit)) \
		$(foreach run,$(POWER_RUNS),$(NETLIST_DIR)/$(run).power.txt) | tee $(NETLIST_DIR)/power.txt; \
	exit $${PIPESTATUS[0]}

# no macro enabled at a clock edge that neither reads nor writes, over the whole workload run
sram-enables: $(NETLIST_DIR)/workload.log
	@python3 scripts/sram_enables.py $<

sram-enables-fault: $(BUILD)/netlist/$(NETLIST_STAGE)/netlist.v
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory NETLIST_STAGE=$(NETLIST_STAGE) NETLIST_FAULT=men_high $(BUILD)/netlist/$(NETLIST_STAGE)-men_high/workload.log
	@if python3 scripts/sram_enables.py $(BUILD)/netlist/$(NETLIST_STAGE)-men_high/workload.log; then \
	  echo "men_high: the enable check passed a macro with A_MEN tied high"; exit 1; fi

# the clock gate monitor binds inside the netlist, so it goes into a binary of its own and the
# power, bist and enable runs keep theirs
NETLIST_GATE_DIR = $(NETLIST_DIR)/gates
NETLIST_GATE_BINARY = $(NETLIST_GATE_DIR)/obj/netlist_gate_tb

.PHONY: netlist-gate-bench netlist-idle-reset-fault

$(NETLIST_GATE_BINARY): $(netlist_inputs) tests/netlist/clock_gates.sv
	@echo "building the $(NETLIST_STAGE) netlist bench with the clock gate monitor"
	$(call netlist_build,$(NETLIST_GATE_DIR),netlist_gate_tb,tests/netlist/clock_gates.sv)

netlist-gate-bench: private NETLIST_BINARY = $(NETLIST_GATE_BINARY)
netlist-gate-bench: $(NETLIST_GATE_BINARY)
	@$(call netlist_run,$(RUN),$(NETLIST_GATE_DIR)/$(RUN).log)

netlist-idle-reset-fault: $(BUILD)/netlist/$(NETLIST_STAGE)/netlist.v
	@rm -f $(BUILD)/netlist/$(NETLIST_STAGE)-gate_high/gates/sorter_idle_reset.log.partial
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory NETLIST_STAGE=$(NETLIST_STAGE) NETLIST_FAULT=gate_high \
	    netlist-gate-bench RUN=sorter_idle_reset; then \
	  echo "gate_high: the idle run passed with a clock gate held open"; exit 1; fi
	@grep "gated clocks rose" $(BUILD)/netlist/$(NETLIST_STAGE)-gate_high/gates/sorter_idle_reset.log.partial \
	  || { echo "gate_high: the idle run failed, but not on the open gate"; exit 1; }

.PHONY: netlist-idle-reset
netlist-idle-reset:
	@$(MAKE) --no-print-directory netlist-gate-bench RUN=sorter_idle_reset
	@grep "clock gates" $(NETLIST_GATE_DIR)/sorter_idle_reset.log
