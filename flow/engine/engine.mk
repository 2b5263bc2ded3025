# engine top: the slice as a hard macro, stage aliases, picture, checks and early sign-off

ENGINE := $(BUILD)/ire_engine
ENGINE_WORK := $(BUILD)/flow_engine

# the slice's views: its abstract and slow timing view, written from the slice's own layout
export SLICE_LEF ?= $(BUILD)/ire_slice/views/ire_slice.lef
export SLICE_LIB ?= $(BUILD)/ire_slice/views/ire_slice_slow.lib
export SLICE_LIB_FAST ?= $(BUILD)/ire_slice/views/ire_slice_fast.lib
# the slice's layout for the top's GDS, merged where it exists
export SLICE_GDS ?= $(BUILD)/ire_slice/final.gds

# The slice's views are written again whenever its eco stage runs, so the top's stages read their content stamps,
# and a view that comes out the same redoes nothing.
slice_view_sha = $(call src_sha,ire_engine,$(1))
$(foreach view,$(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FAST),$(eval $(call slice_view_sha,$(view)): $(view)))
$(ENGINE)/floorplan.odb: $(call slice_view_sha,$(SLICE_LEF) $(SLICE_LIB))
$(ENGINE)/cts.odb: $(call slice_view_sha,$(SLICE_LIB_FAST))
# the top's own hook for setup repair after placement, whose name no stage pattern of the slice takes
$(ENGINE)/place.odb: $(call src_sha,ire_engine,tools/hooks/engine_place_repair.tcl)
$(ENGINE)/final.gds: $(wildcard $(SLICE_GDS))

synth-engine: synth-ire_engine
floorplan-engine: floorplan-ire_engine
place-engine: place-ire_engine
cts-engine: cts-ire_engine
route-engine: route-ire_engine
final-engine: final-ire_engine
picture-engine: $(ENGINE)/place.png
picture-route-engine: $(ENGINE)/route.png
.PHONY: synth-engine floorplan-engine place-engine cts-engine route-engine final-engine picture-engine picture-route-engine

# project checks of the placed top
check-floorplan-engine: $(ENGINE)/place.odb
	python3 scripts/check_floorplan_engine.py --def $(ENGINE)/place.def --lef $(TECH_LEF) $(CELL_LEFS) \
		$(call macro_lefs,ire_engine) $(SLICE_LEF) --settings flow/engine/settings.tcl
.PHONY: check-floorplan-engine

# the check must refuse a bad layout and a DEF that it cannot read
check-floorplan-engine-cases:
	@mkdir -p $(ENGINE_WORK)
	@python3 scripts/check_floorplan_engine.py --def tests/cases/floorplan_engine_bad.def --settings flow/engine/settings.tcl \
		--lef $(TECH_LEF) $(call macro_lefs,ire_engine) $(SLICE_LEF) > $(ENGINE_WORK)/check_bad.txt || test $$? -eq 1
	@grep -q "check_floorplan_engine: FAIL" $(ENGINE_WORK)/check_bad.txt
	@grep -q "u_slice_sw is placed N, not FS" $(ENGINE_WORK)/check_bad.txt
	@grep -q "the east centre channel is .* not 0 to 8.0 um" $(ENGINE_WORK)/check_bad.txt
	@grep -q "u_slice_se lies outside the die" $(ENGINE_WORK)/check_bad.txt
	@grep -q "req_valid\[0\] is on the east edge, not the west" $(ENGINE_WORK)/check_bad.txt
	@grep -q "irq is on M8" $(ENGINE_WORK)/check_bad.txt
	@python3 scripts/check_floorplan_engine.py --def tests/cases/floorplan_engine_unreadable.def --settings flow/engine/settings.tcl \
		--lef $(TECH_LEF) $(SLICE_LEF) > $(ENGINE_WORK)/check_unreadable.txt || test $$? -eq 1
	@grep -q "cannot check" $(ENGINE_WORK)/check_unreadable.txt
	@echo "check-floorplan-engine-cases: both bad inputs refused"
.PHONY: check-floorplan-engine-cases

early-engine: $(ENGINE)/place.odb views-ire_slice
	signoff run signoff/ire_engine.toml --early $(ENGINE)/place.def --out $(ENGINE_WORK)/early
.PHONY: early-engine

# synthesis of the top: the slice is a black box timed by its view
$(ENGINE)/synth.v: private synth_command = $(SYNTH) tools/synth_engine.tcl
$(ENGINE)/synth.v: private export SYNTH_EXTRA_LIBS = $(SLICE_LIB)
$(ENGINE)/synth.v: $(call src_sha,ire_engine,tools/synth_engine.tcl) $(call slice_view_sha,$(SLICE_LIB))

# equivalence of the placed top with its RTL, the slices as black boxes compared at their pins
equiv-ire_engine: $(ENGINE)/place.odb
	@work=$$(realpath $(BUILD))/ire_engine/equiv; \
	rm -rf $$work && mkdir -p $$work/in && \
	NETLIST_FROM=$(ENGINE)/place.odb NETLIST_OUT=$$work/in/net.v \
	$(call pnr_command,flow/slice/netlist.tcl,$$work/netlist.log) > /dev/null && \
	cp -r $(ENGINE)/stages $$work/in/stages && \
	$(call equiv_env,ire_engine) EQ_LIBS="$(SLOW_LIBS) $(call macro_libs,ire_engine) $$(realpath $(SLICE_LIB))" \
	EQ_BLACKBOXES=ire_slice EQ_CLOCKS="clk axi_clk" EQ_RESET="rst_n: 0, axi_rst_n: 0" EQ_WORK=$$work $(equiv_command)
.PHONY: equiv-ire_engine

# hand-off views of the top, from its final layout: netlist with the scan ports, parasitics of each corner as the
# eco stage extracted them, and the constraints of both modes
ENGINE_VIEWS := $(ENGINE)/views
$(ENGINE_VIEWS)/ire_engine.v: $(ENGINE)/final.odb flow/slice/netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_FROM=$< NETLIST_OUT=$@ NETLIST_KEEP_SCAN=1 $(call pnr_command,flow/slice/netlist.tcl,$(@D)/netlist.log) > /dev/null

$(ENGINE_VIEWS)/ire_engine_%.spef: $(ENGINE)/final.odb
	@mkdir -p $(@D)
	@cp $(ENGINE)/eco_$*.spef $@

$(ENGINE_VIEWS)/ire_engine_%.sdc: constraints/ire_engine_%.sdc
	@mkdir -p $(@D)
	@cp $< $@

views-ire_engine: $(ENGINE)/final.gds $(ENGINE_VIEWS)/ire_engine.v $(ENGINE_VIEWS)/ire_engine_slow.spef \
	$(ENGINE_VIEWS)/ire_engine_fast.spef $(ENGINE_VIEWS)/ire_engine_func.sdc $(ENGINE_VIEWS)/ire_engine_shift.sdc
views-engine: views-ire_engine
.PHONY: views-ire_engine views-engine
