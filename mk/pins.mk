# Pin and bank plan: generator, pin check with its bad cases, pin-fit run
PINS_BUILD := $(BUILD)/pins
PINS_IODB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
PINS_LPF := constraints/bf_top.lpf
PINS_BAD = $(sort $(wildcard tests/cases/pins_bad_*.lpf))

.PHONY: pins pins-test pins-fit
pins:
	$(PYTHON) tools/pinplan.py --iodb $(PINS_IODB)

pins-test:
	@mkdir -p $(PINS_BUILD)/regen
	$(PYTHON) tools/pinplan.py --iodb $(PINS_IODB) --lpf $(PINS_BUILD)/regen/bf_top.lpf \
	  --rst $(PINS_BUILD)/regen/pins.rst --cases $(PINS_BUILD)/regen
	diff -u $(PINS_LPF) $(PINS_BUILD)/regen/bf_top.lpf
	diff -u doc/pins.rst $(PINS_BUILD)/regen/pins.rst
	@for case in $(PINS_BUILD)/regen/pins_bad_*.lpf; do \
	  diff -u tests/cases/$$(basename $$case) $$case || exit 1; done
	$(PYTHON) tools/check_pins.py --iodb $(PINS_IODB) $(PINS_LPF)
	@test $(words $(PINS_BAD)) -ge 3 || { echo "pins-test: fewer than three bad cases"; exit 1; }
	@status=0; for case in $(PINS_BAD); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  out=$(PINS_BUILD)/$$(basename $$case .lpf).out; \
	  if [ -z "$$expect" ]; then echo "pins-test: $$case has no expect line"; status=1; \
	  elif $(PYTHON) tools/check_pins.py --iodb $(PINS_IODB) $$case > $$out 2>&1; then \
	    echo "pins-test: $$case passed the check but must fail"; status=1; \
	  elif ! grep -qF -- "$$expect" $$out; then \
	    echo "pins-test: $$case failed without '$$expect':"; cat $$out; status=1; \
	  else echo "pins-test: $$case rejected ($$expect)"; fi; \
	done; exit $$status

# Pin-fit run: every port of the plan with the three PLLs and the capture clock chains through
# yosys, nextpnr and ecppack, so that the tools accept each ball, standard and clock route.
# The stub's PLLs are copies for placing the pins, so its derived figures say nothing about the RTL. The clocks
# that the image's own settings derive are checked by clock-block-test.
pins-fit:
	@mkdir -p $(PINS_BUILD)/fit
	$(PYTHON) tools/pinplan.py --iodb $(PINS_IODB) --lpf $(PINS_BUILD)/fit/bf_top.lpf \
	  --rst $(PINS_BUILD)/fit/pins.rst --cases $(PINS_BUILD)/fit --stub $(PINS_BUILD)/fit/stub.sv
	diff -u $(PINS_LPF) $(PINS_BUILD)/fit/bf_top.lpf
	yosys -q -l $(PINS_BUILD)/fit/yosys.log -p "read_verilog -sv $(PINS_BUILD)/fit/stub.sv; synth_ecp5 -top bf_top -json $(PINS_BUILD)/fit/stub.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 2 --json $(PINS_BUILD)/fit/stub.json --lpf $(PINS_LPF) \
	  --textcfg $(PINS_BUILD)/fit/stub.config --report $(PINS_BUILD)/fit/report.json --write $(PINS_BUILD)/fit/routed.json \
	  --log $(PINS_BUILD)/fit/nextpnr.log -q
	ecppack --input $(PINS_BUILD)/fit/stub.config --bit $(PINS_BUILD)/fit/stub.bit
	$(PYTHON) tools/check_pins.py --routed $(PINS_BUILD)/fit/routed.json
	sed -E 's#X124/Y94/JREFCLK[01]_3#X60/Y60/H02E0101#' $(PINS_BUILD)/fit/routed.json > $(PINS_BUILD)/fit/routed_general.json
	! $(PYTHON) tools/check_pins.py --routed $(PINS_BUILD)/fit/routed_general.json
	@for line in "placed PLL 'pll_a' at bel 'X124/Y94/EHXPLL_LR'" "placed PLL 'pll_b' at bel 'X2/Y94/EHXPLL_LL'" "at bel 'X125/Y4/EHXPLL_UR'" \
	  "placed PLL 'pll_c' at bel 'X1/Y4/EHXPLL_UL'" "to bank 7 ECLK" "to bank 6 ECLK" "to bank 2 ECLK" "to bank 3 ECLK" \
	  "Derived frequency constraint of 120.0 MHz for net clk_dp" "Derived frequency constraint of 80.0 MHz for net clk_be" \
	  "Derived frequency constraint of 100.0 MHz for net clk_sd" "Derived frequency constraint of 100.0 MHz for net clk_usb" \
	  "Derived frequency constraint of 120.0 MHz for net clk_cap[0]" "Derived frequency constraint of 120.0 MHz for net clk_cap[3]"; do \
	  grep -qF -- "$$line" $(PINS_BUILD)/fit/nextpnr.log || { echo "pins-fit: '$$line' missing from the nextpnr log"; exit 1; }; \
	done
	@! grep -E "^(Warning|ERROR)" $(PINS_BUILD)/fit/nextpnr.log
	@echo "pins-fit: stub packed, placed, routed and packed into a bitstream with the committed LPF"

TEST_TARGETS += pins-test pins-fit
