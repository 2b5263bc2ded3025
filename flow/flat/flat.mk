# flat timing of the engine with every slice instance in place, and the project's own layout figures

FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_libs_slow = $(SLOW_LIBS)
flat_libs_fast = $(FAST_LIBS)

# the slice's netlist and parasitics come from the stage that its views are written from
FLAT_SLICE_STAGE ?= $(VIEW_STAGE)
FLAT_ENGINE_STAGE ?= route
flat_clocks = $(if $(filter floorplan place,$(FLAT_SLICE_STAGE) $(FLAT_ENGINE_STAGE)),ideal,propagated)

$(FLAT)/ire_slice.v: $(BUILD)/ire_slice/$(FLAT_SLICE_STAGE).odb flow/flat/parasitics.tcl
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,ire_slice)" SLOW_LIBS="$(SLOW_LIBS)" \
	MACRO_LIBS="$(call macro_libs,ire_slice)" PLATFORM_DIR=$(PLATFORM_DIR) FLAT_FROM=$< \
	FLAT_SPEF=$(FLAT)/ire_slice.spef FLAT_NETLIST=$@ \
	$(call pnr_command,flow/flat/parasitics.tcl,$(FLAT)/ire_slice_parasitics.log) > /dev/null

$(FLAT)/ire_engine.v: $(BUILD)/ire_engine/$(FLAT_ENGINE_STAGE).odb flow/flat/parasitics.tcl
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,ire_engine) $(SLICE_LEF)" \
	SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(call macro_libs,ire_engine) $(SLICE_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_FROM=$< FLAT_SPEF=$(FLAT)/ire_engine.spef FLAT_NETLIST=$@ \
	$(call pnr_command,flow/flat/parasitics.tcl,$(FLAT)/ire_engine_parasitics.log) > /dev/null

# one session for each mode and corner
define flat_run
$(FLAT)/$(1)_$(2)/setup_wns.rpt: $(FLAT)/ire_slice.v $(FLAT)/ire_engine.v flow/flat/flat_timing.tcl constraints/ire_engine_$(1).sdc
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) $(2), clocks $$(flat_clocks)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$$(@D) FLAT_CLOCKS=$$(flat_clocks) \
	FLAT_LIBS="$$(flat_libs_$(2))" MACRO_LIBS="$$(call macro_libs,ire_engine) $$(call macro_libs,ire_slice)" \
	SLICE_NETLIST=$(FLAT)/ire_slice.v SLICE_SPEF=$(FLAT)/ire_slice.spef \
	ENGINE_NETLIST=$(FLAT)/ire_engine.v ENGINE_SPEF=$(FLAT)/ire_engine.spef \
	$$(call pnr_command,flow/flat/flat_timing.tcl,$$(@D)/flat_timing.log) > /dev/null || { tail -20 $$(@D)/flat_timing.log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/setup_wns.rpt))
	@python3 scripts/flat_summary.py --reports $(FLAT) | tee $(FLAT)/summary.txt
.PHONY: flat-timing

# the summary must refuse a report with a line that it cannot read, and a missing report
flat-timing-cases:
	@mkdir -p $(FLAT)
	@python3 scripts/flat_summary.py --reports tests/cases/flat_timing_unparsed --runs func_slow \
		> $(FLAT)/cases_unparsed.txt || test $$? -eq 1
	@grep -q "setup_boundary.rpt:14: not read" $(FLAT)/cases_unparsed.txt
	@python3 scripts/flat_summary.py --reports tests/cases/flat_timing_missing --runs func_slow \
		> $(FLAT)/cases_missing.txt || test $$? -eq 1
	@grep -q "hold_tns.rpt: No such file" $(FLAT)/cases_missing.txt
	@echo "flat-timing-cases: both bad inputs refused"
.PHONY: flat-timing-cases
