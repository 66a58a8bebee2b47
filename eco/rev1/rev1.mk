# revision 1: the register-map change of the specification's section
# Revisions, made in metal alone on the frozen layout. The patches apply to a
# copy of the frozen sources, and the change builds from that copy.
REV1 := build/rev1
REV1_SOURCES := $(REV1)/src
REV1_BUILD := $(REV1)/$(DESIGN)
REV1_PATCHES := eco/rev1/rtl.patch eco/rev1/model.patch eco/rev1/bench.patch eco/rev1/cases.patch
REV1_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tests/*.py tests/cases/*.hex model/*.py)) design.json

.PHONY: rev1-sources rev1-synth rev1-fix rev1-final rev1-views rev1-image

ifeq ($(REVISION),rev1)

REV1_SOURCES_RUN = rm -rf $(REV1_SOURCES) && mkdir -p $(REV1_SOURCES) && \
	cp -r rtl tb tests model $(REV1_SOURCES) && \
	for patch in $(REV1_PATCHES); do patch -s -p1 -d $(REV1_SOURCES) < $$patch || exit 1; done && \
	python3 eco/rev1/design_json.py design.json $(REV1_SOURCES) > $(REV1)/design.json

sources:
	$(call stage,sources,$(REV1_INPUTS) $(REV1_PATCHES) eco/rev1/design_json.py,$(REV1)/design.json,$(REV1_SOURCES_RUN))

# the new netlist is patched onto the spare cells of the frozen layout, and
# only the changed nets are routed again
FIX_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
FIX_RUN = BASE_DIR=$(abspath $(BASE_BUILD)) $(OPENROAD_PNR) eco/rev1/netlists.tcl && \
	python3 eco/rev1/patch.py --base $(BASE_BUILD)/7_final.v --new $(BUILD)/fix/synth_flat.v \
		--places $(BUILD)/fix/base_places.tsv --liberty $(FIX_LIBS) --out $(BUILD)/fix && \
	BASE_DIR=$(abspath $(BASE_BUILD)) $(OPENROAD_PNR) eco/rev1/apply.tcl && \
	BUILD_DIR=$(BUILD) THREADS=$(PNR_THREADS) openroad -python -no_init -no_splash -exit -threads $(PNR_THREADS) eco/rev1/route.py && \
	$(OPENROAD_PNR) eco/rev1/mend.tcl

fix: synth
	$(call stage,fix,$(STAMPS)/synth $(BASE_BUILD)/stamps/final eco/rev1/netlists.tcl eco/rev1/patch.py eco/rev1/apply.tcl eco/rev1/route.py eco/rev1/mend.tcl $(REPORT) $(COMMON),$(BUILD)/9_fix.odb,$(FIX_RUN))

else

# each step runs in a make of its own on the change's build folder, which
# takes the frozen build as its base
REV1_MAKE = $(MAKE) --no-print-directory REVISION=rev1 BUILD=$(REV1_BUILD) BASE_BUILD=$(BUILD) \
	RTL_DIR=$(REV1_SOURCES)/rtl

rev1-sources:
	@$(REV1_MAKE) sources

rev1-synth: rev1-sources
	@$(REV1_MAKE) synth

rev1-fix: final rev1-synth
	@$(REV1_MAKE) fix

rev1-final: rev1-fix
	@$(REV1_MAKE) final

rev1-views: rev1-final
	@$(REV1_MAKE) views

rev1-image: rev1-final
	@$(REV1_MAKE) image

endif
