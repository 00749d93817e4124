# Netlist checks: the synthesized image and the cell models it is simulated with
NETLIST_DIR     := $(BUILD)/netlist
NETLIST_CELLS   := $(shell yosys-config --datdir)/ecp5

# Memory case: the block RAM modes that synthesis infers for the image (x1, x4, x36 and x18 with contents), each
# against its RTL under random traffic. A DP16KD model that gives the halves of an x36 word swapped must fail.
NETLIST_MEMORIES := $(NETLIST_DIR)/memories
NETLIST_MEMORIES_SIM = verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style +define+NO_INCLUDES \
  -Irtl/generated --top-module tb_netlist_memories -Mdir $(1) -o Vtb_netlist_memories sim/tb_netlist_memories.sv \
  tests/cases/netlist_memories.sv $(NETLIST_MEMORIES)/gate.v $(2) $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh

.PHONY: netlist-memories-test

$(NETLIST_MEMORIES)/gate.v: tests/cases/netlist_memories.sv rtl/generated/gain_exp.svh mk/netlist.mk
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang tests/cases/netlist_memories.sv --top netlist_memories -I rtl/generated; \
	  synth_ecp5 -nowidelut -top netlist_memories; select -assert-count 22 t:DP16KD; \
	  rename netlist_memories netlist_memories_gate; write_verilog -noattr $@"

netlist-memories-test: $(NETLIST_MEMORIES)/gate.v sim/tb_netlist_memories.sv sim/prims/DP16KD.v
	@mkdir -p $(NETLIST_MEMORIES)/model $(NETLIST_MEMORIES)/swapped
	$(call NETLIST_MEMORIES_SIM,$(NETLIST_MEMORIES)/model,sim/prims/DP16KD.v) > $(NETLIST_MEMORIES)/model/build.log
	set -o pipefail; $(NETLIST_MEMORIES)/model/Vtb_netlist_memories | tee $(NETLIST_MEMORIES)/model/run.log
	grep -q ", 0 mismatches" $(NETLIST_MEMORIES)/model/run.log
	sed 's/DATA_WIDTH_A == 36 ? read_b\[17:0\]/DATA_WIDTH_A == 36 ? read_b[35:18]/' sim/prims/DP16KD.v \
	  > $(NETLIST_MEMORIES)/swapped/DP16KD.v
	! cmp -s sim/prims/DP16KD.v $(NETLIST_MEMORIES)/swapped/DP16KD.v
	$(call NETLIST_MEMORIES_SIM,$(NETLIST_MEMORIES)/swapped,$(NETLIST_MEMORIES)/swapped/DP16KD.v) \
	  > $(NETLIST_MEMORIES)/swapped/build.log
	! $(NETLIST_MEMORIES)/swapped/Vtb_netlist_memories > $(NETLIST_MEMORIES)/swapped/run.log
	grep -q "^tb_netlist_memories: law at" $(NETLIST_MEMORIES)/swapped/run.log

TEST_TARGETS += netlist-memories-test

# Smoke test: the full-size flow's netlist in place of the RTL under the top-level testbench's CI case. Its build
# and run take the better part of an hour, so it is a release check and stays out of make test.
NETLIST_SIM     := $(NETLIST_DIR)/obj/Vtb_top
NETLIST_MODELS   = sim/tb_top.sv sim/fe_chip_model.sv sim/sdram_model.sv sim/bridge_model.sv $(sort $(wildcard sim/prims/*.v)) \
  $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh
NETLIST_JOBS    ?= 3

# The bridge's turnaround check reads the data enable of bit 0, a flip-flop output that keeps its RTL name in the
# flat netlist. The escaped name needs the space before its closing parenthesis.
NETLIST_DRIVE   := (!tb_top.dut.\host.phy.g_cells.g_data[0].release_q )

.PHONY: netlist-sim netlist-smoke

# Each TRELLIS_IO goes back to the IB, OB or BB it was made from (sim/netlist_io.v says why). opt_clean joins the
# pins to the ports again through the wires the map leaves between them, and removes no cell. The carry outputs
# that tools/carry_ends.py left open are tied to x in the netlist, which Verilator refuses on an output, so they
# are written unconnected.
$(NETLIST_DIR)/bf_top.v: $(FULL_DIR)/bf_top.json sim/netlist_io.v mk/netlist.mk
	@mkdir -p $(NETLIST_DIR)
	yosys -q -l $(NETLIST_DIR)/write.log -p "read_json $<; techmap -map sim/netlist_io.v t:TRELLIS_IO; \
	  select -assert-none t:TRELLIS_IO; opt_clean; tee -o $(NETLIST_DIR)/cells.txt stat; \
	  write_verilog -noattr $(NETLIST_DIR)/written.v"
	grep -q "Removed 0 unused cells" $(NETLIST_DIR)/write.log
	sed "s/\.COUT(1'hx)/.COUT()/" $(NETLIST_DIR)/written.v > $@

# The installed Yosys cell models are read where they lie; NO_INCLUDES leaves out their I/O buffer and I/O
# register wrappers, whose names the project's primitive models already take
$(NETLIST_SIM): $(NETLIST_DIR)/bf_top.v $(NETLIST_MODELS) mk/netlist.mk
	verilator --binary --timing --timescale 1ps/1fs --threads 1 --build-jobs $(NETLIST_JOBS) -MAKEFLAGS OPT_FAST=-O1 \
	  -Wno-fatal -Wno-lint -Wno-style +define+NO_INCLUDES +define+TB_NETLIST '+define+TB_FPGA_DRIVE=$(NETLIST_DRIVE)' \
	  --top-module tb_top \
	  -Mdir $(NETLIST_DIR)/obj -o Vtb_top $(NETLIST_MODELS) $(NETLIST_DIR)/bf_top.v

netlist-sim: $(NETLIST_SIM)

netlist-smoke: full-synth $(NETLIST_SIM)
	$(PYTHON) tests/top/run.py --sim $(NETLIST_SIM) --build $(NETLIST_DIR) $(TOP_CI_CASES)

# Four-state run: bf_top in Icarus with every flip-flop starting unknown, checked by sim/fourstate_tb.sv. Icarus 13
# cannot elaborate the RTL (variable indices into packed arrays in interp_slice, cap_gearbox, bf_top and sequencer,
# a typed string parameter in cap_chip), so the run takes the synthesis front end's elaboration, read_slang and
# proc with no optimization, written as Verilog. Configuration clears every RAM, and so does the run.
FOURSTATE_DIR    := $(BUILD)/fourstate
FOURSTATE_PRIMS   = $(sort $(wildcard sim/prims/*.v))
FOURSTATE_BAD     = tests/cases/fourstate_seq_spi_unreset.sv
FOURSTATE_SCRIPT  = read_slang -f $(1)/sources.f --top bf_top -I rtl -I rtl/generated; hierarchy -top bf_top; proc; \
  simplemap t:\$$bwmux; memory_collect; setundef -zero -params t:\$$mem_v2; write_verilog -noattr $(1)/bf_top.v

define fourstate_build
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach p,$(FOURSTATE_PRIMS),--blackboxed-module $(basename $(notdir $(p)))) $(FOURSTATE_PRIMS) $(1) \
	  > $(@D)/sources.f
	yosys -q -l $(@D)/elaborate.log -p "$(call FOURSTATE_SCRIPT,$(@D))"
	iverilog -g2012 -o $@ -s fourstate_tb sim/fourstate_tb.sv $(@D)/bf_top.v $(FOURSTATE_PRIMS)
endef

.PHONY: fourstate

$(FOURSTATE_DIR)/good/fourstate.vvp: $(RTL_SOURCES) $(FOURSTATE_PRIMS) sim/fourstate_tb.sv mk/netlist.mk
	$(call fourstate_build,$(RTL_SOURCES))

# The bad case is rtl/seq_spi.sv without the reset of cs_n
$(FOURSTATE_DIR)/bad/fourstate.vvp: $(RTL_SOURCES) $(FOURSTATE_BAD) $(FOURSTATE_PRIMS) sim/fourstate_tb.sv mk/netlist.mk
	$(call fourstate_build,$(filter-out rtl/seq_spi.sv,$(RTL_SOURCES)) $(FOURSTATE_BAD))

# The design must pass, and the bad case must fail on fe_spi_cs_n between the dp reset and the first SPI frame
fourstate: $(FOURSTATE_DIR)/good/fourstate.vvp $(FOURSTATE_DIR)/bad/fourstate.vvp
	set -o pipefail; vvp -n $(FOURSTATE_DIR)/good/fourstate.vvp | tee $(FOURSTATE_DIR)/good/run.log
	grep -q "^fourstate: PASS" $(FOURSTATE_DIR)/good/run.log
	! vvp -n $(FOURSTATE_DIR)/bad/fourstate.vvp +end_us=40 > $(FOURSTATE_DIR)/bad/run.log
	grep -q "^fourstate: X at [0-9.]* us on fe_spi_cs_n = 0*xxxx$$" $(FOURSTATE_DIR)/bad/run.log
	grep -q "^fourstate: FAIL" $(FOURSTATE_DIR)/bad/run.log
