# Top-level testbench: the whole image with chip, SDRAM and host models, every case checked against the model
TOP_DIR        := $(BUILD)/top
TOP_SIM        := $(TOP_DIR)/obj/Vtb_top
TOP_MODELS      = sim/tb_top.sv sim/fe_chip_model.sv sim/sdram_model.sv sim/bridge_model.sv $(sort $(wildcard sim/prims/*.v))
TOP_DRIVE      := !tb_top.dut.host.phy.g_cells.g_data[0].release_q
TOP_THREADS    ?= 1
TOP_JOBS       ?= 4
TOP_CI_CASES   := top_ci_short
TOP_FULL_CASES  = $(filter-out top_long_%,$(sort $(basename $(notdir $(wildcard tests/cases/top_*.json)))))

.PHONY: top-sim top-test top-full top-check-selftest

top-sim: $(TOP_SIM)

$(TOP_SIM): $(TOP_MODELS) $(RTL_SOURCES) $(wildcard rtl/generated/*.svh) mk/top_tb.mk
	@test -f rtl/bf_top.sv || { echo "top-sim: rtl/bf_top.sv not written yet"; exit 1; }
	verilator --binary --timing --timescale 1ps/1fs --threads $(TOP_THREADS) --build-jobs 4 -MAKEFLAGS OPT_FAST=-O2 -Wno-fatal -Wno-lint \
	  -Wno-style '+define+TB_FPGA_DRIVE=$(TOP_DRIVE)' -Irtl -Irtl/generated --top-module tb_top \
	  -Mdir $(TOP_DIR)/obj -o Vtb_top $(TOP_MODELS) $(RTL_SOURCES)

# Short frame for CI, single simulation
top-test: $(TOP_SIM)
	$(PYTHON) tests/top/run.py --sim $(TOP_SIM) --build $(TOP_DIR) $(TOP_CI_CASES)

# Every case, four at a time
top-full: $(TOP_SIM)
	$(PYTHON) tests/top/run.py --sim $(TOP_SIM) --build $(TOP_DIR) --jobs $(TOP_JOBS) $(TOP_FULL_CASES)

# The checker passes a faultless board's recording and fails each planted corruption of it
top-check-selftest:
	$(PYTHON) tests/top/selftest.py --build $(TOP_DIR)/selftest

TEST_TARGETS += top-check-selftest top-test

# The top-level testbench must fail when the slices' apod_valid disagree, here through a planted slice
# whose apod_valid is dropped where its channel's weight is odd. The first lines of the CI case start at about
# 1.1 ms, so the run stops at 1.2 ms and its other errors are not looked at. Outside CI, about 3 minutes.
TOP_MUTANT := $(TOP_DIR)/mutant

.PHONY: top-apod-mutant

top-apod-mutant:
	@mkdir -p $(TOP_MUTANT)
	sed -e 's/      apod_valid <= valid_d4;/      apod_valid <= valid_d4 \& ~{2{cap_weight[0][0]}};/' rtl/interp_slice.sv \
	  > $(TOP_MUTANT)/interp_slice.sv
	@! cmp -s rtl/interp_slice.sv $(TOP_MUTANT)/interp_slice.sv || { echo "top-apod-mutant: fault not planted"; exit 1; }
	verilator --binary --timing --timescale 1ps/1fs --threads 1 --build-jobs 3 -MAKEFLAGS OPT_FAST=-O2 -Wno-fatal -Wno-lint \
	  -Wno-style '+define+TB_FPGA_DRIVE=$(TOP_DRIVE)' -Irtl -Irtl/generated --top-module tb_top \
	  -Mdir $(TOP_MUTANT)/obj -o Vtb_top $(TOP_MODELS) $(filter-out rtl/interp_slice.sv,$(RTL_SOURCES)) $(TOP_MUTANT)/interp_slice.sv
	$(PYTHON) tests/top/scenario.py top_ci_short --out $(TOP_MUTANT)/case
	-$(TOP_MUTANT)/obj/Vtb_top +case=$(TOP_MUTANT)/case +timeout_us=1200 > $(TOP_MUTANT)/run.log 2>&1
	@grep -m 1 "ERROR.*apod_valid" $(TOP_MUTANT)/run.log || { \
	  echo "top-apod-mutant: the testbench reported no apod_valid disagreement"; exit 1; }
	@echo "top-apod-mutant: the apod_valid check fails the planted slice, as it must"

# Planted faults at sample 0: each copy of rtl/ loses input sample 0 of every shot in one unit, by the sed
# script tests/cases/first_sample_<unit>.sed, and the CI case must fail on it with the miss given here
TOP_FIRST_DIR          := $(TOP_DIR)/first_sample
TOP_FIRST_UNITS        := golay_decoder raw_bank
TOP_FIRST_MISS_golay_decoder := ^MISS top_ci_short line
TOP_FIRST_MISS_raw_bank      := ^MISS top_ci_short raw .* sample 0 expected

.PHONY: top-first-sample-selftest

# Copy of rtl/ in folder $(1) with the sed script $(2) changing exactly one line of $(3), built like the
# testbench; $(4) names the target in the message
define TOP_PLANTED_BUILD
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -f $(2) $(3) > $(1)/$(3)
	@test "$$(diff $(3) $(1)/$(3) | grep -c '^>')" -eq 1 || \
	  { echo "$(4): $(2) does not change exactly one line of $(3)"; exit 1; }
	verilator --binary --timing --timescale 1ps/1fs --threads 1 --build-jobs 3 -MAKEFLAGS OPT_FAST=-O2 -Wno-fatal -Wno-lint \
	  -Wno-style '+define+TB_FPGA_DRIVE=$(TOP_DRIVE)' -I$(1)/rtl -I$(1)/rtl/generated \
	  --top-module tb_top -Mdir $(1)/obj -o Vtb_top $(TOP_MODELS) \
	  $(patsubst rtl/%,$(1)/rtl/%,$(RTL_SOURCES))
endef

$(TOP_FIRST_DIR)/%/obj/Vtb_top: tests/cases/first_sample_%.sed $(TOP_MODELS) $(RTL_SOURCES) $(wildcard rtl/generated/*.svh) mk/top_tb.mk
	$(call TOP_PLANTED_BUILD,$(TOP_FIRST_DIR)/$*,$<,rtl/$*.sv,top-first-sample-selftest)

top-first-sample-selftest: $(foreach unit,$(TOP_FIRST_UNITS),$(TOP_FIRST_DIR)/$(unit)/obj/Vtb_top)
	@for unit in $(TOP_FIRST_UNITS); do \
	  if $(PYTHON) tests/top/run.py --sim $(TOP_FIRST_DIR)/$$unit/obj/Vtb_top --build $(TOP_FIRST_DIR)/$$unit $(TOP_CI_CASES); then \
	    echo "top-first-sample-selftest: the CI case passed with sample 0 lost in $$unit"; exit 1; fi; \
	done
	@grep -m 3 "$(TOP_FIRST_MISS_golay_decoder)" $(TOP_FIRST_DIR)/golay_decoder/$(TOP_CI_CASES)/check.log || \
	  { echo "top-first-sample-selftest: the decoder fault failed the case without a line miss"; exit 1; }
	@grep -m 3 "$(TOP_FIRST_MISS_raw_bank)" $(TOP_FIRST_DIR)/raw_bank/$(TOP_CI_CASES)/check.log || \
	  { echo "top-first-sample-selftest: the raw bank fault failed the case without a sample 0 raw miss"; exit 1; }
	@echo "top-first-sample-selftest: the CI case fails with sample 0 lost in the decoder and in the raw bank, as it must"

# The SDRAM model's refresh checks on a pause beyond what the controller makes up: sd held 300 us in reset
# must stop the run on the refresh-rate rule, and at 1/32 scale with that rule relaxed, on retention
TOP_RETENTION_DIR   := $(TOP_DIR)/retention
TOP_RETENTION_CASES := refresh_pause_rate refresh_pause_retention
TOP_RETENTION_ERROR_refresh_pause_rate      := sdram_model: ERROR at .* refresh rate
TOP_RETENTION_ERROR_refresh_pause_retention := sdram_model: ERROR at .* retention

.PHONY: top-retention-selftest

top-retention-selftest: $(TOP_SIM)
	@mkdir -p $(TOP_RETENTION_DIR)
	@if $(PYTHON) tests/top/run.py --sim $(TOP_SIM) --build $(TOP_RETENTION_DIR) --jobs 2 $(TOP_RETENTION_CASES); then \
	  echo "top-retention-selftest: a refresh pause beyond the slack passed the SDRAM model"; exit 1; fi
	@$(foreach case,$(TOP_RETENTION_CASES),grep -m 1 "$(TOP_RETENTION_ERROR_$(case))" $(TOP_RETENTION_DIR)/$(case)/sim.log || \
	  { echo "top-retention-selftest: $(case) failed without the expected SDRAM model error"; exit 1; };)
	@echo "top-retention-selftest: the SDRAM model stops on both refresh pauses, as it must"

# Planted fault in the line turn: a copy of rtl/ whose transmitter never lets beam 1 go first when both beams
# have a line ready (sed script tests/cases/line_turn_host_tx.sed), and the CI case must fail on it with a
# line-turn miss. Outside CI.
TOP_TURN_DIR  := $(TOP_DIR)/line_turn
TOP_TURN_MISS := ^MISS $(TOP_CI_CASES) line turn

.PHONY: top-line-turn-selftest

$(TOP_TURN_DIR)/obj/Vtb_top: tests/cases/line_turn_host_tx.sed $(TOP_MODELS) $(RTL_SOURCES) $(wildcard rtl/generated/*.svh) mk/top_tb.mk
	$(call TOP_PLANTED_BUILD,$(TOP_TURN_DIR),$<,rtl/host_tx.sv,top-line-turn-selftest)

top-line-turn-selftest: $(TOP_TURN_DIR)/obj/Vtb_top
	@if $(PYTHON) tests/top/run.py --sim $< --build $(TOP_TURN_DIR) $(TOP_CI_CASES); then \
	  echo "top-line-turn-selftest: the CI case passed with beam 0 always first"; exit 1; fi
	@grep -m 3 "$(TOP_TURN_MISS)" $(TOP_TURN_DIR)/$(TOP_CI_CASES)/check.log || \
	  { echo "top-line-turn-selftest: the fault failed the case without a line-turn miss"; exit 1; }
	@echo "top-line-turn-selftest: the CI case fails on a line-turn miss with beam 0 always first, as it must"
