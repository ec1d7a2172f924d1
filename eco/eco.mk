ECO_DIR = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-copy prove-eco

# A hunk that needs fuzz is refused as well, since it would land on lines that the patch was not written against.
eco-copy:
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl tb model $(ECO_DIR)/
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco-copy: no patch in eco/"; exit 1; fi
	@for patch_file in $(ECO_PATCHES); do \
	    echo "eco-copy: applying $$patch_file"; \
	    if ! patch -p1 -d $(ECO_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch_file; then \
	        echo "eco-copy: FAIL $$patch_file does not apply to the frozen sources"; \
	        exit 1; \
	    fi; \
	done

PROOF_JOBS ?= 6

# sby fails unless every proof task proves and every case task fails, and a task past its timeout fails
# Every free block task runs in a separate sby, longest first, so that its timeout counts its own run and not the
# wait for a job slot.
prove-eco: eco-copy
	rm -rf build/eco_survivors
	cd formal/eco_survivors && sby --prefix ../../build/eco_survivors/run eco_survivors.sby hold release_case
	cd formal/eco_survivors && tasks="$$(sby --dumptasks free_blocks.sby)" && [ -n "$$tasks" ] \
	    && printf '%s\n' $$tasks | xargs -P $(PROOF_JOBS) -I {} sby -j 1 --prefix ../../build/eco_survivors/free \
	    free_blocks.sby {}
