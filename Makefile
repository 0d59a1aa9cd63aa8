# ---------------------------------------------------------------------------
# Makefile : build and check targets for rohc_gse
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
REVISION    ?= base
FLOW_DIR    := build/$(REVISION)
THREADS     := 8
PLACED      := $(FLOW_DIR)/detail_place/detail_place.odb

# Final revision
# It is synthesized from the patched copy in build/final/src, and its floorplan
# and placement start from the base revision's final database. With
# FINAL_DESIGN=design.json it is built from the base RTL instead, which must
# give back the base layout. Both revisions run at 8 threads.
ifeq ($(REVISION),final)
FINAL_DESIGN   ?= build/final/src/design.json
BASE_FINAL     := build/base/final/6_final.odb
FLOORPLAN_STEP := final_floorplan
PLACE_STEP     := final_place
export BASE_DB := $(BASE_FINAL)
endif

DESIGN_JSON := $(if $(filter final,$(REVISION)),$(FINAL_DESIGN),design.json)
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')))

.PHONY: all FORCE
all: place

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes. Its inputs.sha is
# rewritten only when their hash changes, so only then does its date move.

define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

FLOW_SETTINGS = flow/settings.tcl flow/session.tcl flow/extract.tcl constraints/func.sdc

# $(call stage,NAME,UPSTREAM[,SCRIPT]): flow/NAME.tcl, or flow/SCRIPT.tcl if
# given, turns UPSTREAM into NAME/NAME.odb
define stage
$(FLOW_DIR)/$(1)/inputs.sha: $(2) flow/$(or $(3),$(1)).tcl $(FLOW_SETTINGS) FORCE
	$$(hash_inputs)

$(FLOW_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1)/inputs.sha
	cd $(PROJECT_DIR) && FLOW_DIR=$(FLOW_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit \
	  flow/$(or $(3),$(1)).tcl 2>&1 | tee $(FLOW_DIR)/$(1)/$(1).log

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1)/$(1).odb
endef

# Synthesis, by ORFS
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
       WORK_HOME=$(PROJECT_DIR)/$(FLOW_DIR)/orfs \
       PROJECT_DIR=$(PROJECT_DIR) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(THREADS)
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/rohc_gse/base

$(FLOW_DIR)/synth/inputs.sha: $(FINAL_DESIGN) $(RTL_FILES) flow/config.mk constraints/func.sdc FORCE
	$(hash_inputs)

$(FLOW_DIR)/synth/rohc_gse.odb: $(FLOW_DIR)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	rm -rf $(FLOW_DIR)/orfs
	$(ORFS) synth 2>&1 | tee $(FLOW_DIR)/synth/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth/rohc_gse.v
	cp $(FLOW_DIR)/orfs/reports/ihp-sg13g2/rohc_gse/base/synth_stat.txt $(FLOW_DIR)/synth/
	cp $(ORFS_RESULTS)/1_synth.odb $@

.PHONY: synth
synth: $(FLOW_DIR)/synth/rohc_gse.odb

# Own stages, in flow order
$(eval $(call stage,floorplan,$(FLOW_DIR)/synth/rohc_gse.odb $(BASE_FINAL),$(FLOORPLAN_STEP)))
$(eval $(call stage,scan_replace,$(FLOW_DIR)/floorplan/floorplan.odb))
$(eval $(call stage,power_grid,$(FLOW_DIR)/scan_replace/scan_replace.odb))
$(eval $(call stage,global_place,$(FLOW_DIR)/power_grid/power_grid.odb $(BASE_FINAL),$(PLACE_STEP)))
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/global_place/global_place.odb))
$(eval $(call stage,detail_place,$(FLOW_DIR)/scan_stitch/scan_stitch.odb))
$(eval $(call stage,clock_gates,$(PLACED) flow/clock_skew.tcl))
$(eval $(call stage,clock_tree,$(FLOW_DIR)/clock_gates/clock_gates.odb flow/clock_skew.tcl))
$(eval $(call stage,global_route,$(FLOW_DIR)/clock_tree/clock_tree.odb flow/clock_skew.tcl))
$(eval $(call stage,detail_route,$(FLOW_DIR)/global_route/global_route.odb))
$(eval $(call stage,eco,$(FLOW_DIR)/detail_route/detail_route.odb flow/eco_round.tcl))
$(eval $(call stage,eco_fix,$(FLOW_DIR)/eco/eco.odb flow/eco_round.tcl))

.PHONY: place route
place: detail_place
route: detail_route

# The base revision's final database, built only when it is missing
ifeq ($(REVISION),final)
$(BASE_FINAL):
	$(MAKE) --no-print-directory REVISION=base final
endif

# Final database, DEF and GDS
# The ECO stages (repair rounds, then sizing of the last electrical misses)
# stand between routing and the final database only while the routed run has
# violations (ECO = 1).
ECO    ?= 1
ROUTED := $(if $(filter 1,$(ECO)),eco_fix,detail_route)
FINAL  := $(FLOW_DIR)/final/6_final.odb

$(FLOW_DIR)/final/inputs.sha: $(FLOW_DIR)/$(ROUTED)/$(ROUTED).odb flow/final.tcl flow/session.tcl flow/settings.tcl FORCE
	$(hash_inputs)

$(FINAL): $(FLOW_DIR)/final/inputs.sha
	cd $(PROJECT_DIR) && FLOW_DIR=$(FLOW_DIR) ROUTED=$(ROUTED) openroad -threads $(THREADS) -no_init -no_splash -exit \
	  flow/final.tcl 2>&1 | tee $(FLOW_DIR)/final/final.log

$(FLOW_DIR)/final/6_final.gds: $(FINAL) flow/stream.py
	klayout -b -r flow/stream.py -rd def=$(FLOW_DIR)/final/6_final.def -rd gds=$@ 2>&1 | tee $(FLOW_DIR)/final/stream.log

$(FLOW_DIR)/final/routed.png: $(FINAL) flow/picture.py
	klayout -b -r flow/picture.py -rd def=$(FLOW_DIR)/final/6_final.def -rd png=$@

.PHONY: final gds routed-picture
final: $(FINAL)
gds: $(FLOW_DIR)/final/6_final.gds
routed-picture: $(FLOW_DIR)/final/routed.png

# Hand-off views: GDS, abstract, timing model by corner, netlist, SPEF and SDC
HANDOFF := $(FLOW_DIR)/handoff

$(HANDOFF)/rohc_gse.spef: $(FINAL) flow/extract.tcl
	mkdir -p $(HANDOFF)
	EXTRACT_DB=$(FINAL) EXTRACT_SPEF=$@ openroad -threads $(THREADS) -no_init -no_splash -exit flow/extract.tcl \
	  2>&1 | tee $(HANDOFF)/extract.log

# Each corner's model is written in a session that has loaded only that corner.
$(HANDOFF)/rohc_gse_%.lib: $(HANDOFF)/rohc_gse.spef flow/handoff.tcl flow/session.tcl constraints/func.sdc
	FLOW_DIR=$(FLOW_DIR) FINAL_DB=$(FINAL) SPEF=$< HANDOFF_DIR=$(HANDOFF) CORNER=$* \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF)/handoff_$*.log

# The SDC of each mode, as written by the tool from the block's constraints
$(HANDOFF)/rohc_gse.sdc: MODE = func
$(HANDOFF)/rohc_gse_shift.sdc: MODE = shift
$(HANDOFF)/rohc_gse.sdc $(HANDOFF)/rohc_gse_shift.sdc: $(HANDOFF)/%.sdc: $(FINAL) flow/handoff.tcl flow/session.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(HANDOFF)
	FLOW_DIR=$(FLOW_DIR) FINAL_DB=$(FINAL) HANDOFF_DIR=$(HANDOFF) CORNER=slow MODE=$(MODE) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF)/handoff_$(MODE).log

.PHONY: handoff
handoff: $(FLOW_DIR)/final/6_final.gds $(HANDOFF)/rohc_gse_slow.lib $(HANDOFF)/rohc_gse_fast.lib $(HANDOFF)/rohc_gse.sdc $(HANDOFF)/rohc_gse_shift.sdc
	cp $(FLOW_DIR)/final/6_final.gds $(HANDOFF)/rohc_gse.gds
	cp $(FLOW_DIR)/final/6_final.v $(HANDOFF)/rohc_gse.v
	ls -l $(HANDOFF)

# Every view read back by its own tool and compared with the others. The views
# are not rebuilt here, so that the check never starts the flow.
.PHONY: handoff-check
handoff-check:
	scripts/handoff_check.py --revision $(REVISION) --work build/checks/handoff/$(REVISION)

# Stricter antenna check of the GDS: the kit's deck without the credit that it
# gives to a driver joined only by a higher metal. It takes about half an hour
# and stays outside make signoff.
.PHONY: antenna-strict
antenna-strict: $(FLOW_DIR)/final/6_final.gds
	scripts/antenna_strict.py $< --work build/checks/antenna_strict/$(REVISION) --threads 2

# Layout picture
$(FLOW_DIR)/detail_place/placed.png: $(PLACED) flow/picture.py
	echo 'read_db $(PLACED); write_def $(FLOW_DIR)/detail_place/detail_place.def' > $(FLOW_DIR)/detail_place/write_def.tcl
	openroad -no_init -no_splash -exit $(FLOW_DIR)/detail_place/write_def.tcl
	klayout -b -r flow/picture.py -rd def=$(FLOW_DIR)/detail_place/detail_place.def -rd png=$@

.PHONY: picture
picture: $(FLOW_DIR)/detail_place/placed.png

# ---------------------------------------------------------------------------
# Final revision sources
# ---------------------------------------------------------------------------
# The frozen RTL, bench and vectors are copied and every eco/*.patch is
# applied in name order. Patches are applied without fuzz, so a reject or a
# hunk that needs fuzz fails the target. The copy's design.json points into
# the copy, so that the final synthesis and sign-off read the patched files.
FINAL_SRC   := build/final/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FROZEN_SRC  := design.json $(shell find rtl tb tests/cases -type f 2>/dev/null)

$(FINAL_SRC)/design.json: $(FROZEN_SRC) $(ECO_PATCHES)
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)/tests
	cp -r rtl tb design.json $(FINAL_SRC)/
	cp -r tests/cases $(FINAL_SRC)/tests/
	for eco in $(ECO_PATCHES); do \
	  echo "applying $$eco"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(FINAL_SRC) < $$eco || exit 1; \
	done
	python3 -c 'import json, sys; \
	  path, root = sys.argv[1:]; \
	  design = json.load(open(path)); \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	  open(path, "w").write(json.dumps(design, indent=2) + "\n")' $@ $(FINAL_SRC)

.PHONY: final-src
final-src: $(FINAL_SRC)/design.json

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-test early ci-flow

check-floorplan: $(PLACED)
	scripts/check_floorplan.py --settings flow/settings.tcl $(PLACED)

# The check must reject settings that break the floorplan targets with
# status 1, since status 2 would mean that it could not run.
check-floorplan-test: $(PLACED)
	status=0; scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl $(PLACED) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan gave status $$status on bad settings, 1 expected"; exit 1; fi; \
	  echo "check_floorplan rejects the bad settings"

early: $(PLACED)
	signoff run signoff/rohc_gse.toml -D revision=$(REVISION) --early $(PLACED) --out build/signoff_early/$(REVISION)

ci-flow: place check-floorplan check-floorplan-test early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The whole run takes hours and stays outside CI. RECORD=1 writes the run's
# figures to runs/signoff.csv, after a change that moves them. Every own check
# runs even when an earlier one fails, and the target fails if any of them did.
SIGNOFF_DIR := build/signoff_full/$(REVISION)
OWN_DIR     := $(SIGNOFF_DIR)/own
SIGNOFF_SPEF = --spef slow=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
               --spef fast=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef

SIGNOFF_CONFIG = $(if $(filter final,$(REVISION)),signoff/rohc_gse_final.toml,signoff/rohc_gse.toml -D revision=$(REVISION))

# Without REVISION both revisions are signed off, base first, because the final
# revision starts from the base's final database. The identity script then
# compares their pins, SRAM places and power grid.
.PHONY: signoff
ifeq ($(origin REVISION),file)
signoff:
	status=0; \
	$(MAKE) --no-print-directory REVISION=base signoff || status=1; \
	{ $(MAKE) --no-print-directory REVISION=final final-src && \
	  $(MAKE) --no-print-directory REVISION=final signoff; } || status=1; \
	mkdir -p build/signoff_full; \
	scripts/revision_identity.py build/base/final/6_final.odb build/final/final/6_final.odb \
	  2>&1 | tee build/signoff_full/revision_identity.log || status=1; \
	exit $$status
else
signoff: $(FLOW_DIR)/final/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(filter 1,$(RECORD)),--record) --out $(SIGNOFF_DIR) || status=1; \
	scripts/scan_shift.py $(FINAL) --work $(OWN_DIR)/scan_shift || status=1; \
	scripts/reset_xcheck.py --design $(DESIGN_JSON) --netlist $(FLOW_DIR)/final/6_final.v --work $(OWN_DIR)/reset_xcheck || status=1; \
	scripts/clock_report.py $(FINAL) $(SIGNOFF_SPEF) --work $(OWN_DIR)/clock_report || status=1; \
	scripts/sram_pins.py $(FINAL) $(SIGNOFF_SPEF) --work $(OWN_DIR)/sram_pins || status=1; \
	scripts/reset_safe_pins.py --design $(DESIGN_JSON) --work $(OWN_DIR)/reset_safe_pins || status=1; \
	mkdir -p $(OWN_DIR); scripts/check_floorplan.py --revision $(REVISION) $(FINAL) 2>&1 | tee $(OWN_DIR)/check_floorplan.log || status=1; \
	exit $$status
endif

# ---------------------------------------------------------------------------
# Function checks
# ---------------------------------------------------------------------------
.PHONY: cases bench bench-frag2 bench-links model ci-signoff ci-signoff-final reset-safe-pins ci

cases:
	python3 model/gen_cases.py

bench:
	bash scripts/run_bench.sh

# The RTL is built with 2 fragment IDs, the smallest size that the design accepts.
bench-frag2:
	bash scripts/run_bench.sh --frag-ids 2 workload frag_short bulk_order

# The linked-pair check of the IP/UDP stride sweep is a bind into the
# receiver, which the sign-off command's bench may not hold, so it runs here.
# The run fails unless it judged every linked pair.
BENCH_LINKS := build/bench_links
bench-links: $(FINAL_SRC)/design.json
	DESIGN_JSON=$(FINAL_SRC)/design.json BENCH_BUILD=$(BENCH_LINKS) BENCH_EXTRA=$(FINAL_SRC)/tb/either_link.sv \
	  bash scripts/run_bench.sh profile_write
	grep -q '^INFO link: every group of linked pairs came out on one side' $(BENCH_LINKS)/run.test=profile_write.log \
	  || { echo "bench-links: the link check did not judge every linked pair"; exit 1; }

# The Murphi models run for about six minutes, so they stay outside CI.
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	bash model/murphi/run.sh

ci-signoff:
	signoff run signoff/rohc_gse.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci

ci-signoff-final: $(FINAL_SRC)/design.json
	signoff run signoff/rohc_gse_final.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci_final

# Static SRAM inputs of both revisions, read from the RTL (a few seconds each)
reset-safe-pins: $(FINAL_SRC)/design.json
	status=0; \
	scripts/reset_safe_pins.py --design design.json --work build/checks/reset_safe_pins/base || status=1; \
	scripts/reset_safe_pins.py --design $(FINAL_SRC)/design.json --work build/checks/reset_safe_pins/final || status=1; \
	exit $$status

# Continuous integration, as .ci/run calls it
ci:
	python3 -m pytest -q model scripts
	$(MAKE) ci-signoff
	$(MAKE) ci-signoff-final
	$(MAKE) bench-links
	$(MAKE) ci-flow
	$(MAKE) reset-safe-pins

# Global route of the clock-tree database cut to five overflow iterations, to
# read a congested database's overflow and hot spots (a diagnostic, no stage)
.PHONY: congestion-probe
congestion-probe: $(FLOW_DIR)/clock_tree/clock_tree.odb
	mkdir -p $(FLOW_DIR)/global_route_probe
	cd $(PROJECT_DIR) && FLOW_DIR=$(FLOW_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit \
	  flow/congestion_probe.tcl 2>&1 | tee $(FLOW_DIR)/global_route_probe/congestion_probe.log
