# flat timing of the engine with every slice instance in place, and the project's own layout figures

FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_libs_slow = $(SLOW_LIBS)
flat_libs_fast = $(FAST_LIBS)

# the slice's netlist and parasitics come from the stage that its views are written from
FLAT_SLICE_STAGE ?= $(VIEW_STAGE)
FLAT_ENGINE_STAGE ?= eco
FLAT_SLICE_DB ?= $(BUILD)/ire_slice/$(FLAT_SLICE_STAGE).odb
FLAT_ENGINE_DB ?= $(BUILD)/ire_engine/$(FLAT_ENGINE_STAGE).odb
flat_clocks = $(if $(filter floorplan place,$(FLAT_SLICE_STAGE) $(FLAT_ENGINE_STAGE)),ideal,propagated)

$(FLAT)/ire_slice.v: $(FLAT_SLICE_DB) flow/flat/parasitics.tcl
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,ire_slice)" SLOW_LIBS="$(SLOW_LIBS)" \
	MACRO_LIBS="$(call macro_libs,ire_slice)" PLATFORM_DIR=$(PLATFORM_DIR) FLAT_FROM=$< \
	FLAT_SPEF=$(FLAT)/ire_slice.spef FLAT_NETLIST=$@ \
	$(call pnr_command,flow/flat/parasitics.tcl,$(FLAT)/ire_slice_parasitics.log) > /dev/null

$(FLAT)/ire_engine.v: $(FLAT_ENGINE_DB) flow/flat/parasitics.tcl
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

# layout figures from the routed levels, the slice's starting utilization from its placement (the eco stage's hold
# buffers take it to about 74%), and clock arrivals from the flat runs in the functional mode
FIGURE_STAGE ?= route
SLICE_FIGURE_DB ?= $(BUILD)/ire_slice/$(FLAT_SLICE_STAGE).odb
ENGINE_FIGURE_DB ?= $(BUILD)/ire_engine/$(FLAT_ENGINE_STAGE).odb
SLICE_FIGURE_DEF = $(SLICE_FIGURE_DB:.odb=.def)
ENGINE_FIGURE_DEF = $(ENGINE_FIGURE_DB:.odb=.def)
FIGURE_ARRIVALS := $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner)/clock_arrivals.tsv)
$(FIGURE_ARRIVALS): $(FLAT)/%/clock_arrivals.tsv: $(FLAT)/%/setup_wns.rpt

# each stage writes its DEF beside its database
figures: $(SLICE_FIGURE_DB) $(ENGINE_FIGURE_DB) $(FIGURE_ARRIVALS)
	@status=0; \
	python3 scripts/figures.py utilization --def $(BUILD)/ire_slice/place.def --settings flow/slice/settings.tcl \
		--lef $(CELL_LEFS) $(call macro_lefs,ire_slice) || status=1; \
	python3 scripts/figures.py channels --def $(ENGINE_FIGURE_DEF) --settings flow/engine/settings.tcl \
		--lef $(CELL_LEFS) $(call macro_lefs,ire_engine) $(SLICE_LEF) || status=1; \
	python3 scripts/figures.py slvt --slice-def $(SLICE_FIGURE_DEF) --engine-def $(ENGINE_FIGURE_DEF) || status=1; \
	python3 scripts/figures.py clocks --arrivals $(FIGURE_ARRIVALS) --sdc constraints/ire_engine_func.sdc || status=1; \
	exit $$status
.PHONY: figures

# every figure must refuse a layout or an arrival list that it cannot read
figures-cases:
	@mkdir -p $(FLAT)
	@python3 scripts/figures.py utilization --def tests/cases/figures_unreadable.def --settings flow/slice/settings.tcl \
		--lef $(CELL_LEFS) > $(FLAT)/cases_utilization.txt || test $$? -eq 1
	@python3 scripts/figures.py channels --def tests/cases/figures_unreadable.def --settings flow/engine/settings.tcl \
		--lef $(CELL_LEFS) > $(FLAT)/cases_channels.txt || test $$? -eq 1
	@python3 scripts/figures.py slvt --slice-def tests/cases/figures_unreadable.def --engine-def $(FLAT)/missing.def \
		> $(FLAT)/cases_slvt.txt || test $$? -eq 1
	@python3 scripts/figures.py clocks --arrivals tests/cases/clock_arrivals_unparsed.tsv --sdc constraints/ire_engine_func.sdc \
		> $(FLAT)/cases_clocks.txt || test $$? -eq 1
	@python3 scripts/figures.py clocks --arrivals tests/cases/clock_arrivals_ideal.tsv --sdc constraints/ire_engine_func.sdc \
		> $(FLAT)/cases_ideal.txt || test $$? -eq 1
	@grep -q "utilization cannot be measured: .*unknown statement: SCANCHAINS" $(FLAT)/cases_utilization.txt
	@grep -q "channels cannot be measured: .*unknown statement: SCANCHAINS" $(FLAT)/cases_channels.txt
	@grep -q "slvt cannot be measured: .*unknown statement: SCANCHAINS" $(FLAT)/cases_slvt.txt
	@grep -q "clocks cannot be measured: .*clock_arrivals_unparsed.tsv:7: not read" $(FLAT)/cases_clocks.txt
	@grep -q "clocks cannot be measured: .*not taken with propagated clocks" $(FLAT)/cases_ideal.txt
	@echo "figures-cases: every bad input refused"
.PHONY: figures-cases

# long buses: worst setup slack in the functional mode at the slow corner, and the metal of their paths
$(FLAT)/buses.txt: $(FLAT)/func_slow/setup_wns.rpt $(SLICE_FIGURE_DB) $(ENGINE_FIGURE_DB) scripts/buses.py
	@python3 scripts/buses.py --reports $(FLAT)/func_slow/buses --engine-def $(ENGINE_FIGURE_DEF) \
		--slice-def $(SLICE_FIGURE_DEF) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@echo "buses: $@"
buses: $(FLAT)/buses.txt
.PHONY: buses

# the bus report must refuse a pattern list that it cannot read
buses-cases:
	@mkdir -p $(FLAT)
	@python3 scripts/buses.py --reports tests/cases/buses_unparsed --engine-def $(FLAT)/missing.def \
		--slice-def $(FLAT)/missing.def > $(FLAT)/cases_buses.txt || test $$? -eq 1
	@grep -q "patterns.tsv:2: not read" $(FLAT)/cases_buses.txt
	@echo "buses-cases: the bad input refused"
.PHONY: buses-cases

flat-cases: flat-timing-cases figures-cases buses-cases
.PHONY: flat-cases
