# Full-size synthesis, placement and routing, and packing of the whole image
FULL_DIR   := $(BUILD)/full
FULL_LPF   := constraints/bf_top.lpf
FULL_SEEDS ?= 1 2 3 4
FULL_SEED  ?= 1
# The primitives' simulation models give their ports; synthesis keeps them as black boxes
FULL_PRIMS := $(sort $(wildcard sim/prims/*.v))
# HeAP with a bounded number of attempts per cell: a cell that cannot be legalised stops the run with its name
# instead of holding the legaliser for hours. The floorplan anchors each slice on its DSP block. router2, because
# router1 still had 208,018 arcs to route after 27 minutes on the best of four seeds. Three threads per seed, so
# that four seeds share the machine's cores, and router2's congestion maps kept for the run record.
NEXTPNR_ARGS := --85k --package CABGA381 --speed 8 --placer heap --placer-heap-cell-placement-timeout 3000 \
  --pre-place flow/floorplan.py --router router2 --threads 3

.PHONY: full-synth full-pnr full-pack full full-ci
full-synth: $(FULL_DIR)/bf_top.json

$(FULL_DIR)/synth.json: FORCE
	@mkdir -p $(FULL_DIR)
	@printf '%s\n' $(foreach p,$(FULL_PRIMS),--blackboxed-module $(basename $(notdir $(p)))) $(FULL_PRIMS) $(RTL_SOURCES) > $(FULL_DIR)/sources.f
	$(PYTHON) tools/stage.py --stamp $(FULL_DIR)/synth.stamp --inputs $(RTL_SOURCES) $(FULL_PRIMS) $(wildcard rtl/generated/*.svh) flow/synth.ys flow/cmp_const.v flow/ccu2c_const_carry.v $(FULL_DIR)/sources.f \
	  --outputs $@ -- yosys -q -l $(FULL_DIR)/synth.log -s flow/synth.ys

# Carry outputs that nothing reads are left open, or nextpnr ends each chain with a feed-out cell
$(FULL_DIR)/bf_top.json: $(FULL_DIR)/synth.json FORCE
	$(PYTHON) tools/stage.py --stamp $(FULL_DIR)/carry.stamp --inputs $< tools/carry_ends.py --outputs $@ -- \
	  $(PYTHON) tools/carry_ends.py $< $@ --top bf_top

# one seed per call; make full runs the four seeds side by side
full-pnr: $(FULL_DIR)/seed$(FULL_SEED)/bf_top.config

$(FULL_DIR)/seed%/bf_top.config: $(FULL_DIR)/bf_top.json FORCE
	@mkdir -p $(FULL_DIR)/seed$*
	$(PYTHON) tools/stage.py --stamp $(FULL_DIR)/seed$*/pnr.stamp --inputs $(FULL_DIR)/bf_top.json $(FULL_LPF) flow/floorplan.py mk/full.mk \
	  --outputs $@ $(FULL_DIR)/seed$*/report.json -- \
	  nextpnr-ecp5 $(NEXTPNR_ARGS) --seed $* --json $(FULL_DIR)/bf_top.json --lpf $(FULL_LPF) \
	  --textcfg $@ --report $(FULL_DIR)/seed$*/report.json --write $(FULL_DIR)/seed$*/routed.json \
	  --log $(FULL_DIR)/seed$*/pnr.log --router2-heatmap $(FULL_DIR)/seed$*/congestion

$(FULL_DIR)/seed%/bf_top.bit: $(FULL_DIR)/seed%/bf_top.config
	ecppack --compress $< $@

full-pack: $(FULL_DIR)/seed$(FULL_SEED)/bf_top.bit

full: full-synth
	$(MAKE) --no-print-directory -j4 $(foreach s,$(FULL_SEEDS),$(FULL_DIR)/seed$(s)/bf_top.bit)
	$(PYTHON) tools/pnr_report.py $(foreach s,$(FULL_SEEDS),$(FULL_DIR)/seed$(s)) --out $(FULL_DIR)/summary.rst
	$(PYTHON) tools/placement_png.py $(FULL_DIR)/seed$(FULL_SEED)/routed.json $(FULL_DIR)/placement.png --depth 1 --merge-index --legend $(FULL_DIR)/placement.txt

FORCE:

# Whole-image synthesis and packing in CI: cell counts against the device, and each check seen to refuse a bad count
.PHONY: synth-check full-pack-only synth-cmp-test carry-ends-test synth-carry-test
full-pack-only: $(FULL_DIR)/pack/pack.log

$(FULL_DIR)/pack/pack.log: $(FULL_DIR)/bf_top.json FORCE
	@mkdir -p $(FULL_DIR)/pack
	$(PYTHON) tools/stage.py --stamp $(FULL_DIR)/pack/pack.stamp --inputs $(FULL_DIR)/bf_top.json $(FULL_LPF) mk/full.mk \
	  --outputs $@ -- nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(FULL_DIR)/bf_top.json --lpf $(FULL_LPF) \
	  --pack-only --quiet --log $@

synth-check: full-synth full-pack-only synth-cmp-test
	$(PYTHON) tools/synth_report.py $(FULL_DIR)/utilization.txt
	! $(PYTHON) tools/synth_report.py tests/cases/synth_stat_too_many_ebr.txt > $(FULL_DIR)/bad_case.txt
	grep -q "DP16KD needs 300" $(FULL_DIR)/bad_case.txt
	set -o pipefail; $(PYTHON) tools/pack_report.py $(FULL_DIR)/pack/pack.log | tee $(FULL_DIR)/pack/utilization.txt
	! $(PYTHON) tools/pack_report.py tests/cases/pack_log_overfull.txt > $(FULL_DIR)/pack/bad_case.txt
	grep -q "TRELLIS_COMB needs 91077" $(FULL_DIR)/pack/bad_case.txt

# The carry tool opens exactly the unread carry output and the carry input of the one generator whose
# sum nothing reads in the hand-written case, and refuses a netlist without the named top module
CARRY_DIR := $(BUILD)/full/carry

carry-ends-test:
	@mkdir -p $(CARRY_DIR)
	$(PYTHON) tools/carry_ends.py tests/cases/carry_ends_case.json $(CARRY_DIR)/case.json --top top | tee $(CARRY_DIR)/case.txt
	grep -q "^carry_ends: 1 of 8 CCU2C" $(CARRY_DIR)/case.txt
	grep -q "^carry_ends: 1 carry inputs" $(CARRY_DIR)/case.txt
	$(PYTHON) -c "import json, sys; c = json.load(open('$(CARRY_DIR)/case.json'))['modules']['top']['cells']; \
	  sys.exit(0 if [c[n]['connections']['COUT'] for n in ('chain_low', 'chain_high', 'compare', 'carry_port')] == [[10], ['x'], [12], [13]] \
	  and [c[n]['connections']['CIN'] for n in ('generator', 'generator_sum_read', 'adder_start', 'generator_c0_low')] == [['x'], ['0'], ['0'], ['0']] else 1)"
	! $(PYTHON) tools/carry_ends.py tests/cases/carry_ends_case.json $(CARRY_DIR)/none.json --top missing 2> $(CARRY_DIR)/missing.txt
	grep -q "has no module missing" $(CARRY_DIR)/missing.txt

TEST_TARGETS += carry-ends-test

# The constant-carry techmap proved equal to the adders and comparisons it replaces on 7 cells of the
# case, with the open carry input of each chain tied low and then high, and a copy whose first half
# passes that input on seen to fail
CONST_CARRY_PROOF = read_slang tests/cases/const_carry_cases.sv --top const_carry_cases; proc; opt; wreduce; alumacc; opt; \
  copy const_carry_cases gold; techmap -map $(1) const_carry_cases; rename const_carry_cases gate; \
  read_verilog tests/cases/ccu2c_model.v; setundef -$(2) gate; miter -equiv -make_assert gold gate miter; \
  hierarchy -top miter; flatten; proc; opt; sat -verify -prove-asserts miter

synth-carry-test:
	@mkdir -p $(CARRY_DIR)
	yosys -q -l $(CARRY_DIR)/proof_zero.log -p "$(call CONST_CARRY_PROOF,flow/ccu2c_const_carry.v,zero)"
	yosys -q -l $(CARRY_DIR)/proof_one.log -p "$(call CONST_CARRY_PROOF,flow/ccu2c_const_carry.v,one)"
	test $$(grep -c "_70_ccu2c_const_carry for cells" $(CARRY_DIR)/proof_zero.log) -eq 7
	sed "s/16'h000f : 16'h0000/16'hf00f : 16'hf000/" flow/ccu2c_const_carry.v > $(CARRY_DIR)/broken.v
	! cmp -s flow/ccu2c_const_carry.v $(CARRY_DIR)/broken.v
	! yosys -q -l $(CARRY_DIR)/broken.log -p "$(call CONST_CARRY_PROOF,$(CARRY_DIR)/broken.v,zero)" > /dev/null 2>&1
	grep -q "model found: FAIL" $(CARRY_DIR)/broken.log

TEST_TARGETS += synth-carry-test

# The comparison techmap proved equal to the cells it replaces (14 of the 16 cases reach it, opt folds the
# other two), and a broken copy seen to fail the proof
CMP_DIR := $(BUILD)/full/cmp
CMP_PROOF = read_slang tests/cases/cmp_const_cases.sv --top cmp_const_cases; proc; opt; copy cmp_const_cases gold; \
  techmap -map $(1) cmp_const_cases; opt; rename cmp_const_cases gate; \
  miter -equiv -flatten -make_assert gold gate miter; sat -verify -prove-asserts miter

synth-cmp-test:
	@mkdir -p $(CMP_DIR)
	yosys -q -l $(CMP_DIR)/proof.log -p "$(call CMP_PROOF,flow/cmp_const.v)"
	test $$(grep -c "_90_cmp_const for cells" $(CMP_DIR)/proof.log) -eq 14
	sed 's/assign chain\[i+1\] = (!x\[i\] & k\[i\])/assign chain[i+1] = (x[i] \& k[i])/' flow/cmp_const.v > $(CMP_DIR)/broken.v
	! cmp -s flow/cmp_const.v $(CMP_DIR)/broken.v
	! yosys -q -l $(CMP_DIR)/broken.log -p "$(call CMP_PROOF,$(CMP_DIR)/broken.v)" > /dev/null 2>&1
	grep -q "model found: FAIL" $(CMP_DIR)/broken.log

TEST_TARGETS += synth-check
