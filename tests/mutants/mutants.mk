# hand mutants of the lane RTL lines that are new since release 1.1, both revisions
.PHONY: new-line-mutants
MUTANTS_WORK ?= build/mutants
MUTANTS_LIST ?= tests/mutants/revision-b.txt
MUTANTS_ARGUED ?= tests/mutants/revision-b-argued.txt
MUTANTS_JOBS ?= 4
MUTANTS_ONLY ?=

# Release 1.2's commit holds release 1.1's RTL, because metal change 1 stayed as patches in eco/eco1.
MUTANTS_RELEASE ?= d723250

new-line-mutants: $(FINAL)/lane.json
	python3 tests/mutants/run_mutants.py --name new-line-mutants --list $(MUTANTS_LIST) --argued $(MUTANTS_ARGUED) \
	  --release $(MUTANTS_RELEASE) --cells $(SIM_CELLS) --work $(MUTANTS_WORK) --jobs $(MUTANTS_JOBS) \
	  --only "$(MUTANTS_ONLY)" \
	  --revision base designs/lane.json . - \
	  --revision final $(FINAL)/lane.json $(FINAL_SOURCES) eco/rtl.patch,eco/tests.patch
