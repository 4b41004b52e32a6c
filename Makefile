# Pulse-caller image build

SHELL := /bin/bash
export TMPDIR ?= /tmp

BUILD   ?= build
export BUILD
RTL     := $(shell cat flow/rtl.f)
DEVICE  := --85k --package CABGA381 --speed 8
SEEDS   ?= 1 2 3 4
SEED    ?= 2
PNR_JOBS ?= 4
PNR_TIMEOUT ?= 12600
PLACER  ?= static
ROUTER  ?= router1
PNR_THREADS ?= 2

# Duration states per dye chain, 7 or 8, handed to every tool that reads the RTL
PC_CHAIN_LEN := $(shell . flow/chain_len.sh && echo $$PC_CHAIN_LEN)
export PC_CHAIN_LEN

.PHONY: all test lint synth resources pack regions pnr seeds bitstream release model clean FORCE

# A stage whose check fails leaves no output behind, so the next run repeats it
.DELETE_ON_ERROR:

all: test

test:
	python3 scripts/run_tests.py ci

lint:
	bash scripts/lint.sh

# Record the content of a stage's inputs, rewriting the stamp only when it changes
$(BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@cat flow/rtl.f $(RTL) flow/synth.tcl flow/synth_map.ys | sha256sum > $@.new
	@echo "PC_CHAIN_LEN=$(PC_CHAIN_LEN)" >> $@.new
	@yosys -V >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

synth: $(BUILD)/synth/top.json

$(BUILD)/synth/top.json: $(BUILD)/synth/inputs.sha
	@echo "synthesizing top"
	yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 scripts/synth_report.py $(BUILD)/synth/stat.txt
	python3 scripts/check_copies.py $(BUILD)/synth/top.json

# Per-unit cell counts, from the netlist of the synthesis before it is flattened
resources: $(BUILD)/synth/top.json
	python3 scripts/synth_report.py --units $(BUILD)/synth/units.json --flat $(BUILD)/synth/stat.txt --markdown runs/resources.md

$(BUILD)/pnr/constraints.lpf: constraints/pins.lpf flow/timing.lpf FORCE
	@mkdir -p $(@D)
	@cat constraints/pins.lpf flow/timing.lpf > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

pack: $(BUILD)/synth/top.json $(BUILD)/pnr/constraints.lpf
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/top.json --lpf $(BUILD)/pnr/constraints.lpf \
	  --pack-only --log $(BUILD)/pnr/pack.log
	python3 scripts/pnr_report.py --pack $(BUILD)/pnr/pack.log

# Regions of the floorplan on the packed netlist, without placement
regions: $(BUILD)/synth/top.json $(BUILD)/pnr/constraints.lpf
	FLOORPLAN_COUNTS=$(BUILD)/pnr/regions.json \
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/top.json --lpf $(BUILD)/pnr/constraints.lpf \
	  --run flow/pack_regions.py --log $(BUILD)/pnr/regions.log
	python3 scripts/check_regions.py $(BUILD)/synth/units.json $(BUILD)/synth/top.json $(BUILD)/pnr/regions.json

# One seed of the full place and route
pnr: $(BUILD)/pnr/seed$(SEED)/top.config

$(BUILD)/pnr/seed%/top.config: $(BUILD)/synth/top.json $(BUILD)/pnr/constraints.lpf flow/floorplan.py
	@mkdir -p $(@D)
	@rm -f $(@D)/report.json $(@D)/clock_pins.json $(@D)/regions.json
	HOLD_CLOCK_PINS=$(@D)/clock_pins.json FLOORPLAN_COUNTS=$(@D)/regions.json \
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/top.json --lpf $(BUILD)/pnr/constraints.lpf \
	  --placer $(PLACER) --router $(ROUTER) --threads $(PNR_THREADS) --pre-place flow/floorplan.py --seed $* --textcfg $@.tmp \
	  --report $(@D)/report.json --detailed-timing-report --post-route scripts/hold_report.py \
	  --write $(@D)/routed.json --log $(@D)/nextpnr.log; status=$$?; \
	python3 scripts/check_regions.py $(BUILD)/synth/units.json $(BUILD)/synth/top.json $(@D)/regions.json \
	  || status=1; \
	if [ $$status -ne 0 ]; then rm -f $@.tmp; exit 1; fi
	mv $@.tmp $@
	python3 scripts/placement_png.py $(@D)/routed.json $(@D)/placement.png

seeds: $(BUILD)/synth/top.json $(BUILD)/pnr/constraints.lpf
	$(MAKE) -k -j $(PNR_JOBS) $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/top.config); \
	python3 scripts/pnr_report.py --seeds $(SEEDS) --committed $(SEED)
	python3 scripts/crossing_report.py $(BUILD)/pnr/seed$(SEED)/report.json --netlist $(BUILD)/pnr/seed$(SEED)/routed.json

bitstream: $(BUILD)/pnr/seed$(SEED)/top.config
	ecppack --compress $< $(BUILD)/top.bit

release: seeds bitstream
	python3 scripts/run_tests.py release

model:
	@command -v rumur >/dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	$(MAKE) -C formal

clean:
	rm -rf $(BUILD)/*

FORCE:
