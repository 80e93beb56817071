# ============================================================================
# Makefile : synthesis, physical flow, views, checks and CI
# ============================================================================
# Each stage is redone only when the content of one of its inputs changes:
# a stage's key file holds the SHA-256 of its inputs (scripts/stamp.sh), and
# a stage whose key equals that of its last good run is kept
# (scripts/kept.sh). OpenROAD runs at 8 threads, the count at which the
# recorded runs were made: a stage repeats exactly only at the same count.
# CI runs at 4 (make -j2 ci THREADS=4).

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 8
OPENROAD   := openroad -no_init -exit
PYTHON_EXE ?= python3
STAMP      := scripts/stamp.sh
KEPT       := scripts/kept.sh
export TMPDIR := /tmp

# Cells that synthesis must not use: the platform's list, which it sets
# itself, plus DFFHQx4, which has no scan twin
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE       := build/tiac_tile
TOP        := build/tiac_top
# The patched sources from which the top is built (section "Patched sources")
ECO_SRC    := build/eco/src
FLOW_TCL   := flow/load.tcl
TILE_RTL    = $(filter-out $(addprefix rtl/,$(addsuffix .sv,tiac_top tiac_feed tiac_ctl tiac_seq tiac_tree_add tiac_sram tiac_spur tiac_ring tiac_rst_sync tiac_sync)), \
                           $(wildcard rtl/*.sv))

# Level of a build folder
level_of    = $(notdir $(1))

.PHONY: all tile top signoff figures excerpts ci images clean vectors lane-columns view-probe clock-probes boundary-table FORCE
.PHONY: eco-src eco-vectors
all: tile

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# Each key names the stage's scripts, settings and the previous key.
$(TILE)/synth.key: FORCE
	$(STAMP) $@ $(TILE_RTL) flow/tiac_tile/config.mk constraints/tiac_tile.func.sdc
# The top is synthesized from the patched sources (section "Patched
# sources" below): release 1.3's RTL with eco/rtl.patch.
$(TOP)/synth.key: $(ECO_SRC)/design.json FORCE
	$(STAMP) $@ $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/flow/tiac_top/config.mk \
	  $(ECO_SRC)/constraints/tiac_top.func.sdc

# The top's stages read the tile's views from the floorplan on: its key
# holds their content, so a tile run that leaves the views unchanged does not
# redo the top. The shell expands the glob when the recipe runs.
%/floorplan.key: %/synth.key FORCE
	$(STAMP) $@ $< $(FLOW_TCL) flow/floorplan.tcl flow/$(notdir $*)/floorplan.tcl \
	  scripts/scan_swap.tcl constraints/$(notdir $*).func.sdc \
	  $(if $(filter tiac_top,$(notdir $*)),$(TILE)/views/tiac_tile.lef $(TILE)/views/tiac_tile_*.lib)
$(TOP)/floorplan.key: $(TILE)/views/tiac_tile.lef
%/pdn.key: %/floorplan.key FORCE
	$(STAMP) $@ $< flow/pdn.tcl flow/$(notdir $*)/pdn.tcl
%/place.key: %/pdn.key FORCE
	$(STAMP) $@ $< flow/place.tcl flow/$(notdir $*)/scan.tcl scripts/scan_stitch.tcl \
	  scripts/place_gates.tcl scripts/spare_cells.tcl \
	  $(if $(filter tiac_top,$(notdir $*)),scripts/clone_gates.tcl scripts/pull_into_rows.tcl)
%/cts.key: %/place.key FORCE
	$(STAMP) $@ $< flow/cts.tcl flow/$(notdir $*)/cts.tcl scripts/balance_clock.tcl \
	  scripts/pull_into_rows.tcl $(if $(filter tiac_top,$(notdir $*)),scripts/clock_trunk.tcl scripts/leaf_report.tcl)
%/route.key: %/cts.key FORCE
	$(STAMP) $@ $< flow/route.tcl scripts/balance_clock.tcl scripts/pull_into_rows.tcl \
	  $(if $(filter tiac_top,$(notdir $*)),scripts/leaf_report.tcl)
%/eco.key: %/route.key FORCE
	$(STAMP) $@ $< flow/eco.tcl flow/load.tcl $(if $(filter tiac_top,$(notdir $*)),scripts/scan_out_gate.tcl flow/tiac_top/boundary_setup.tcl)
# The top takes a last ECO step (flow/mend.tcl) between its ECO and finish
$(TOP)/mend.key: %/mend.key: %/eco.key FORCE
	$(STAMP) $@ $< flow/mend.tcl flow/load.tcl scripts/clock_over_tiles.tcl
$(TOP)/final.key: %/final.key: %/mend.key FORCE
	$(STAMP) $@ $< flow/finish.tcl
%/final.key: %/eco.key FORCE
	$(STAMP) $@ $< flow/finish.tcl
%/views.key: %/final.key FORCE
	$(STAMP) $@ $< flow/views.tcl $(wildcard constraints/$(call level_of,$*).*.sdc) \
	  $(wildcard flow/$(call level_of,$*)/trunk_slew.tcl)

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# Yosys alone: ORFS's own database step reads the netlist before
# strip_parameters.py has removed the tile's parameters, and stops.
# $(1) is the ORFS configuration, $(2) the design's name, $(3) more
# settings for ORFS; the target's folder is the build folder.
define synth
	$(KEPT) $< $(@D)/synth.done $@ || { \
	  rm -rf $(@D)/orfs && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(1) $(3) \
	    WORK_HOME=$(CURDIR)/$(@D)/orfs DONT_USE_CELLS="$(DONT_USE)" \
	    do-yosys-canonicalize do-yosys > $(@D)/synth.log 2>&1 && \
	  cp $(@D)/orfs/results/asap7/$(2)/base/1_2_yosys.v $@ && \
	  $(if $(filter tiac_top,$(2)),$(PYTHON_EXE) scripts/strip_parameters.py tiac_tile $@ &&) \
	  cp $(@D)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(@D)/synth_stat.txt && \
	  cp $< $(@D)/synth.done; }
endef

$(TILE)/synth.v: $(TILE)/synth.key
	$(call synth,flow/tiac_tile/config.mk,tiac_tile)
# config.mk takes the project's folder from its own place, so it reads the
# copy's RTL and constraints; BUILD_DIR points it at this build's tile views.
$(TOP)/synth.v: $(TOP)/synth.key
	$(call synth,$(ECO_SRC)/flow/tiac_top/config.mk,tiac_top,BUILD_DIR=$(CURDIR)/build)

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
# $(1) is the stage's script, $(2) its key. A stage whose key equals the key
# of its last good run is kept (scripts/kept.sh), whatever the files' dates.
define stage
	$(KEPT) $*/$(2).key $*/$(2).done $@ || { \
	  LEVEL=$(notdir $*) BUILD=$(CURDIR)/$* THREADS=$(THREADS) \
	    $(OPENROAD) flow/$(1).tcl > $*/$(1).log 2>&1 && \
	  cp $*/$(2).key $*/$(2).done; }
endef

%/floorplan.odb: %/floorplan.key %/synth.v
	$(call stage,floorplan,floorplan)
%/pdn.odb: %/pdn.key %/floorplan.odb
	$(call stage,pdn,pdn)
%/place.odb: %/place.key %/pdn.odb
	$(call stage,place,place)
%/cts.odb: %/cts.key %/place.odb
	$(call stage,cts,cts)
%/route.odb: %/route.key %/cts.odb
	$(call stage,route,route)
%/eco.odb: %/eco.key %/route.odb
	$(call stage,eco,eco)
$(TOP)/mend.odb: %/mend.odb: %/mend.key %/eco.odb
	$(call stage,mend,mend)
$(TOP)/final.odb: $(TOP)/mend.odb
%/final.odb: %/final.key %/eco.odb
	$(call stage,finish,final)

# GDS by KLayout, with the LEF paths counted from the DEF's folder. The
# top reads a copy of the tile's GDS whose via cells carry the tile's name
# (scripts/gds_prefix.py); its key holds that copy's inputs.
# The tile's GDS stays keyed by its final stage alone: KLayout writes a new
# date into every GDS, and sign-off judges the top against the very GDS that
# the tile's own run judged.
$(TOP)/gds.key: %/gds.key: %/final.key FORCE
	$(STAMP) $@ $< scripts/gds_prefix.py $(TILE)/final.gds
$(TILE)/final_merge.gds: $(TILE)/final.gds scripts/gds_prefix.py
	klayout -zz -rd in_gds=$(TILE)/final.gds -rd out_gds=$@ -rd prefix=tiac_tile_ \
	  -r scripts/gds_prefix.py
$(TOP)/final.gds: $(TOP)/gds.key $(TILE)/final_merge.gds
gds_key = $*/$(if $(filter tiac_top,$(call level_of,$*)),gds,final).key
%/final.gds: %/final.odb
	$(KEPT) $(gds_key) $*/gds.done $@ || { \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $*/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(if $(filter tiac_top,$(call level_of,$*)),$(TILE)/views/tiac_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef) \
	  --reference-dir $(CURDIR)/$* && \
	GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=$(call level_of,$*) \
	  -rd in_def=$*/final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(if $(filter tiac_top,$(call level_of,$*)),$(TILE)/final_merge.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $*/gds.log 2>&1 && \
	cp $(gds_key) $*/gds.done; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's views in build/LEVEL/views/: GDS, LEF, the final netlist,
# SPEF and Liberty at the slow, typical and fast corners, and the SDC of
# each mode. flow/views.tcl writes each corner's SPEF and Liberty in a
# session of its own, the LEF with the slow corner, and each mode's SDC on
# the slow corner's SPEF. The top's flow reads the tile's LEF and Liberty
# from here.
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

# $(1) is the level's build folder
define views
	$(KEPT) $(1)/views.key $(1)/views.done $@ && exit 0; \
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(call level_of,$(1)) BUILD=$(CURDIR)/$(1) THREADS=$(THREADS) CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl > $(1)/views_$$corner.log 2>&1 || exit 1; \
	done; \
	for mode in $(VIEW_MODES); do \
	  LEVEL=$(call level_of,$(1)) BUILD=$(CURDIR)/$(1) THREADS=$(THREADS) CORNER=slow MODE=$$mode \
	    $(OPENROAD) flow/views.tcl > $(1)/views_$$mode.log 2>&1 || exit 1; \
	done; \
	cp $(1)/views.key $(1)/views.done
endef

$(TILE)/views/tiac_tile.lef: $(TILE)/views.key $(TILE)/final.odb
	$(call views,$(TILE))
$(TOP)/views/tiac_top.lef: $(TOP)/views.key $(TOP)/final.odb
	$(call views,$(TOP))

# GDS and netlist as the finishing stages wrote them
$(TILE)/views/tiac_tile.gds: $(TILE)/final.gds
	mkdir -p $(@D)
	cp $< $@
$(TOP)/views/tiac_top.gds: $(TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@
$(TILE)/views/tiac_tile.v: $(TILE)/final.odb
	mkdir -p $(@D)
	cp $(TILE)/final.v $@
$(TOP)/views/tiac_top.v: $(TOP)/final.odb
	mkdir -p $(@D)
	cp $(TOP)/final.v $@

.PHONY: views
views: $(foreach level,$(TILE) $(TOP),$(addprefix $(level)/views/$(notdir $(level)),.lef .gds .v))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Release 1.3's RTL, bench, model, scenarios and constraints stay as they
# are. Each change is a patch in eco/ (patch -p1), applied to a copy of the
# sources in build/eco/src: eco/rtl.patch first, then the others by name.
# build/eco/base holds release 1.3's RTL with the patched bench, model and
# scenarios, on which the new tests must fail. The top is synthesized and
# laid out from build/eco/src; signoff/tiac_top.toml judges it with the
# patched bench.
ECO_PATCHES   = $(wildcard eco/rtl.patch) $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_SOURCES   = $(shell find rtl tb model constraints tests/cases -type f -not -path '*/__pycache__/*' | sort) \
                flow/tiac_top/config.mk design.json

# Source copies, redone when a patch or a source changes
build/eco/tree.key: FORCE
	$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_tree.sh scripts/eco_design.py
$(ECO_SRC)/design.json: build/eco/tree.key
	$(KEPT) $< build/eco/tree.done $@ || { \
	  bash scripts/eco_tree.sh build/eco $(ECO_PATCHES) && \
	  cp $< build/eco/tree.done; }

# The patched model's new runs join build/vectors, where the bench reads
eco-vectors: $(ECO_SRC)/design.json vectors
	bash scripts/eco_vectors.sh $(ECO_SRC) build/eco/vectors build/vectors

eco-src:   $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
tile: $(TILE)/final.gds $(TILE)/views/tiac_tile.lef
top:  $(TOP)/final.gds
tile-place: $(TILE)/place.odb
top-synth: $(TOP)/synth.v

# Layout pictures after placement and after routing, by KLayout
ASAP7_LEF  := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS  = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(if $(filter tiac_top,$*),$(TILE)/views/tiac_tile.lef $(ASAP7_LEF)/fakeregfile_32x46.lef)
doc/images/%_place.png: build/%/place.odb
	mkdir -p doc/images
	klayout -zz -rd def_file=build/$*/place.def -rd lefs="$(IMAGE_LEFS)" -rd out=$@ \
	  -r scripts/layout_image.py
doc/images/%_final.png: build/%/final.odb
	mkdir -p doc/images
	klayout -zz -rd def_file=build/$*/final.def -rd lefs="$(IMAGE_LEFS)" -rd out=$@ \
	  -r scripts/layout_image.py
images: doc/images/tiac_tile_place.png doc/images/tiac_tile_final.png
# The fenced lane-column probe of run tile_10 (make lane-columns first)
doc/images/tiac_tile_lane_fences.png: build/lane_columns/fenced/place.def
	klayout -zz -rd def_file=$< -rd lefs="$(IMAGE_LEFS)" -rd out=$@ -r scripts/layout_image.py

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------
# The bench reads the model's vectors from build/vectors
vectors: FORCE
	python3 model/vectors.py --out build/vectors

# Both levels, then the project's own checks. A failing level does not
# stop the rest: every miss is listed in signoff/pending. Each level is
# judged against its recorded figures (runs/signoff.csv). The top is
# judged after the tile's run has ended: its levels check needs that run's
# verdict on the same GDS, and its power takes the tile's power from it
# (run release_1_4 judged them side by side: levels failed, and the top's
# power read 70.36 mW without the tiles). Both on 8 cores.
signoff: tile top vectors
	-$(MAKE) eco-vectors
	-signoff run signoff/tiac_tile.toml -j 8
	-signoff run signoff/tiac_top.toml -j 8
	$(MAKE) -j4 figures

# The project's own figures, from the sign-off runs' netlists and
# parasitics. Each check writes its own log in build/checks/, so that
# `make -j4 figures` runs them side by side (the four flat timing runs take
# about 20 minutes each); figures.log gathers their CHECK lines. The scan
# flush, the idle ratio and the four-state check on the netlists share the
# cell models folder, so they run in one job, one after the other.
FIGURES_LOG := build/checks/figures.log
FLAT_RUNS   := func.SS func.FF shift.SS shift.FF
FIGURE_LOGS := build/checks/fig_utilization.log build/checks/fig_spares.log build/checks/fig_slvt.log \
               build/checks/fig_ir_split.log build/checks/fig_flush_idle.log \
               build/checks/fig_clock_cells.log build/checks/fig_clock_over_tiles.log \
               build/checks/fig_alignment.log build/checks/fig_targets.log \
               $(addprefix build/checks/fig_flat_,$(addsuffix .log,$(FLAT_RUNS)))

build/checks/fig_utilization.log: FORCE
	mkdir -p build/checks
	-ODB=$(TILE)/place.odb $(OPENROAD) checks/utilization.tcl > $@ 2>&1
build/checks/fig_spares.log: FORCE
	mkdir -p build/checks
	-ODB=$(TILE)/place.odb $(OPENROAD) checks/spare_cells.tcl > $@ 2>&1
	-ODB=$(TOP)/place.odb $(OPENROAD) checks/spare_cells.tcl >> $@ 2>&1
build/checks/fig_slvt.log: FORCE
	mkdir -p build/checks
	-python3 checks/slvt_share.py build/signoff/tiac_tile/layout/final.v > $@ 2>&1
	-python3 checks/slvt_share.py build/signoff/tiac_top/layout/final.v >> $@ 2>&1
build/checks/fig_ir_split.log: FORCE
	mkdir -p build/checks
	-python3 checks/ir_split.py > $@ 2>&1
build/checks/fig_flush_idle.log: FORCE
	mkdir -p build/checks
	-sh checks/scan_flush.sh tiac_tile > $@ 2>&1
	-sh checks/scan_flush.sh tiac_top >> $@ 2>&1
	-sh checks/idle_ratio.sh >> $@ 2>&1
	-sh checks/xprop_netlist.sh >> $@ 2>&1
# The top's clk network from its final netlist: cells by kind and master,
# delay buffers and their chains (a report with no limit: a FIGURE line)
build/checks/fig_clock_cells.log: FORCE
	mkdir -p build/checks
	-FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/clock_cells.py $(TOP)/final.v > $@ 2>&1
	-FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/clock_cells.py $(TOP)/final.v --clock ring_clk >> $@ 2>&1
build/checks/fig_clock_over_tiles.log: FORCE
	mkdir -p build/checks
	-ODB=$(TOP)/final.odb $(OPENROAD) scripts/clock_over_tiles.tcl > $@ 2>&1
# The commit alignment runs the patched bench and model on the netlists
build/checks/fig_alignment.log: FORCE
	mkdir -p build/checks
	-ALIGN_SRC=$(ECO_SRC) ALIGN_WORK=build/checks/alignment \
	  sh tests/unit/top/alignment.sh --netlist build/signoff/tiac_top/layout/final.v \
	  build/signoff/tiac_tile/layout/final.v > $@ 2>&1
# Floorplan, pin, scan and routing-layer targets on the top's final
# database (no CHECK line: its verdict line is gathered)
build/checks/fig_targets.log: FORCE
	mkdir -p build/checks
	-LEVEL=tiac_top BUILD=$(CURDIR)/$(TOP) STAGE=final THREADS=$(THREADS) \
	  $(OPENROAD) scripts/check_targets.tcl > $@ 2>&1
build/checks/fig_flat_%.log: FORCE
	mkdir -p build/checks
	-CORNER=$(subst .,,$(suffix $*)) MODE=$(basename $*) WORK=build/checks/flat_timing/$* \
	  sta -no_init -exit checks/flat_timing.tcl > $@ 2>&1

figures: $(FIGURE_LOGS)
	cat $(FIGURE_LOGS) > $(FIGURES_LOG)
	grep "^CHECK \|^FIGURE \|^check_targets: \(PASS\|FAIL\)" $(FIGURES_LOG)

# Report excerpts in runs/ from a run's final databases and sign-off
# reports: make excerpts RUN=NAME (SIGNOFF_DIR for another run's sign-off
# folders). Each level's paths come from one session a mode
# (scripts/report_excerpts.tcl) and its sign-off excerpt from
# scripts/signoff_excerpt.py; the files are written in build/excerpts/ and
# copied into runs/ only when every step has passed.
SIGNOFF_DIR    ?= build/signoff
EXCERPT_DIR    := build/excerpts
EXCERPT_LEVELS := tiac_tile tiac_top
excerpts: FORCE
	test -n "$(RUN)" || { echo "excerpts: name the run: make excerpts RUN=NAME"; exit 1; }
	rm -rf $(EXCERPT_DIR) && mkdir -p $(EXCERPT_DIR)
	for level in $(EXCERPT_LEVELS); do \
	  for mode in func shift; do \
	    LEVEL=$$level BUILD=$(CURDIR)/build/$$level THREADS=$(THREADS) STAGE=final MODE=$$mode \
	      RUN=$(RUN) OUT=$(EXCERPT_DIR) \
	      $(OPENROAD) scripts/report_excerpts.tcl > $(EXCERPT_DIR)/$$level.$$mode.log 2>&1 || exit 1; \
	  done; \
	  LEVEL=$$level BUILD=$(CURDIR)/build/$$level THREADS=$(THREADS) STAGE=final CORNER=typical \
	    RUN=$(RUN) OUT=$(EXCERPT_DIR) \
	    $(OPENROAD) scripts/report_excerpts.tcl > $(EXCERPT_DIR)/$$level.typical.log 2>&1 || exit 1; \
	  cat $(EXCERPT_DIR)/$${level}_final_paths.func.txt $(EXCERPT_DIR)/$${level}_final_paths.shift.txt \
	    > $(EXCERPT_DIR)/$${level}_final_paths.txt || exit 1; \
	  $(PYTHON_EXE) scripts/signoff_excerpt.py $$level $(SIGNOFF_DIR)/$$level $(RUN) \
	    > $(EXCERPT_DIR)/$${level}_signoff.txt || exit 1; \
	done
	cp $(foreach level,$(EXCERPT_LEVELS),$(addprefix $(EXCERPT_DIR)/$(level)_,final_paths.txt final_area.txt final_power.txt signoff.txt)) runs/

# Lane-column probe (runs/tile_10.rst): the tile's placement stage on its
# grid database, with each lane fenced in its column during global
# placement, against the flow's own placement. Each probe is NAME:BASE:HEIGHT
# in um (fence south edge above the core's, fence height; 0 = no fence), and
# writes build/lane_columns/NAME/ and its log beside it, with the wire of
# each unit and port group (scripts/wire_by_unit.tcl).
LANE_PROBES := flow:0:0 fenced:0:59.4 fenced_strip:8.64:59.4
lane-columns: $(TILE)/pdn.odb
	for probe in $(LANE_PROBES); do \
	  name=$${probe%%:*}; rest=$${probe#*:}; dir=build/lane_columns/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp $(TILE)/pdn.odb $(TILE)/pdn.sdc $$dir/ && \
	  LEVEL=tiac_tile BUILD=$(CURDIR)/$$dir THREADS=$(THREADS) \
	    LANE_BASE=$${rest%%:*} LANE_HEIGHT=$${rest#*:} \
	    $(OPENROAD) scripts/lane_columns.tcl > $$dir.log 2>&1 || exit 1; \
	  ODB=$$dir/place.odb $(OPENROAD) scripts/wire_by_unit.tcl >> $$dir.log 2>&1 || exit 1; \
	done
	grep -H "lane_columns: g\|legalized HPWL\|^cells \|^worst slack max\|GRT-0018\|wire_by_unit" \
	  build/lane_columns/*.log

# The ECO's boundary setup table (doc/plan.rst, section 4.5) from this
# build's tile database, tile view and top sign-off results:
# make boundary-table RUN=NAME. The flat session's own verdict may fail (it
# judges the run being measured); its pin list must be written.
BOUNDARY_DIR := build/boundary
boundary-table: FORCE
	test -n "$(RUN)" || { echo "boundary-table: name the run: make boundary-table RUN=NAME"; exit 1; }
	rm -rf $(BOUNDARY_DIR) && mkdir -p $(BOUNDARY_DIR) && cp $(TILE)/final.odb $(BOUNDARY_DIR)/
	LEVEL=tiac_tile BUILD=$(CURDIR)/$(BOUNDARY_DIR) THREADS=$(THREADS) CORNER=slow \
	  $(OPENROAD) scripts/boundary_setup.tcl > $(BOUNDARY_DIR)/setup.log 2>&1
	-CORNER=SS MODE=func WORK=$(BOUNDARY_DIR)/flat PIN_SLACK=$(BOUNDARY_DIR)/flat_pins.tsv \
	  sta -no_init -exit checks/flat_timing.tcl > $(BOUNDARY_DIR)/flat.log 2>&1
	grep -q "block input pins written" $(BOUNDARY_DIR)/flat.log
	CORNER=SS MODE=func WORK=$(BOUNDARY_DIR)/view PIN_SLACK=$(BOUNDARY_DIR)/view_pins.tsv \
	  BLOCK_LIBERTY=$(TILE)/views/tiac_tile_slow.lib \
	  sta -no_init -exit checks/flat_timing.tcl > $(BOUNDARY_DIR)/view.log 2>&1
	$(PYTHON_EXE) scripts/boundary_table.py $(BOUNDARY_DIR)/boundary_setup_slow.tsv \
	  $(BOUNDARY_DIR)/flat_pins.tsv $(BOUNDARY_DIR)/view_pins.tsv $(RUN) \
	  > $(BOUNDARY_DIR)/boundary_setup.tcl
	cp $(BOUNDARY_DIR)/boundary_setup.tcl flow/tiac_top/boundary_setup.tcl

# Clock robustness probes (doc/plan.rst, section 4.1). Each probe runs
# the top's placement with one perturbation (scripts/place_probe.tcl:
# scan_gates, the 40 scan-output gates at placement as commit 21145c0
# put them; pad, one site more of padding a side; density, the target
# density 0.05 higher), then the tree stage, then the route stage up to its
# balance (scripts/route_probe.tcl). The base runs the route probe on the
# flow's own tree database. Four runs of 2 threads side by side, beside a
# run of the flow at 8; each prints its latest leaf on the global route
# before any delay goes in, and its clock guides over the tiles.
CLOCK_PROBES := scan_gates pad density
PROBE_ENV     = LEVEL=tiac_top BUILD=$(CURDIR)/$$dir/tiac_top THREADS=2
clock-probes: $(TOP)/cts.odb
	rm -rf build/clock_probe && mkdir -p build/clock_probe
	git show 21145c0:scripts/scan_out_gate.tcl > build/clock_probe/scan_out_gate_21145c0.tcl
	for probe in base $(CLOCK_PROBES); do \
	  dir=build/clock_probe/$$probe; mkdir -p $$dir/tiac_top $$dir/tiac_tile && \
	  ln -s $(CURDIR)/$(TILE)/views $$dir/tiac_tile/views && \
	  if [ $$probe = base ]; then \
	    cp $(TOP)/cts.odb $(TOP)/cts.sdc $$dir/tiac_top/ && \
	    ( $(PROBE_ENV) $(OPENROAD) scripts/route_probe.tcl > $$dir/route.log 2>&1; echo $$? > $$dir/rc ) & \
	  else \
	    cp $(TOP)/synth.v $(TOP)/pdn.odb $(TOP)/pdn.sdc $$dir/tiac_top/ && \
	    ( $(PROBE_ENV) PROBE=$$probe SCAN_GATE_SCRIPT=$(CURDIR)/build/clock_probe/scan_out_gate_21145c0.tcl \
	        $(OPENROAD) scripts/place_probe.tcl > $$dir/place.log 2>&1 && \
	      $(PROBE_ENV) $(OPENROAD) flow/cts.tcl > $$dir/cts.log 2>&1 && \
	      $(PROBE_ENV) $(OPENROAD) scripts/route_probe.tcl > $$dir/route.log 2>&1; echo $$? > $$dir/rc ) & \
	  fi; \
	done; wait
	for probe in base $(CLOCK_PROBES); do \
	  dir=build/clock_probe/$$probe; echo "== $$probe rc $$(cat $$dir/rc)"; \
	  grep -h "before balance: [0-9]* leaves\|clock guides over tiles\|route_probe: over" $$dir/route.log || echo "no figures"; \
	done

# View probe (runs/release_1_1.rst, section 6): the tile's fast view with
# an ideal clock pin (the flow up to release 1.2), with the clock pin's slew
# in flat timing (44.8 ps in run release_1_0), and with the top's derate as
# well. Each probe is NAME:CLK_SLEW:DERATE; the arcs of the pins of the flat
# hold misses are printed from each view.
VIEW_PROBES := ideal:0:0 slew:44.8:0 slew_derate:44.8:1
VIEW_PINS   := nb_q0_in[0] nb_q0_in[2] nb_q0_in[3]
view-probe: $(TILE)/final.odb
	for probe in $(VIEW_PROBES); do \
	  name=$${probe%%:*}; rest=$${probe#*:}; dir=build/view_probe/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp $(TILE)/final.odb $$dir/ && \
	  LEVEL=tiac_tile BUILD=$(CURDIR)/$$dir THREADS=$(THREADS) CORNER=fast \
	    CLK_SLEW=$${rest%%:*} DERATE=$${rest#*:} \
	    $(OPENROAD) scripts/view_probe.tcl > $$dir.log 2>&1 || exit 1; \
	  echo "== $$name" && python3 scripts/lib_arcs.py $$dir/views/tiac_tile_fast.lib $(VIEW_PINS) || exit 1; \
	done

# CI: vectors, the benches of both levels (the top's on the patched
# sources), the top's unit tests of the mends in eco/rtl.patch with their
# bad inputs, the tile through placement, its own checks, and the early
# sign-off of both levels.
ci: $(TILE)/place.odb $(TOP)/synth_blackbox.v $(ECO_SRC)/design.json
	python3 -m pytest -q tests/model
	python3 model/vectors.py --out build/vectors
	bash scripts/eco_vectors.sh $(ECO_SRC) build/eco/vectors build/vectors
	signoff run signoff/tiac_top.toml  --only lock,design,bench,coverage,mutants --out build/signoff_ci/top
	signoff run signoff/tiac_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/tile
	sh tests/unit/top/mends.sh
	sh tests/checks/run_bad_inputs.sh
	sh checks/xprop.sh
	sh tests/unit/top/gate_check.sh $(ECO_SRC)/rtl
	ALIGN_SRC=$(ECO_SRC) sh tests/unit/top/alignment.sh --rtl $(ECO_SRC)/rtl
	LEVEL=tiac_tile BUILD=$(CURDIR)/$(TILE) THREADS=$(THREADS) \
	  $(OPENROAD) scripts/check_place.tcl > $(TILE)/check_place.log 2>&1
	LEVEL=tiac_tile BUILD=$(CURDIR)/$(TILE) THREADS=$(THREADS) \
	  $(OPENROAD) scripts/check_targets.tcl > $(TILE)/check_targets.log 2>&1
	ODB=$(TILE)/place.odb $(OPENROAD) checks/spare_cells.tcl > $(TILE)/spare_cells.log 2>&1
	# Both placement checks must fail on a tile with lane 0 out of its
	# column and one open supply pin
	LEVEL=tiac_tile BUILD=$(CURDIR)/$(TILE) OUT=$(CURDIR)/build/checks/bad_place \
	  $(OPENROAD) tests/checks/make_bad_place.tcl > build/checks/bad_place.log 2>&1
	! LEVEL=tiac_tile BUILD=$(CURDIR)/build/checks/bad_place THREADS=$(THREADS) \
	  $(OPENROAD) scripts/check_place.tcl > build/checks/bad_place/check_place.log 2>&1
	grep -q "check_place: FAIL 1 supply pins unconnected" build/checks/bad_place/check_place.log
	! LEVEL=tiac_tile BUILD=$(CURDIR)/build/checks/bad_place THREADS=$(THREADS) \
	  $(OPENROAD) scripts/check_targets.tcl > build/checks/bad_place/check_targets.log 2>&1
	grep -q "check_targets: FAIL lane 0 placed in column 3" build/checks/bad_place/check_targets.log
	signoff run signoff/tiac_tile.toml --early $(TILE)/place.odb --out build/signoff_ci/tile_early
	signoff run signoff/tiac_top.toml  --early $(TOP)/synth_blackbox.v --out build/signoff_ci/top_early

# The top's netlist for CI, with the tile as a black box, since CI does not
# build the tile's views. A black box has no area, so every module keeps its
# hierarchy here.
$(TOP)/synth_blackbox.v: $(ECO_SRC)/design.json
	rm -rf $(TOP)/orfs_blackbox
	mkdir -p $(TOP)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/tiac_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP)/orfs_blackbox DONT_USE_CELLS="$(DONT_USE)" \
	  ADDITIONAL_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef \
	  ADDITIONAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib \
	  SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys > $(TOP)/synth_blackbox.log 2>&1
	cp $(TOP)/orfs_blackbox/results/asap7/tiac_top/base/1_2_yosys.v $@
	$(PYTHON_EXE) scripts/strip_parameters.py tiac_tile $@

clean:
	rm -rf $(TILE) $(TOP) build/eco

.SECONDARY:
