# release 2.0's routed layouts of the standard grade against their committed digest
.PHONY: digest-check digest-fault digest-fault-level digest-write digest-write-112g
DIGEST_BUILD ?= build
DIGEST_FILE := signoff/frozen/release-2.0.digest
DIGEST_LEVELS := lane txffe lane_final txffe_final

# and release 3.1's of the 112G grade
DIGEST_112G_FILE := signoff/frozen/release-3.1-112g.digest
DIGEST_112G_LEVELS := lane_112g txffe_112g lane_final_112g txffe_final_112g

# The DEFs are not prerequisites, so that the check never starts a layout. A missing DEF fails it.
digest-check:
	python3 scripts/layout_digest.py check --digest $(DIGEST_FILE) \
	  $(foreach level,$(DIGEST_LEVELS),$(level)=$(DIGEST_BUILD)/$(level)/6_final.def)
	python3 scripts/layout_digest.py check --digest $(DIGEST_112G_FILE) \
	  $(foreach level,$(DIGEST_112G_LEVELS),$(level)=$(DIGEST_BUILD)/$(level)/6_final.def)

# one standard cell of a routed DEF moved by one site, which the check must find in the cell's band
DIGEST_FAULT_DIR ?= build/digest_fault
DIGEST_FAULT_LEVEL ?= lane
DIGEST_FAULT_CELL ?= _20129_
DIGEST_FAULT_DX ?= 54
DIGEST_FAULT_DY ?= 0
DIGEST_FAULT_112G_CELL ?= _20215_

digest-fault:
	$(MAKE) --no-print-directory digest-fault-level
	$(MAKE) --no-print-directory digest-fault-level DIGEST_FAULT_DIR=build/digest_fault_112g DIGEST_FAULT_LEVEL=lane_112g \
	  DIGEST_FILE=$(DIGEST_112G_FILE) DIGEST_FAULT_CELL=$(DIGEST_FAULT_112G_CELL)

digest-fault-level:
	@rm -rf $(DIGEST_FAULT_DIR) && mkdir -p $(DIGEST_FAULT_DIR)
	python3 tests/digest/move_cell.py --cell '$(DIGEST_FAULT_CELL)' --dx $(DIGEST_FAULT_DX) --dy $(DIGEST_FAULT_DY) \
	  $(DIGEST_BUILD)/$(DIGEST_FAULT_LEVEL)/6_final.def $(DIGEST_FAULT_DIR)/6_final.def > $(DIGEST_FAULT_DIR)/moved.txt
	@cat $(DIGEST_FAULT_DIR)/moved.txt
	@python3 scripts/layout_digest.py check --digest $(DIGEST_FILE) \
	  $(DIGEST_FAULT_LEVEL)=$(DIGEST_FAULT_DIR)/6_final.def > $(DIGEST_FAULT_DIR)/check.log; \
	status=$$?; cat $(DIGEST_FAULT_DIR)/check.log; \
	y=$$(sed -E 's/.* to \(-?[0-9]+ (-?[0-9]+)\) .*/\1/' $(DIGEST_FAULT_DIR)/moved.txt); \
	band=$$(awk -v y="$$y" '/^  cells in the rows at y / && $$7 <= y + 0 && y + 0 <= $$9 { print $$7 " to " $$9 }' $(DIGEST_FAULT_DIR)/check.log); \
	other=$$(grep '^  ' $(DIGEST_FAULT_DIR)/check.log | grep -cv '^  cells in the rows at y '); \
	if [ $$status -eq 1 ] && [ -n "$$band" ] && [ "$$other" -eq 0 ]; then \
	  echo "digest-fault: the check failed on the band of rows at y $$band (DEF units), which holds $(DIGEST_FAULT_CELL), as it must"; \
	else \
	  echo "digest-fault: the check gave exit $$status and did not fail on the cells of the band that holds y $$y alone"; exit 1; \
	fi

# The file is committed. It is written again only from a build of commit 57d0b96 in RELEASE_BUILD.
digest-write:
	@test -n "$(RELEASE_BUILD)" || { echo "digest-write: give the build of release 2.0 as RELEASE_BUILD=folder"; exit 1; }
	python3 scripts/layout_digest.py write --release 2.0 --commit 57d0b96 --out $(DIGEST_FILE) \
	  $(foreach level,$(DIGEST_LEVELS),$(level)=$(RELEASE_BUILD)/$(level)/6_final.def)

# The 112G file is written only from a build of commit 92c5d05, the layouts of release 3.1.
digest-write-112g:
	@test -n "$(RELEASE_BUILD)" || { echo "digest-write-112g: give the build of release 3.1 as RELEASE_BUILD=folder"; exit 1; }
	python3 scripts/layout_digest.py write --release 3.1 --commit 92c5d05 --out $(DIGEST_112G_FILE) \
	  $(foreach level,$(DIGEST_112G_LEVELS),$(level)=$(RELEASE_BUILD)/$(level)/6_final.def)
