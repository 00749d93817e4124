# Full-size synthesis, placement and routing, and packing of the whole image
FULL_DIR   := $(BUILD)/full
FULL_LPF   := constraints/bf_top.lpf
FULL_SEEDS ?= 1 2 3 4
FULL_SEED  ?= 1
# The primitives' simulation models give their ports; synthesis keeps them as black boxes
FULL_PRIMS := $(sort $(wildcard sim/prims/*.v))
# The static placer with the floorplan: every HeAP placement of the seventh run's netlist crowded the control units
# among the slices and none routed, while the static placer's placement of seed 2 routed in 125 passes (seventh run
# record). The floorplan anchors each slice on its DSP block. Placement and routing are separate stages, so that a
# placement can be routed again without placing it anew. router2, because router1 still had 208,018 arcs to route
# after 27 minutes on the best of four seeds, timing-driven with a wide box and a slow schedule
# (tools/route_settings.py says why). Three threads per seed, so that four seeds share the machine's cores, and
# router2's congestion maps kept for the run record.
PLACE_ARGS := --85k --package CABGA381 --speed 8 --placer static --pre-place flow/floorplan.py --threads 3
# The report carries every net's routed delays, from which tools/net_delays.py lists the longest nets per clock
ROUTE_ARGS := --85k --package CABGA381 --speed 8 --no-pack --no-place --router router2 --threads 3 \
  --detailed-timing-report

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
# The placement and the route are kept: make would remove them as intermediate files of the bitstream
.PRECIOUS: $(FULL_DIR)/seed%/placed.json $(FULL_DIR)/seed%/bf_top.config
full-pnr: $(FULL_DIR)/seed$(FULL_SEED)/bf_top.config

$(FULL_DIR)/seed%/placed.json: $(FULL_DIR)/bf_top.json FORCE
	@mkdir -p $(FULL_DIR)/seed$*
	$(PYTHON) tools/stage.py --stamp $(FULL_DIR)/seed$*/place.stamp \
	  --inputs $(FULL_DIR)/bf_top.json $(FULL_LPF) flow/floorplan.py --outputs $@ -- \
	  nextpnr-ecp5 $(PLACE_ARGS) --seed $* --json $(FULL_DIR)/bf_top.json --lpf $(FULL_LPF) --no-route --write $@ \
	  --log $(FULL_DIR)/seed$*/place.log

# router2's own schedule (bounding boxes 3 tiles beyond each net, history weight 1, present-congestion weight
# raised by 2 a pass) levelled off at 3,282 overused wires on the seed-2 placement of the current floorplan and then
# climbed. Wider boxes give a net room to leave a crowded area and a slower schedule keeps the detours short; with
# boxes 12 tiles wide, history weight 0.5 and the present weight raised by 0.5 a pass that placement routed after
# 139 passes (sixth run record).
# Timing-driven routing with those settings routed the placements on which routing for congestion alone was
# stopped (sixth and seventh run records). A route still running after ROUTE_TIMEOUT seconds is stopped and
# fails; on the static placements of the seventh run's release the routes took 729 to 853 seconds of router2.
ROUTE_TIMEOUT ?= 5400
ROUTE_SETTINGS := --timing-driven 1 --set router2/bbMargin/x=12 --set router2/bbMargin/y=12 \
  --set router2/histCongWeight=0.5 --set router2/currCongWeightMult=0.5

# A clock that misses its constraint or a hold violation ends nextpnr with status 1 after the route;
# tools/pnr_status.py passes that case alone, checks that every clock is timed against its placement constraint, stops a route whose overuse has
# climbed well away from its fewest for 40 passes, and the run record takes the achieved frequencies from the report.
$(FULL_DIR)/seed%/bf_top.config: $(FULL_DIR)/seed%/placed.json FORCE
	$(PYTHON) tools/stage.py --stamp $(FULL_DIR)/seed$*/route.stamp \
	  --inputs $< $(FULL_DIR)/seed$*/place.log $(FULL_LPF) tools/route_settings.py tools/pnr_status.py \
	  --outputs $@ $(FULL_DIR)/seed$*/report.json $(FULL_DIR)/seed$*/routed.json -- \
	  sh -c 'rm -f $@ $(FULL_DIR)/seed$*/report.json $(FULL_DIR)/seed$*/routed.json && \
	  $(PYTHON) tools/route_settings.py $< $(FULL_DIR)/seed$*/route_in.json $(ROUTE_SETTINGS) \
	    --place-log $(FULL_DIR)/seed$*/place.log --clocks $(FULL_DIR)/seed$*/clocks.py && \
	  $(PYTHON) tools/pnr_status.py --log $(FULL_DIR)/seed$*/pnr.log --place-log $(FULL_DIR)/seed$*/place.log \
	    --outputs $@ $(FULL_DIR)/seed$*/report.json $(FULL_DIR)/seed$*/routed.json -- \
	  timeout $(ROUTE_TIMEOUT) nextpnr-ecp5 $(ROUTE_ARGS) --json $(FULL_DIR)/seed$*/route_in.json --lpf $(FULL_LPF) \
	  --pre-route $(FULL_DIR)/seed$*/clocks.py \
	  --textcfg $@ --report $(FULL_DIR)/seed$*/report.json --write $(FULL_DIR)/seed$*/routed.json \
	  --log $(FULL_DIR)/seed$*/pnr.log --router2-heatmap $(FULL_DIR)/seed$*/congestion'

$(FULL_DIR)/seed%/bf_top.bit: $(FULL_DIR)/seed%/bf_top.config
	ecppack --compress $< $@

full-pack: $(FULL_DIR)/seed$(FULL_SEED)/bf_top.bit

# Every seed runs to its end (-k), and a route that misses timing still passes its stage. The summary is the timing
# gate: the target fails unless FULL_SEED and at least one other seed meet every clock of flow/clocks.txt, setup
# and hold, and when any seed did not route. The placement and the route must time exactly the listed clocks, each
# within 0.05% of its listed frequency, so that a divider changed in the RTL fails here (tools/pnr_clocks.py).
# Every routed seed's crossings must be those of the Clock and reset plan, within their spread (tools/crossings.py).
# The picture shows the placement of FULL_SEED, which exists whether or not it routed.
full: full-synth
	@status=0; \
	$(MAKE) --no-print-directory -k -j4 $(foreach s,$(FULL_SEEDS),$(FULL_DIR)/seed$(s)/bf_top.bit) || status=1; \
	$(PYTHON) tools/pnr_report.py $(foreach s,$(FULL_SEEDS),$(FULL_DIR)/seed$(s)) --out $(FULL_DIR)/summary.rst \
	  --clocks flow/clocks.txt --committed seed$(FULL_SEED) || status=1; \
	for s in $(FULL_SEEDS); do if [ -f $(FULL_DIR)/seed$$s/report.json ]; then \
	  $(PYTHON) tools/net_delays.py $(FULL_DIR)/seed$$s/report.json > $(FULL_DIR)/seed$$s/nets.txt || status=1; fi; done; \
	for s in $(FULL_SEEDS); do if [ -f $(FULL_DIR)/seed$$s/routed.json ]; then \
	  $(PYTHON) tools/crossings.py $(FULL_DIR)/seed$$s/routed.json $(FULL_DIR)/seed$$s/report.json \
	    --listing $(FULL_DIR)/seed$$s/crossing_endpoints.txt > $(FULL_DIR)/seed$$s/crossings.txt || status=1; fi; done; \
	$(PYTHON) tools/placement_png.py $(FULL_DIR)/seed$(FULL_SEED)/placed.json $(FULL_DIR)/placement.png --depth 1 \
	  --merge-index --legend $(FULL_DIR)/placement.txt || status=1; \
	exit $$status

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

# The route stage's status check passes a routed run whose only errors are missed clocks, and refuses a route
# that failed, a run that never reached the end of the route, a run that did not write its outputs, a route that
# times a clock at other than its placement constraint, and stops a route whose overuse climbs away from its fewest
PNR_STATUS_DIR := $(BUILD)/full/pnr-status

.PHONY: pnr-status-test
pnr-status-test:
	@mkdir -p $(PNR_STATUS_DIR)
	touch $(PNR_STATUS_DIR)/written
	$(PYTHON) tools/pnr_status.py --log tests/cases/pnr_log_timing_fail.txt --outputs $(PNR_STATUS_DIR)/written -- false \
	  | tee $(PNR_STATUS_DIR)/timing.txt
	grep -q "routed; timing not met: .*clk_dp.*clk_usb" $(PNR_STATUS_DIR)/timing.txt
	! $(PYTHON) tools/pnr_status.py --log tests/cases/pnr_log_route_fail.txt --outputs $(PNR_STATUS_DIR)/written -- false \
	  > $(PNR_STATUS_DIR)/route.txt
	grep -q "Failed to route arc" $(PNR_STATUS_DIR)/route.txt
	! $(PYTHON) tools/pnr_status.py --log tests/cases/pnr_log_unrouted.txt --outputs $(PNR_STATUS_DIR)/written -- false \
	  > $(PNR_STATUS_DIR)/unrouted.txt
	grep -q "Routing complete.' is missing" $(PNR_STATUS_DIR)/unrouted.txt
	! $(PYTHON) tools/pnr_status.py --log tests/cases/pnr_log_timing_fail.txt --outputs $(PNR_STATUS_DIR)/absent -- false \
	  > $(PNR_STATUS_DIR)/absent.txt
	grep -q "absent not written" $(PNR_STATUS_DIR)/absent.txt
	! $(PYTHON) tools/pnr_status.py --log tests/cases/pnr_log_default_clock.txt --place-log tests/cases/pnr_log_place.txt \
	  --outputs $(PNR_STATUS_DIR)/written -- true > $(PNR_STATUS_DIR)/default.txt
	grep -q "clk_dp timed at 12.00 MHz after the route, 120.00 MHz in the placement" $(PNR_STATUS_DIR)/default.txt
	$(PYTHON) tools/pnr_status.py --log tests/cases/pnr_log_timing_fail.txt --place-log tests/cases/pnr_log_place.txt \
	  --outputs $(PNR_STATUS_DIR)/written -- false > $(PNR_STATUS_DIR)/kept.txt
	! $(PYTHON) tools/pnr_status.py --log $(PNR_STATUS_DIR)/diverging.txt --poll 0.2 --outputs $(PNR_STATUS_DIR)/written -- \
	  sh -c 'cp tests/cases/pnr_log_diverging.txt $(PNR_STATUS_DIR)/diverging.txt; exec sleep 20' > $(PNR_STATUS_DIR)/stall.txt
	grep -q "router2 stopped at pass 60 with 5000 overused wires, 40 passes after its fewest (1000 at pass 20)" \
	  $(PNR_STATUS_DIR)/stall.txt
	! $(PYTHON) tools/pnr_status.py --log $(PNR_STATUS_DIR)/hovering.txt --poll 0.2 --outputs $(PNR_STATUS_DIR)/written -- \
	  sh -c 'cp tests/cases/pnr_log_hovering.txt $(PNR_STATUS_DIR)/hovering.txt; sleep 1; exit 1' > $(PNR_STATUS_DIR)/hover.txt
	grep -q "status 1 with no error" $(PNR_STATUS_DIR)/hover.txt
	printf 'Info: Max frequency for clock   %s: %s MHz (PASS at %s MHz)\n' "'\$$glbnet\$$clk_dp'" 61.00 120.01 \
	  "'\$$glbnet\$$clk_usb'" 70.00 100.00 > $(PNR_STATUS_DIR)/picosecond.txt
	printf 'Info: Routing complete.\nInfo: Program finished normally.\n' >> $(PNR_STATUS_DIR)/picosecond.txt
	$(PYTHON) tools/pnr_status.py --log $(PNR_STATUS_DIR)/picosecond.txt --place-log tests/cases/pnr_log_place.txt -- true

TEST_TARGETS += pnr-status-test

# The route settings tool sets router2 and the timing-driven switch in a placed netlist as the flow asks, writes the
# placement's clock constraints as a script, and refuses a netlist that was not placed and a log with no clock
.PHONY: route-settings-test
route-settings-test:
	@mkdir -p $(PNR_STATUS_DIR)
	$(PYTHON) tools/route_settings.py tests/cases/route_settings_placed.json $(PNR_STATUS_DIR)/settings.json \
	  --place-log tests/cases/pnr_log_place.txt --clocks $(PNR_STATUS_DIR)/clocks.py
	grep -qF "CLOCKS = [('\$$glbnet\$$clk_dp', 120.0012), ('\$$glbnet\$$clk_usb', 99.9975)]" $(PNR_STATUS_DIR)/clocks.py
	! $(PYTHON) tools/route_settings.py tests/cases/route_settings_placed.json $(PNR_STATUS_DIR)/none.json \
	  --place-log tests/cases/route_settings_placed.json --clocks $(PNR_STATUS_DIR)/none.py 2> $(PNR_STATUS_DIR)/noclock.txt
	grep -q "names no clock constraint" $(PNR_STATUS_DIR)/noclock.txt
	$(PYTHON) -c "import json, sys; s = json.load(open('$(PNR_STATUS_DIR)/settings.json'))['modules']['top']['settings']; \
	  sys.exit(0 if (s['router'], s['timing_driven']) == ('router2', '0' * 32) else 1)"
	! $(PYTHON) tools/route_settings.py tests/cases/route_settings_unplaced.json $(PNR_STATUS_DIR)/unplaced.json \
	  2> $(PNR_STATUS_DIR)/unplaced.txt
	grep -q "is not placed" $(PNR_STATUS_DIR)/unplaced.txt
	$(PYTHON) tools/route_settings.py tests/cases/route_settings_placed.json $(PNR_STATUS_DIR)/flow.json $(ROUTE_SETTINGS)
	$(PYTHON) -c "import json, sys; s = json.load(open('$(PNR_STATUS_DIR)/flow.json'))['modules']['top']['settings']; \
	  sys.exit(0 if (s['timing_driven'], s['router2/bbMargin/x'], s['router2/currCongWeightMult']) \
	  == ('0' * 31 + '1', '12', '0.5') else 1)"

TEST_TARGETS += route-settings-test

# The net listing groups a report's nets by name and refuses a report without the detailed section
.PHONY: net-delays-test
net-delays-test:
	@mkdir -p $(PNR_STATUS_DIR)
	$(PYTHON) tools/net_delays.py tests/cases/net_report_small.json --clock clk_dp > $(PNR_STATUS_DIR)/nets.txt
	grep -q "4.25      2      1       2  decoder.g_control\[\*\].address_ahead\[\*\] (decoder.rec_addr\[5\])" \
	  $(PNR_STATUS_DIR)/nets.txt
	! grep -q clk_usb $(PNR_STATUS_DIR)/nets.txt
	! $(PYTHON) tools/net_delays.py tests/cases/route_settings_placed.json 2> $(PNR_STATUS_DIR)/nets_missing.txt
	grep -q "no detailed_net_timings section" $(PNR_STATUS_DIR)/nets_missing.txt

TEST_TARGETS += net-delays-test

# The clock list against hand-made runs: a list of names alone is refused, a constraint 0.05% off passes and one
# 0.06% off fails, and the gate fails a committed seed whose dp was derived at 96 MHz and routed at 97.9 MHz, a
# clock that the list does not name and a listed clock that the route did not time
PNR_CLOCKS_DIR := $(BUILD)/full/pnr-clocks
PNR_CLOCKS_GATE = $(PYTHON) tools/pnr_report.py $(PNR_CLOCKS_DIR)/$(1)/seed1 $(PNR_CLOCKS_DIR)/$(1)/seed2 \
  --clocks tests/cases/pnr_report_clocks.txt --committed seed1 --out $(PNR_CLOCKS_DIR)/$(1)/summary.rst \
  > $(PNR_CLOCKS_DIR)/$(1).txt
PNR_CLOCKS_CASE = mkdir -p $(PNR_CLOCKS_DIR)/$(1) && ln -sfn $(CURDIR)/tests/cases/pnr_seed_$(2) $(PNR_CLOCKS_DIR)/$(1)/seed1 \
  && ln -sfn $(CURDIR)/tests/cases/pnr_seed_$(3) $(PNR_CLOCKS_DIR)/$(1)/seed2

.PHONY: pnr-clocks-test
pnr-clocks-test:
	@mkdir -p $(PNR_CLOCKS_DIR)
	! $(PYTHON) tools/pnr_clocks.py --clocks tests/cases/pnr_clocks_names_only.txt \
	  --report tests/cases/pnr_seed_pass/report.json > $(PNR_CLOCKS_DIR)/names_only.txt
	grep -qF "pnr_clocks_names_only.txt:2: '\$$glbnet\$$clk_dp' is not a clock name and its frequency" \
	  $(PNR_CLOCKS_DIR)/names_only.txt
	$(PYTHON) tools/pnr_clocks.py --clocks tests/cases/pnr_report_clocks.txt --report tests/cases/pnr_seed_pass/report.json \
	  --log tests/cases/pnr_seed_pass/pnr.log > $(PNR_CLOCKS_DIR)/pass.txt
	! $(PYTHON) tools/pnr_clocks.py --clocks tests/cases/pnr_report_clocks.txt \
	  --log tests/cases/pnr_log_clock_tolerance.txt > $(PNR_CLOCKS_DIR)/tolerance.txt
	grep -qF "\$$glbnet\$$clk_usb timed at 100.06 MHz" $(PNR_CLOCKS_DIR)/tolerance.txt
	grep -q "failed, 1 difference " $(PNR_CLOCKS_DIR)/tolerance.txt
	$(call PNR_CLOCKS_CASE,divider,wrong_divider,pass)
	! $(call PNR_CLOCKS_GATE,divider)
	grep -qF -- "- \$$glbnet\$$clk_dp timed at 96.0061 MHz in report.json, required 120 MHz" $(PNR_CLOCKS_DIR)/divider.txt
	grep -qF -- "- \$$glbnet\$$clk_dp timed at 96.01 MHz in pnr.log, required 120 MHz" $(PNR_CLOCKS_DIR)/divider.txt
	grep -qF -- "- \$$glbnet\$$clk_dp timed at 96.01 MHz in place.log, required 120 MHz" $(PNR_CLOCKS_DIR)/divider.txt
	grep -qF -- "- \$$glbnet\$$clk_dp 97.90 MHz against 120.00" $(PNR_CLOCKS_DIR)/divider.txt
	grep -q "the committed seed seed1 does not meet" $(PNR_CLOCKS_DIR)/divider.txt
	$(call PNR_CLOCKS_CASE,unlisted,unlisted_clock,pass)
	! $(call PNR_CLOCKS_GATE,unlisted)
	grep -qF -- "- clock_block.clk_dp90 timed in report.json but not in the clock list" $(PNR_CLOCKS_DIR)/unlisted.txt
	$(call PNR_CLOCKS_CASE,missing,missing_clock,pass)
	! $(call PNR_CLOCKS_GATE,missing)
	grep -qF -- "- \$$glbnet\$$clk_usb missing from report.json" $(PNR_CLOCKS_DIR)/missing.txt
	$(call PNR_CLOCKS_CASE,pass,pass,pass)
	$(call PNR_CLOCKS_GATE,pass)
	grep -q "^Timing gate: passed" $(PNR_CLOCKS_DIR)/pass.txt

TEST_TARGETS += pnr-clocks-test

# The image's clock block (PLLs A to C) and capture chains (PLL D on chip 3) under bf_top's instance and net names,
# placed and routed with the committed LPF. The clocks that nextpnr derives from their settings must be those of
# flow/clocks.txt at their required frequencies, read by the same code as the gate of make full, and the gate must
# pass two seeds of it. The harness picks each chip's clocking as bf_top does, which the first step checks.
CLOCK_BLOCK_DIR   := $(BUILD)/full/clock-block
CLOCK_BLOCK_PRIMS := sim/prims/EHXPLLL.v sim/prims/DCCA.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v sim/prims/DELAYG.v \
                     sim/prims/IDDRX2F.v sim/prims/ECLKBRIDGECS.v
CLOCK_BLOCK_RTL   := rtl/lib/sync_bit.sv rtl/lib/sync_reset.sv rtl/clocks.sv rtl/cap_chip.sv rtl/cap_gearbox.sv \
                     tests/cases/clock_block_top.sv
CLOCK_BLOCK_PNR   := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --lpf $(FULL_LPF) -q
CLOCK_BLOCK_CHIPS := grep -oE '(clocks clock_block|cap_chip \#\(.CLOCKING\(.*\)\)) '

# $(1) is the run's folder, $(2) its RTL and $(3) its seeds
define clock_block_run
	@mkdir -p $(1)
	yosys -q -l $(1)/synth.log -p "read_slang $(foreach p,$(CLOCK_BLOCK_PRIMS),--blackboxed-module $(basename $(notdir $(p)))) \
	  $(CLOCK_BLOCK_PRIMS) $(2) --top clock_block_top; synth_ecp5 -top clock_block_top -json $(1)/clock_block.json"
	for seed in $(3); do mkdir -p $(1)/seed$$seed && rm -f $(1)/seed$$seed/* && \
	  nice -n 10 $(CLOCK_BLOCK_PNR) --seed $$seed --json $(1)/clock_block.json --report $(1)/seed$$seed/report.json \
	    --log $(1)/seed$$seed/pnr.log || exit 1; done
endef

.PHONY: clock-block-test
clock-block-test:
	@mkdir -p $(CLOCK_BLOCK_DIR)
	$(CLOCK_BLOCK_CHIPS) rtl/bf_top.sv > $(CLOCK_BLOCK_DIR)/image_clocking.txt
	$(CLOCK_BLOCK_CHIPS) tests/cases/clock_block_top.sv | diff -u $(CLOCK_BLOCK_DIR)/image_clocking.txt -
	test $$(wc -l < $(CLOCK_BLOCK_DIR)/image_clocking.txt) -eq 2
	$(call clock_block_run,$(CLOCK_BLOCK_DIR),$(CLOCK_BLOCK_RTL),1 2)
	set -o pipefail; $(PYTHON) tools/pnr_clocks.py --clocks flow/clocks.txt --report $(CLOCK_BLOCK_DIR)/seed1/report.json \
	  --log $(CLOCK_BLOCK_DIR)/seed1/pnr.log | tee $(CLOCK_BLOCK_DIR)/clocks.txt
	$(PYTHON) tools/pnr_report.py $(CLOCK_BLOCK_DIR)/seed1 $(CLOCK_BLOCK_DIR)/seed2 --clocks flow/clocks.txt \
	  --committed seed1 --out $(CLOCK_BLOCK_DIR)/summary.rst > $(CLOCK_BLOCK_DIR)/gate.txt
	grep "^Timing gate: passed" $(CLOCK_BLOCK_DIR)/gate.txt

TEST_TARGETS += clock-block-test

# The same run on copies with a wrong divider must fail the check and the gate: PLL A with CLKOP_DIV 5, which
# derives dp at 96 MHz, and PLL D with CLKOS_DIV 5, which derives chip 3's capture clock at 96 MHz
CLOCK_DIVIDER_DIR := $(BUILD)/full/clock-divider

# $(1) is the copy's name, $(2) the file it changes and $(3) the sed expression
define clock_divider_plant
	@mkdir -p $(CLOCK_DIVIDER_DIR)/$(1)
	sed -e $(3) $(2) > $(CLOCK_DIVIDER_DIR)/$(1)/$(notdir $(2))
	test $$(diff $(2) $(CLOCK_DIVIDER_DIR)/$(1)/$(notdir $(2)) | grep -c '^>') -eq 1
	$(call clock_block_run,$(CLOCK_DIVIDER_DIR)/$(1),$(subst $(2),$(CLOCK_DIVIDER_DIR)/$(1)/$(notdir $(2)),$(CLOCK_BLOCK_RTL)),1)
	! $(PYTHON) tools/pnr_clocks.py --clocks flow/clocks.txt --report $(CLOCK_DIVIDER_DIR)/$(1)/seed1/report.json \
	  --log $(CLOCK_DIVIDER_DIR)/$(1)/seed1/pnr.log > $(CLOCK_DIVIDER_DIR)/$(1)/clocks.txt
	! $(PYTHON) tools/pnr_report.py $(CLOCK_DIVIDER_DIR)/$(1)/seed1 --clocks flow/clocks.txt --committed seed1 \
	  --out $(CLOCK_DIVIDER_DIR)/$(1)/summary.rst > $(CLOCK_DIVIDER_DIR)/$(1)/gate.txt
endef

.PHONY: clock-divider-test
clock-divider-test:
	$(call clock_divider_plant,pll_a,rtl/clocks.sv,"s/\.CLKOP_DIV(4)/.CLKOP_DIV(5)/")
	cat $(CLOCK_DIVIDER_DIR)/pll_a/clocks.txt
	grep -qF "\$$glbnet\$$clk_dp timed at 96.0061 MHz in $(CLOCK_DIVIDER_DIR)/pll_a/seed1/report.json, required 120 MHz" \
	  $(CLOCK_DIVIDER_DIR)/pll_a/clocks.txt
	grep -q "failed, 2 differences" $(CLOCK_DIVIDER_DIR)/pll_a/clocks.txt
	grep -qF -- "- \$$glbnet\$$clk_dp timed at 96.0061 MHz in report.json, required 120 MHz" $(CLOCK_DIVIDER_DIR)/pll_a/gate.txt
	grep -q "^Timing gate: failed, the committed seed seed1 does not meet" $(CLOCK_DIVIDER_DIR)/pll_a/gate.txt
	$(call clock_divider_plant,pll_d,rtl/cap_chip.sv,"s/\.CLKOS_DIV(4)/.CLKOS_DIV(5)/")
	cat $(CLOCK_DIVIDER_DIR)/pll_d/clocks.txt
	grep -qF "\$$glbnet\$$cap_clk[3] timed at 96.0154 MHz in $(CLOCK_DIVIDER_DIR)/pll_d/seed1/report.json, required 120 MHz" \
	  $(CLOCK_DIVIDER_DIR)/pll_d/clocks.txt
	grep -q "failed, 2 differences" $(CLOCK_DIVIDER_DIR)/pll_d/clocks.txt
	grep -qF -- "- \$$glbnet\$$cap_clk[3] timed at 96.0154 MHz in report.json" $(CLOCK_DIVIDER_DIR)/pll_d/gate.txt
	@echo "clock-divider-test: the check and the gate reject both wrong dividers"

TEST_TARGETS += clock-divider-test
