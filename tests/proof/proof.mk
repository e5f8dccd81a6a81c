# base against final revision: the proof, a faulty final and a dropped invariant
PROOF_DIR ?= build/proof
PROOF_DEPTH ?= 2
PROOF_PATCH ?= eco/rtl.patch
PROOF_DROP ?= u_coef\.g_shadow\[4\]\.g_present\.value\[.*\]
PROOF_BASECASE_ENGINE ?= smtbmc z3
export PROOF_BASECASE_ENGINE

.PHONY: proof
proof:
	@test -f $(PROOF_PATCH) || { echo "proof: $(PROOF_PATCH) missing"; exit 1; }
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/trees
	rsync -a --exclude /.git --exclude /build ./ $(PROOF_DIR)/trees/final/
	patch -p1 -s -d $(PROOF_DIR)/trees/final < $(PROOF_PATCH)
	rsync -a $(PROOF_DIR)/trees/final/ $(PROOF_DIR)/trees/faulty/
	patch -p1 -s -d $(PROOF_DIR)/trees/faulty < tests/proof/faulty.patch
	tests/proof/prove.sh $(PROOF_DIR)/main . $(PROOF_DIR)/trees/final $(PROOF_DEPTH) pass \
	  > $(PROOF_DIR)/main.log 2>&1 & \
	PROOF_EXTRA_STEPS=1 tests/proof/prove.sh $(PROOF_DIR)/faulty . $(PROOF_DIR)/trees/faulty $(PROOF_DEPTH) \
	  counterexample > $(PROOF_DIR)/faulty.log 2>&1 & \
	tests/proof/prove.sh $(PROOF_DIR)/dropped . $(PROOF_DIR)/trees/final $(PROOF_DEPTH) open '$(PROOF_DROP)' \
	  > $(PROOF_DIR)/dropped.log 2>&1 & \
	wait
	@failed=0; for run in main faulty dropped; do \
	  if [ -f $(PROOF_DIR)/$$run/verdict.txt ]; then cat $(PROOF_DIR)/$$run/verdict.txt; \
	  else echo "$$run: no verdict, see $(PROOF_DIR)/$$run.log"; tail -5 $(PROOF_DIR)/$$run.log; fi; \
	  grep -q "(expected for" $(PROOF_DIR)/$$run/verdict.txt 2>/dev/null || failed=$$((failed + 1)); \
	done; echo "proof: $$((3 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
