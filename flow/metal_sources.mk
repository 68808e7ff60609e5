# METAL REVISION SOURCES
# The metal revision's RTL, bench and model are the frozen ones with the
# patches of eco/metal/ applied to a copy, so rtl/, tb/ and model/ stay as
# they are. The copy is made again only when a source or a patch changes.
METAL_DIR ?= $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES ?= eco/metal/rtl.patch eco/metal/tb.patch eco/metal/model.patch

# Registers whose new logic is mapped by hand onto spare clusters, and
# those mappings. Every other change is mapped by synthesis.
METAL_FORMS ?= eco/metal/forms.json
METAL_FORM_FILES = $(if $(METAL_FORMS),$(shell python3 -c 'import json; print(*(form["file"] for form in json.load(open("$(METAL_FORMS)"))["forms"].values()))'))

# The model's tests read the vectors beside it, so tests/cases is copied too.
METAL_COPIED = $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

# Changed RTL, in the order of design.json's file list
METAL_RTL := $(addprefix $(METAL_SRC)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))

# A hunk must apply exactly where it was made. With fuzz it could land
# elsewhere in the frozen RTL unnoticed.
METAL_PATCH_OPTIONS = -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

$(METAL_DIR)/src.sha256: FORCE
	@for file in $(METAL_PATCHES); do \
	  test -f $$file || { echo "$$file is missing, so the metal revision's sources cannot be made"; exit 1; }; \
	done
	$(call content_stamp,flow/metal_sources.mk $(METAL_COPIED) $(METAL_PATCHES),$(METAL_PATCH_OPTIONS))

$(METAL_DIR)/src.applied: $(METAL_DIR)/src.sha256
	rm -rf $(METAL_SRC) $@
	mkdir -p $(METAL_SRC)
	cp --parents $(METAL_COPIED) $(METAL_SRC)/
	for file in $(METAL_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(METAL_SRC) $(METAL_PATCH_OPTIONS) < $$file || exit 1; \
	done
	@test -n "$(strip $(METAL_RTL))" || { echo "design.json lists no RTL files"; exit 1; }
	touch $@

$(METAL_RTL): $(METAL_DIR)/src.applied ;

metal-sources: $(METAL_DIR)/src.applied

metal-model-check: $(METAL_DIR)/src.applied
	python3 $(METAL_SRC)/model/test_model.py

.PHONY: metal-sources metal-model-check
