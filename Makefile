# Tenerife-SEG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
include flow/block/block.mk

ROOT := $(CURDIR)
BUILD := $(ROOT)/build/flow
TECH := $(ROOT)/build/tech
STAMPS := $(BUILD)/stamps
SCRIPTS := $(ROOT)/flow/scripts
BLOCK_DIR := $(ROOT)/flow/block
SDC_FUNC := $(ROOT)/constraints/func.sdc
SDC_SHIFT := $(ROOT)/constraints/shift.sdc
RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_ENV := THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH) FLOW_SCRIPTS=$(SCRIPTS) BLOCK_DIR=$(BLOCK_DIR) \
	SDC_FILE=$(SDC_FUNC) \
	NETLIST=$(BUILD)/1_synth.v REPORT_DIR=$(BUILD)/reports CHAIN_FILE=$(BUILD)/scan_chains.txt CTS_CHAIN_FILE=$(BUILD)/scan_chains_cts.txt \
	SHIFT_SDC_FILE=$(SDC_SHIFT) GUIDE_FILE=$(BUILD)/route.guide \
	PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN)

.PHONY: all tech synth floorplan tap pdn gplace scan place cts grt route fill eco final gds image routed_image scan_flush four_state check_cells clock_report macro_ir views layer_rc layer_rc_fit stage_margins signoff release ci check_floorplan check_constraints early check_abstract \
	cases bench bench-ci model-check clean FORCE
all: place

# Input stamps
# A stamp holds a hash of a stage's inputs and is rewritten only when that hash
# changes, so a stage reruns when a script, the RTL or the SDC changes and
# not merely when a date does. Each stamp takes in the one before it. Only the
# files' contents count, not their paths, so a checkout elsewhere keeps its
# build. Synthesis takes only the clock period from the SDC.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha1sum $(1) | cut -c1-40; echo '$(2)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Technology set-up
$(STAMPS)/tech.hash: FORCE
	$(call stamp,flow/tech/make_tech.py flow/tech/layer_rc.csv flow/block/dont_use.txt flow/block/clock_cells.txt,$(PLATFORM_DIR))

$(TECH)/done: $(STAMPS)/tech.hash
	python3 flow/tech/make_tech.py --out $(TECH)
	touch $@

tech: $(TECH)/done

# Synthesis (ORFS)
SYNTH_DONT_USE = $(shell grep -v '^\#' $(TECH)/cells_dont_use.txt)

$(STAMPS)/synth.hash: $(TECH)/done FORCE
	$(call stamp,$(RTL) flow/block/config.mk $(TECH)/cells_dont_use.txt,LANES=$(LANES) $(shell grep -h -- -period $(SDC_FUNC)))

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	rm -rf $(BUILD)/orfs
	mkdir -p $(BUILD)/logs
	( time $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(BLOCK_DIR)/config.mk TENERIFE_ROOT=$(ROOT) WORK_HOME=$(BUILD)/orfs \
		LANES=$(LANES) SDC_FILE=$(SDC_FUNC) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth ) 2>&1 \
		| tee $(BUILD)/logs/1_synth.log
	cp $(BUILD)/orfs/results/asap7/$(DESIGN_NAME)/base/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

synth: $(BUILD)/1_synth.v

# Own OpenROAD stages
# $(1) stage, $(2) script path, $(3) previous stage, $(4) further inputs
define stage
$(STAMPS)/$(1).hash: $(if $(3),$(STAMPS)/$(3).hash,$(STAMPS)/synth.hash) FORCE
	$$(call stamp,$$< $(SCRIPTS)/load.tcl $(BLOCK_DIR)/block.tcl $(2) $(TECH)/*.tcl $(TECH)/*.txt $(4),density $(PLACE_DENSITY) margin $(PLACE_SETUP_MARGIN))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).hash $(if $(3),$(BUILD)/$(3).odb,$(BUILD)/1_synth.v)
	mkdir -p $(BUILD)/logs
	( time $(STAGE_ENV) INPUT_DB=$(BUILD)/$(3).odb OUTPUT_DB=$$@ $(OPENROAD) $(2) ) 2>&1 \
		| tee $(BUILD)/logs/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(BLOCK_DIR)/floorplan.tcl,,$(SCRIPTS)/scan_swap.tcl))
$(eval $(call stage,2_2_tap,$(SCRIPTS)/tap.tcl,2_1_floorplan,))
$(eval $(call stage,2_3_pdn,$(SCRIPTS)/pdn.tcl,2_2_tap,$(BLOCK_DIR)/power_grid.tcl))
$(eval $(call stage,3_1_gplace,$(SCRIPTS)/global_place.tcl,2_3_pdn,$(SDC_FUNC)))
$(eval $(call stage,3_2_scan,$(SCRIPTS)/scan_stitch.tcl,3_1_gplace,))
$(eval $(call stage,3_3_place,$(SCRIPTS)/place.tcl,3_2_scan,$(SDC_FUNC)))
$(eval $(call stage,4_1_cts,$(SCRIPTS)/cts.tcl,3_3_place,$(SDC_FUNC)))
$(eval $(call stage,4_2_shift_hold,$(SCRIPTS)/shift_hold.tcl,4_1_cts,$(SDC_SHIFT)))
$(eval $(call stage,5_1_grt,$(SCRIPTS)/global_route.tcl,4_2_shift_hold,$(SDC_FUNC)))

$(eval $(call stage,5_2_route,$(SCRIPTS)/detail_route.tcl,5_1_grt,))
$(eval $(call stage,5_3_fill,$(SCRIPTS)/fill.tcl,5_2_route,$(SCRIPTS)/fill_cells.tcl))

# Timing ECO
# Extraction runs in a session of its own that writes no database, because it
# drops the detailed router's patches. The ECO's result is timed in both
# modes at both corners, one session each as in sign-off, and refused if it
# breaks any of them; the filled database then goes on unchanged.
ECO_DIR := $(BUILD)/eco
$(STAMPS)/6_1_eco.hash: $(STAMPS)/5_3_fill.hash FORCE
	$(call stamp,$< $(SCRIPTS)/load.tcl $(BLOCK_DIR)/block.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/fill_cells.tcl \
		$(SCRIPTS)/eco_timing.tcl $(SCRIPTS)/eco_views.sh $(SCRIPTS)/eco_verdict.py $(TECH)/*.tcl $(TECH)/*.txt \
		$(SDC_FUNC) $(SDC_SHIFT),)

$(BUILD)/6_1_eco.odb: $(STAMPS)/6_1_eco.hash $(BUILD)/5_3_fill.odb
	rm -rf $(ECO_DIR) $(BUILD)/reports/hold_cells_eco.txt
	mkdir -p $(ECO_DIR) $(BUILD)/logs
	( time $(STAGE_ENV) INPUT_DB=$(BUILD)/5_3_fill.odb SPEF_FILE=$(BUILD)/5_3_fill.spef \
		$(OPENROAD) $(SCRIPTS)/extract.tcl ) 2>&1 | tee $(BUILD)/logs/6_1_extract.log
	$(STAGE_ENV) CONSTRAINTS_DIR=$(ROOT)/constraints $(SCRIPTS)/eco_views.sh before $(BUILD)/5_3_fill.odb \
		$(BUILD)/5_3_fill.spef $(ECO_DIR) > $(BUILD)/logs/6_1_eco_before.log 2>&1 & before=$$!; \
	( time $(STAGE_ENV) INPUT_DB=$(BUILD)/5_3_fill.odb SPEF_FILE=$(BUILD)/5_3_fill.spef OUTPUT_DB=$(ECO_DIR)/candidate.odb \
		$(OPENROAD) $(SCRIPTS)/eco.tcl ) 2>&1 | tee $(BUILD)/logs/6_1_eco.log; \
	wait $$before; cat $(BUILD)/logs/6_1_eco_before.log
	$(STAGE_ENV) INPUT_DB=$(ECO_DIR)/candidate.odb SPEF_FILE=$(ECO_DIR)/candidate.spef \
		$(OPENROAD) $(SCRIPTS)/extract.tcl > $(BUILD)/logs/6_1_eco_extract.log 2>&1
	$(STAGE_ENV) CONSTRAINTS_DIR=$(ROOT)/constraints $(SCRIPTS)/eco_views.sh after $(ECO_DIR)/candidate.odb \
		$(ECO_DIR)/candidate.spef $(ECO_DIR) 2>&1 | tee $(BUILD)/logs/6_1_eco_after.log
	status=0; python3 $(SCRIPTS)/eco_verdict.py --folder $(ECO_DIR) --table $(BUILD)/reports/eco_timing.tsv \
		2>&1 | tee $(BUILD)/logs/6_1_eco_verdict.log || status=$$?; \
	case $$status in \
		0) cp $(ECO_DIR)/candidate.odb $@ ;; \
		1) cp $(BUILD)/5_3_fill.odb $@ ;; \
		*) exit $$status ;; \
	esac

# Final database, DEF, netlist and GDS
# The layout tech file is written with absolute LEF paths, since KLayout reads
# them relative to the DEF and would otherwise drop every via with a warning.
$(BUILD)/6_final.odb: $(BUILD)/6_1_eco.odb $(SCRIPTS)/final.tcl
	INPUT_DB=$< OUTPUT_DB=$@ DEF_FILE=$(BUILD)/6_final.def VERILOG_FILE=$(BUILD)/6_final.v \
		$(OPENROAD) $(SCRIPTS)/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(BLOCK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KLAYOUT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(BUILD) --lef-files $(KLAYOUT_LEFS)

# Macros without layout in the platform stay empty in the GDS.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(BLOCK_EMPTY_GDS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(KLAYOUT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log
	! grep -q '^\[ERROR' $(BUILD)/logs/6_gds.log

floorplan: $(BUILD)/2_1_floorplan.odb
tap: $(BUILD)/2_2_tap.odb
pdn: $(BUILD)/2_3_pdn.odb
gplace: $(BUILD)/3_1_gplace.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_3_place.odb
cts: $(BUILD)/4_2_shift_hold.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
fill: $(BUILD)/5_3_fill.odb
eco: $(BUILD)/6_1_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Checks on the flow's databases
check_constraints: $(BUILD)/3_2_scan.odb
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
		$(STAGE_ENV) SDC_FILE=$$sdc INPUT_DB=$< $(OPENROAD) $(SCRIPTS)/check_constraints.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/logs/check_constraints.log


check_floorplan: $(BUILD)/3_2_scan.odb
	PLACED_DB=$< BLOCK_DIR=$(BLOCK_DIR) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

$(BUILD)/placed.png: $(BUILD)/3_3_place.odb $(SCRIPTS)/image.tcl $(SCRIPTS)/shrink_png.py
	QT_QPA_PLATFORM=offscreen INPUT_DB=$< IMAGE=$(BUILD)/placed_full.png $(OPENROAD) $(SCRIPTS)/image.tcl
	python3 $(SCRIPTS)/shrink_png.py $(BUILD)/placed_full.png $@ 4

$(BUILD)/routed.png: $(BUILD)/6_final.odb $(SCRIPTS)/image.tcl $(SCRIPTS)/shrink_png.py
	QT_QPA_PLATFORM=offscreen INPUT_DB=$< IMAGE=$(BUILD)/routed_full.png $(OPENROAD) $(SCRIPTS)/image.tcl
	python3 $(SCRIPTS)/shrink_png.py $(BUILD)/routed_full.png $@ 4

image: $(BUILD)/placed.png
routed_image: $(BUILD)/routed.png

# Own gate-level checks, on the final netlist
scan_flush: $(BUILD)/6_final.odb
	python3 scripts/scan_flush.py --netlist $(BUILD)/6_final.v --chains $(BUILD)/scan_chains_cts.txt --work $(BUILD)/scan_flush

four_state: $(BUILD)/6_final.odb
	python3 scripts/four_state.py --netlist $(BUILD)/6_final.v --work $(BUILD)/four_state

# Extracted parasitics of the final database, for the own checks
$(BUILD)/6_final.spef: $(BUILD)/6_final.odb $(SCRIPTS)/extract.tcl
	$(STAGE_ENV) INPUT_DB=$< SPEF_FILE=$@ $(OPENROAD) $(SCRIPTS)/extract.tcl 2>&1 | tee $(BUILD)/logs/6_final_extract.log

# Cell lists, SLVT share and clock-net cells of the routed block
check_cells: $(BUILD)/6_final.odb
	INPUT_DB=$< TECH_DIR=$(TECH) HOLD_RECORDS=$(BUILD)/reports BLOCK_DIR=$(BLOCK_DIR) openroad -no_init -no_splash -exit scripts/check_cells.tcl 2>&1 \
		| tee $(BUILD)/logs/check_cells.log

# Clock insertion delay and skew in each mode at each corner
clock_report: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	for corner in slow fast; do for mode in func shift; do \
		INPUT_DB=$< SPEF=$(BUILD)/6_final.spef TECH_DIR=$(TECH) PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_DIR=$(BLOCK_DIR) THREADS=$(THREADS) \
			CORNER=$$corner MODE=$$mode REPORT=$(BUILD)/reports/clock_$${mode}_$$corner.rpt \
			openroad -no_init -no_splash -exit scripts/clock_report.tcl || exit 1; \
	done; done 2>&1 | tee $(BUILD)/logs/clock_report.log

# Hand-off views
# Extraction runs once for both corners, and each Liberty view in a session of
# its own. The GDS is the final stage's.
VIEWS := $(ROOT)/build/views
VIEW_DB := $(BUILD)/6_final.odb
VIEW_SCRIPTS := $(SCRIPTS)/views.tcl $(SCRIPTS)/abstract_lef.tcl $(BLOCK_DIR)/block.tcl
view_run = $(STAGE_ENV) INPUT_DB=$(VIEW_DB) VIEWS_DIR=$(VIEWS) $(1) $(OPENROAD) $(SCRIPTS)/views.tcl
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .lef .v _physical.v _slow.spef _fast.spef \
	_slow.lib _fast.lib _func.sdc _shift.sdc)

$(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef &: $(VIEW_DB) $(VIEW_SCRIPTS)
	mkdir -p $(BUILD)/logs
	$(call view_run,VIEW=spef) 2>&1 | tee $(BUILD)/logs/views_spef.log

$(VIEWS)/$(DESIGN_NAME).lef: $(VIEW_DB) $(VIEW_SCRIPTS)
	mkdir -p $(BUILD)/logs
	$(call view_run,VIEW=lef) 2>&1 | tee $(BUILD)/logs/views_lef.log

$(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_physical.v &: $(VIEW_DB) $(VIEW_SCRIPTS) $(TECH)/cells_physical.txt
	mkdir -p $(BUILD)/logs
	$(call view_run,VIEW=netlist) 2>&1 | tee $(BUILD)/logs/views_netlist.log

$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(ROOT)/constraints/%.sdc $(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef \
		$(VIEW_DB) $(VIEW_SCRIPTS)
	mkdir -p $(BUILD)/logs
	$(call view_run,VIEW=sdc SDC_FILE=$<) 2>&1 | tee $(BUILD)/logs/views_sdc_$*.log

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.spef $(SDC_FUNC) $(VIEW_DB) $(VIEW_SCRIPTS)
	mkdir -p $(BUILD)/logs
	$(call view_run,VIEW=liberty CORNER=$*) 2>&1 | tee $(BUILD)/logs/views_liberty_$*.log

$(VIEWS)/$(DESIGN_NAME).gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)

# Abstract LEF against the floorplan's keep-out and pin plan
# The die and the port list come from the final DEF, which is written with
# the database.
check_abstract: $(VIEWS)/$(DESIGN_NAME).lef $(VIEW_DB)
	mkdir -p $(BUILD)/logs
	python3 scripts/check_abstract.py --lef $< --floorplan $(BLOCK_DIR)/floorplan.tcl --block $(BLOCK_DIR)/block.tcl \
		--macro $(DESIGN_NAME) --def $(BUILD)/6_final.def 2>&1 \
		| tee $(BUILD)/logs/check_abstract.log

# Layer RC of the technology set-up against OpenRCX on the routed block
layer_rc: $(BUILD)/6_final.odb
	WORK_DIR=$(BUILD)/layer_rc FLOW_HOME=$(FLOW_HOME) INPUT_DB=$< $(OPENROAD) scripts/layer_rc.tcl 2>&1 \
		| tee $(BUILD)/logs/layer_rc.log
	python3 scripts/layer_rc.py check --work $(BUILD)/layer_rc --layer-rc $(TECH)/layer_rc.tcl --db $< 2>&1 \
		| tee -a $(BUILD)/logs/layer_rc.log

# New layer RC values fitted to OpenRCX on the routed block, written into the
# build. Adopting them means copying the file over flow/tech/layer_rc.csv,
# which reruns every stage from the floorplan. LAYER_RC_FIT_ALSO names the
# flow folders of earlier routed blocks, each holding its 6_final.odb and the
# layer_rc folder that make layer_rc left, to fit over as well. RUN names this
# build's run and LAYER_RC_FIT_ALSO_RUNS the runs of those folders, in order;
# the fit writes them into its rows, where the correlation record finds them.
LAYER_RC_FIT_ALSO ?=
LAYER_RC_FIT_ALSO_RUNS ?=
layer_rc_fit: $(BUILD)/6_final.odb
	@if [ -z "$(strip $(RUN))" ]; then echo "layer_rc_fit: name the run of this build, for example make layer_rc_fit RUN=rel6"; exit 1; fi
	WORK_DIR=$(BUILD)/layer_rc FLOW_HOME=$(FLOW_HOME) INPUT_DB=$< $(OPENROAD) scripts/layer_rc.tcl 2>&1 \
		| tee $(BUILD)/logs/layer_rc_fit.log
	python3 scripts/layer_rc.py calibrate --work $(BUILD)/layer_rc --layer-rc $(TECH)/layer_rc.tcl --db $< \
		$(foreach other,$(LAYER_RC_FIT_ALSO),--also $(other)/layer_rc $(other)/6_final.odb) \
		--run $(RUN) $(LAYER_RC_FIT_ALSO_RUNS) --csv flow/tech/layer_rc.csv --out $(BUILD)/layer_rc/layer_rc.csv 2>&1 \
		| tee -a $(BUILD)/logs/layer_rc_fit.log

# Endpoint slacks at each stage against sign-off
# Sign-off's own parasitics are used once a sign-off run has written them, and
# the final extraction otherwise. The kit has one RC set, so that one SPEF
# serves both corners.
STAGE_DBS := place:3_3_place cts:4_2_shift_hold grt:5_1_grt
SIGNOFF_PARASITICS := $(ROOT)/build/signoff/$(DESIGN_NAME)/parasitics
ifneq ($(wildcard $(SIGNOFF_PARASITICS)/SS.spef),)
SPEF_SLOW := $(SIGNOFF_PARASITICS)/SS.spef
SPEF_FAST := $(SIGNOFF_PARASITICS)/FF.spef
else
SPEF_SLOW := $(BUILD)/6_final.spef
SPEF_FAST := $(BUILD)/6_final.spef
endif

stage_margins: $(SPEF_SLOW) $(SPEF_FAST)
	mkdir -p $(BUILD)/margins
	for entry in $(STAGE_DBS) signoff:6_final; do \
		stage=$${entry%%:*}; db=$${entry#*:}; \
		$(STAGE_ENV) STAGE=$$stage INPUT_DB=$(BUILD)/$$db.odb SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
			SLACK_FILE=$(BUILD)/margins/$$stage.tsv $(OPENROAD) scripts/stage_slacks.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/logs/stage_slacks.log
	python3 scripts/stage_margins.py --place $(BUILD)/margins/place.tsv --cts $(BUILD)/margins/cts.tsv \
		--grt $(BUILD)/margins/grt.tsv --signoff $(BUILD)/margins/signoff.tsv 2>&1 | tee $(BUILD)/logs/stage_margins.log

# Drop across the stacks to each macro's M4 pins
# Sign-off's ir check reports the cells' pins only, so the macros' pins are
# judged here from its current files, with the technology set-up's cuts.
SIGNOFF_IR := $(ROOT)/build/signoff/$(DESIGN_NAME)/ir
macro_ir: $(BUILD)/6_final.odb
	INPUT_DB=$< BOXES=$(BUILD)/macro_boxes.tsv openroad -no_init -no_splash -exit scripts/macro_boxes.tcl
	python3 scripts/macro_ir.py --ir $(SIGNOFF_IR) --boxes $(BUILD)/macro_boxes.tsv --layer-rc $(TECH)/layer_rc.tcl \
		--out $(BUILD)/reports/macro_ir.tsv 2>&1 | tee $(BUILD)/logs/macro_ir.log

# Sign-off
# The command judges both modes at both corners from files.odb and files.gds,
# and the own scripts cover what it does not. Every check runs, and the
# target fails if any of them failed.
SIGNOFF_FLAGS ?= --record
OWN_CHECKS := check_floorplan scan_flush four_state check_cells clock_report layer_rc stage_margins macro_ir check_abstract
signoff: $(BUILD)/6_final.gds views
	status=0; signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS) || status=1; echo $$status > $(BUILD)/signoff.status
	status=$$(cat $(BUILD)/signoff.status); \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# Release
# The release bars compare the figures with the record, so they run after a
# sign-off run that wrote it, and in a folder of their own. They run even when
# sign-off or an own check failed, so that one run shows every result, and the
# target then fails.
release: $(BUILD)/6_final.gds views
	status=0; $(MAKE) signoff || status=1; \
	signoff run signoff/$(DESIGN_NAME).toml --release --out build/signoff/release || status=1; \
	exit $$status

early: $(BUILD)/3_2_scan.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $<

ci: model-check bench-ci check_constraints check_floorplan early

# Model, cases and bench
cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench --out build/signoff/bench

# What CI runs on every landing
bench-ci:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The model's own checks, and the committed cases against a fresh generation
model-check:
	python3 -m unittest model.test_model
	rm -rf build/cases
	python3 model/make_cases.py --out build/cases
	diff -r tests/cases build/cases

clean:
	rm -rf $(BUILD)

FORCE:

# Proofs and records kept outside CI
-include formal/proof.mk
-include scripts/records.mk
