# four-state simulation in Icarus

FOUR_STATE_DIR := $(BUILD)/four_state
FOUR_STATE_DESIGN ?= rtl
FOUR_STATE_FAULTS := tests/faults/event_valid_without_reset.patch tests/four_state/event_data_loaded_late.patch \
	tests/four_state/event_start_on_ready_low.patch

# rtl, synth, or a flow stage whose database is written out as a netlist (place, cts, finish)
ifeq ($(FOUR_STATE_DESIGN),rtl)
four_state_inputs :=
four_state_design = $(wildcard tb/cells/*.v) $(BENCH_RTL)
else
ifeq ($(FOUR_STATE_DESIGN),synth)
four_state_netlist := $(FLOW_OUT)/synth/dursley_chip.v
else
four_state_netlist := $(FOUR_STATE_DIR)/$(FOUR_STATE_DESIGN).v
endif
four_state_inputs := $(FOUR_STATE_DIR)/liberty_cells.v $(four_state_netlist)
four_state_design = $(four_state_inputs) tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_dlhrq_1.v
endif

# Concurrent assertions are dropped because Icarus cannot build them. The run passes on a PASS line and
# a zero exit of vvp, so a crash or a missing line fails it.
define four_state_sim
{ mkdir -p $(FOUR_STATE_DIR); \
  printf '+timescale+1ns/1ps\n' > $(FOUR_STATE_DIR)/timescale.cf; \
  start=$$(date +%s); \
  iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -c $(FOUR_STATE_DIR)/timescale.cf -s four_state_tb \
    -o $(FOUR_STATE_DIR)/$(1).vvp $(BENCH_SRAMS) $(2) tests/four_state/four_state_tb.sv \
    > $(FOUR_STATE_DIR)/$(1).build.log 2>&1 \
    || { grep -v "sorry: constant selects" $(FOUR_STATE_DIR)/$(1).build.log | tail -20; false; } \
  && { vvp -n $(FOUR_STATE_DIR)/$(1).vvp > $(FOUR_STATE_DIR)/$(1).log 2>&1; status=$$?; \
    grep -v 'finish called\|^FATAL\|Time:' $(FOUR_STATE_DIR)/$(1).log | tail -12; \
    echo "four-state $(1): $$(( $$(date +%s) - start )) s"; \
    [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1).log; }; }
endef

.PHONY: four-state four-state-fault

four-state: $(four_state_inputs)
	@$(call four_state_sim,$(FOUR_STATE_DESIGN),$(four_state_design))

# RTL copies with one bug each, which must all fail: evt_valid without reset, event words written from
# an unknown register, and no event started
four-state-fault:
	@for fault in $(FOUR_STATE_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  rm -rf $(FOUR_STATE_DIR)/$$name; \
	  mkdir -p $(FOUR_STATE_DIR)/$$name; \
	  cp -r design.json rtl $(FOUR_STATE_DIR)/$$name/; \
	  patch -s -p1 -d $(FOUR_STATE_DIR)/$$name < $$fault || exit 1; \
	  if $(call four_state_sim,$$name,$(wildcard tb/cells/*.v) $(addprefix $(FOUR_STATE_DIR)/$$name/,$(BENCH_RTL))); then \
	    echo "the four-state simulation passed $$fault"; exit 1; fi; \
	done

# Standard cells and pads come from the kit's Liberty. The clock gate is left out by the reader and the
# latch is replaced, so both take the models in tb/cells.
$(FOUR_STATE_DIR)/liberty_cells.v: tb/four_state.mk
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  delete sg13g2_dlhrq_1; write_verilog -noattr $@"

$(FOUR_STATE_DIR)/%.v: $(FLOW_OUT)/%.odb scripts/four_state_netlist.tcl
	@mkdir -p $(@D)
	FOUR_STATE_ODB=$< FOUR_STATE_NETLIST=$@ openroad -no_init -exit scripts/four_state_netlist.tcl > $(@:.v=.netlist.log) 2>&1
