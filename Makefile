# Aisle-DEMOD build: model cases, bench, flow stages and sign-off.
# Each stage is redone when the content of its inputs changes.

DESIGN := aisle_demod
BUILD := build/$(DESIGN)
THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# The detailed router's memory grows with its threads: run12 peaked at
# 41.9 GB in the detailed route and 45.2 GB in the ECO with 10 threads on a
# 48 GB machine. Both stages run with their own pinned count.
ROUTE_THREADS ?= 8
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)

# wall time and peak memory of each stage, appended to logs/resources.txt
MEASURE = /usr/bin/time -a -o $(BUILD)/logs/resources.txt -f "$(1) %e s %M KB"
export TMPDIR := /tmp

RTL := $(wildcard rtl/*.sv)
LIB := flow/lib/kit.tcl flow/lib/stage.tcl flow/aisle_demod/setup.tcl
SDC := constraints/func.sdc constraints/shift.sdc
# The flow's stages read only the func constraints.
FLOW_SDC := constraints/func.sdc

.PHONY: all ci cases bench synth floorplan place cts groute early check-floorplan picture idle-power signoff clean FORCE
all: place

# test cases from the bit-exact model
cases:
	python3 model/make_cases.py

rtl/sincos_rom.sv: scripts/gen_sincos.py
	python3 scripts/gen_sincos.py $@

# testbench on the RTL
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

# stage input stamps
$(BUILD)/stamps/synth: FORCE
	@scripts/stamp.sh $@ $(RTL) $(LIB) flow/aisle_demod/synth.tcl

$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	@scripts/stamp.sh $@ $(BUILD)/1_synth.v $(LIB) $(FLOW_SDC) flow/aisle_demod/floorplan.tcl flow/aisle_demod/power.tcl

$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/2_floorplan.odb $(LIB) $(FLOW_SDC) flow/aisle_demod/place.tcl flow/aisle_demod/scan.tcl

$(BUILD)/stamps/tree: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/3_place.odb $(LIB) $(FLOW_SDC) flow/lib/clock.tcl flow/aisle_demod/cts.tcl

$(BUILD)/stamps/cts: $(BUILD)/4_1_tree.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/4_1_tree.odb $(LIB) $(FLOW_SDC) flow/lib/clock.tcl flow/aisle_demod/cts_repair.tcl flow/aisle_demod/scan_order.tcl

# stages
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(call MEASURE,1_synth) yosys -c flow/aisle_demod/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; false)
	tail -3 $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call MEASURE,2_floorplan) $(OPENROAD) flow/aisle_demod/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; false)
	grep -E "outline|scan flops" $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call MEASURE,3_place) $(OPENROAD) flow/aisle_demod/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || (tail -20 $(BUILD)/logs/3_place.log; false)
	cat $(BUILD)/reports/3_place.rpt

$(BUILD)/4_1_tree.odb: $(BUILD)/stamps/tree
	$(call MEASURE,4_1_tree) $(OPENROAD) flow/aisle_demod/cts.tcl > $(BUILD)/logs/4_1_tree.log 2>&1 || (tail -20 $(BUILD)/logs/4_1_tree.log; false)
	grep -E "^(region|clk_dsp flops|gate|tap|trunk)" $(BUILD)/logs/4_1_tree.log

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(call MEASURE,4_cts) $(OPENROAD) flow/aisle_demod/cts_repair.tcl > $(BUILD)/logs/4_cts.log 2>&1 || (tail -20 $(BUILD)/logs/4_cts.log; false)
	cat $(BUILD)/reports/4_cts.rpt

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb

# global route of the placed design, for the congestion figures
groute: $(BUILD)/3_place.odb
	$(OPENROAD) flow/aisle_demod/groute.tcl > $(BUILD)/logs/4_groute.log 2>&1 || (tail -20 $(BUILD)/logs/4_groute.log; false)
	cat $(BUILD)/reports/4_groute.rpt

# routing, fill and hand-off views after the clock tree
.PHONY: route eco drc finish gds views

$(BUILD)/stamps/global_route: $(BUILD)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/4_cts.odb $(LIB) $(FLOW_SDC) flow/aisle_demod/route.tcl

$(BUILD)/stamps/detailed_route: $(BUILD)/5_1_groute.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/5_1_groute.odb $(LIB) flow/aisle_demod/route.tcl

$(BUILD)/stamps/eco: $(BUILD)/5_route.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/5_route.odb $(LIB) $(FLOW_SDC) flow/lib/clock.tcl flow/aisle_demod/eco.tcl

$(BUILD)/stamps/drc: $(BUILD)/5_2_eco.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/5_2_eco.odb $(BUILD)/reports/5_2_eco_drc.rpt $(LIB) flow/aisle_demod/drc_repair.tcl
$(BUILD)/stamps/finish: $(BUILD)/5_3_drc.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/5_3_drc.odb $(LIB) $(FLOW_SDC) flow/aisle_demod/finish.tcl flow/aisle_demod/finish_swap.tcl

$(BUILD)/stamps/gds: $(BUILD)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/6_final.def scripts/gds.py

$(BUILD)/stamps/views: $(BUILD)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.slow.spef $(BUILD)/6_final.fast.spef $(LIB) $(SDC) flow/aisle_demod/views.tcl

$(BUILD)/5_1_groute.odb: $(BUILD)/stamps/global_route
	ROUTE_STEP=global $(call MEASURE,5_1_groute) $(OPENROAD) flow/aisle_demod/route.tcl > $(BUILD)/logs/5_1_groute.log 2>&1 || (tail -20 $(BUILD)/logs/5_1_groute.log; false)
	grep -A11 "GRT-0096" $(BUILD)/logs/5_1_groute.log
	cat $(BUILD)/reports/5_1_groute.rpt

$(BUILD)/5_route.odb: $(BUILD)/stamps/detailed_route
	ROUTE_STEP=detailed $(call MEASURE,5_2_route) $(OPENROAD_ROUTE) flow/aisle_demod/route.tcl > $(BUILD)/logs/5_2_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_2_route.log; false)
	grep "DRT-0199" $(BUILD)/logs/5_2_route.log | tail -1

$(BUILD)/5_2_eco.odb: $(BUILD)/stamps/eco
	ECO_STEP=extract $(call MEASURE,5_3_eco_extract) $(OPENROAD) flow/aisle_demod/eco.tcl > $(BUILD)/logs/5_3_eco_extract.log 2>&1 || (tail -20 $(BUILD)/logs/5_3_eco_extract.log; false)
	ECO_STEP=repair $(call MEASURE,5_3_eco_repair) $(OPENROAD) flow/aisle_demod/eco.tcl > $(BUILD)/logs/5_3_eco_repair.log 2>&1 || (tail -20 $(BUILD)/logs/5_3_eco_repair.log; false)
	grep -A3 -E "(before the ECO|after the repair)" $(BUILD)/logs/5_3_eco_repair.log
	grep -E "^(hold cells added|ECO:)" $(BUILD)/logs/5_3_eco_repair.log
	ECO_STEP=route $(call MEASURE,5_3_eco_route) $(OPENROAD_ROUTE) flow/aisle_demod/eco.tcl > $(BUILD)/logs/5_3_eco_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_3_eco_route.log; false)
	grep "DRT-0199" $(BUILD)/logs/5_3_eco_route.log | tail -1

$(BUILD)/5_3_drc.odb: $(BUILD)/stamps/drc
	$(call MEASURE,5_4_drc) $(OPENROAD_ROUTE) flow/aisle_demod/drc_repair.tcl > $(BUILD)/logs/5_4_drc.log 2>&1 || (tail -20 $(BUILD)/logs/5_4_drc.log; false)
	grep -E "^route repair|DRT-0199" $(BUILD)/logs/5_4_drc.log | tail -2
$(BUILD)/6_final.odb: $(BUILD)/stamps/finish
	$(call MEASURE,6_finish) $(OPENROAD) flow/aisle_demod/finish.tcl > $(BUILD)/logs/6_finish.log 2>&1 || (tail -20 $(BUILD)/logs/6_finish.log; false)
	cat $(BUILD)/reports/6_final.rpt
	$(call MEASURE,6_finish_swap) $(OPENROAD) flow/aisle_demod/finish_swap.tcl > $(BUILD)/logs/6_finish_swap.log 2>&1 || (tail -20 $(BUILD)/logs/6_finish_swap.log; false)
	grep -E "(before|after) the swaps" $(BUILD)/logs/6_finish_swap.log

KIT := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_VIEWS := $(KIT)/KLayout/asap7.lyt $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef $(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(addprefix $(KIT)/lef/,fakeram7_256x256.lef fakeram7_256x32.lef fakeram7_128x64.lef fakeregfile_128x64.lef)

$(BUILD)/6_final.gds: $(BUILD)/stamps/gds
	$(call MEASURE,6_gds) $$PYTHON_EXE scripts/gds.py $(BUILD)/6_final.def $@ $(KIT_VIEWS) > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; false)
	tail -1 $(BUILD)/logs/6_gds.log

# Each corner's timing model and SPEF and each mode's SDC come from a
# session of their own. The slow session also writes the abstract and the
# netlist.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN).,gds lef v slow.lib fast.lib slow.spef fast.spef func.sdc shift.sdc)

$(VIEWS)/$(DESIGN).slow.lib $(VIEWS)/$(DESIGN).slow.spef $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(BUILD)/stamps/views
	VIEW=slow $(call MEASURE,7_views_slow) $(OPENROAD) flow/aisle_demod/views.tcl > $(BUILD)/logs/7_views_slow.log 2>&1 || (tail -20 $(BUILD)/logs/7_views_slow.log; false)

$(VIEWS)/$(DESIGN).fast.lib $(VIEWS)/$(DESIGN).fast.spef &: $(BUILD)/stamps/views
	VIEW=fast $(call MEASURE,7_views_fast) $(OPENROAD) flow/aisle_demod/views.tcl > $(BUILD)/logs/7_views_fast.log 2>&1 || (tail -20 $(BUILD)/logs/7_views_fast.log; false)

$(VIEWS)/$(DESIGN).%.sdc: $(BUILD)/stamps/views
	VIEW=$* $(call MEASURE,7_views_$*) $(OPENROAD) flow/aisle_demod/views.tcl > $(BUILD)/logs/7_views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/7_views_$*.log; false)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
drc: $(BUILD)/5_3_drc.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# the Liberty and abstract views against flat timing of the routed
# netlist, at both corners (RUN names the run in the table)
.PHONY: view-check
view-check: $(VIEW_FILES)
	THREADS=$(THREADS) RUN="$(RUN)" scripts/view_check.sh

# idle standard-cell power against the workload's
idle-power: $(BUILD)/3_place.odb
	scripts/idle_power.sh 3_place

# gate latency, leaf insertion and skew by clock, region and corner
# (STAGE, default 6_final; ODB names another database)
.PHONY: clock-report
clock-report: STAGE = 6_final
clock-report:
	STAGE=$(STAGE) $(OPENROAD) scripts/clock_report.tcl

# scan shift through all sixteen chains of a netlist (SCAN_NETLIST)
SCAN_NETLIST ?= $(BUILD)/6_final.v
.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST)

# own checks of targets that sign-off does not measure (STAGE picks the
# database, 6_final by default)
.PHONY: four-state slvt-share utilization
four-state:
	scripts/four_state.sh

slvt-share:
	openroad -exit -no_init -threads 2 scripts/slvt_share.tcl

utilization:
	openroad -exit -no_init -threads 2 scripts/utilization.tcl

# constraints and taps on the placed design
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff/early

# floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# layout picture of a stage that is already built (STAGE, default 3_place)
STAGE ?= 3_place
picture:
	STAGE=$(STAGE) $(OPENROAD) scripts/write_def.tcl
	$$PYTHON_EXE scripts/layout_png.py $(BUILD)/$(STAGE).def runs/layout.png $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x256.lef fakeram7_256x32.lef fakeram7_128x64.lef fakeregfile_128x64.lef)

FORCE:

clean:
	rm -rf $(BUILD)

# Everything from a clean checkout to GDS, then the sign-off command and
# the project's own checks.
signoff:
	scripts/signoff.sh

# The CI test command: function checks beside the flow through placement,
# then early sign-off and the floorplan check.
ci:
	scripts/ci.sh
