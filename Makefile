DESIGN := nashira_rtu
THREADS ?= 8

BUILD ?= build/$(DESIGN)
RTL_DIR ?= rtl
RTL ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# the platform overwrites DONT_USE_CELLS, so the whole list goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(abspath $(BUILD))/orfs \
	VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	NUM_CORES=$(THREADS)
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(DESIGN)/base

OPENROAD := BUILD_DIR=$(BUILD) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)

COMMON := flow/common.tcl constraints/nashira_rtu_func.sdc

# A stage runs only when the hash of its inputs differs from the one stored
# after its last good run. Inputs are files, the previous stage's stamp and
# the settings that the stage passes on.
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@hash=$$( (echo "$(5)"; for f in $(2); do echo "$$f"; cat "$$f"; done) | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		start=$$(date +%s); \
		( $(4) ) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; }; \
		if grep -E "\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|matches nothing)\.$$" $(LOGS)/$(1).log; then \
			echo "$(1): a constraint matches nothing"; exit 1; \
		fi; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan pdn scan gpl place early clean ci signoff

# ABC stops on its input when TMPDIR is long and TERM is unset, as in CI, so
# synthesis keeps its temporary files in a short folder under /tmp
SYNTH_RUN = mkdir -p $(BUILD)/tmp && export TMPDIR=$$(mktemp -d /tmp/synth.XXXXXX) && \
	$(ORFS) clean_synth && $(ORFS) synth && \
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb && \
	cp $(BUILD)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt

synth:
	$(call stage,synth,$(RTL) flow/config.mk,$(BUILD)/1_synth.odb,$(SYNTH_RUN),$(DONT_USE))

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.tcl $(COMMON),$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(STAMPS)/floorplan flow/pdn.tcl $(COMMON),$(BUILD)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(STAMPS)/pdn flow/scan_swap.tcl $(COMMON),$(BUILD)/4_scan.odb,$(OPENROAD) flow/scan_swap.tcl)

gpl: scan
	$(call stage,gpl,$(STAMPS)/scan flow/gpl.tcl flow/scan_stitch.tcl $(COMMON),$(BUILD)/5_gpl.odb,$(OPENROAD) flow/gpl.tcl)

place: gpl
	$(call stage,place,$(STAMPS)/gpl flow/place.tcl flow/spares.tcl $(COMMON),$(BUILD)/6_place.odb,$(OPENROAD) flow/place.tcl)

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/6_place.odb

clean:
	rm -rf $(BUILD)

ci:
	scripts/ci.sh

# clock tree, routing and hand-off views
PNR_THREADS ?= 8
OPENROAD_PNR := BUILD_DIR=$(BUILD) THREADS=$(PNR_THREADS) openroad -no_init -no_splash -exit -threads $(PNR_THREADS)
REPORT := flow/report.tcl
VIEWS := $(BUILD)/views
VTS := L R SL
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH := $(BUILD)/tmp/klayout.lyt

.PHONY: cts groute route eco grid final views image

cts: place
	$(call stage,cts,$(STAMPS)/place flow/cts.tcl $(REPORT) $(COMMON),$(BUILD)/7_cts.odb,$(OPENROAD_PNR) flow/cts.tcl)

groute: cts
	$(call stage,groute,$(STAMPS)/cts flow/groute.tcl $(REPORT) $(COMMON),$(BUILD)/8_groute.odb,$(OPENROAD_PNR) flow/groute.tcl)

route: groute
	$(call stage,route,$(STAMPS)/groute flow/droute.tcl $(REPORT) $(COMMON),$(BUILD)/8_route.odb,$(OPENROAD_PNR) flow/droute.tcl)

ECO_RUN = BUILD_DIR=$(BUILD) THREADS=$(PNR_THREADS) \
	OPENROAD_CMD="openroad -no_init -no_splash -exit -threads $(PNR_THREADS)" flow/eco.sh

eco: route
	$(call stage,eco,$(STAMPS)/route flow/extract.tcl flow/eco.sh flow/eco.tcl $(REPORT) $(COMMON),$(BUILD)/9_eco.odb,$(ECO_RUN))

# chip-grid straps on M8 and M9 redrawn over the routed block
grid: eco
	$(call stage,grid,$(STAMPS)/eco flow/top_grid.tcl,$(BUILD)/9_grid.odb,BUILD_DIR=$(BUILD) openroad -no_init -no_splash -exit flow/top_grid.tcl)

# the register file has no layout, so the stream leaves its cell empty
GDS_RUN = FINAL_FROM=$(FINAL_FROM) $(OPENROAD_PNR) flow/final.tcl && \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(LAYOUT_TECH) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		--reference-dir $(BUILD) && \
	GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(BUILD)/7_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
		-rd out_file=$(BUILD)/7_final.gds -rd tech_file=$(LAYOUT_TECH) -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py

# the frozen design ends on the chip grid; revision 1 ends on its metal-only
# change, built by eco/rev1/rev1.mk in a tree of its own
ifeq ($(REVISION),rev1)
FINAL_STAGE := fix
else
FINAL_STAGE := grid
endif
FINAL_FROM := 9_$(FINAL_STAGE).odb

final: $(FINAL_STAGE)
	$(call stage,final,$(STAMPS)/$(FINAL_STAGE) flow/final.tcl $(REPORT) $(COMMON),$(BUILD)/7_final.gds,$(GDS_RUN))

# hand-off constraints one mode a session, then timing models one corner a
# session, each moved in two passes to the block's own port timing
VIEWS_RUN = VIEW_MODE=func $(OPENROAD_PNR) flow/views_sdc.tcl && \
	VIEW_MODE=shift $(OPENROAD_PNR) flow/views_sdc.tcl && \
	VIEW_CORNER=slow $(OPENROAD_PNR) flow/views.tcl && \
	VIEW_CORNER=fast $(OPENROAD_PNR) flow/views.tcl && \
	for corner in slow fast; do \
		for pass in first second; do \
			VIEW_CORNER=$$corner VIEW_PASS=$$pass $(OPENROAD_PNR) flow/views_bound.tcl || exit 1; \
		done; \
	done && \
	$(OPENROAD_PNR) flow/spare_list.tcl && \
	cp $(BUILD)/7_final.gds $(VIEWS)/$(DESIGN).gds && \
	scripts/check_pin_order.tcl $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).pins

views: final
	$(call stage,views,$(STAMPS)/final flow/views.tcl flow/views_sdc.tcl flow/views_bound.tcl flow/port_figures.tcl flow/spare_list.tcl scripts/check_pin_order.tcl $(COMMON) constraints/nashira_rtu_shift.sdc,$(VIEWS)/$(DESIGN).lef,$(VIEWS_RUN))

IMAGE_RUN = $(PYTHON_EXE) flow/layout_image.py $(BUILD)/7_final.def $(BUILD)/reports/layout.png \
	$(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

image: final
	$(call stage,image,$(STAMPS)/final flow/layout_image.py,$(BUILD)/reports/layout.png,$(IMAGE_RUN))

include eco/rev1/rev1.mk

# the full sign-off of both designs: the command's checks on each, then the
# project's own scripts on each database, the two designs side by side
SIGNOFF_LOGS := build/signoff/logs

signoff: final rev1-views rev1-image
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1 & frozen=$$!; \
	signoff run signoff/$(DESIGN)_rev1.toml -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(DESIGN)_rev1.log 2>&1 & rev1=$$!; \
	wait $$frozen; frozen_status=$$?; wait $$rev1; rev1_status=$$?; \
	cat $(SIGNOFF_LOGS)/$(DESIGN).log $(SIGNOFF_LOGS)/$(DESIGN)_rev1.log; \
	[ $$frozen_status -eq 0 ] && [ $$rev1_status -eq 0 ]
	@scripts/own_checks.sh > $(SIGNOFF_LOGS)/own.log 2>&1 & frozen=$$!; \
	BUILD=$(REV1_BUILD) REV1_SOURCES=$(REV1_SOURCES) DESIGN_NAME=$(DESIGN)_rev1 scripts/own_checks.sh > $(SIGNOFF_LOGS)/own_rev1.log 2>&1 & rev1=$$!; \
	wait $$frozen; frozen_status=$$?; wait $$rev1; rev1_status=$$?; \
	echo "frozen design:"; cat $(SIGNOFF_LOGS)/own.log; echo "revision 1:"; cat $(SIGNOFF_LOGS)/own_rev1.log; \
	[ $$frozen_status -eq 0 ] && [ $$rev1_status -eq 0 ]
