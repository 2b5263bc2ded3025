# scan shift through every chain of each level's netlist, and a four-state run of each level from unknown state
# through its minimum reset

SIM_WORK := $(BUILD)/scan_sim
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(filter-out models/ICG%,$(wildcard models/*.sv))

# netlists of the latest layout stage that exists, or of SIM_STAGE
latest_stage = $(or $(SIM_STAGE),$(lastword $(foreach stage,$(STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))),place)
SLICE_NETLIST = $(SIM_WORK)/netlist/ire_slice/$(call latest_stage,ire_slice).v
ENGINE_NETLIST = $(SIM_WORK)/netlist/ire_engine/$(call latest_stage,ire_engine).v

# a netlist is written again when its stage is newer, and the stage itself is never rebuilt from here
$(SIM_WORK)/netlist/%.v: private THREADS := $(SIM_THREADS)
$(SIM_WORK)/netlist/%.v: FORCE
	@test -f $(BUILD)/$*.odb || { echo "no layout stage $(BUILD)/$*.odb to simulate"; exit 1; }
	@if [ ! $@ -nt $(BUILD)/$*.odb ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
		mkdir -p $(@D) && NETLIST_FROM=$(BUILD)/$*.odb NETLIST_OUT=$@ \
		$(call pnr_command,scripts/write_netlist.tcl,$(@D)/$(*F).log) > /dev/null; fi

# scan shift
scan_sim = python3 scripts/scan_shift.py --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	--simulator '$(sim_netlist_command)'
scan_bench = rtl/ire_pkg.sv tests/scan/scan_shift_check.sv tests/scan/$(1)_scan_tb.sv --bench-top $(1)_scan_tb

scan-sim-ire_slice: $(SLICE_NETLIST)
	$(scan_sim) --level ire_slice --netlist $< --bench $(call scan_bench,ire_slice) --work $(SIM_WORK)/scan_ire_slice

scan-sim-ire_engine: $(ENGINE_NETLIST) $(SLICE_NETLIST)
	$(scan_sim) --level ire_engine --netlist $(ENGINE_NETLIST) --block $(SLICE_NETLIST) \
		--bench $(call scan_bench,ire_engine) --work $(SIM_WORK)/scan_ire_engine

# the check must refuse the slice netlist with one flop's scan enable tied low, and with its scan input cut
scan-sim-ire_slice-broken: $(SLICE_NETLIST)
	@mkdir -p $(SIM_WORK)
	@$(scan_sim) --level ire_slice --netlist $< --bench $(call scan_bench,ire_slice) --break scan-enable \
		--work $(SIM_WORK)/scan_broken_enable > $(SIM_WORK)/scan_broken_enable.txt || test $$? -eq 1
	@grep -q "bits wrong at scan_out" $(SIM_WORK)/scan_broken_enable.txt
	@grep -q "^scan_shift: FAIL$$" $(SIM_WORK)/scan_broken_enable.txt
	@$(scan_sim) --level ire_slice --netlist $< --bench $(call scan_bench,ire_slice) --break scan-in \
		--work $(SIM_WORK)/scan_broken_input > $(SIM_WORK)/scan_broken_input.txt || test $$? -eq 1
	@grep -q "the scan input of .* is not connected" $(SIM_WORK)/scan_broken_input.txt
	@echo "scan-sim-ire_slice-broken: both broken chains refused"

.PHONY: scan-sim-ire_slice scan-sim-ire_engine scan-sim-ire_slice-broken

# known state after reset
reset_sim = python3 scripts/reset_sim.py --bench rtl/ire_pkg.sv tests/reset/$(1)_reset_tb.sv --bench-top $(1)_reset_tb
slice_runs = --run "pos_east=0 ready=1" --run "pos_east=1 ready=1" --run "pos_east=0 ready=0" --run "pos_east=1 ready=0"
engine_runs = --run "ready=1" --run "ready=0"

reset-sim-ire_slice:
	$(call reset_sim,ire_slice) --level ire_slice --sources $(call design_files,ire_slice) models/*.sv \
		--simulator '$(sim_reset_command)' $(slice_runs) --work $(SIM_WORK)/reset_ire_slice

reset-sim-ire_engine:
	$(call reset_sim,ire_engine) --level ire_engine --sources $(call design_files,ire_engine) models/*.sv \
		--simulator '$(sim_reset_command)' $(engine_runs) --work $(SIM_WORK)/reset_ire_engine

reset-sim-ire_slice-netlist: $(SLICE_NETLIST)
	$(call reset_sim,ire_slice) --level ire_slice --cell-models $(CELL_MODELS) --sources $(MACRO_MODELS) $< \
		--simulator '$(sim_reset_netlist_command)' $(slice_runs) --work $(SIM_WORK)/reset_ire_slice_netlist

reset-sim-ire_engine-netlist: $(ENGINE_NETLIST) $(SLICE_NETLIST)
	$(call reset_sim,ire_engine) --level ire_engine --cell-models $(CELL_MODELS) \
		--sources $(MACRO_MODELS) $(SLICE_NETLIST) $(ENGINE_NETLIST) \
		--simulator '$(sim_reset_netlist_command)' $(engine_runs) --work $(SIM_WORK)/reset_ire_engine_netlist

# the check must refuse the slice whose port queues leave out_valid out of the reset
reset-sim-ire_slice-broken:
	@mkdir -p $(SIM_WORK)
	@$(call reset_sim,ire_slice) --level ire_slice --sources $(call design_files,ire_slice) models/*.sv \
		--replace rtl/ire_port_queue.sv=tests/cases/ire_port_queue_no_reset.sv --simulator '$(sim_reset_command)' $(slice_runs) \
		--work $(SIM_WORK)/reset_broken > $(SIM_WORK)/reset_broken.txt || test $$? -eq 1
	@grep -q "RESET unknown rec_valid" $(SIM_WORK)/reset_broken.txt
	@grep -q "^reset_sim: FAIL$$" $(SIM_WORK)/reset_broken.txt
	@echo "reset-sim-ire_slice-broken: the missing reset is found"

.PHONY: reset-sim-ire_slice reset-sim-ire_engine reset-sim-ire_slice-netlist reset-sim-ire_engine-netlist \
	reset-sim-ire_slice-broken

check-sim: scan-sim-ire_slice scan-sim-ire_engine scan-sim-ire_slice-broken reset-sim-ire_slice reset-sim-ire_engine \
	reset-sim-ire_slice-netlist reset-sim-ire_engine-netlist reset-sim-ire_slice-broken
.PHONY: check-sim
