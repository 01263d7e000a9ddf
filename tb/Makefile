ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/bench
BINARY := $(BUILD)/obj/colonia_qrd_tb

# another RTL tree (a checkout of one commit) can be given as RTL_DIR with its own BUILD
RTL_DIR ?= $(ROOT)/rtl
RTL := $(wildcard $(RTL_DIR)/*.sv)
MODELS := $(wildcard $(RTL_DIR)/models/*.sv) $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
BENCH := $(ROOT)/tb/colonia_qrd_tb.sv

RUNS := workload backpressure stalls core_reset apb_reset both_resets commit commit_reset restart framing fault registers
RUN ?= workload
PERIOD_NS ?= 0.976
THREADS ?= 4
SEED ?= 1

.PHONY: build sim sim-random all cases sim-bands sim-bands-negative

build: $(BINARY)

$(BINARY): $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module colonia_qrd_tb \
	  --x-initial unique --x-assign unique -Mdir $(BUILD)/obj -o colonia_qrd_tb -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(RTL) $(MODELS) $(BENCH)

# one run, from the project root as sign-off runs it
sim: $(BINARY)
	cd $(ROOT) && $(BINARY) +test=$(RUN) +period_ns=$(PERIOD_NS) > $(BUILD)/$(RUN).log 2>&1; \
	  tail -n 30 $(BUILD)/$(RUN).log; \
	  ! grep -q "BENCH FAIL" $(BUILD)/$(RUN).log && grep -qx "BENCH PASS" $(BUILD)/$(RUN).log

# the same run from Verilator's random start state, as in gate-level runs
sim-random: $(BINARY)
	cd $(ROOT) && $(BINARY) +test=$(RUN) +verilator+rand+reset+2 +verilator+seed+$(SEED) +period_ns=$(PERIOD_NS) \
	  > $(BUILD)/$(RUN).random.log 2>&1; \
	  tail -n 30 $(BUILD)/$(RUN).random.log; \
	  ! grep -q "BENCH FAIL" $(BUILD)/$(RUN).random.log && grep -qx "BENCH PASS" $(BUILD)/$(RUN).random.log

all: $(BINARY)
	@status=0; for run in $(RUNS); do \
	  start=$$(date +%s.%N); \
	  (cd $(ROOT) && $(BINARY) +test=$$run +period_ns=$(PERIOD_NS) > $(BUILD)/$$run.log 2>&1); \
	  end=$$(date +%s.%N); \
	  if ! grep -q "BENCH FAIL" $(BUILD)/$$run.log && grep -qx "BENCH PASS" $(BUILD)/$$run.log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf "%-13s %-4s %6.2f s\n" $$run $$verdict $$(echo "$$end - $$start" | bc); \
	done; exit $$status

cases:
	cd $(ROOT) && python3 tests/gen_cases.py
	cd $(ROOT) && python3 tests/gen_bands_case.py --bands 52

# The workload at another band count, with its own bench build and case (tests/gen_bands_case.py).
# The negative run gives the model d0 + 1 and must fail.
BANDS ?= 52
BANDS_BUILD ?= $(ROOT)/build/n$(BANDS)
BANDS_BINARY := $(BANDS_BUILD)/obj/colonia_qrd_tb
BANDS_CASES := tests/cases/bands$(BANDS)/

$(BANDS_BINARY): $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BANDS_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module colonia_qrd_tb \
	  --x-initial unique --x-assign unique -Mdir $(BANDS_BUILD)/obj -o colonia_qrd_tb -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" +define+BENCH_BANDS=$(BANDS) +define+QRD_TILE_BANDS=$(BANDS) $(RTL) $(MODELS) $(BENCH)

sim-bands: $(BANDS_BINARY)
	cd $(ROOT) && $(BANDS_BINARY) +test=workload +cases=$(BANDS_CASES) +period_ns=$(PERIOD_NS) > $(BANDS_BUILD)/workload.log 2>&1; \
	  tail -n 30 $(BANDS_BUILD)/workload.log; \
	  ! grep -q "BENCH FAIL" $(BANDS_BUILD)/workload.log && grep -qx "BENCH PASS" $(BANDS_BUILD)/workload.log

sim-bands-negative: $(BANDS_BINARY)
	cd $(ROOT) && python3 tests/gen_bands_case.py --bands $(BANDS) --d0-offset 1 --out $(BANDS_BUILD)/negative
	cd $(ROOT) && $(BANDS_BINARY) +test=workload +cases=$(BANDS_BUILD)/negative/ +period_ns=$(PERIOD_NS) \
	  > $(BANDS_BUILD)/negative.log 2>&1; \
	  tail -n 30 $(BANDS_BUILD)/negative.log; \
	  grep -q "BENCH FAIL" $(BANDS_BUILD)/negative.log && ! grep -qx "BENCH PASS" $(BANDS_BUILD)/negative.log
