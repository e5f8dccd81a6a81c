# back-channel round trip at each grade's allowance (interface document, section Round trip)
ROUNDTRIP_FILES = $(MEMORY_MODELS) $(TOP_RTL) model/txffe_lane_model.sv model/txffe_model.sv \
  tests/roundtrip/txffe_roundtrip_tb.sv
ROUNDTRIP_112G = +tx_period_ns=0.8928 +bc_period_ns=3.2 +cfg_period_ns=4.0 +allowance_ns=88.4576
ROUNDTRIP_STANDARD = +tx_period_ns=0.941 +bc_period_ns=3.2 +cfg_period_ns=4.0 +allowance_ns=94.097
# more simulator arguments, after the bench's plusargs
ROUNDTRIP_ARGS ?=

.PHONY: roundtrip-112g roundtrip-standard roundtrip-fault roundtrip-fault-run

roundtrip-112g:
	@rm -rf $(SIMCHECKS)/roundtrip-112g
	$(call simulate,txffe_roundtrip_tb,$(ROUNDTRIP_FILES),,$(SIM_CELLS),$(SIMCHECKS)/roundtrip-112g/sim.log,$(ROUNDTRIP_112G) +seed=1 $(ROUNDTRIP_ARGS))

roundtrip-standard:
	@rm -rf $(SIMCHECKS)/roundtrip-standard
	$(call simulate,txffe_roundtrip_tb,$(ROUNDTRIP_FILES),,$(SIM_CELLS),$(SIMCHECKS)/roundtrip-standard/sim.log,$(ROUNDTRIP_STANDARD) +seed=2 $(ROUNDTRIP_ARGS))

# The 112G grade with every frame three clk_tx cycles late. That run must fail, so its recipe's
# errors are ignored and roundtrip-fault passes only if the bench failed on the codes.
.IGNORE: roundtrip-fault-run
roundtrip-fault-run:
	@rm -rf $(SIMCHECKS)/roundtrip-fault
	$(call simulate,txffe_roundtrip_tb,$(ROUNDTRIP_FILES),,$(SIM_CELLS),$(SIMCHECKS)/roundtrip-fault/sim.log,$(ROUNDTRIP_112G) +excess_cycles=3 +seed=3 $(ROUNDTRIP_ARGS))

roundtrip-fault: roundtrip-fault-run
	@log=$(SIMCHECKS)/roundtrip-fault/sim.log; \
	  if grep -q "^PASS" $$log; then echo "roundtrip-fault: the bench passed frames three cycles late"; exit 1; fi; \
	  grep -qE "^FAIL roundtrip: .* [1-9][0-9]* lane cycles with differing codes" $$log \
	    || { echo "roundtrip-fault: the bench did not fail on the codes"; tail -5 $$log; exit 1; }; \
	  grep -m 3 "differ from the reference" $$log; \
	  grep "stepped their lane" $$log; \
	  echo "roundtrip-fault: with frames three cycles late the codes leave the reference, as they must"
