# Aisle-DEMOD build: model cases, bench, flow stages and sign-off.
# Each stage is redone when the content of its inputs changes.

DESIGN := aisle_demod
BUILD := build/$(DESIGN)
THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)
export TMPDIR := /tmp

RTL := $(wildcard rtl/*.sv)
LIB := flow/lib/kit.tcl flow/lib/stage.tcl flow/aisle_demod/setup.tcl
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: all ci cases bench synth floorplan place groute early check-floorplan picture idle-power signoff clean FORCE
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
	@scripts/stamp.sh $@ $(BUILD)/1_synth.v $(LIB) $(SDC) flow/aisle_demod/floorplan.tcl flow/aisle_demod/power.tcl

$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/2_floorplan.odb $(LIB) $(SDC) flow/aisle_demod/place.tcl flow/aisle_demod/scan.tcl

# stages
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	mkdir -p $(BUILD)/reports $(BUILD)/logs
	yosys -c flow/aisle_demod/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; false)
	tail -3 $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(OPENROAD) flow/aisle_demod/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; false)
	grep -E "outline|scan flops" $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(OPENROAD) flow/aisle_demod/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || (tail -20 $(BUILD)/logs/3_place.log; false)
	cat $(BUILD)/reports/3_place.rpt

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# global route of the placed design, for the congestion figures
groute: $(BUILD)/3_place.odb
	$(OPENROAD) flow/aisle_demod/groute.tcl > $(BUILD)/logs/4_groute.log 2>&1 || (tail -20 $(BUILD)/logs/4_groute.log; false)
	cat $(BUILD)/reports/4_groute.rpt

# idle standard-cell power against the workload's
idle-power: $(BUILD)/3_place.odb
	scripts/idle_power.sh 3_place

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

# The CI test command: function checks beside the flow through placement,
# then early sign-off and the floorplan check.
ci:
	scripts/ci.sh
