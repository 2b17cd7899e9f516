# ============================================================================
# digest.mk  Release 1.0 digests and generated test profiles
# ============================================================================

DIGEST_SOURCE   := tests/model/digest/model_digest.cpp
DIGEST_FILE     := tests/cases/rayleigh_digests.txt
DIGEST_BUILD    ?= $(BUILD)/model_digest
DIGEST_BIN      := $(DIGEST_BUILD)/model_digest
DIGEST_RELEASE  := eca607e
DIGEST_SAMPLES  := 13000
DIGEST_RUNS     := tests/cases/profile_short.txt tests/cases/profile_alt.txt \
                   tests/cases/profile_saturate.txt tests/cases/profile_clamp.txt \
                   tests/cases/profile_short.txt,tests/cases/profile_alt.txt,tests/cases/profile_short.txt

.PHONY: model-digest model-digest-release check-profiles

$(DIGEST_BIN): $(DIGEST_SOURCE) tests/common/stimulus_hash.h $(MODEL_DIR)/fce_model.cpp $(MODEL_DIR)/fce_model.h
	mkdir -p $(DIGEST_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_DIR) -Itests/common $(DIGEST_SOURCE) $(MODEL_DIR)/fce_model.cpp -o $@

# The check must fail on a file with one digest changed before its real run
# counts
model-digest: $(DIGEST_BIN)
	awk '!done && !/^#/ && NF == 5 { $$4 = substr($$4, 1, 15) ($$4 ~ /0$$/ ? "1" : "0"); done = 1 } 1' \
	  $(DIGEST_FILE) > $(DIGEST_BUILD)/changed_digest.txt
	! $(DIGEST_BIN) --tables rtl/tables --check $(DIGEST_BUILD)/changed_digest.txt > $(DIGEST_BUILD)/changed_digest.log
	grep -q "differs" $(DIGEST_BUILD)/changed_digest.log
	$(DIGEST_BIN) --tables rtl/tables --check $(DIGEST_FILE)

# Rewrites the digest file from the model and tables of release 1.0
model-digest-release:
	rm -rf $(DIGEST_BUILD)/release && mkdir -p $(DIGEST_BUILD)/release/tables
	git show $(DIGEST_RELEASE):model/fce_model.h > $(DIGEST_BUILD)/release/fce_model.h
	git show $(DIGEST_RELEASE):model/fce_model.cpp > $(DIGEST_BUILD)/release/fce_model.cpp
	git show $(DIGEST_RELEASE):rtl/tables/sine_quarter.mem > $(DIGEST_BUILD)/release/tables/sine_quarter.mem
	git show $(DIGEST_RELEASE):rtl/tables/gauss_icdf.mem > $(DIGEST_BUILD)/release/tables/gauss_icdf.mem
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(DIGEST_BUILD)/release -Itests/common $(DIGEST_SOURCE) \
	  $(DIGEST_BUILD)/release/fce_model.cpp -o $(DIGEST_BUILD)/release/model_digest
	$(DIGEST_BUILD)/release/model_digest --tables $(DIGEST_BUILD)/release/tables --write $(DIGEST_RELEASE) \
	  --samples $(DIGEST_SAMPLES) $(DIGEST_RUNS) > $(DIGEST_BUILD)/release/rayleigh_digests.txt
	cp $(DIGEST_BUILD)/release/rayleigh_digests.txt $(DIGEST_FILE)

# Every Rician profile must equal the output of the command in its header,
# and a copy with one LOS word changed must not
check-profiles:
	mkdir -p $(DIGEST_BUILD)
	sed '0,/^lmat/s/^\(lmat .*\) \([-0-9]*\)$$/\1 9999/' tests/cases/profile_rician_a.txt > $(DIGEST_BUILD)/profile_changed.txt
	! $(PYTHON) tools/rician_profile.py --check $(DIGEST_BUILD)/profile_changed.txt > $(DIGEST_BUILD)/profile_changed.log
	grep -q "differs from the output of its command" $(DIGEST_BUILD)/profile_changed.log
	$(PYTHON) tools/rician_profile.py --check $(wildcard tests/cases/profile_rician_*.txt)

# Plain switches, restarts and resets must give the outputs, noise and
# matrices of release 1.2. The comparison must fail on another stimulus before
# its real run counts.
SWITCH_DIGEST_SOURCE  := tests/model/digest/switch_digest.cpp
SWITCH_DIGEST_BUILD   := $(DIGEST_BUILD)/switch
SWITCH_DIGEST_RELEASE := 3c9e7e4

.PHONY: model-switches

model-switches:
	rm -rf $(SWITCH_DIGEST_BUILD) && mkdir -p $(SWITCH_DIGEST_BUILD)/release/tables
	git show $(SWITCH_DIGEST_RELEASE):model/fce_model.h > $(SWITCH_DIGEST_BUILD)/release/fce_model.h
	git show $(SWITCH_DIGEST_RELEASE):model/fce_model.cpp > $(SWITCH_DIGEST_BUILD)/release/fce_model.cpp
	git show $(SWITCH_DIGEST_RELEASE):rtl/tables/sine_quarter.mem > $(SWITCH_DIGEST_BUILD)/release/tables/sine_quarter.mem
	git show $(SWITCH_DIGEST_RELEASE):rtl/tables/gauss_icdf.mem > $(SWITCH_DIGEST_BUILD)/release/tables/gauss_icdf.mem
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(SWITCH_DIGEST_BUILD)/release $(SWITCH_DIGEST_SOURCE) \
	  $(SWITCH_DIGEST_BUILD)/release/fce_model.cpp -o $(SWITCH_DIGEST_BUILD)/release/switch_digest
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -I$(MODEL_DIR) $(SWITCH_DIGEST_SOURCE) $(MODEL_DIR)/fce_model.cpp \
	  -o $(SWITCH_DIGEST_BUILD)/switch_digest
	$(SWITCH_DIGEST_BUILD)/release/switch_digest --tables $(SWITCH_DIGEST_BUILD)/release/tables \
	  > $(SWITCH_DIGEST_BUILD)/release.txt
	$(SWITCH_DIGEST_BUILD)/switch_digest --tables rtl/tables --stimulus 1 > $(SWITCH_DIGEST_BUILD)/changed.txt
	! cmp -s $(SWITCH_DIGEST_BUILD)/release.txt $(SWITCH_DIGEST_BUILD)/changed.txt
	$(SWITCH_DIGEST_BUILD)/switch_digest --tables rtl/tables > $(SWITCH_DIGEST_BUILD)/current.txt
	diff $(SWITCH_DIGEST_BUILD)/release.txt $(SWITCH_DIGEST_BUILD)/current.txt
	@echo "model-switches: $$(wc -l < $(SWITCH_DIGEST_BUILD)/current.txt) streams equal to release $(SWITCH_DIGEST_RELEASE)"
