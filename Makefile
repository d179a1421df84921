BUILD   ?= build
SEED    ?= 8
SEEDS   ?= 5 6 7 8
PNR_JOBS ?= 4
# FLOORPLAN=1 binds block RAMs and multipliers to the regions of flow/floorplan.json
FLOORPLAN ?=
TB_JOBS ?= 6
PYTHON  ?= python3
DEVICE  := --85k --package CABGA381 --speed 8
export TMPDIR := /tmp

RTL     := $(wildcard rtl/*.sv rtl/ecp5/*.v)
LPF     := constraints/pins.lpf constraints/timing.lpf
STAGE   := $(PYTHON) scripts/stage.py

.PHONY: FORCE test ci-synthesis ci-testbench ci-short lint model-test checks tb four-state synth crossings pack faults netlist \
        netlist-smoke pnr ooc coverage unit unit-timebase clockloss-unit rates release clean

# CI
# Synthesis with its checks, the testbench followed by the planted faults, and
# the short checks run side by side. Each stage's output is printed whole when
# it ends.
test:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-synthesis ci-testbench ci-short

ci-synthesis: crossings pack

ci-testbench:
	$(MAKE) --no-print-directory tb
	$(MAKE) --no-print-directory faults

ci-short: checks lint model-test unit-timebase clockloss-unit four-state

checks:
	$(PYTHON) scripts/check_pins.py --top rtl/chorus_top.sv
	$(PYTHON) scripts/check_timing.py
	$(PYTHON) -m pytest -q tests/checks

lint:
	verilator --lint-only -Wall --top-module chorus_top -Irtl rtl/lint.vlt tests/tb/ecp5_models.sv rtl/chorus_pkg.sv $(filter-out rtl/chorus_pkg.sv,$(RTL))

model-test:
	$(PYTHON) -m pytest -q tests/model

clockloss-unit:
	BUILD=$(abspath $(BUILD))/unit/clockloss bash tests/unit/clockloss/run.sh

tb:
	TB_WORK=$(abspath $(BUILD))/tb TB_JOBS_CASES=$(TB_JOBS) bash tests/tb/run_all.sh

four-state:
	$(PYTHON) tests/four_state/run.py --build $(BUILD)/four_state

synth: $(BUILD)/synth/chorus_top.json

# scripts/stage.py decides from the content of the inputs, so make always asks it
$(BUILD)/synth/chorus_top.json: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $(BUILD)/synth/flat.stamp --inputs $(RTL) flow/synth.tcl --outputs $@ -- \
	  "BUILD=$(BUILD)/synth TOP=chorus_top FLATTEN=1 yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl"

crossings: $(BUILD)/synth/chorus_top.json
	$(PYTHON) scripts/check_crossings.py $< --list > $(BUILD)/synth/crossings.txt || { cat $(BUILD)/synth/crossings.txt; exit 1; }
	tail -n 6 $(BUILD)/synth/crossings.txt

pack: $(BUILD)/synth/chorus_top.json
	nextpnr-ecp5 $(DEVICE) --json $< $(foreach f,$(LPF),--lpf $(f)) --pack-only \
	  --report $(BUILD)/synth/pack.json -l $(BUILD)/synth/pack.log

faults:
	$(PYTHON) scripts/faults.py run --build $(BUILD)/faults

# the time base and SPI master against the model, with two planted faults that must fail
unit-timebase:
	BUILD=$(abspath $(BUILD))/unit/timebase bash tests/unit/timebase/run.sh

# RELEASE
netlist: $(BUILD)/synth/chorus_top_netlist.v

$(BUILD)/synth/chorus_top_netlist.v: $(BUILD)/synth/chorus_top.json
	$(STAGE) --stamp $(BUILD)/synth/netlist.stamp --inputs $< --outputs $@ -- \
	  "yosys -q -l $(BUILD)/synth/netlist.log -p 'read_json $<; write_verilog -noattr $@'"

# A case of each unit on the netlist, with the flipped record that must fail. Cases with a
# lone domain reset or a forced net cannot run there (runs/netlist-smoke.md).
NETLIST_CASES := latency doppler_ramp flip_bit snapshot_tracking input_stats timebase_captures fe_spi adc_stop \
                 search_handoff flip_acquisition clock_stop_short flip_clockstop

netlist-smoke: $(BUILD)/synth/chorus_top_netlist.v
	TB_WORK=$(abspath $(BUILD))/netlist_tb TB_NETLIST=$(abspath $<) TB_JOBS_CASES=2 \
	  bash tests/tb/run_all.sh --wall-limit 7200 $(NETLIST_CASES)

pnr: $(BUILD)/synth/chorus_top.json
	$(PYTHON) scripts/pnr.py --build $(BUILD)/pnr --json $< --seeds $(SEEDS) --committed-seed $(SEED) --jobs $(PNR_JOBS) \
	  $(if $(FLOORPLAN),--floorplan)

ooc:
	$(PYTHON) scripts/ooc.py --build $(BUILD)/ooc

COVERAGE_JOBS ?= 6
coverage:
	TB_WORK=$(abspath $(BUILD))/coverage TB_JOBS_CASES=$(COVERAGE_JOBS) TB_VERILATOR_FLAGS=--coverage-line \
	  bash tests/tb/run_all.sh --set all
	$(PYTHON) tests/tb/coverage.py $(BUILD)/coverage

# The whole SDRAM depth and 1 ms measurements with 24 channels, two cases side by side for about two hours
rates:
	TB_WORK=$(abspath $(BUILD))/rates TB_JOBS_CASES=2 bash tests/tb/run_all.sh --set rates

# The unit benches, outside CI because the channel array alone takes about 7 minutes
unit:
	bash tests/unit/channel/run.sh $(abspath $(BUILD))/unit/channel
	bash tests/unit/readout/run.sh $(abspath $(BUILD))/unit/readout
	BUILD=$(abspath $(BUILD))/unit/host bash tests/unit/host/run.sh
	$(PYTHON) -m pytest -q tests/unit/loop
	BUILD=$(abspath $(BUILD))/unit/blanker bash tests/unit/blanker/run.sh
	bash tests/unit/search/run.sh $(abspath $(BUILD))/unit/search
	BUILD=$(abspath $(BUILD))/unit/snapshot bash tests/unit/snapshot/run.sh

release: test unit netlist-smoke pnr ooc coverage rates

clean:
	rm -rf $(BUILD)/*
