# DERIVATIVE SOURCES
# The derivative's RTL, bench and model are the four-lane ones with the
# patches of metal revisions 1 and 2 and then those of lanes2/ applied to a
# copy, so rtl/, tb/ and model/ stay as they are.
LANES2_SRC = $(BUILD)/src
LANES2_PATCHES = eco/metal/rtl.patch eco/metal/tb.patch eco/metal/model.patch \
  eco/metal2/rtl.patch eco/metal2/tb.patch $(wildcard lanes2/*.patch)
LANES2_COPIED = $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*' ! -path 'tests/cases/lanes2/*' | LC_ALL=C sort)
LANES2_PATCH_OPTIONS = -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

$(BUILD)/src.sha256: FORCE
	@for file in $(LANES2_PATCHES); do \
	  test -f $$file || { echo "$$file is missing, so the derivative's sources cannot be made"; exit 1; }; \
	done
	$(call content_stamp,flow/lanes2_sources.mk $(LANES2_COPIED) $(LANES2_PATCHES),$(LANES2_PATCH_OPTIONS))

$(BUILD)/src.applied: $(BUILD)/src.sha256
	rm -rf $(LANES2_SRC) $@
	mkdir -p $(LANES2_SRC)
	cp --parents $(LANES2_COPIED) $(LANES2_SRC)/
	for file in $(LANES2_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(LANES2_SRC) $(LANES2_PATCH_OPTIONS) < $$file || exit 1; \
	done
	@test -n "$(strip $(RTL))" || { echo "$(LANES2_DESIGN) lists no RTL files"; exit 1; }
	touch $@

$(RTL): $(BUILD)/src.applied ;

sources: $(BUILD)/src.applied

# The four-state check reads the patched copy as well.
xprop: sources

.PHONY: sources

# DERIVATIVE VECTORS
# The model makes the vectors of tests/cases/lanes2 at 16 taps. They are
# generated again in the build folder and must equal the committed files.
LANES2_CASES = tests/cases/lanes2
LANES2_CASES_AGAIN = $(BUILD)/cases

vectors-check:
	rm -rf $(LANES2_CASES_AGAIN)
	python3 model/gen_cases.py --lanes 2 --out $(LANES2_CASES_AGAIN)
	diff -r --brief $(LANES2_CASES) $(LANES2_CASES_AGAIN)
	python3 model/test_model.py --lanes 2

.PHONY: vectors-check
