# lane RTL proofs: release 1.1's base against final, and the three of metal change 1, each with its negative runs
PROOF_DIR ?= build/proof
PROOF_TREES = $(PROOF_DIR)/trees
PROOF_DEPTH ?= 2
PROOF_PATCH ?= eco/rtl.patch
PROOF_ECO1_BASE_PATCH ?= eco/eco1/base-rtl.patch
PROOF_ECO1_FINAL_PATCH ?= eco/eco1/final-rtl.patch
PROOF_DROP ?= u_coef\.g_shadow\[4\]\.g_present\.value\[.*\]
PROOF_BASECASE_ENGINE ?= smtbmc z3
PROOF_ECO1_BASECASE_ENGINE ?= abc bmc3
PROOF_ECO1_EXTRA_STEPS ?= 4
PROOF_RUNS = main faulty dropped eco1-base eco1-base-faulty eco1-final eco1-final-faulty eco1-pair eco1-pair-faulty

# $(call proof_run,NAME,TREE A,TREE B,CTRL BITS HELD AT 0,EXPECTATION,EXTRA BASE CASE STEPS,BASE CASE ENGINE[,DROPPED])
proof_run = PROOF_EXTRA_STEPS=$(6) PROOF_BASECASE_ENGINE='$(7)' tests/proof/prove.sh $(PROOF_DIR)/$(1) $(2) $(3) $(4) \
  $(PROOF_DEPTH) $(5) $(if $(8),'$(8)') > $(PROOF_DIR)/$(1).log 2>&1 &

.PHONY: proof
proof:
	@for patch in $(PROOF_PATCH) $(PROOF_ECO1_BASE_PATCH) $(PROOF_ECO1_FINAL_PATCH); do \
	  test -f $$patch || { echo "proof: $$patch missing"; exit 1; }; \
	done
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_TREES)

# trees
	rsync -a --exclude /.git --exclude /build ./ $(PROOF_TREES)/final/
	patch -p1 -s -d $(PROOF_TREES)/final < $(PROOF_PATCH)
	rsync -a $(PROOF_TREES)/final/ $(PROOF_TREES)/faulty/
	patch -p1 -s -d $(PROOF_TREES)/faulty < tests/proof/faulty.patch
	rsync -a --exclude /.git --exclude /build ./ $(PROOF_TREES)/eco1-base/
	patch -p1 -s -d $(PROOF_TREES)/eco1-base < $(PROOF_ECO1_BASE_PATCH)
	rsync -a $(PROOF_TREES)/eco1-base/ $(PROOF_TREES)/eco1-base-faulty/
	patch -p1 -s -d $(PROOF_TREES)/eco1-base-faulty < tests/proof/faulty-eco1-base.patch
	rsync -a $(PROOF_TREES)/final/ $(PROOF_TREES)/eco1-final/
	patch -p1 -s -d $(PROOF_TREES)/eco1-final < $(PROOF_ECO1_FINAL_PATCH)
	rsync -a $(PROOF_TREES)/eco1-final/ $(PROOF_TREES)/eco1-final-faulty/
	patch -p1 -s -d $(PROOF_TREES)/eco1-final-faulty < tests/proof/faulty-eco1-final.patch
	rsync -a $(PROOF_TREES)/eco1-final/ $(PROOF_TREES)/eco1-pair-faulty/
	patch -p1 -s -d $(PROOF_TREES)/eco1-pair-faulty < tests/proof/faulty-eco1-pair.patch

# runs, side by side
	$(call proof_run,main,.,$(PROOF_TREES)/final,5,pass,0,$(PROOF_BASECASE_ENGINE)) \
	$(call proof_run,faulty,.,$(PROOF_TREES)/faulty,5,counterexample,1,$(PROOF_BASECASE_ENGINE)) \
	$(call proof_run,dropped,.,$(PROOF_TREES)/final,5,open,0,$(PROOF_BASECASE_ENGINE),$(PROOF_DROP)) \
	$(call proof_run,eco1-base,.,$(PROOF_TREES)/eco1-base,8,pass,0,$(PROOF_ECO1_BASECASE_ENGINE)) \
	$(call proof_run,eco1-base-faulty,.,$(PROOF_TREES)/eco1-base-faulty,8,counterexample,$(PROOF_ECO1_EXTRA_STEPS),$(PROOF_ECO1_BASECASE_ENGINE)) \
	$(call proof_run,eco1-final,$(PROOF_TREES)/final,$(PROOF_TREES)/eco1-final,8,pass,0,$(PROOF_ECO1_BASECASE_ENGINE)) \
	$(call proof_run,eco1-final-faulty,$(PROOF_TREES)/final,$(PROOF_TREES)/eco1-final-faulty,8,counterexample,$(PROOF_ECO1_EXTRA_STEPS),$(PROOF_ECO1_BASECASE_ENGINE)) \
	$(call proof_run,eco1-pair,$(PROOF_TREES)/eco1-base,$(PROOF_TREES)/eco1-final,5,pass,0,$(PROOF_ECO1_BASECASE_ENGINE)) \
	$(call proof_run,eco1-pair-faulty,$(PROOF_TREES)/eco1-base,$(PROOF_TREES)/eco1-pair-faulty,5,counterexample,$(PROOF_ECO1_EXTRA_STEPS),$(PROOF_ECO1_BASECASE_ENGINE)) \
	wait

# summary
	@failed=0; for run in $(PROOF_RUNS); do \
	  if [ -f $(PROOF_DIR)/$$run/verdict.txt ]; then cat $(PROOF_DIR)/$$run/verdict.txt; \
	  else echo "$$run: no verdict, see $(PROOF_DIR)/$$run.log"; tail -5 $(PROOF_DIR)/$$run.log; fi; \
	  grep -q "(expected for" $(PROOF_DIR)/$$run/verdict.txt 2>/dev/null || failed=$$((failed + 1)); \
	done; echo "proof: $$(($(words $(PROOF_RUNS)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
