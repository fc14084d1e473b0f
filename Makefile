THREADS ?= 8
THRESHOLDS ?= 6

FLOW_BUILD := build/flow
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl flow/common.tcl flow/wire_rc.tcl
SDC := constraints/violin_rc.sdc /opt/signoff/sdc.tcl
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
DESIGN := violin_rc

export FLOW_BUILD THREADS THRESHOLDS
export RTL_FILES := $(RTL_FILES)

.DELETE_ON_ERROR:
.PHONY: spine_utilization synth scan floorplan global_place place cts global_route route route_repair route_eco route_split finish views base_views signoff base_signoff eco_signoff_all images doc_images check_floorplan early bench model function ci clean_flow FORCE

# STAGE STAMPS
# A stage runs again only when the hash of its inputs' contents changes. The stamp keeps its old date while the hash
# is equal, so a touched but unchanged file, or an upstream stage that wrote the same output, starts nothing. The
# thread count is an input, because the clock tree comes out differently at another count.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2) THREADS=$(THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

define run_openroad
	@mkdir -p $(FLOW_BUILD)/$(1)
	$(OPENROAD) flow/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }
	@grep -h "^Macros:\|^Supplies:\|^Constraints:\|^Scan flops:\|^ABC buffers\|^worst slack\|^wns\|^tns" \
	  $(FLOW_BUILD)/$(1)/$(1).log $(FLOW_BUILD)/$(1)/timing.txt 2>/dev/null || true
endef

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/settings.tcl,THRESHOLDS=$(THRESHOLDS) $(shell yosys -V))

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth/inputs.sha
	yosys -q -l $(FLOW_BUILD)/synth/synth.log -c flow/synth.tcl > /dev/null || { tail -40 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@cat $(FLOW_BUILD)/synth/cells.txt

synth: $(FLOW_BUILD)/synth/$(DESIGN).v

# SCAN
$(FLOW_BUILD)/scan/inputs.sha: $(FLOW_BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(FLOW_BUILD)/synth/$(DESIGN).v flow/scan.tcl $(SETTINGS) $(SDC),$(shell openroad -version))

$(FLOW_BUILD)/scan/$(DESIGN).odb: $(FLOW_BUILD)/scan/inputs.sha
	$(call run_openroad,scan)

scan: $(FLOW_BUILD)/scan/$(DESIGN).odb

# FLOORPLAN, PINS, POWER GRID
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/scan/$(DESIGN).odb flow/floorplan.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run_openroad,floorplan)

floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb

# GLOBAL PLACEMENT AND SCAN CHAINS
$(FLOW_BUILD)/global_place/inputs.sha: $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan/$(DESIGN).odb flow/global_place.tcl flow/scan_chains.tcl flow/checks.tcl flow/check_constraints.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/global_place/$(DESIGN).odb: $(FLOW_BUILD)/global_place/inputs.sha
	$(call run_openroad,global_place)

global_place: $(FLOW_BUILD)/global_place/$(DESIGN).odb

# DETAILED PLACEMENT
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/global_place/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/global_place/$(DESIGN).odb flow/place.tcl flow/reset_tree.tcl flow/checks.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.sha
	$(call run_openroad,place)

place: $(FLOW_BUILD)/place/$(DESIGN).odb

# CLOCK TREE
$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/place/$(DESIGN).odb flow/cts.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/cts/$(DESIGN).odb: $(FLOW_BUILD)/cts/inputs.sha
	$(call run_openroad,cts)

cts: $(FLOW_BUILD)/cts/$(DESIGN).odb

# GLOBAL ROUTE, REPAIR AND ANTENNAS
$(FLOW_BUILD)/global_route/inputs.sha: $(FLOW_BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/cts/$(DESIGN).odb flow/global_route.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/global_route/$(DESIGN).odb: $(FLOW_BUILD)/global_route/inputs.sha
	$(call run_openroad,global_route)
	@cat $(FLOW_BUILD)/global_route/repaired_timing.txt

global_route: $(FLOW_BUILD)/global_route/$(DESIGN).odb

# DETAILED ROUTE
$(FLOW_BUILD)/route/inputs.sha: $(FLOW_BUILD)/global_route/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/global_route/$(DESIGN).odb flow/route.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/route/$(DESIGN).odb: $(FLOW_BUILD)/route/inputs.sha
	$(call run_openroad,route)

route: $(FLOW_BUILD)/route/$(DESIGN).odb

# TIMING REPAIR ON THE ROUTED DATABASE
$(FLOW_BUILD)/route_repair/inputs.sha: $(FLOW_BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/route/$(DESIGN).odb flow/route_repair.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/route_repair/$(DESIGN).odb: $(FLOW_BUILD)/route_repair/inputs.sha
	$(call run_openroad,route_repair)
	@cat $(FLOW_BUILD)/route_repair/timing.txt

route_repair: $(FLOW_BUILD)/route_repair/$(DESIGN).odb

# ECO ON THE REPAIRED DATABASE
# Buffers on the nets that the extraction finds over the slew or capacitance limit, and register clock pins far from
# their leaf on a leaf of their own, with no cell of the repaired database moved (runs/runs.csv rows route_eco_*).
$(FLOW_BUILD)/route_eco/inputs.sha: $(FLOW_BUILD)/route_repair/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/route_repair/$(DESIGN).odb flow/route_eco.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/route_eco/$(DESIGN).odb: $(FLOW_BUILD)/route_eco/inputs.sha
	$(call run_openroad,route_eco)
	@cat $(FLOW_BUILD)/route_eco/timing.txt

# The second round takes what the first round's reroute left over the limits, with that round's extraction.
$(FLOW_BUILD)/route_eco_2/inputs.sha: $(FLOW_BUILD)/route_eco/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/route_eco/$(DESIGN).odb flow/route_eco.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/route_eco_2/$(DESIGN).odb: $(FLOW_BUILD)/route_eco_2/inputs.sha
	@mkdir -p $(FLOW_BUILD)/route_eco_2
	ROUTE_ECO_ROUND=2 $(OPENROAD) flow/route_eco.tcl > $(FLOW_BUILD)/route_eco_2/route_eco.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/route_eco_2/route_eco.log; exit 1; }
	@cat $(FLOW_BUILD)/route_eco_2/timing.txt

route_eco: $(FLOW_BUILD)/route_eco_2/$(DESIGN).odb

# SPLIT NETS
# A net still over a limit keeps its loads short of hold room on the driver, and its other loads go behind a buffer;
# the loads that the faster driver leaves short of hold get a delay cell, judged on the split nets' extraction.
$(FLOW_BUILD)/route_split/inputs.sha: $(FLOW_BUILD)/route_eco_2/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/route_eco_2/$(DESIGN).odb flow/route_split.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/route_split/$(DESIGN).odb: $(FLOW_BUILD)/route_split/inputs.sha
	$(call run_openroad,route_split)
	@cat $(FLOW_BUILD)/route_split/timing.txt

route_split: $(FLOW_BUILD)/route_split/$(DESIGN).odb

# FINISH
$(FLOW_BUILD)/finish/inputs.sha: $(FLOW_BUILD)/route_split/$(DESIGN).odb FORCE
	$(call stamp,$(FLOW_BUILD)/route_split/$(DESIGN).odb flow/finish.tcl $(SETTINGS) $(SDC))

$(FLOW_BUILD)/finish/$(DESIGN).odb: $(FLOW_BUILD)/finish/inputs.sha
	$(call run_openroad,finish)

finish: $(FLOW_BUILD)/finish/$(DESIGN).odb

# CHECKS AND PICTURES
check_floorplan: $(FLOW_BUILD)/global_place/$(DESIGN).odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Local utilization of the spine in 40 um bins, on SPINE_STAGE (default finish)
spine_utilization:
	$(OPENROAD) scripts/spine_utilization.tcl

early: $(FLOW_BUILD)/global_place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/global_place/$(DESIGN).odb --out build/signoff/early

# HAND-OFF VIEWS
# The base's views, then those of eco_a and eco_b, which need their layouts
views: base_views eco_views

base_views: $(FLOW_BUILD)/finish/$(DESIGN).odb
	@mkdir -p $(FLOW_BUILD)/views
	$(OPENROAD) flow/views.tcl > $(FLOW_BUILD)/views/views.log 2>&1 || { tail -20 $(FLOW_BUILD)/views/views.log; exit 1; }

# SIGN-OFF
# SIGNOFF_ARGS passes more options to the sign-off runs of the base and the revisions, such as --record for the closing run.
SIGNOFF_ARGS ?=
# The base to GDS with its views, then two parts side by side: the sign-off command on every check of the base with
# the project's own scripts, and the revisions eco_a and eco_b laid out on the base's routed database, with their views,
# sign-off runs and checks. The revisions' views are written side by side, and so are their two sign-off runs and their
# checks. Every part runs even when an earlier one fails, and the target fails if any did.
signoff: base_views
	@mkdir -p build/signoff
	$(MAKE) -k -j 2 base_signoff eco_signoff_all

base_signoff: base_views
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	scripts/xcheck_reset.sh || status=1; \
	$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CLOCK_STAGE=finish $(OPENROAD) scripts/clock_report.tcl > build/signoff/clock_report.txt 2>&1 || status=1; \
	tail -30 build/signoff/clock_report.txt; \
	SPINE_STAGE=finish $(OPENROAD) scripts/spine_utilization.tcl > build/signoff/spine_utilization.txt 2>&1 || status=1; \
	tail -4 build/signoff/spine_utilization.txt; \
	scripts/scan_shift.sh || status=1; \
	scripts/idle_power.sh || status=1; \
	exit $$status

eco_signoff_all: $(FLOW_BUILD)/finish/$(DESIGN).odb
	@status=0; \
	$(MAKE) -k eco_layout || status=1; \
	$(MAKE) -k -j 2 eco_views || status=1; \
	$(MAKE) -k -j 2 eco_signoff eco_checks || status=1; \
	exit $$status

# FUNCTION
bench:
	scripts/bench.sh

model:
	python3 model/cases.py

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/function

ci: function check_floorplan early

images: $(FLOW_BUILD)/finish/$(DESIGN).odb
	@mkdir -p $(FLOW_BUILD)/images
	for image in floorplan placement congestion route_congestion layout; do \
	  IMAGE=$$image xvfb-run -a openroad -no_init -no_splash -threads $(THREADS) -exit flow/images.tcl \
	    > $(FLOW_BUILD)/images/$$image.log 2>&1 || { tail -20 $(FLOW_BUILD)/images/$$image.log; exit 1; }; \
	  test -s $(FLOW_BUILD)/images/$$image.png || { echo "no picture $$image.png"; exit 1; }; \
	done

# The committed pictures in doc/images are these, reduced in size
doc_images: images
	convert $(FLOW_BUILD)/images/floorplan.png -resize 900x -colors 64 doc/images/floorplan.png
	convert $(FLOW_BUILD)/images/placement.png -resize 900x -colors 64 doc/images/placement.png
	convert $(FLOW_BUILD)/images/congestion.png -resize 1100x -colors 128 doc/images/congestion_place.png
	convert $(FLOW_BUILD)/images/route_congestion.png -resize 1100x -colors 128 doc/images/congestion_route.png
	convert $(FLOW_BUILD)/images/layout.png -resize 900x -colors 128 doc/images/layout.png

clean_flow:
	rm -rf $(FLOW_BUILD)

# ENGINEERING CHANGES
include eco/eco.mk
