# Base against final at lane RTL, then two runs that must not pass: a final revision whose third
# post-cursor is not held at zero (a counterexample from reset), and the proof without the main
# tap's shadow invariant (the induction step fails).
PROOF := build/proof
PROOF_DEPTH := 2
PROOF_DROPPED := u_coef\.g_shadow\[1\]\.g_present\.value\[11:0\]

.PHONY: proof
proof: $(FINAL_SOURCES)/patched
	@rm -rf $(PROOF) && mkdir -p $(PROOF)
	@cp -r $(FINAL_SOURCES) $(PROOF)/faulty_tree
	@patch -p1 -s --fuzz=0 -d $(PROOF)/faulty_tree < tests/proof/faulty.patch
	@status=0; \
	  tests/proof/prove.sh $(PROOF)/main . $(FINAL_SOURCES) $(PROOF_DEPTH) pass > $(PROOF)/main.log 2>&1 & main=$$!; \
	  tests/proof/prove.sh $(PROOF)/faulty . $(PROOF)/faulty_tree $(PROOF_DEPTH) counterexample > $(PROOF)/faulty.log 2>&1 & faulty=$$!; \
	  tests/proof/prove.sh $(PROOF)/dropped . $(FINAL_SOURCES) $(PROOF_DEPTH) open '$(PROOF_DROPPED)' > $(PROOF)/dropped.log 2>&1 & dropped=$$!; \
	  wait $$main || status=1; wait $$faulty || status=1; wait $$dropped || status=1; \
	  tail -n 3 $(PROOF)/main.log $(PROOF)/faulty.log $(PROOF)/dropped.log; \
	  if [ $$status = 0 ]; then echo "pass: proof"; else echo "FAIL: proof"; fi; exit $$status
