# lane RTL proofs against release 1.2 and between the revisions, negative runs and second engines
PROOF_DIR ?= build/proof
PROOF_TREES = $(PROOF_DIR)/trees
PROOF_RELEASE ?= d723250
PROOF_PATCH ?= eco/rtl.patch
PROOF_DEPTH ?= 3
PROOF_FAULT_STEPS ?= 12
PROOF_JOBS ?= 6
PROOF_BASECASE_ENGINE ?= abc bmc3
PROOF_INDUCTION_ENGINE ?= smtbmc-yices
PROOF_TIMEOUT ?= 900
PROOF_DROP ?= u_coef\.g_shadow\[4\]\.g_present\.value\[.*\]
PROOF_FAULTS = faulty-bank-gate faulty-base faulty-final faulty-pair faulty-history-read

# NAME FIRST-TREE SECOND-TREE HELD-CTRL-BITS EXPECTATION BASE-CASE-STEPS (0: settling plus depth) INDUCTION-ENGINE
PROOF_RUNS = \
  base-bank-gate release-base base-bank-gate none counterexample $(PROOF_FAULT_STEPS) $(PROOF_INDUCTION_ENGINE) \
  final-faulty release-final final-faulty none counterexample $(PROOF_FAULT_STEPS) $(PROOF_INDUCTION_ENGINE) \
  base-faulty release-base base-faulty none counterexample $(PROOF_FAULT_STEPS) $(PROOF_INDUCTION_ENGINE) \
  pair-faulty base pair-faulty 5 counterexample $(PROOF_FAULT_STEPS) $(PROOF_INDUCTION_ENGINE) \
  base-history-read release-base base-history-read none step-counterexample $(PROOF_FAULT_STEPS) $(PROOF_INDUCTION_ENGINE) \
  base release-base base none pass 0 $(PROOF_INDUCTION_ENGINE) \
  final release-final final none pass 0 $(PROOF_INDUCTION_ENGINE) \
  pair base final 5 pass 0 $(PROOF_INDUCTION_ENGINE) \
  pair-dropped base final 5 open 0 $(PROOF_INDUCTION_ENGINE) \
  base-abc release-base base none step-pass 0 abc-bmc3 \
  final-abc release-final final none step-pass 0 abc-bmc3 \
  pair-abc base final 5 step-pass 0 abc-bmc3 \
  pair-dropped-abc base final 5 open 0 abc-bmc3 \
  pair-z3 base final 5 step-pass 0 smtbmc-z3

.PHONY: proof
proof:
	@for patch in $(PROOF_PATCH) $(PROOF_FAULTS:%=tests/proof/%.patch); do \
	  test -f $$patch || { echo "proof: $$patch missing"; exit 1; }; \
	done
	@git -C "$$(git rev-parse --show-toplevel 2>/dev/null || echo .)" cat-file -e '$(PROOF_RELEASE)^{commit}' 2>/dev/null || \
	  { echo "proof: release 1.2 (commit $(PROOF_RELEASE)) is not in this checkout's history, so there is nothing to prove against; a clone with the full history is needed"; exit 1; }
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_TREES)/release-base

# release 1.2, each revision with its own metal change 1 patch
	git -C "$$(git rev-parse --show-toplevel)" archive $(PROOF_RELEASE) | tar -x -C $(PROOF_TREES)/release-base
	rsync -a $(PROOF_TREES)/release-base/ $(PROOF_TREES)/release-final/
	patch -p1 -s -d $(PROOF_TREES)/release-base < $(PROOF_TREES)/release-base/eco/eco1/base-rtl.patch
	patch -p1 -s -d $(PROOF_TREES)/release-final < $(PROOF_TREES)/release-final/eco/rtl.patch
	patch -p1 -s -d $(PROOF_TREES)/release-final < $(PROOF_TREES)/release-final/eco/eco1/final-rtl.patch

# revision B from the working tree, and the faulty copies
	rsync -a --exclude /.git --exclude /build ./ $(PROOF_TREES)/base/
	rsync -a $(PROOF_TREES)/base/ $(PROOF_TREES)/final/
	patch -p1 -s -d $(PROOF_TREES)/final < $(PROOF_PATCH)
	rsync -a $(PROOF_TREES)/base/ $(PROOF_TREES)/base-bank-gate/
	patch -p1 -s -d $(PROOF_TREES)/base-bank-gate < tests/proof/faulty-bank-gate.patch
	rsync -a $(PROOF_TREES)/base/ $(PROOF_TREES)/base-faulty/
	patch -p1 -s -d $(PROOF_TREES)/base-faulty < tests/proof/faulty-base.patch
	rsync -a $(PROOF_TREES)/final/ $(PROOF_TREES)/final-faulty/
	patch -p1 -s -d $(PROOF_TREES)/final-faulty < tests/proof/faulty-final.patch
	rsync -a $(PROOF_TREES)/final/ $(PROOF_TREES)/pair-faulty/
	patch -p1 -s -d $(PROOF_TREES)/pair-faulty < tests/proof/faulty-pair.patch
	rsync -a $(PROOF_TREES)/base/ $(PROOF_TREES)/base-history-read/
	patch -p1 -s -d $(PROOF_TREES)/base-history-read < tests/proof/faulty-history-read.patch

# runs, at most PROOF_JOBS at once
	@running=0; set -- $(PROOF_RUNS); \
	  while [ $$# -gt 0 ]; do \
	    if [ $$running -ge $(PROOF_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	    name=$$1 first=$$2 second=$$3 held=$$4 expect=$$5 steps=$$6 engine=$$7; shift 7; \
	    drop=; [ $$expect = open ] && drop='$(PROOF_DROP)'; \
	    echo "proof: $$name started"; \
	    PROOF_BASECASE_STEPS=$$steps PROOF_BASECASE_ENGINE='$(PROOF_BASECASE_ENGINE)' PROOF_TIMEOUT=$(PROOF_TIMEOUT) \
	      PROOF_INDUCTION_ENGINE="$${engine/-/ }" tests/proof/prove.sh $(PROOF_DIR)/$$name $(PROOF_TREES)/$$first \
	      $(PROOF_TREES)/$$second $$held $(PROOF_DEPTH) $$expect $${drop:+"$$drop"} > $(PROOF_DIR)/$$name.log 2>&1 & \
	    running=$$((running + 1)); \
	  done; \
	  wait

# summary
	@failed=0; set -- $(PROOF_RUNS); \
	  while [ $$# -gt 0 ]; do \
	    run=$$1; shift 7; \
	    if [ -f $(PROOF_DIR)/$$run/verdict.txt ]; then cat $(PROOF_DIR)/$$run/verdict.txt; \
	    else echo "$$run: no verdict, see $(PROOF_DIR)/$$run.log"; tail -5 $(PROOF_DIR)/$$run.log; fi; \
	    grep -q "(expected for" $(PROOF_DIR)/$$run/verdict.txt 2>/dev/null || failed=$$((failed + 1)); \
	  done; \
	  echo "proof: $$(($(words $(PROOF_RUNS)) / 7 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
