THREADS ?= 4

include tools/tools.mk

# kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VT_ORDER = RVT LVT SLVT
VT_TAGS = R L SL
SLOW_LIBS = $(foreach vt,$(VT_ORDER), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# speed grade
# GRADE names a grade's settings (flow/tile/GRADE.tcl, flow/cluster/GRADE.tcl),
# its generated constraints and its sign-off configurations. empty is release
# 1.0 at 1.06 GHz.
GRADE ?=
GRADE_BUILD = build$(if $(GRADE),/$(GRADE))
TILE_LEVEL = lea_tile$(if $(GRADE),_$(GRADE))
CLUSTER_LEVEL = lea_cluster$(if $(GRADE),_$(GRADE))
export GRADE

# functional ECO of release 1.2
# ECO=1 builds lea_cluster_eco in build/eco from release 1.0's routed
# cluster and the patched sources in build/eco/src. the tile is release
# 1.0's, in build/tile.
ECO ?=
SOURCE_PREFIX =
CLUSTER_DESIGN = $(if $(GRADE),designs/$(CLUSTER_LEVEL).json,design.json)
ifeq ($(ECO),1)
GRADE_BUILD = build/eco
TILE_BUILD = build/tile
CLUSTER_LEVEL = lea_cluster_eco
CLUSTER_FILELIST = build/eco/files.f
CLUSTER_DESIGN = designs/lea_cluster_eco.json
CLUSTER_SDC_FUNC = constraints/lea_cluster.func.sdc
SOURCE_PREFIX = build/eco/src/
endif

# lower-power build of release 1.3
# GRADE=lp builds lea_tile_lp and lea_cluster_lp in build/lp from release
# 1.2's patched sources with the patches in lp/ applied after them, in
# build/lp/src.
LP_BUILD = build/lp
LP_SRC = $(LP_BUILD)/src
LP_VCD = $(LP_BUILD)/power/workload.vcd
ifeq ($(GRADE),lp)
TILE_FILELIST = $(LP_BUILD)/tile_files.f
CLUSTER_FILELIST = $(LP_BUILD)/files.f
SOURCE_PREFIX = $(LP_SRC)/
export PNR_HOOKS = tools/pnr_power_hooks.tcl
export POWER_VCD = $(LP_VCD)
endif

# tile
TILE_BUILD ?= $(GRADE_BUILD)/tile
TILE_FILELIST ?= rtl/tile/files.f
TILE_PARAMS ?= RF_DEPTH=20
TILE_SDC_FUNC = constraints/$(TILE_LEVEL).func.sdc
TILE_SDC_SHIFT = constraints/lea_tile.shift.sdc
TILE_RTL = $(shell cat $(TILE_FILELIST) 2>/dev/null)
TILE_STAGE_SCRIPTS = flow/tile/settings.tcl $(if $(GRADE),flow/tile/$(GRADE).tcl) $(if $(filter lp,$(GRADE)),$(PNR_HOOKS) $(LP_VCD))

# deep-program derivative of release 1.4
# GRADE=p512 builds lea_cluster_p512 in build/p512 from the lower-power
# build's sources with the patches in p512/ applied after them, in
# build/p512/src. its tile is release 1.3's lea_tile_lp as released, in
# build/lp/tile, and is never built here: the tile's stage stamps must come
# out as GRADE=lp computes them, so the variables that they hash take lp's
# values (make p512-tile-stamps checks that they do).
P512_BUILD = build/p512
P512_SRC = $(P512_BUILD)/src
P512_ECO_BUILD = build/p512_eco
P512_ECO_SRC = $(P512_ECO_BUILD)/src
ifneq ($(filter p512 p512_eco,$(GRADE)),)
TILE_BUILD = $(LP_BUILD)/tile
TILE_LEVEL = lea_tile_lp
TILE_FILELIST = $(LP_BUILD)/tile_files.f
TILE_STAGE_SCRIPTS = flow/tile/settings.tcl flow/tile/lp.tcl tools/pnr_power_hooks.tcl $(LP_VCD)
CLUSTER_FILELIST = $(GRADE_BUILD)/files.f
SOURCE_PREFIX = $(GRADE_BUILD)/src/
endif
ifeq ($(GRADE),p512_eco)
CLUSTER_SDC_FUNC = constraints/lea_cluster_p512.func.sdc
endif

export THREADS PLATFORM_DIR TECH_LEF
export LIB_FILES = $(SLOW_LIBS)
export CELL_LEFS
export BUILD_DIR = $(TILE_BUILD)
export SYNTH_NETLIST = $(TILE_BUILD)/synth/synth.v
export SDC_FUNC = $(TILE_SDC_FUNC)

# each stage runs when the hash of its inputs changes, not when their dates
# do, so that a fresh checkout does not redo a stage that is up to date.
# $(call input_hash,STAMP,FILES,WORDS)
define input_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

comma := ,

# a failing case passes only when its check failed for the reason planted:
# the check's output must hold the expected failure, so that a check that
# could not run (a missing tool or file, a crash) does not count as caught.
# $(call planted,LOG,PATTERN)
define planted
	@grep -q -e '$(2)' $(1) || { tail -5 $(1); echo "the check failed, but not on the fault planted ($(2) is not in $(1))"; exit 1; }
	@grep -m 1 -e '$(2)' $(1)
endef

.PHONY: FORCE all synth-tile floorplan-tile place-tile check-floorplan check-floorplan-bad early-tile
all: place-tile
FORCE:

$(TILE_BUILD)/stamps/synth.hash: FORCE
	$(call input_hash,$@,$(TILE_FILELIST) $(TILE_RTL) $(SYNTH_SCRIPT) $(TILE_SDC_FUNC) $(TILE_STAGE_SCRIPTS),$(TILE_PARAMS) $(SLOW_LIBS))

$(TILE_BUILD)/stamps/floorplan.hash: $(TILE_BUILD)/synth/synth.v FORCE
	$(call input_hash,$@,$< flow/tile/floorplan.tcl flow/tile/scan_swap.tcl flow/tile/pdn.tcl $(TILE_STAGE_SCRIPTS),$(CELL_LEFS))

$(TILE_BUILD)/stamps/place.hash: $(TILE_BUILD)/pdn.odb FORCE
	$(call input_hash,$@,$< flow/tile/place.tcl flow/tile/scan_stitch.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC_FUNC),$(SLOW_LIBS))

# synthesis
synth-tile: $(TILE_BUILD)/synth/synth.v
$(TILE_BUILD)/synth/synth.v: $(TILE_BUILD)/stamps/synth.hash
	@test -f $(TILE_FILELIST) || { echo "$(TILE_FILELIST) is missing"; exit 1; }
	$(if $(GRADE),@python3 scripts/grade_files.py $(GRADE) --check)
	@mkdir -p $(TILE_BUILD)/logs
	@echo "synthesis of $(TILE_LEVEL) ($(TILE_PARAMS))"
	@SYNTH_TOP=lea_tile SYNTH_OUT=$(TILE_BUILD)/synth SYNTH_FILES=$(TILE_FILELIST) \
	SYNTH_PARAMS="$(TILE_PARAMS)" SYNTH_SDC=$(TILE_SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_SETTINGS=flow/tile/settings.tcl \
	$(SYNTH_RUN) > $(TILE_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/synth.log; exit 1; }
	@grep -v "^#" $(TILE_BUILD)/synth/reports/synth_results.txt | head -5
	@cat $(TILE_BUILD)/synth/reports/synth_vt.txt

# floorplan, scan flops and power grid
floorplan-tile: $(TILE_BUILD)/pdn.odb
$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/stamps/floorplan.hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(PNR_RUN) -log $(TILE_BUILD)/logs/floorplan.log flow/tile/floorplan.tcl > /dev/null
	$(PNR_RUN) -log $(TILE_BUILD)/logs/scan_swap.log flow/tile/scan_swap.tcl > /dev/null
	$(PNR_RUN) -log $(TILE_BUILD)/logs/pdn.log flow/tile/pdn.tcl > /dev/null
	@grep -h "scan netlist\|scan swap" $(TILE_BUILD)/logs/floorplan.log $(TILE_BUILD)/logs/scan_swap.log

# placement
place-tile: $(TILE_BUILD)/placed.def
$(TILE_BUILD)/placed.def: $(TILE_BUILD)/stamps/place.hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(PNR_RUN) -log $(TILE_BUILD)/logs/place.log flow/tile/place.tcl > /dev/null
	@cat $(TILE_BUILD)/reports/place_wns.rpt $(TILE_BUILD)/reports/place_tns.rpt

# checks
check-floorplan: $(TILE_BUILD)/placed.def
	@tclsh scripts/check_tile_floorplan.tcl $< $(TILE_BUILD)/reports/scan_chains.tsv $(CELL_LEFS)

check-floorplan-bad: $(TILE_BUILD)/placed.def
	@mkdir -p $(TILE_BUILD)/cases
	sed -f tests/cases/west_pin_on_south_edge.sed $< > $(TILE_BUILD)/cases/west_pin_on_south_edge.def
	@if tclsh scripts/check_tile_floorplan.tcl $(TILE_BUILD)/cases/west_pin_on_south_edge.def \
		$(TILE_BUILD)/reports/scan_chains.tsv $(CELL_LEFS) > $(TILE_BUILD)/cases/west_pin_on_south_edge.log; \
	then echo "the check passed a pin on the wrong edge"; exit 1; fi
	grep "FAIL: pin bnd_word\[0\] is on the south edge" $(TILE_BUILD)/cases/west_pin_on_south_edge.log

early-tile: $(TILE_BUILD)/placed.def
	signoff run signoff/$(TILE_LEVEL).toml --early $< --out $(TILE_BUILD)/signoff/early -j $(THREADS)

# later stages
corner_libs = $(foreach vt,$(VT_ORDER), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)
export FAST_LIB_FILES = $(FAST_LIBS)
TILE_SDC_VIEWS = constraints/lea_tile.views.sdc
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TILE_SIGNOFF = build/signoff/$(TILE_LEVEL)
TILE_SIGNOFF_INPUTS = signoff/$(TILE_LEVEL).toml signoff/$(TILE_LEVEL).limits.toml signoff/lea_tile.common.toml \
	signoff/lea_tile.landings.toml designs/$(TILE_LEVEL).json \
	$(TILE_SDC_FUNC) $(TILE_SDC_SHIFT) $(TILE_RTL) model/lea_ref_pkg.sv $(wildcard tb/tile/*.sv signoff/pending)

.PHONY: cts-tile route-tile eco-tile gds-tile views-tile signoff-tile picture-tile

$(TILE_BUILD)/stamps/cts.hash: $(TILE_BUILD)/placed.def FORCE
	$(call input_hash,$@,$(TILE_BUILD)/placed.odb flow/tile/cts.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC_FUNC),$(SLOW_LIBS) $(FAST_LIBS))

$(TILE_BUILD)/stamps/route.hash: $(TILE_BUILD)/cts.odb FORCE
	$(call input_hash,$@,$< flow/tile/route.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC_FUNC),$(SLOW_LIBS) $(FAST_LIBS))

$(TILE_BUILD)/stamps/eco.hash: $(TILE_BUILD)/final.odb FORCE
	$(call input_hash,$@,$< flow/tile/eco.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC_FUNC),$(SLOW_LIBS) $(FAST_LIBS))

$(TILE_BUILD)/stamps/gds.hash: $(TILE_BUILD)/eco.odb FORCE
	$(call input_hash,$@,$(TILE_BUILD)/eco.def flow/tile/gds.py $(KLAYOUT_TECH) $(CELL_GDS),$(TECH_LEF) $(CELL_LEFS))

$(TILE_BUILD)/stamps/views.hash: $(TILE_BUILD)/eco.odb FORCE
	$(call input_hash,$@,$< flow/tile/views.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC_VIEWS) $(TILE_SDC_FUNC),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(TILE_BUILD)/stamps/signoff.hash: $(TILE_BUILD)/final.gds $(TILE_BUILD)/landings.toml FORCE
	$(call input_hash,$@,$< $(TILE_BUILD)/eco.def $(TILE_BUILD)/synth/synth.v $(TILE_BUILD)/landings.toml $(TILE_SIGNOFF_INPUTS),)

# clock tree
cts-tile: $(TILE_BUILD)/cts.odb
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/stamps/cts.hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(PNR_RUN) -log $(TILE_BUILD)/logs/cts.log flow/tile/cts.tcl > /dev/null
	@cat $(TILE_BUILD)/reports/cts_wns.rpt $(TILE_BUILD)/reports/cts_tns.rpt \
		$(TILE_BUILD)/reports/cts_hold_wns.rpt $(TILE_BUILD)/reports/cts_area.rpt

# global and detailed routing, fill
route-tile: $(TILE_BUILD)/final.odb
$(TILE_BUILD)/final.odb: $(TILE_BUILD)/stamps/route.hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(PNR_RUN) -log $(TILE_BUILD)/logs/route.log flow/tile/route.tcl > /dev/null
	@cat $(TILE_BUILD)/reports/groute_overflow.rpt $(TILE_BUILD)/reports/route_wns.rpt \
		$(TILE_BUILD)/reports/route_tns.rpt $(TILE_BUILD)/reports/route_hold_wns.rpt \
		$(TILE_BUILD)/reports/route_area.rpt

# repair on the routed tile, or the routed tile unchanged
eco-tile: $(TILE_BUILD)/eco.odb
$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/stamps/eco.hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(PNR_RUN) -log $(TILE_BUILD)/logs/eco.log flow/tile/eco.tcl > /dev/null
	@cat $(TILE_BUILD)/reports/eco_summary.txt

# layout
gds-tile: $(TILE_BUILD)/final.gds
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/stamps/gds.hash
	@mkdir -p $(TILE_BUILD)/logs
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" DEF=$(TILE_BUILD)/eco.def GDS=$@ \
	klayout -zz -r flow/tile/gds.py > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -5 $(TILE_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TILE_BUILD)/logs/gds.log

# abstract and timing views, one session for each corner
views-tile: $(TILE_BUILD)/views/lea_tile_slow.lib
$(TILE_BUILD)/views/lea_tile_slow.lib: $(TILE_BUILD)/stamps/views.hash
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/views
	VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIBS)" $(PNR_RUN) -log $(TILE_BUILD)/logs/views_fast.log flow/tile/views.tcl > /dev/null
	VIEW_CORNER=typical VIEW_LIB_FILES="$(TYPICAL_LIBS)" $(PNR_RUN) -log $(TILE_BUILD)/logs/views_typical.log flow/tile/views.tcl > /dev/null
	VIEW_CORNER=slow VIEW_LIB_FILES="$(SLOW_LIBS)" $(PNR_RUN) -log $(TILE_BUILD)/logs/views_slow.log flow/tile/views.tcl > /dev/null
	@ls $(TILE_BUILD)/views

# sign-off
# A failed run leaves its report, and the verdict is read from its log on
# every call, so that make fails until the inputs change and the run passes.
# only SIGNOFF PASS passes: OPEN, PARTIAL and FAIL all stop make.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_FLAGS ?=
signoff-tile: $(TILE_SIGNOFF)/report.json
	@scripts/verdict.sh $(TILE_LEVEL) $(TILE_BUILD)/logs/signoff.log
$(TILE_SIGNOFF)/report.json: $(TILE_BUILD)/stamps/signoff.hash
	@mkdir -p $(TILE_BUILD)/logs
	signoff run signoff/$(TILE_LEVEL).toml --out $(TILE_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) > $(TILE_BUILD)/logs/signoff.log 2>&1 || true
	@test -f $@

# picture of the routed tile
picture-tile: $(TILE_BUILD)/eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_BUILD)/eco.def PICTURE=doc/images/$(TILE_LEVEL).png \
	openroad -exit -no_init -no_splash doc/images/lea_tile.tcl > $(TILE_BUILD)/logs/picture.log

# cluster
# lea_tile enters as a hardened block: its Liberty view takes the place of its RTL in
# synthesis, and its LEF abstract is placed eight times.
CLUSTER_BUILD ?= $(GRADE_BUILD)/cluster
CLUSTER_FILELIST ?= rtl/cluster/files.f
CLUSTER_SDC_FUNC ?= constraints/$(CLUSTER_LEVEL).func.sdc
CLUSTER_SDC_SHIFT = constraints/lea_cluster.shift.sdc
CLUSTER_RTL = $(shell cat $(CLUSTER_FILELIST) 2>/dev/null)
CLUSTER_STAGE_SCRIPTS = flow/cluster/settings.tcl $(if $(GRADE),flow/cluster/$(GRADE).tcl) $(if $(filter p512_eco,$(GRADE)),flow/cluster/p512.tcl)
TILE_VIEWS ?= $(TILE_BUILD)/views
SRAM_CELLS = fakeram_256x128 fakeram7_256x32
CLUSTER_MACRO_LEFS = $(foreach cell,$(SRAM_CELLS),$(LEF_DIR)/$(cell).lef) $(TILE_VIEWS)/lea_tile.lef
CLUSTER_MACRO_LIBS = $(TILE_VIEWS)/lea_tile_slow.lib $(foreach cell,$(SRAM_CELLS),$(LIB_DIR)/$(cell).lib)
CLUSTER_ENV = BUILD_DIR=$(CLUSTER_BUILD) SYNTH_NETLIST=$(CLUSTER_BUILD)/synth/synth.v \
	SDC_FUNC=$(CLUSTER_SDC_FUNC) MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" MACRO_LIBS="$(CLUSTER_MACRO_LIBS)"

.PHONY: synth-cluster floorplan-cluster place-cluster picture-cluster-placed picture-cluster-floorplan early-cluster \
	check-cluster-floorplan check-cluster-floorplan-bad

$(CLUSTER_BUILD)/stamps/synth.hash: $(TILE_VIEWS)/lea_tile_slow.lib FORCE
	$(call input_hash,$@,$(CLUSTER_FILELIST) $(CLUSTER_RTL) $(SYNTH_SCRIPT) $(CLUSTER_SDC_FUNC) $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_MACRO_LIBS),$(SLOW_LIBS))

# the lower-power build keeps release 1.0's routed pins (pin_reference in
# flow/cluster/lp.tcl), so their DEF is an input of its floorplan
CLUSTER_PIN_REFERENCE = $(if $(filter lp,$(GRADE)),build/cluster/eco.def)
$(CLUSTER_BUILD)/stamps/floorplan.hash: $(CLUSTER_BUILD)/synth/synth.v $(CLUSTER_PIN_REFERENCE) FORCE
	$(call input_hash,$@,$< flow/cluster/floorplan.tcl flow/cluster/pdn.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_MACRO_LEFS) $(CLUSTER_PIN_REFERENCE),$(CELL_LEFS))

$(CLUSTER_BUILD)/stamps/place.hash: $(CLUSTER_BUILD)/pdn.odb FORCE
	$(call input_hash,$@,$< flow/cluster/place.tcl $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC_FUNC) $(CLUSTER_MACRO_LIBS),$(SLOW_LIBS))

# synthesis
synth-cluster: $(CLUSTER_BUILD)/synth/synth.v
$(CLUSTER_BUILD)/synth/synth.v: $(CLUSTER_BUILD)/stamps/synth.hash
	@test -f $(CLUSTER_FILELIST) || { echo "$(CLUSTER_FILELIST) is missing"; exit 1; }
	@test -f $(TILE_VIEWS)/lea_tile_slow.lib || { echo "$(TILE_VIEWS)/lea_tile_slow.lib is missing"; exit 1; }
	@mkdir -p $(CLUSTER_BUILD)/logs
	@echo "synthesis of $(CLUSTER_LEVEL)"
	@SYNTH_TOP=lea_cluster SYNTH_OUT=$(CLUSTER_BUILD)/synth SYNTH_FILES=$(CLUSTER_FILELIST) \
	SYNTH_PARAMS="" SYNTH_SDC=$(CLUSTER_SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SLOW_LIBS) $(CLUSTER_MACRO_LIBS)" SYNTH_SETTINGS=flow/cluster/settings.tcl \
	$(SYNTH_RUN) > $(CLUSTER_BUILD)/logs/synth.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/logs/synth.log; exit 1; }
	@grep -v "^#" $(CLUSTER_BUILD)/synth/reports/synth_results.txt | head -5
	@cat $(CLUSTER_BUILD)/synth/reports/synth_vt.txt

# floorplan and power grid
floorplan-cluster: $(CLUSTER_BUILD)/pdn.odb
$(CLUSTER_BUILD)/pdn.odb: $(CLUSTER_BUILD)/stamps/floorplan.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/floorplan.log flow/cluster/floorplan.tcl > /dev/null
	$(CLUSTER_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/pdn.log flow/cluster/pdn.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/floorplan.rpt | head -1
	@cmp -s $(CLUSTER_BUILD)/landings.toml signoff/lea_cluster.landings.toml || \
		{ echo "the bump landings differ from signoff/lea_cluster.landings.toml: copy the new file there"; exit 1; }

# placement
place-cluster: $(CLUSTER_BUILD)/placed.def
$(CLUSTER_BUILD)/placed.def: $(CLUSTER_BUILD)/stamps/place.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/place.log flow/cluster/place.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/place_wns.rpt $(CLUSTER_BUILD)/reports/place_tns.rpt

picture-cluster-placed: $(CLUSTER_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(CLUSTER_BUILD)/reports/placed.png \
	MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" openroad -exit -no_init -no_splash flow/cluster/picture.tcl > $(CLUSTER_BUILD)/logs/picture.log

# floorplan picture: tiles, SRAMs and pin groups outlined and labelled. Qt's
# fonts draw the labels, so KLayout runs with -z, not -zz.
picture-cluster-floorplan: $(CLUSTER_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=doc/images/$(CLUSTER_LEVEL)_floorplan.png \
	MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" CELL_LEFS="$(CELL_LEFS)" \
	klayout -z -r doc/images/lea_cluster_floorplan.py > $(CLUSTER_BUILD)/logs/picture_floorplan.log

# checks
# CLUSTER_SPARES gives the check the scan stage's DEF and chains where the
# level has spare cells
CLUSTER_SPARES =
check-cluster-floorplan: $(CLUSTER_BUILD)/placed.def
	python3 scripts/check_cluster_floorplan.py $< flow/cluster/settings.tcl $(CLUSTER_MACRO_LEFS) $(CLUSTER_SPARES)

check-cluster-floorplan-bad: $(CLUSTER_BUILD)/placed.def
	@mkdir -p $(CLUSTER_BUILD)/cases
	sed -f tests/cases/cluster_tile_unmirrored.sed $< > $(CLUSTER_BUILD)/cases/cluster_tile_unmirrored.def
	@if python3 scripts/check_cluster_floorplan.py $(CLUSTER_BUILD)/cases/cluster_tile_unmirrored.def \
		flow/cluster/settings.tcl $(CLUSTER_MACRO_LEFS) $(CLUSTER_SPARES) > $(CLUSTER_BUILD)/cases/cluster_tile_unmirrored.log; \
	then echo "the check passed a tile in the wrong orientation"; exit 1; fi
	grep "FAIL: tile .* is N, not FS" $(CLUSTER_BUILD)/cases/cluster_tile_unmirrored.log

early-cluster: $(CLUSTER_BUILD)/placed.def
	signoff run signoff/$(CLUSTER_LEVEL).toml --early $< --out $(CLUSTER_BUILD)/signoff/early -j $(THREADS)

# equivalence of the placed tile to its RTL, and once on a netlist with one gate changed
.PHONY: equiv-tile equiv-tile-bad
equiv-tile: $(TILE_BUILD)/placed.def
	$(EQUIV_CHECK) lea_tile $(TILE_FILELIST) $(TILE_BUILD)/placed.v $(TILE_BUILD)/synth/stages \
		$(TILE_BUILD)/equiv "$(SLOW_LIBS)"

equiv-tile-bad: $(TILE_BUILD)/placed.def
	@mkdir -p $(TILE_BUILD)/cases
	sed '0,/AND2x2_ASAP7_75t_R/s//OR2x2_ASAP7_75t_R/' $(TILE_BUILD)/placed.v > $(TILE_BUILD)/cases/one_gate_changed.v
	@if $(EQUIV_CHECK) lea_tile $(TILE_FILELIST) $(TILE_BUILD)/cases/one_gate_changed.v \
		$(TILE_BUILD)/synth/stages $(TILE_BUILD)/equiv_bad "$(SLOW_LIBS)" > $(TILE_BUILD)/cases/one_gate_changed.log 2>&1; then \
		echo "equivalence passed a netlist with one gate changed"; exit 1; fi
	$(call planted,$(TILE_BUILD)/cases/one_gate_changed.log,^not equivalent$$)
	@echo "equivalence failed on a netlist with one gate changed, as it must"

# placed tile: constraints, endpoints, macros and supplies, and once on a constraint that matches nothing
.PHONY: check-placed-tile check-placed-tile-bad
check-placed-tile: $(TILE_BUILD)/placed.def
	CHECK_DB=$(TILE_BUILD)/placed.odb CHECK_SDC="$(TILE_SDC_FUNC)" CHECK_OUT=$(TILE_BUILD)/checks/func \
		$(PNR_RUN) flow/check_placed.tcl
	CHECK_DB=$(TILE_BUILD)/placed.odb CHECK_SDC="$(TILE_SDC_SHIFT)" CHECK_OUT=$(TILE_BUILD)/checks/shift \
		$(PNR_RUN) flow/check_placed.tcl

check-placed-tile-bad: $(TILE_BUILD)/placed.def
	@if CHECK_DB=$(TILE_BUILD)/placed.odb CHECK_SDC="$(TILE_SDC_FUNC) tests/cases/unmatched_constraint.sdc" \
		CHECK_OUT=$(TILE_BUILD)/checks/bad $(PNR_RUN) flow/check_placed.tcl; then \
		echo "the placed checks passed a constraint that matches nothing"; exit 1; fi
	grep -q "bundle_parity" $(TILE_BUILD)/checks/bad/check_placed.txt
	@echo "the placed checks failed on a constraint that matches nothing, as they must"

# scan shift through every chain of the placed tile, and once with a chain length that the stitch did not make
TILE_CHAIN_LENGTHS = $(shell awk 'NR > 1 { n[$$1]++ } END { for (c in n) printf "+len%d=%d ", c, n[c] }' $(TILE_BUILD)/reports/scan_chains.tsv)
SCAN_TILE_FILES = $(TILE_BUILD)/placed.v tests/scan/lea_scan_checker.sv tests/scan/lea_tile_scan_tb.sv
.PHONY: scan-tile scan-tile-bad
scan-tile: $(TILE_BUILD)/placed.def
	$(SIM_NETLIST) $(TILE_BUILD)/scan_sim lea_tile_scan_tb "$(SCAN_TILE_FILES)" $(TILE_CHAIN_LENGTHS)

scan-tile-bad: $(TILE_BUILD)/placed.def
	@mkdir -p $(TILE_BUILD)/cases
	@if $(SIM_NETLIST) $(TILE_BUILD)/scan_sim_bad lea_tile_scan_tb "$(SCAN_TILE_FILES)" \
		+len0=$$(( $$(grep -c '^0	' $(TILE_BUILD)/reports/scan_chains.tsv) - 1 )) $(TILE_CHAIN_LENGTHS) \
		> $(TILE_BUILD)/cases/scan_short_chain.log 2>&1; then \
		echo "the scan check passed a chain one flop shorter than stitched"; exit 1; fi
	$(call planted,$(TILE_BUILD)/cases/scan_short_chain.log,^SCAN FAIL: [0-9]* of [0-9]* bits wrong)
	@echo "the scan check failed on a wrong chain length, as it must"

# placed cluster: the same checks as the tile's, macros and SRAM supplies included
.PHONY: check-placed-cluster
check-placed-cluster: $(CLUSTER_BUILD)/placed.def
	CHECK_DB=$(CLUSTER_BUILD)/placed.odb CHECK_SDC="$(CLUSTER_SDC_FUNC)" CHECK_OUT=$(CLUSTER_BUILD)/checks/func \
		LIB_FILES="$(SLOW_LIBS) $(CLUSTER_MACRO_LIBS)" $(PNR_RUN) flow/check_placed.tcl
	CHECK_DB=$(CLUSTER_BUILD)/placed.odb CHECK_SDC="$(CLUSTER_SDC_SHIFT)" CHECK_OUT=$(CLUSTER_BUILD)/checks/shift \
		LIB_FILES="$(SLOW_LIBS) $(CLUSTER_MACRO_LIBS)" $(PNR_RUN) flow/check_placed.tcl

# landing checks: sign-off of sources and benches at both levels, the tile's flow
# through placement with its own checks, the cluster placed on the tile's views,
# and the early sign-off of both levels
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_CLUSTER_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci signoff-ci-tile signoff-ci-cluster signoff-ci-fast
signoff-ci-tile:
	signoff run signoff/lea_tile.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_tile -j $(THREADS)

signoff-ci-cluster:
	signoff run signoff/lea_cluster.toml --only $(SIGNOFF_CI_CLUSTER_CHECKS) --out build/signoff/ci_cluster -j $(THREADS)

# the 1.12 GHz grade's configurations: locked limits and design files
signoff-ci-fast:
	signoff run signoff/lea_tile_fast.toml --only lock,design --out build/signoff/ci_tile_fast -j $(THREADS)
	signoff run signoff/lea_cluster_fast.toml --only lock,design --out build/signoff/ci_cluster_fast -j $(THREADS)

# the lower-power build's sources, locked limits and design files
.PHONY: signoff-ci-lp
signoff-ci-lp: lp-sources
	signoff run signoff/lea_tile_lp.toml --only lock,design --out build/signoff/ci_tile_lp -j $(THREADS)
	signoff run signoff/lea_cluster_lp.toml --only lock,design --out build/signoff/ci_cluster_lp -j $(THREADS)

# the deep-program derivative's sources, locked limits, design file and bench
.PHONY: signoff-ci-p512
signoff-ci-p512: p512-sources
	signoff run signoff/lea_cluster_p512.toml --only lock,design,bench --out build/signoff/ci_cluster_p512 -j $(THREADS)

# the known break's sources, lock, design and bench
.PHONY: signoff-ci-p512-eco
signoff-ci-p512-eco: p512-eco-sources
	signoff run signoff/lea_cluster_p512_eco.toml --only lock,design,bench --out build/signoff/ci_cluster_p512_eco -j $(THREADS)

# the ECO level's sources, design file, lock, design and bench
.PHONY: signoff-ci-eco eco-design eco-design-bad
signoff-ci-eco: eco-sources
	signoff run signoff/lea_cluster_eco.toml --only lock,design,bench --out build/signoff/ci_cluster_eco -j $(THREADS)

eco-design:
	python3 scripts/eco_design.py --check

eco-design-bad:
	@rm -rf $(ECO_BUILD)/cases/design && mkdir -p $(ECO_BUILD)/cases/design/eco $(ECO_BUILD)/cases/design/designs
	cp design.json $(ECO_BUILD)/cases/design/
	cp designs/lea_cluster_eco.json $(ECO_BUILD)/cases/design/designs/
	{ cat eco/bench_runs.txt; echo break_extra; } > $(ECO_BUILD)/cases/design/eco/bench_runs.txt
	@if python3 scripts/eco_design.py --check --root $(ECO_BUILD)/cases/design > $(ECO_BUILD)/cases/design.log 2>&1; then \
		echo "the design file check passed a run list that the design file lacks"; exit 1; fi
	$(call planted,$(ECO_BUILD)/cases/design.log,differs from design.json and eco/bench_runs.txt)
	@echo "the design file check failed on a stale design file, as it must"

CI_STEPS = signoff-ci-tile signoff-ci-cluster signoff-ci-fast signoff-ci-eco signoff-ci-lp eco-design eco-design-bad place-tile check-placed-tile check-placed-tile-bad \
	check-floorplan check-floorplan-bad equiv-tile equiv-tile-bad scan-tile scan-tile-bad slvt-tile slvt-tile-bad early-tile \
	views-tile place-cluster check-placed-cluster check-cluster-floorplan check-cluster-floorplan-bad \
	early-cluster xcheck xcheck-bad reset-skew reset-skew-bad grade-files grade-files-bad signoff-ci-p512 p512-files p512-files-bad \
	signoff-ci-p512-eco formal-stage-first formal-stage-first-bad formal-stage-first-p512-eco \
	formal-stage-first-base formal-stage-first-base-bad
# the cluster's mutants are the longest step (about 15 minutes at 10 threads):
# they run in a lane of their own, with a few steps that share no stage with
# the second lane, beside the rest. the sequencer proofs close the second lane
# one at a time, because two side by side can each run out of time.
CI_LANE1 = signoff-ci-tile signoff-ci-cluster signoff-ci-eco signoff-ci-fast reset-skew reset-skew-bad
CI_LANE2 = $(filter-out $(CI_LANE1),$(CI_STEPS))
ci:
	scripts/ci_lanes.sh "$(CI_LANE1)" "$(CI_LANE2)"

# cluster back end: scan, clock tree, routing, eco, layout, views and sign-off
# the fast corner takes the tile's fast view, and the SRAMs' one typical view
# stands in at both corners.
CLUSTER_FAST_MACRO_LIBS = $(TILE_VIEWS)/lea_tile_fast.lib $(foreach cell,$(SRAM_CELLS),$(LIB_DIR)/$(cell).lib)
CLUSTER_TYPICAL_MACRO_LIBS = $(TILE_VIEWS)/lea_tile_typical.lib $(foreach cell,$(SRAM_CELLS),$(LIB_DIR)/$(cell).lib)
CLUSTER_BACKEND_ENV = $(CLUSTER_ENV) SDC_SHIFT=$(CLUSTER_SDC_SHIFT) FAST_MACRO_LIBS="$(CLUSTER_FAST_MACRO_LIBS)" \
	PNR_HOOKS=tools/pnr_hooks.tcl
CLUSTER_BACKEND_INPUTS = $(CLUSTER_STAGE_SCRIPTS) $(CLUSTER_SDC_FUNC) $(CLUSTER_SDC_SHIFT) $(CLUSTER_MACRO_LIBS) \
	$(CLUSTER_FAST_MACRO_LIBS) tools/pnr_hooks.tcl
CLUSTER_SIGNOFF = build/signoff/$(CLUSTER_LEVEL)
CLUSTER_SIGNOFF_INPUTS = signoff/$(CLUSTER_LEVEL).toml signoff/$(CLUSTER_LEVEL).limits.toml signoff/lea_cluster.common.toml \
	signoff/lea_cluster.landings.toml $(CLUSTER_DESIGN) $(CLUSTER_SDC_FUNC) $(CLUSTER_SDC_SHIFT) $(CLUSTER_RTL) \
	$(TILE_VIEWS)/lea_tile.lef $(TILE_VIEWS)/lea_tile_slow.lib $(TILE_VIEWS)/lea_tile_typical.lib \
	$(TILE_VIEWS)/lea_tile_fast.lib $(TILE_BUILD)/final.gds \
	$(wildcard $(addprefix $(SOURCE_PREFIX),tb/cluster/*.sv tb/common/*.sv model/*.sv) signoff/pending)

.PHONY: cts-cluster route-cluster eco-cluster gds-cluster views-cluster signoff-cluster picture-cluster

$(CLUSTER_BUILD)/stamps/cts.hash: $(CLUSTER_BUILD)/placed.def FORCE
	$(call input_hash,$@,$(CLUSTER_BUILD)/placed.odb flow/cluster/scan.tcl flow/cluster/cts.tcl $(CLUSTER_BACKEND_INPUTS),$(SLOW_LIBS) $(FAST_LIBS))

$(CLUSTER_BUILD)/stamps/route.hash: $(CLUSTER_BUILD)/cts.odb FORCE
	$(call input_hash,$@,$< flow/cluster/route.tcl $(CLUSTER_BACKEND_INPUTS),$(SLOW_LIBS) $(FAST_LIBS))

ifeq ($(ECO)$(filter p512_eco,$(GRADE)),)
$(CLUSTER_BUILD)/stamps/eco.hash: $(CLUSTER_BUILD)/final.odb FORCE
	$(call input_hash,$@,$< flow/cluster/eco.tcl $(CLUSTER_BACKEND_INPUTS),$(SLOW_LIBS) $(FAST_LIBS))
endif

$(CLUSTER_BUILD)/stamps/gds.hash: $(CLUSTER_BUILD)/eco.odb $(TILE_BUILD)/final.gds FORCE
	$(call input_hash,$@,$(CLUSTER_BUILD)/eco.def flow/cluster/gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(TILE_BUILD)/final.gds $(CLUSTER_MACRO_LEFS),$(TECH_LEF) $(CELL_LEFS))

$(CLUSTER_BUILD)/stamps/views.hash: $(CLUSTER_BUILD)/eco.odb FORCE
	$(call input_hash,$@,$< flow/cluster/views.tcl $(CLUSTER_BACKEND_INPUTS) $(CLUSTER_TYPICAL_MACRO_LIBS),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

$(CLUSTER_BUILD)/stamps/signoff.hash: $(CLUSTER_BUILD)/final.gds FORCE
	$(call input_hash,$@,$< $(CLUSTER_BUILD)/eco.def $(CLUSTER_BUILD)/synth/synth.v $(CLUSTER_SIGNOFF_INPUTS),)

# scan swap and stitching, clock trees
cts-cluster: $(CLUSTER_BUILD)/cts.odb
$(CLUSTER_BUILD)/cts.odb: $(CLUSTER_BUILD)/stamps/cts.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/scan.log flow/cluster/scan.tcl > /dev/null
	$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/cts.log flow/cluster/cts.tcl > /dev/null
	@grep -h "^scan " $(CLUSTER_BUILD)/logs/scan.log
	@cat $(CLUSTER_BUILD)/reports/cts_insertion.rpt $(CLUSTER_BUILD)/reports/cts_wns.rpt \
		$(CLUSTER_BUILD)/reports/cts_tns.rpt $(CLUSTER_BUILD)/reports/cts_hold_wns.rpt \
		$(CLUSTER_BUILD)/reports/cts_area.rpt

# global and detailed routing, fill
route-cluster: $(CLUSTER_BUILD)/final.odb
$(CLUSTER_BUILD)/final.odb: $(CLUSTER_BUILD)/stamps/route.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/route.log flow/cluster/route.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/groute_overflow.rpt $(CLUSTER_BUILD)/reports/route_wns.rpt \
		$(CLUSTER_BUILD)/reports/route_tns.rpt $(CLUSTER_BUILD)/reports/route_hold_wns.rpt \
		$(CLUSTER_BUILD)/reports/route_area.rpt

# repair on the routed cluster, or the routed cluster unchanged
ifeq ($(ECO)$(filter p512_eco,$(GRADE)),)
eco-cluster: $(CLUSTER_BUILD)/eco.odb
$(CLUSTER_BUILD)/eco.odb: $(CLUSTER_BUILD)/stamps/eco.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/eco.log flow/cluster/eco.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/eco_summary.txt

endif

# layout, with the tile's own GDS; the SRAMs stay black boxes
gds-cluster: $(CLUSTER_BUILD)/final.gds
$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/stamps/gds.hash
	@mkdir -p $(CLUSTER_BUILD)/logs
	KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" BLOCK_GDS=$(TILE_BUILD)/final.gds \
	MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" DEF=$(CLUSTER_BUILD)/eco.def GDS=$@ \
	klayout -zz -r flow/cluster/gds.py > $(CLUSTER_BUILD)/logs/gds.log 2>&1 || { tail -5 $(CLUSTER_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(CLUSTER_BUILD)/logs/gds.log

# hand-off views, one session for each corner
views-cluster: $(CLUSTER_BUILD)/views/lea_cluster_slow.lib
$(CLUSTER_BUILD)/views/lea_cluster_slow.lib: $(CLUSTER_BUILD)/stamps/views.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/views
	$(CLUSTER_BACKEND_ENV) VIEW_CORNER=fast VIEW_LIB_FILES="$(FAST_LIBS) $(CLUSTER_FAST_MACRO_LIBS)" \
		$(PNR_RUN) -log $(CLUSTER_BUILD)/logs/views_fast.log flow/cluster/views.tcl > /dev/null
	$(CLUSTER_BACKEND_ENV) VIEW_CORNER=typical VIEW_LIB_FILES="$(TYPICAL_LIBS) $(CLUSTER_TYPICAL_MACRO_LIBS)" \
		$(PNR_RUN) -log $(CLUSTER_BUILD)/logs/views_typical.log flow/cluster/views.tcl > /dev/null
	$(CLUSTER_BACKEND_ENV) VIEW_CORNER=slow VIEW_LIB_FILES="$(SLOW_LIBS) $(CLUSTER_MACRO_LIBS)" \
		$(PNR_RUN) -log $(CLUSTER_BUILD)/logs/views_slow.log flow/cluster/views.tcl > /dev/null
	cp $(CLUSTER_SDC_FUNC) $(CLUSTER_SDC_SHIFT) $(CLUSTER_BUILD)/views/
	@ls $(CLUSTER_BUILD)/views

# sign-off
# as for the tile, the verdict is read from the log on every call. the
# cluster's run reads the tile's, which must have passed.
signoff-cluster: $(CLUSTER_SIGNOFF)/report.json
	@scripts/verdict.sh $(CLUSTER_LEVEL) $(CLUSTER_BUILD)/logs/signoff.log
$(CLUSTER_SIGNOFF)/report.json: $(CLUSTER_BUILD)/stamps/signoff.hash $(TILE_SIGNOFF)/report.json
	@scripts/verdict.sh $(TILE_LEVEL) $(TILE_BUILD)/logs/signoff.log
	@mkdir -p $(CLUSTER_BUILD)/logs
	signoff run signoff/$(CLUSTER_LEVEL).toml --out $(CLUSTER_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) > $(CLUSTER_BUILD)/logs/signoff.log 2>&1 || true
	@test -f $@

# picture of the routed cluster
picture-cluster: $(CLUSTER_BUILD)/eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_BUILD)/eco.def PICTURE=doc/images/$(CLUSTER_LEVEL).png \
	MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" openroad -exit -no_init -no_splash doc/images/lea_cluster.tcl \
		> $(CLUSTER_BUILD)/logs/picture.log

# the tile's supply sources: where the cluster's M7 straps cross its M6 straps, on corner tile (0, 0)
# the known break has no placement of its own: its tile takes the landings
# from the base's, lea_cluster_p512's
LANDINGS_CLUSTER = $(if $(filter p512_eco,$(GRADE)),$(P512_BUILD)/cluster,$(CLUSTER_BUILD))
.PHONY: tile-landings
tile-landings: $(TILE_BUILD)/landings.toml
$(TILE_BUILD)/landings.toml: $(LANDINGS_CLUSTER)/placed.def $(TILE_BUILD)/eco.odb scripts/tile_landings.py
	python3 scripts/tile_landings.py $(LANDINGS_CLUSTER)/placed.def $(TILE_BUILD)/eco.def 'g_tile\[0\].u_tile' $@.new
	@cmp -s $@.new signoff/lea_tile.landings.toml || \
		{ echo "signoff/lea_tile.landings.toml differs from $@.new: copy it and commit"; exit 1; }
	@mv $@.new $@

# SLVT share of each level's netlist, and once on a copy mapped wholly to SLVT
.PHONY: slvt-tile slvt-tile-bad slvt-cluster
slvt-tile: $(TILE_BUILD)/placed.def
	python3 scripts/slvt_share.py $(TILE_BUILD)/placed.v $(wildcard $(TILE_BUILD)/eco.v)

slvt-tile-bad: $(TILE_BUILD)/placed.def
	@mkdir -p $(TILE_BUILD)/cases
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TILE_BUILD)/placed.v > $(TILE_BUILD)/cases/all_slvt.v
	@if python3 scripts/slvt_share.py $(TILE_BUILD)/cases/all_slvt.v > $(TILE_BUILD)/cases/all_slvt.log 2>&1; then \
		echo "the SLVT check passed a netlist of SLVT cells"; exit 1; fi
	$(call planted,$(TILE_BUILD)/cases/all_slvt.log,^FAIL: .*all_slvt.v: [0-9]* SLVT of)
	@echo "the SLVT check failed on a netlist of SLVT cells, as it must"

slvt-cluster:
	python3 scripts/slvt_share.py $(CLUSTER_BUILD)/final.v

# four-state reset check of both levels, and once with an input left unknown after reset
.PHONY: xcheck xcheck-bad
XCHECK_SRAM = $(if $(filter p512 p512_eco,$(GRADE)),PROGRAM_SRAM_MODEL=$(GRADE_BUILD)/src/tb/common/fakeram7_256x256.sv)
xcheck:
	SIM_RUN="$(SIM_RUN)" CLUSTER_FILELIST=$(CLUSTER_FILELIST) $(XCHECK_SRAM) tests/xcheck/run.sh

xcheck-bad:
	SIM_RUN="$(SIM_RUN)" CLUSTER_FILELIST=$(CLUSTER_FILELIST) $(XCHECK_SRAM) tests/xcheck/run.sh --bad

# reset assertion seen by readers with skew between them, on the reset
# synchronizer and once on the old one, whose stages the pin cleared at once
.PHONY: reset-skew reset-skew-bad
reset-skew:
	SIM_RUN="$(SIM_RUN)" tests/reset_skew/run.sh

reset-skew-bad:
	@mkdir -p build/reset_skew
	@if SIM_RUN="$(SIM_RUN)" tests/reset_skew/run.sh --bad > build/reset_skew/async_clear.log 2>&1; then \
		tail -5 build/reset_skew/async_clear.log; echo "the reset skew test passed the old synchronizer"; exit 1; fi
	$(call planted,build/reset_skew/async_clear/reset_skew.log,^RESET SKEW FAIL fabric_reset .*: hang: read of 0x0024 not answered)
	$(call planted,build/reset_skew/async_clear/reset_skew.log,^RESET SKEW FAIL core_reset .*: \(OKAY read of 0x0024 with data\|malformed response\))
	$(call planted,build/reset_skew/async_clear/reset_skew.log,^RESET SKEW FAIL store_write .*a mixed word that no bundle produced)
	@echo "the reset skew test failed on the old synchronizer with a hang, a wrong response and a mixed word, as it must"

# scan shift through every chain of the cluster: chain 4c+i runs through chain i of
# tiles (0, c) and (1, c) and a spine segment; chain 16 is the fabric chain
CLUSTER_CHAIN_LENGTHS = $(shell awk -v tile=$$(awk 'NR > 1 && $$1 == 0' $(TILE_BUILD)/reports/scan_chains.tsv | wc -l) \
	'NR > 1 { n[$$1]++ } END { for (c in n) printf "+len%d=%d ", c, n[c] + (c + 0 < 16 ? 2 * tile : 0) }' \
	$(CLUSTER_BUILD)/reports/scan_chains.tsv)
SCAN_CLUSTER_FILES = $(TILE_BUILD)/eco.v $(CLUSTER_BUILD)/final.v tb/common/lea_tb_pkg.sv \
	tb/common/fakeram_256x128.sv tb/common/fakeram7_256x32.sv tests/scan/lea_scan_checker.sv tests/scan/lea_cluster_scan_tb.sv
.PHONY: scan-cluster
scan-cluster:
	$(SIM_NETLIST) $(CLUSTER_BUILD)/scan_sim lea_cluster_scan_tb "$(SCAN_CLUSTER_FILES)" $(CLUSTER_CHAIN_LENGTHS)

# flat timing across the hierarchy: both sign-off netlists, each tile instance with its own
# parasitics by path, both modes, slow and fast corners
SRAM_LIBS = $(foreach cell,$(SRAM_CELLS),$(LIB_DIR)/$(cell).lib)
FLAT_CASES = func-SS func-FF shift-SS shift-FF
# the lower-power build keeps the margins of its goals across the hierarchy
FLAT_FLOORS = $(if $(filter lp,$(GRADE)),FLAT_SETUP_MIN=20 FLAT_HOLD_MIN=8)
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CASES))
flat-timing: $(addprefix flat-timing-,$(FLAT_CASES))
$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%:
	$(eval mode := $(word 1,$(subst -, ,$*)))
	$(eval corner := $(word 2,$(subst -, ,$*)))
	LIB_FILES="$(call corner_libs,$(corner)) $(SRAM_LIBS)" FLAT_OUT=$(GRADE_BUILD)/flat/$* \
	TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(corner).spef \
	CLUSTER_NETLIST=$(CLUSTER_SIGNOFF)/layout/final.v CLUSTER_SPEF=$(CLUSTER_SIGNOFF)/parasitics/$(corner).spef \
	FLAT_SDC=$(if $(filter func,$(mode)),$(CLUSTER_SDC_FUNC),$(CLUSTER_SDC_SHIFT)) $(FLAT_FLOORS) $(PNR_RUN) flow/flat_timing.tcl

# the tile's power at the workload broken down by clock network, unit and
# threshold voltage, from its sign-off run (runs/power_breakdown.rst)
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(TILE_SIGNOFF) $(TILE_SIGNOFF)/layout/final.v \
		$(GRADE_BUILD)/power_breakdown.json $(TYPICAL_LIBS)

# routed utilization of the tile within the flow's band, and once on the
# routed tile with most of its cells taken out
.PHONY: check-routed-tile check-routed-tile-bad
check-routed-tile:
	python3 scripts/check_tile_utilization.py $(TILE_BUILD)/eco.def $(TECH_LEF) $(CELL_LEFS)

check-routed-tile-bad:
	@mkdir -p $(GRADE_BUILD)/cases
	awk '/^COMPONENTS/ {print; inside = 1; next} /^END COMPONENTS/ {inside = 0} !inside || NR % 3 == 0' \
		$(TILE_BUILD)/eco.def > $(GRADE_BUILD)/cases/thinned.def
	@if python3 scripts/check_tile_utilization.py $(GRADE_BUILD)/cases/thinned.def $(TECH_LEF) $(CELL_LEFS) \
		> $(GRADE_BUILD)/cases/thinned.log 2>&1; then \
		echo "the utilization check passed a tile with two thirds of its cells gone"; exit 1; fi
	$(call planted,$(GRADE_BUILD)/cases/thinned.log,^FAIL: routed utilization outside the band)
	@echo "the utilization check failed on a tile with two thirds of its cells gone, as it must"

# the cluster's clock insertion at SS, TT and FF within 10 ps of release
# 1.0's, with its port skew, and once against a reference 20 ps off
.PHONY: insertion insertion-bad
insertion:
	python3 scripts/check_insertion.py $(CLUSTER_SIGNOFF)/report.json

insertion-bad:
	@mkdir -p $(GRADE_BUILD)/cases
	@if python3 scripts/check_insertion.py $(CLUSTER_SIGNOFF)/report.json 479 347 272 > $(GRADE_BUILD)/cases/insertion.log 2>&1; then \
		echo "the insertion check passed a tree 20 ps off its reference"; exit 1; fi
	$(call planted,$(GRADE_BUILD)/cases/insertion.log,^SS: insertion .* more than 10 ps from 479)
	@echo "the insertion check failed on a tree 20 ps off its reference, as it must"

# slack of each tile port group at SS, flat and in the tile alone, from which
# a grade's port budgets are derived (doc/flow.rst, Port budgets)
.PHONY: crossing-slack
crossing-slack:
	@mkdir -p $(GRADE_BUILD)/flat
	LIB_FILES="$(SLOW_LIBS) $(SRAM_LIBS)" CROSSING_OUT=$(GRADE_BUILD)/flat/crossing_slack.txt \
	TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v TILE_SPEF=$(TILE_SIGNOFF)/parasitics/SS.spef \
	CLUSTER_NETLIST=$(CLUSTER_SIGNOFF)/layout/final.v CLUSTER_SPEF=$(CLUSTER_SIGNOFF)/parasitics/SS.spef \
	CLUSTER_SDC=$(CLUSTER_SDC_FUNC) TILE_SDC=$(TILE_SDC_FUNC) $(PNR_RUN) flow/crossing_slack.tcl
	@cat $(GRADE_BUILD)/flat/crossing_slack.txt

flat-timing-bad:
	@mkdir -p $(GRADE_BUILD)/flat
	@if LIB_FILES="$(SLOW_LIBS) $(SRAM_LIBS)" FLAT_OUT=$(GRADE_BUILD)/flat/bad \
		TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v TILE_SPEF=$(TILE_SIGNOFF)/parasitics/SS.spef \
		CLUSTER_NETLIST=$(CLUSTER_SIGNOFF)/layout/final.v CLUSTER_SPEF=$(CLUSTER_SIGNOFF)/parasitics/SS.spef \
		FLAT_SDC=tests/cases/flat_short_period.sdc $(PNR_RUN) flow/flat_timing.tcl > $(GRADE_BUILD)/flat/bad.log 2>&1; then \
		echo "flat timing passed a core clock at half its period"; exit 1; fi
	$(call planted,$(GRADE_BUILD)/flat/bad.log,^flat timing: setup -[0-9.]* ps)
	@echo "flat timing failed on a core clock at half its period, as it must"

# static drop of each tile instance and rail at 1.25 times peak power, and once with one
# tile's supply doctored 10% low
.PHONY: ir-instances ir-instances-bad
ir-instances:
	python3 scripts/ir_per_instance.py $(TILE_SIGNOFF) $(CLUSTER_SIGNOFF) $(GRADE_BUILD)/ir_per_instance.txt

ir-instances-bad:
	@rm -rf $(GRADE_BUILD)/cases/ir && mkdir -p $(GRADE_BUILD)/cases/ir/ir
	sed '/^g_tile\\\[3\\\]\.u_tile,/s/,[0-9.]*$$/,0.630000/' $(CLUSTER_SIGNOFF)/ir/VDD.voltage.csv > $(GRADE_BUILD)/cases/ir/ir/VDD.voltage.csv
	cp $(CLUSTER_SIGNOFF)/ir/VSS.voltage.csv $(GRADE_BUILD)/cases/ir/ir/
	@if python3 scripts/ir_per_instance.py $(TILE_SIGNOFF) $(GRADE_BUILD)/cases/ir > $(GRADE_BUILD)/cases/ir.log 2>&1; then \
		echo "the IR check passed a tile 10% low"; exit 1; fi
	$(call planted,$(GRADE_BUILD)/cases/ir.log,^FAIL  tile (0. 3)  VDD  cluster 10.000%)
	@echo "the IR check failed on a tile 10% low, as it must"

# the tile levels' power over the steady issue of their workload run (cycles
# 24 to 3017 of 3,026), beside the whole run's that their sign-off prices. the
# configuration with the window is written to build/window, never committed.
TILE_WINDOW_CYCLES = 24 3017
.PHONY: tile-window-power
tile-window-power:
	@mkdir -p build/window
	@for level in lea_tile lea_tile_fast lea_tile_lp; do \
		test -f build/signoff/$$level/report.json || { echo "build/signoff/$$level/report.json is missing: sign the tile level off first"; exit 1; }; \
		period=$$(python3 -c "import json, sys; print(next(c['period_ns'] for c in json.load(open(sys.argv[1]))['clocks'] if c['port'] == 'core_clk'))" designs/$$level.json) || exit 1; \
		{ cat signoff/$$level.toml; echo; echo "[power]"; \
		  set -- $(TILE_WINDOW_CYCLES); \
		  python3 -c "import sys; p = float(sys.argv[1]); print(f'from_ns = {int(sys.argv[2]) * p:.1f}'); print(f'to_ns = {int(sys.argv[3]) * p:.1f}')" $$period $$1 $$2; \
		} > build/window/$$level.toml; \
		signoff run build/window/$$level.toml --only power -j $(THREADS) --out build/signoff/window_$$level > build/window/$$level.log 2>&1; \
		python3 -c "import json, sys; w = json.load(open(sys.argv[1]))['figures']['power_mw']; a = json.load(open(sys.argv[2]))['figures']['power_mw']; print(f'{sys.argv[3]}: {a:.3f} mW over the whole run, {w:.3f} mW over the window')" \
			build/signoff/window_$$level/report.json build/signoff/$$level/report.json $$level || { tail -3 build/window/$$level.log; exit 1; }; \
	done

# every level rebuilt to GDS, its whole sign-off, and the project's own checks
# each step prints its result, and the levels their verdicts. make fails
# unless both levels give SIGNOFF PASS and every step passes.
OWN_CHECKS = check-floorplan check-placed-tile check-cluster-floorplan check-placed-cluster equiv-tile \
	scan-tile scan-cluster xcheck flat-timing ir-instances slvt-tile slvt-cluster \
	check-floorplan-bad check-placed-tile-bad check-cluster-floorplan-bad equiv-tile-bad scan-tile-bad \
	xcheck-bad flat-timing-bad ir-instances-bad slvt-tile-bad handoff-bad verdict-bad grade-files grade-files-bad \
	eco-design eco-design-bad reset-skew reset-skew-bad
# the lower-power build adds its routed utilization and the cluster's clock
# insertion against release 1.0's
OWN_CHECKS += $(if $(filter lp,$(GRADE)),check-routed-tile check-routed-tile-bad insertion insertion-bad wrap wrap-bad)
.PHONY: signoff
signoff:
	STEP_LOGS=$(GRADE_BUILD)/signoff_steps scripts/ci.sh signoff-tile $(if $(filter p512_eco,$(GRADE)),,tile-landings) signoff-cluster $(OWN_CHECKS)

# hand-off views of both levels, from the signed-off runs
# $(call handoff_manifest,LEVEL,VIEW_NAME,BUILD,NETLIST,SIGNOFF,FUNC_SDC,SHIFT_SDC,MANIFEST)
HANDOFF = $(GRADE_BUILD)/handoff
CORNER_VIEWS = SS:slow TT:typical FF:fast
define handoff_manifest
	@{ echo "$(1).gds $(3)/final.gds"; \
	   echo "$(1).lef $(3)/views/$(2).lef"; \
	   echo "$(1).v $(4)"; \
	   for pair in $(CORNER_VIEWS); do \
	     echo "$(1)_$${pair%:*}.lib $(3)/views/$(2)_$${pair#*:}.lib"; \
	     echo "$(1)_$${pair%:*}.spef $(5)/parasitics/$${pair%:*}.spef"; \
	   done; \
	   echo "$(1).func.sdc $(6)"; \
	   echo "$(1).shift.sdc $(7)"; } > $(8)
endef
tile_manifest = $(call handoff_manifest,$(TILE_LEVEL),lea_tile,$(TILE_BUILD),$(TILE_BUILD)/eco.v,$(TILE_SIGNOFF),$(TILE_SDC_FUNC),$(TILE_SDC_SHIFT),$(1))
cluster_manifest = $(call handoff_manifest,$(CLUSTER_LEVEL),lea_cluster,$(CLUSTER_BUILD),$(CLUSTER_BUILD)/views/lea_cluster.v,$(CLUSTER_SIGNOFF),$(CLUSTER_SDC_FUNC),$(CLUSTER_SDC_SHIFT),$(1))

.PHONY: handoff handoff-bad
handoff: $(TILE_SIGNOFF)/report.json $(CLUSTER_SIGNOFF)/report.json gds-tile views-tile gds-cluster views-cluster
	@scripts/verdict.sh $(TILE_LEVEL) $(TILE_BUILD)/logs/signoff.log
	@scripts/verdict.sh $(CLUSTER_LEVEL) $(CLUSTER_BUILD)/logs/signoff.log
	@mkdir -p $(HANDOFF)
	$(call tile_manifest,$(HANDOFF)/$(TILE_LEVEL).manifest)
	$(call cluster_manifest,$(HANDOFF)/$(CLUSTER_LEVEL).manifest)
	@scripts/handoff.sh $(HANDOFF)/$(TILE_LEVEL) $(HANDOFF)/$(TILE_LEVEL).manifest
	@scripts/handoff.sh $(HANDOFF)/$(CLUSTER_LEVEL) $(HANDOFF)/$(CLUSTER_LEVEL).manifest
	@$(MAKE) --no-print-directory handoff-read handoff-read-bad

# hand-off views read back as the chip reads them, two sessions a corner: the
# netlist with its SPEF and functional SDC, and the Liberty view in a shell.
# both fail on a view that can't be read and on a signal pin that the LEF and
# the view do not share. the report marks figures more than HANDOFF_TOLERANCE
# (ps) from the sign-off run's and fails only on a missing result.
HANDOFF_READ ?= $(HANDOFF)
HANDOFF_CASES ?= $(GRADE_BUILD)/cases/handoff_read
HANDOFF_CORNERS = SS TT FF
HANDOFF_TOLERANCE ?= 2
SRAM_LEFS = $(foreach cell,$(SRAM_CELLS),$(LEF_DIR)/$(cell).lef)

# $(call handoff_session,VIEWS,LEVEL,TOP,CORNER,MACRO_LEFS,MACRO_LIBS,OUT,SCRIPT,LOG)
define handoff_session
	@HANDOFF_DIR=$(1) HANDOFF_LEVEL=$(2) HANDOFF_TOP=$(3) HANDOFF_CORNER=$(4) MACRO_LEFS="$(5)" \
	LIB_FILES="$(call corner_libs,$(4)) $(6)" HANDOFF_OUT=$(7) \
		$(PNR_RUN) $(8) > $(9) 2>&1 || { grep "^FAIL\|^Error\|ERROR" $(9); echo "see $(9)"; exit 1; }
	@grep " from the " $(9)
endef

tile_read = $(HANDOFF_READ)/$(TILE_LEVEL).read
cluster_read = $(HANDOFF_READ)/$(CLUSTER_LEVEL).read
cluster_macro_lefs = $(SRAM_LEFS) $(HANDOFF)/$(TILE_LEVEL)/$(TILE_LEVEL).lef
cluster_macro_libs = $(SRAM_LIBS) $(HANDOFF)/$(TILE_LEVEL)/$(TILE_LEVEL)_$(1).lib
# $(call tile_session,CORNER,SCRIPT,KIND) and the same for the cluster
tile_session = $(call handoff_session,$(HANDOFF)/$(TILE_LEVEL),$(TILE_LEVEL),lea_tile,$(1),,,$(tile_read),scripts/$(2).tcl,$(tile_read)/$(3)_$(1).log)
cluster_session = $(call handoff_session,$(HANDOFF)/$(CLUSTER_LEVEL),$(CLUSTER_LEVEL),lea_cluster,$(1),$(cluster_macro_lefs),$(call cluster_macro_libs,$(1)),$(cluster_read),scripts/$(2).tcl,$(cluster_read)/$(3)_$(1).log)

.PHONY: handoff-read handoff-read-tile handoff-read-cluster handoff-read-bad
handoff-read: handoff-read-tile handoff-read-cluster

handoff-read-tile: $(addprefix handoff-read-tile-,$(HANDOFF_CORNERS))
	python3 scripts/handoff_report.py $(TILE_LEVEL) $(tile_read) $(TILE_SIGNOFF)/report.json --tolerance $(HANDOFF_TOLERANCE)

handoff-read-cluster: $(addprefix handoff-read-cluster-,$(HANDOFF_CORNERS))
	python3 scripts/handoff_report.py $(CLUSTER_LEVEL) $(cluster_read) $(CLUSTER_SIGNOFF)/report.json --tolerance $(HANDOFF_TOLERANCE)

.PHONY: $(addprefix handoff-read-tile-,$(HANDOFF_CORNERS)) $(addprefix handoff-read-cluster-,$(HANDOFF_CORNERS))
$(addprefix handoff-read-tile-,$(HANDOFF_CORNERS)): handoff-read-tile-%:
	@mkdir -p $(tile_read) && rm -f $(tile_read)/*_$*.tsv
	$(call tile_session,$*,read_handoff,netlist)
	$(call tile_session,$*,read_handoff_lib,liberty)

$(addprefix handoff-read-cluster-,$(HANDOFF_CORNERS)): handoff-read-cluster-%:
	@mkdir -p $(cluster_read) && rm -f $(cluster_read)/*_$*.tsv
	$(call cluster_session,$*,read_handoff,netlist)
	$(call cluster_session,$*,read_handoff_lib,liberty)

# the tile's views once with bnd_word[0] renamed in the LEF, and once with
# scan_en dropped from the slow Liberty; the other views are links to the copy
# $(call bad_session,CASE,SCRIPT)
bad_session = HANDOFF_DIR=$(HANDOFF_CASES)/$(1)/$(TILE_LEVEL) HANDOFF_LEVEL=$(TILE_LEVEL) HANDOFF_TOP=lea_tile HANDOFF_CORNER=SS \
	MACRO_LEFS= LIB_FILES="$(SLOW_LIBS)" HANDOFF_OUT=$(HANDOFF_CASES)/$(1) $(PNR_RUN) scripts/$(2).tcl > $(HANDOFF_CASES)/$(1)/$(2).log 2>&1

handoff-read-bad:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/renamed/$(TILE_LEVEL) $(HANDOFF_CASES)/dropped/$(TILE_LEVEL)
	@for case in renamed dropped; do \
		for view in $(HANDOFF)/$(TILE_LEVEL)/*; do ln -s $$(realpath $$view) $(HANDOFF_CASES)/$$case/$(TILE_LEVEL)/; done; \
	done
	rm $(HANDOFF_CASES)/renamed/$(TILE_LEVEL)/$(TILE_LEVEL).lef
	sed 's/^\(  PIN\|  END\) bnd_word\[0\]$$/\1 bnd_word_in[0]/' $(HANDOFF)/$(TILE_LEVEL)/$(TILE_LEVEL).lef \
		> $(HANDOFF_CASES)/renamed/$(TILE_LEVEL)/$(TILE_LEVEL).lef
	rm $(HANDOFF_CASES)/dropped/$(TILE_LEVEL)/$(TILE_LEVEL)_SS.lib
	sed '/^    pin("scan_en") {/,/^    }/d' $(HANDOFF)/$(TILE_LEVEL)/$(TILE_LEVEL)_SS.lib \
		> $(HANDOFF_CASES)/dropped/$(TILE_LEVEL)/$(TILE_LEVEL)_SS.lib
	@if $(call bad_session,renamed,read_handoff); then \
		echo "the netlist session passed a LEF pin that the netlist lacks"; exit 1; fi
	grep "^FAIL: pin bnd_word_in\[0\] of $(TILE_LEVEL).lef is not in $(TILE_LEVEL).v$$" $(HANDOFF_CASES)/renamed/read_handoff.log
	@if $(call bad_session,renamed,read_handoff_lib); then \
		echo "the Liberty session passed a LEF pin that the Liberty view lacks"; exit 1; fi
	grep "^FAIL: pin bnd_word_in\[0\] of $(TILE_LEVEL).lef is not in $(TILE_LEVEL)_SS.lib$$" $(HANDOFF_CASES)/renamed/read_handoff_lib.log
	@if $(call bad_session,dropped,read_handoff_lib); then \
		echo "the Liberty session passed a Liberty view without scan_en"; exit 1; fi
	grep "^FAIL: pin scan_en of $(TILE_LEVEL).lef is not in $(TILE_LEVEL)_SS.lib$$" $(HANDOFF_CASES)/dropped/read_handoff_lib.log
	@echo "the hand-off read failed on a renamed LEF pin and on a dropped Liberty pin, as it must"

# the same copy with the tile's fast parasitics missing
handoff-bad:
	@mkdir -p $(GRADE_BUILD)/cases/handoff
	$(call tile_manifest,$(GRADE_BUILD)/cases/handoff/$(TILE_LEVEL).manifest)
	sed -i 's|parasitics/FF.spef|parasitics/none.spef|' $(GRADE_BUILD)/cases/handoff/$(TILE_LEVEL).manifest
	@if scripts/handoff.sh $(GRADE_BUILD)/cases/handoff/$(TILE_LEVEL) $(GRADE_BUILD)/cases/handoff/$(TILE_LEVEL).manifest \
		> $(GRADE_BUILD)/cases/handoff.log 2>&1; then \
		echo "the hand-off passed without the tile's fast parasitics"; exit 1; fi
	$(call planted,$(GRADE_BUILD)/cases/handoff.log,^missing: $(TILE_LEVEL)_FF.spef )
	$(call planted,$(GRADE_BUILD)/cases/handoff.log,^$(TILE_LEVEL): 1 views missing$$)
	@echo "the hand-off failed without the tile's fast parasitics, as it must"

# the grade's generated constraints and design files against their sources,
# and once with the core period changed in a copy of the grade's settings
GRADE_FILES = flow/tile/fast.tcl flow/cluster/fast.tcl constraints/lea_tile.func.sdc constraints/lea_cluster.func.sdc \
	constraints/lea_tile_fast.func.sdc constraints/lea_cluster_fast.func.sdc designs/lea_tile.json design.json \
	designs/lea_tile_fast.json designs/lea_cluster_fast.json
.PHONY: grade-files grade-files-bad
grade-files:
	python3 scripts/grade_files.py fast --check
	python3 scripts/grade_files.py lp --check

grade-files-bad:
	@rm -rf $(GRADE_BUILD)/cases/grade && mkdir -p $(GRADE_BUILD)/cases/grade
	tar cf - $(GRADE_FILES) | tar xf - -C $(GRADE_BUILD)/cases/grade
	sed -i 's/core_period 893/core_period 880/' $(GRADE_BUILD)/cases/grade/flow/tile/fast.tcl
	@if python3 scripts/grade_files.py fast --check --root $(GRADE_BUILD)/cases/grade > $(GRADE_BUILD)/cases/grade.log 2>&1; then \
		echo "the grade check passed constraints older than their settings"; exit 1; fi
	$(call planted,$(GRADE_BUILD)/cases/grade.log,differ from their sources.*constraints/lea_tile_fast.func.sdc)
	@echo "the grade check failed on constraints older than their settings, as it must"

# a level whose run is open, as with a pending row, fails the verdict
.PHONY: verdict-bad
verdict-bad:
	@mkdir -p $(GRADE_BUILD)/cases
	sed 's/^SIGNOFF PASS $(TILE_LEVEL):.*/SIGNOFF OPEN $(TILE_LEVEL) (not signed off): open: timing/' \
		$(TILE_BUILD)/logs/signoff.log > $(GRADE_BUILD)/cases/signoff_open.log
	@if scripts/verdict.sh "open case" $(GRADE_BUILD)/cases/signoff_open.log > $(GRADE_BUILD)/cases/verdict.log 2>&1; then \
		echo "the verdict passed an open run"; exit 1; fi
	$(call planted,$(GRADE_BUILD)/cases/verdict.log,^open case: SIGNOFF OPEN $(TILE_LEVEL) )
	@echo "the verdict failed on an open run, as it must"

# the 1.12 GHz grade, in build/fast and build/signoff/*_fast
.PHONY: signoff-fast handoff-fast
signoff-fast:
	$(MAKE) --no-print-directory GRADE=fast signoff

handoff-fast:
	$(MAKE) --no-print-directory GRADE=fast handoff

# release 1.2: a functional ECO on release 1.0's routed cluster
# the patches in eco/ are applied to copies of rtl/, tb/ and model/ in
# build/eco/src, so that the frozen sources keep building releases 1.0 and 1.1.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES = $(shell find rtl tb model -type f 2>/dev/null | sort)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied
$(ECO_BUILD)/stamps/sources.hash: FORCE
	$(call input_hash,$@,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/sources.hash
	@test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch"; exit 1; }
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - rtl tb model | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
		|| { cat $(ECO_SRC)/$$(basename $$patch).log; echo "$$patch does not apply"; exit 1; }; \
		! grep -q "fuzz\|offset" $(ECO_SRC)/$$(basename $$patch).log || echo "$$patch applies with offsets: refresh it"; \
	done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/cluster/files.f > $(ECO_BUILD)/files.f
	@echo "$(ECO_PATCHES)" > $@

# the ECO's plan and layout
# the plan compares release 1.0's routed netlist with the synthesis of the
# patched sources, and lists the cells that bring each changed cone into the
# database. the layout stage applies it to release 1.0's routed cluster.
ECO_START_BUILD = build/cluster
ECO_LIBS = $(SLOW_LIBS) $(CLUSTER_MACRO_LIBS)
ifeq ($(ECO),1)
$(CLUSTER_BUILD)/stamps/plan.hash: $(CLUSTER_BUILD)/synth/synth.v FORCE
	$(call input_hash,$@,$(ECO_START_BUILD)/eco.v $< scripts/eco_cones.py $(CLUSTER_MACRO_LIBS),$(SLOW_LIBS))

$(CLUSTER_BUILD)/plan/plan.tcl: $(CLUSTER_BUILD)/stamps/plan.hash
	@test -f $(ECO_START_BUILD)/eco.odb || { echo "release 1.0's routed cluster is missing: make eco-cluster"; exit 1; }
	@mkdir -p $(CLUSTER_BUILD)/plan
	python3 scripts/eco_cones.py $(ECO_START_BUILD)/eco.v $(CLUSTER_BUILD)/synth/synth.v $@.new \
		$(CLUSTER_BUILD)/plan/summary.json $(ECO_LIBS)
	@mv $@.new $@

$(CLUSTER_BUILD)/stamps/eco.hash: $(CLUSTER_BUILD)/plan/plan.tcl FORCE
	$(call input_hash,$@,$(ECO_START_BUILD)/eco.odb $(ECO_START_BUILD)/reports/scan_chains.tsv $< \
		flow/cluster/eco_function.tcl $(CLUSTER_BACKEND_INPUTS),$(SLOW_LIBS) $(FAST_LIBS))

.PHONY: eco-plan eco-cluster
eco-plan: $(CLUSTER_BUILD)/plan/plan.tcl
eco-cluster: $(CLUSTER_BUILD)/eco.odb
$(CLUSTER_BUILD)/eco.odb: $(CLUSTER_BUILD)/stamps/eco.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	cp $(ECO_START_BUILD)/landings.toml $(CLUSTER_BUILD)/landings.toml
	ECO_START=$(ECO_START_BUILD)/eco.odb ECO_START_CHAINS=$(ECO_START_BUILD)/reports/scan_chains.tsv \
	ECO_PLAN=$(CLUSTER_BUILD)/plan/plan.tcl $(CLUSTER_BACKEND_ENV) \
		$(PNR_RUN) -log $(CLUSTER_BUILD)/logs/eco.log flow/cluster/eco_function.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/eco_summary.txt

# the ECO's added and re-connected cells over the routed cluster
.PHONY: picture-eco-changes
picture-eco-changes: $(CLUSTER_BUILD)/eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_BUILD)/eco.def START_DEF=$(ECO_START_BUILD)/eco.def \
	PICTURE=doc/images/$(CLUSTER_LEVEL)_changes.png MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" CELL_LEFS="$(CELL_LEFS)" \
	klayout -z -r doc/images/lea_cluster_eco_changes.py > $(CLUSTER_BUILD)/logs/picture_changes.log
endif

# release 1.3: sources of the lower-power build
# patches apply in order, release 1.2's first
LP_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard lp/*.patch))

.PHONY: lp-sources
lp-sources: $(LP_SRC)/applied
$(LP_BUILD)/stamps/sources.hash: FORCE
	$(call input_hash,$@,$(ECO_BASE_FILES) $(LP_PATCHES),)

$(LP_SRC)/applied: $(LP_BUILD)/stamps/sources.hash
	@test -n "$(wildcard lp/*.patch)" || { echo "lp/ holds no patch"; exit 1; }
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@tar cf - rtl tb model | tar xf - -C $(LP_SRC)
	@for patch in $(LP_PATCHES); do \
		log=$(LP_SRC)/$$(echo $$patch | tr / _).log; \
		patch -p1 -d $(LP_SRC) --batch --forward --no-backup-if-mismatch < $$patch > $$log 2>&1 \
		|| { cat $$log; echo "$$patch does not apply"; exit 1; }; \
		! grep -q "fuzz\|offset" $$log || echo "$$patch applies with offsets: refresh it"; \
	done
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/cluster/files.f > $(LP_BUILD)/files.f
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/tile/files.f > $(LP_BUILD)/tile_files.f
	@echo "$(LP_PATCHES)" > $@

# the tile's workload on the patched RTL, the sustained peak run of its
# bench, whose port activity prices power in the tile's placement and repairs
$(LP_VCD): $(LP_SRC)/applied
	@mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) $(SIM_VCD) $@ lea_tile_tb \
		"$$(cat $(LP_BUILD)/tile_files.f) $(LP_SRC)/model/lea_ref_pkg.sv $(LP_SRC)/tb/tile/lea_tile_tb.sv" +test=workload
ifeq ($(GRADE),lp)
$(TILE_BUILD)/stamps/synth.hash: $(LP_VCD)
endif

# release 1.3: both levels of the lower-power build and every own check, in
# build/lp
.PHONY: signoff-lp handoff-lp
signoff-lp:
	$(MAKE) --no-print-directory eco-tile eco-cluster lp-sources
	$(MAKE) --no-print-directory GRADE=lp signoff

handoff-lp:
	$(MAKE) --no-print-directory lp-sources
	$(MAKE) --no-print-directory GRADE=lp handoff

# a break after STEP_COUNT wraps, too long for sign-off's bench: the lower-power
# build's cluster bench, or the derivative's with WRAP_LEVEL=p512, and once
# expecting a wrong count
WRAP_LEVEL ?= $(if $(filter p512 p512_eco,$(GRADE)),$(GRADE),lp)
.PHONY: wrap wrap-bad
wrap: build/$(WRAP_LEVEL)/src/applied
	FLOW_HOME=$(FLOW_HOME) SIM_THREADS=$(THREADS) WRAP_LEVEL=$(WRAP_LEVEL) tests/wrap/run.sh

wrap-bad: build/$(WRAP_LEVEL)/src/applied
	FLOW_HOME=$(FLOW_HOME) SIM_THREADS=$(THREADS) WRAP_LEVEL=$(WRAP_LEVEL) tests/wrap/run.sh --bad

# control mutant 103, stage_first's reset held off, proved to change no output
# of the sequencer, and once with its marker taking bundle_last, which must
# give a counterexample
.PHONY: formal-stage-first formal-stage-first-bad
formal-stage-first: $(LP_SRC)/applied
	tests/formal/stage_first/run.sh

formal-stage-first-bad: $(LP_SRC)/applied
	@mkdir -p $(LP_BUILD)/formal
	@if tests/formal/stage_first/run.sh --bad > $(LP_BUILD)/formal/stage_first_bad.log 2>&1; then \
		echo "the proof passed a marker that takes bundle_last"; exit 1; fi
	$(call planted,$(LP_BUILD)/formal/stage_first_bad.log,^FAIL stage_first --bad: counterexample$(comma) [a-z_]* differs in step [0-9]*)
	@echo "the proof failed on a marker that takes bundle_last, as it must"

# the same two on release 1.0's sources in rtl/cluster
.PHONY: formal-stage-first-base formal-stage-first-base-bad
formal-stage-first-base:
	tests/formal/stage_first/run.sh --level base

formal-stage-first-base-bad:
	@mkdir -p build/formal
	@if tests/formal/stage_first/run.sh --level base --bad > build/formal/stage_first_base_bad.log 2>&1; then \
		echo "the proof passed a marker that takes bundle_last"; exit 1; fi
	$(call planted,build/formal/stage_first_base_bad.log,^FAIL stage_first --level base --bad: counterexample$(comma) [a-z_]* differs in step [0-9]*)
	@echo "the proof failed on a marker that takes bundle_last, as it must"

# the same two on each derivative's sources. the stamps are tested, not made,
# to avoid rebuilding sources that a layout run may be reading.
.PHONY: formal-stage-first-p512 formal-stage-first-p512-bad
formal-stage-first-p512:
	@test -f $(P512_SRC)/applied || { echo "$(P512_SRC) is missing: make p512-sources"; exit 1; }
	tests/formal/stage_first/run.sh --level p512

formal-stage-first-p512-bad:
	@test -f $(P512_SRC)/applied || { echo "$(P512_SRC) is missing: make p512-sources"; exit 1; }
	@mkdir -p $(P512_BUILD)/formal
	@if tests/formal/stage_first/run.sh --level p512 --bad > $(P512_BUILD)/formal/stage_first_bad.log 2>&1; then \
		echo "the proof passed a marker that takes bundle_last"; exit 1; fi
	$(call planted,$(P512_BUILD)/formal/stage_first_bad.log,^FAIL stage_first --level p512 --bad: counterexample$(comma) [a-z_]* differs in step [0-9]* (trace $(P512_BUILD)/formal/stage_first_bad/stage_first/engine_0/trace.vcd)$$)
	@echo "the proof failed on a marker that takes bundle_last, as it must"

.PHONY: formal-stage-first-p512-eco formal-stage-first-p512-eco-bad
formal-stage-first-p512-eco:
	@test -f $(P512_ECO_SRC)/applied || { echo "$(P512_ECO_SRC) is missing: make p512-eco-sources"; exit 1; }
	tests/formal/stage_first/run.sh --level p512_eco

formal-stage-first-p512-eco-bad:
	@test -f $(P512_ECO_SRC)/applied || { echo "$(P512_ECO_SRC) is missing: make p512-eco-sources"; exit 1; }
	@mkdir -p $(P512_ECO_BUILD)/formal
	@if tests/formal/stage_first/run.sh --level p512_eco --bad > $(P512_ECO_BUILD)/formal/stage_first_bad.log 2>&1; then \
		echo "the proof passed a marker that takes bundle_last"; exit 1; fi
	$(call planted,$(P512_ECO_BUILD)/formal/stage_first_bad.log,^FAIL stage_first --level p512_eco --bad: counterexample$(comma) [a-z_]* differs in step [0-9]* (trace $(P512_ECO_BUILD)/formal/stage_first_bad/stage_first/engine_0/trace.vcd)$$)
	@echo "the proof failed on a marker that takes bundle_last, as it must"

# the whole marker's reset held off on the derivative's sources. running and
# count_error then differ in reset, when lea_regs is held in reset too, so
# they are compared out of reset only and every other output in every cycle.
.PHONY: formal-stage-marker-p512 formal-stage-marker-p512-bad
formal-stage-marker-p512:
	@test -f $(P512_SRC)/applied || { echo "$(P512_SRC) is missing: make p512-sources"; exit 1; }
	tests/formal/stage_first/run.sh --level p512 --fault marker --status-out-of-reset

formal-stage-marker-p512-bad:
	@test -f $(P512_SRC)/applied || { echo "$(P512_SRC) is missing: make p512-sources"; exit 1; }
	@mkdir -p $(P512_BUILD)/formal
	@if tests/formal/stage_first/run.sh --level p512 --fault marker --status-out-of-reset --bad > $(P512_BUILD)/formal/stage_marker_bad.log 2>&1; then \
		echo "the proof passed a marker that takes bundle_last"; exit 1; fi
	$(call planted,$(P512_BUILD)/formal/stage_marker_bad.log,^FAIL stage_first --level p512 --fault marker --status-out-of-reset --bad: counterexample$(comma) [a-z_]* differs in step [0-9]* (trace $(P512_BUILD)/formal/stage_marker_out_of_reset_bad/stage_first/engine_0/trace.vcd)$$)
	@echo "the proof failed on a marker that takes bundle_last, as it must"

# release 1.2: release 1.0's tile and routed cluster first, then the ECO
# level's sign-off and own checks in build/eco
.PHONY: signoff-eco handoff-eco
signoff-eco:
	$(MAKE) --no-print-directory eco-cluster signoff-tile
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory ECO=1 signoff

handoff-eco:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory ECO=1 handoff

# release 1.4: the deep-program derivative lea_cluster_p512
# its sources are release 1.3's, with the patches in p512/ applied after
# lp/'s, in build/p512/src. the tile is lea_tile_lp as released, built by
# GRADE=lp where it is missing and never by GRADE=p512; the cluster is laid
# out in build/p512/cluster and signed off in build/signoff/lea_cluster_p512.
P512_PATCHES = $(LP_PATCHES) $(sort $(wildcard p512/*.patch))

.PHONY: p512-sources
p512-sources: $(P512_SRC)/applied
$(P512_BUILD)/stamps/sources.hash: FORCE
	$(call input_hash,$@,$(ECO_BASE_FILES) $(P512_PATCHES),)

$(P512_SRC)/applied: $(P512_BUILD)/stamps/sources.hash
	@test -f p512/rtl.patch || { echo "p512/rtl.patch is missing"; exit 1; }
	@rm -rf $(P512_SRC) && mkdir -p $(P512_SRC)
	@tar cf - rtl tb model | tar xf - -C $(P512_SRC)
	@for patch in $(P512_PATCHES); do \
		log=$(P512_SRC)/$$(echo $$patch | tr / _).log; \
		patch -p1 -d $(P512_SRC) --batch --forward --no-backup-if-mismatch < $$patch > $$log 2>&1 \
		|| { cat $$log; echo "$$patch does not apply"; exit 1; }; \
		! grep -q "fuzz\|offset" $$log || echo "$$patch applies with offsets: refresh it"; \
	done
	sed 's|^rtl/|$(P512_SRC)/rtl/|' $(P512_SRC)/rtl/cluster/files.f > $(P512_BUILD)/files.f
	@echo "$(P512_PATCHES)" > $@

# release 1.5: the known break, a metal-only ECO on lea_cluster_p512's routed
# database. its sources are release 1.4's with the patches in p512_eco/
# applied after them, in build/p512_eco/src.
P512_ECO_PATCHES = $(P512_PATCHES) $(sort $(wildcard p512_eco/*.patch))

.PHONY: p512-eco-sources
p512-eco-sources: $(P512_ECO_SRC)/applied
$(P512_ECO_BUILD)/stamps/sources.hash: FORCE
	$(call input_hash,$@,$(ECO_BASE_FILES) $(P512_ECO_PATCHES),)

$(P512_ECO_SRC)/applied: $(P512_ECO_BUILD)/stamps/sources.hash
	@test -f p512_eco/rtl.patch || { echo "p512_eco/rtl.patch is missing"; exit 1; }
	@rm -rf $(P512_ECO_SRC) && mkdir -p $(P512_ECO_SRC)
	@tar cf - rtl tb model | tar xf - -C $(P512_ECO_SRC)
	@for patch in $(P512_ECO_PATCHES); do \
		log=$(P512_ECO_SRC)/$$(echo $$patch | tr / _).log; \
		patch -p1 -d $(P512_ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch > $$log 2>&1 \
		|| { cat $$log; echo "$$patch does not apply"; exit 1; }; \
		! grep -q "fuzz\|offset" $$log || echo "$$patch applies with offsets: refresh it"; \
	done
	sed 's|^rtl/|$(P512_ECO_SRC)/rtl/|' $(P512_ECO_SRC)/rtl/cluster/files.f > $(P512_ECO_BUILD)/files.f
	@echo "$(P512_ECO_PATCHES)" > $@

# the known break's plan and layout
# the plan maps p512_eco/patch.txt onto the spares of lea_cluster_p512's
# routed database and checks it against the synthesis of the patched RTL.
# the layout stage rewires that database, routes the touched nets alone in a
# scratch session with every other net held, splices their routing into it
# and times the result.
P512_ECO_START = $(P512_BUILD)/cluster
P512_ECO_TOP_LAYER = M6
# the routers' results depend on their thread count, so the route is pinned to one
P512_ECO_ROUTE_THREADS = 4
ifeq ($(GRADE),p512_eco)
$(CLUSTER_BUILD)/stamps/plan.hash: $(CLUSTER_BUILD)/synth/synth.v FORCE
	$(call input_hash,$@,$(P512_ECO_START)/eco.v $(P512_ECO_START)/eco.def $(P512_ECO_START)/reports/spares_routed.tsv $< \
		p512_eco/patch.txt scripts/spare_patch.py scripts/eco_cones.py $(CLUSTER_MACRO_LIBS),$(SLOW_LIBS))

.PHONY: p512-eco-plan
p512-eco-plan: $(CLUSTER_BUILD)/plan/edit.tcl
$(CLUSTER_BUILD)/plan/edit.tcl: $(CLUSTER_BUILD)/stamps/plan.hash
	@test -f $(P512_ECO_START)/eco.odb || { echo "lea_cluster_p512's routed database is missing: make GRADE=p512 eco-cluster"; exit 1; }
	@mkdir -p $(CLUSTER_BUILD)/plan $(CLUSTER_BUILD)/logs
	python3 scripts/spare_patch.py $(P512_ECO_START)/eco.v $(P512_ECO_START)/eco.def $(P512_ECO_START)/reports/spares_routed.tsv \
		$(CLUSTER_BUILD)/synth/synth.v p512_eco/patch.txt $(CLUSTER_BUILD)/plan $(SLOW_LIBS) $(CLUSTER_MACRO_LIBS) \
		> $(CLUSTER_BUILD)/logs/plan.log 2>&1 || { tail -5 $(CLUSTER_BUILD)/logs/plan.log; exit 1; }
	@grep -v "^exact\|^witness" $(CLUSTER_BUILD)/plan/check.txt

# the plan once with ID's new revision bit read at PROG's offset
.PHONY: p512-eco-plan-bad
p512-eco-plan-bad: $(CLUSTER_BUILD)/plan/edit.tcl
	@rm -rf $(CLUSTER_BUILD)/cases/plan && mkdir -p $(CLUSTER_BUILD)/cases/plan
	sed 's/^gate rdata9_n \(.*\) read_id$$/gate rdata9_n \1 read_prog/' p512_eco/patch.txt > $(CLUSTER_BUILD)/cases/plan/patch.txt
	@! cmp -s p512_eco/patch.txt $(CLUSTER_BUILD)/cases/plan/patch.txt || { echo "the doctored patch equals the patch"; exit 1; }
	@if python3 scripts/spare_patch.py $(P512_ECO_START)/eco.v $(P512_ECO_START)/eco.def $(P512_ECO_START)/reports/spares_routed.tsv \
		$(CLUSTER_BUILD)/synth/synth.v $(CLUSTER_BUILD)/cases/plan/patch.txt $(CLUSTER_BUILD)/cases/plan $(SLOW_LIBS) $(CLUSTER_MACRO_LIBS) \
		> $(CLUSTER_BUILD)/cases/plan.log 2>&1; then echo "the plan passed a patch that reads ID's bit at PROG's offset"; exit 1; fi
	$(call planted,$(CLUSTER_BUILD)/cases/plan.log,^FAIL u_regs.core_resp_rdata.9.*differs)
	@echo "the plan failed on a patch that reads ID's bit at PROG's offset, as it must"

$(CLUSTER_BUILD)/stamps/eco.hash: $(CLUSTER_BUILD)/plan/edit.tcl FORCE
	$(call input_hash,$@,$(P512_ECO_START)/eco.odb $< $(CLUSTER_BUILD)/plan/nets.txt flow/cluster/metal_eco_edit.tcl \
		flow/cluster/metal_eco_hold.tcl flow/cluster/metal_eco_route.tcl flow/cluster/metal_eco_mend.tcl \
		flow/cluster/metal_eco_finish.tcl scripts/splice_routes.py \
		$(CLUSTER_BACKEND_INPUTS),$(SLOW_LIBS) $(FAST_LIBS) $(P512_ECO_TOP_LAYER) $(P512_ECO_ROUTE_THREADS))

.PHONY: eco-cluster
eco-cluster: $(CLUSTER_BUILD)/eco.odb
$(CLUSTER_BUILD)/eco.odb: $(CLUSTER_BUILD)/stamps/eco.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	ECO_START=$(P512_ECO_START)/eco.odb ECO_EDIT=$(CLUSTER_BUILD)/plan/edit.tcl ECO_NETS=$(CLUSTER_BUILD)/plan/nets.txt \
		$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/metal_eco_edit.log flow/cluster/metal_eco_edit.tcl > /dev/null
	ECO_UNROUTED_DEF=$(CLUSTER_BUILD)/metal_eco_edited.def ECO_NETS=$(CLUSTER_BUILD)/plan/nets.txt \
		$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/metal_eco_hold.log flow/cluster/metal_eco_hold.tcl > /dev/null
	ECO_TOP_LAYER=$(P512_ECO_TOP_LAYER) $(CLUSTER_BACKEND_ENV) THREADS=$(P512_ECO_ROUTE_THREADS) openroad -exit -no_init -no_splash \
		-log $(CLUSTER_BUILD)/logs/metal_eco_route.log flow/cluster/metal_eco_route.tcl > /dev/null
	ECO_TOP_LAYER=$(P512_ECO_TOP_LAYER) $(CLUSTER_BACKEND_ENV) $(PNR) -exit -no_init -no_splash -threads $(P512_ECO_ROUTE_THREADS) \
		-log $(CLUSTER_BUILD)/logs/metal_eco_mend.log flow/cluster/metal_eco_mend.tcl > /dev/null
	python3 scripts/splice_routes.py $(CLUSTER_BUILD)/metal_eco_edited.def $(CLUSTER_BUILD)/metal_eco_mended.def \
		$(CLUSTER_BUILD)/plan/nets.txt $(CLUSTER_BUILD)/metal_eco_spliced.def
	ECO_EDIT=$(CLUSTER_BUILD)/plan/edit.tcl $(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/metal_eco_finish.log \
		flow/cluster/metal_eco_finish.tcl > /dev/null
	cp $(P512_ECO_START)/landings.toml $(CLUSTER_BUILD)/landings.toml
	cp $(P512_ECO_START)/reports/scan_chains.tsv $(CLUSTER_BUILD)/reports/scan_chains.tsv
	@cat $(CLUSTER_BUILD)/reports/eco_summary.txt

# the layers that the change touched, and the supply nets, cells and ports
# equal to the base's; once with a cell moved, which must fail
.PHONY: p512-eco-layers p512-eco-layers-bad
p512-eco-layers: $(CLUSTER_BUILD)/eco.odb
	python3 scripts/eco_layers.py $(P512_ECO_START)/eco.def $(CLUSTER_BUILD)/eco.def $(CLUSTER_BUILD)/plan/nets.txt \
		| tee $(CLUSTER_BUILD)/reports/eco_layers.txt

p512-eco-layers-bad: $(CLUSTER_BUILD)/eco.odb
	@rm -rf $(CLUSTER_BUILD)/cases/layers && mkdir -p $(CLUSTER_BUILD)/cases/layers
	sed '/^    - spare_island0_inv_0 /s/( \([0-9]*\) \([0-9]*\) )/( \1 9\2 )/' $(CLUSTER_BUILD)/eco.def > $(CLUSTER_BUILD)/cases/layers/eco.def
	@! cmp -s $(CLUSTER_BUILD)/eco.def $(CLUSTER_BUILD)/cases/layers/eco.def || { echo "the doctored DEF equals the layout's"; exit 1; }
	@if python3 scripts/eco_layers.py $(P512_ECO_START)/eco.def $(CLUSTER_BUILD)/cases/layers/eco.def $(CLUSTER_BUILD)/plan/nets.txt \
		> $(CLUSTER_BUILD)/cases/layers.log 2>&1; then echo "the layer check passed a moved cell"; exit 1; fi
	$(call planted,$(CLUSTER_BUILD)/cases/layers.log,^FAIL: COMPONENTS differ)
	@echo "the layer check failed on a moved spare, as it must"

# the spares taken and the touched nets' wires over the spine
.PHONY: p512-eco-picture
p512-eco-picture: $(CLUSTER_BUILD)/eco.odb
	QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_BUILD)/eco.def SPARES=$(CLUSTER_BUILD)/plan/spares.tsv \
	NETS=$(CLUSTER_BUILD)/plan/nets.txt PICTURE=doc/images/$(CLUSTER_LEVEL).png MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" \
	CELL_LEFS="$(CELL_LEFS)" klayout -z -r doc/images/lea_cluster_p512_eco.py > $(CLUSTER_BUILD)/logs/picture.log

# every net that the plan leaves alone keeps its NETS entry of the base, and
# once with a wire of a held port net (xout_valid) drawn elsewhere
.PHONY: p512-eco-held p512-eco-held-bad
p512-eco-held: $(CLUSTER_BUILD)/eco.odb
	python3 scripts/held_nets.py $(P512_ECO_START)/eco.def $(CLUSTER_BUILD)/eco.def $(CLUSTER_BUILD)/plan/nets.txt

p512-eco-held-bad: $(CLUSTER_BUILD)/eco.odb
	@rm -rf $(CLUSTER_BUILD)/cases/held && mkdir -p $(CLUSTER_BUILD)/cases/held
	sed '/^    - xout_valid ( PIN xout_valid )/,/;$$/ s/^\(      NEW M2 ( [0-9]* \)\([0-9]*\) )/\1\2000 )/' \
		$(CLUSTER_BUILD)/eco.def > $(CLUSTER_BUILD)/cases/held/eco.def
	@! cmp -s $(CLUSTER_BUILD)/eco.def $(CLUSTER_BUILD)/cases/held/eco.def || { echo "the doctored DEF equals the layout's"; exit 1; }
	@if python3 scripts/held_nets.py $(P512_ECO_START)/eco.def $(CLUSTER_BUILD)/cases/held/eco.def $(CLUSTER_BUILD)/plan/nets.txt \
		> $(CLUSTER_BUILD)/cases/held.log 2>&1; then echo "the held net check passed a moved wire of xout_valid"; exit 1; fi
	$(call planted,$(CLUSTER_BUILD)/cases/held.log,^FAIL xout_valid: differs)
	@echo "the held net check failed on a moved wire of xout_valid, as it must"
endif

# the level's design file and constraints against lea_cluster_lp's, the
# patched file list and p512/bench_runs.txt, and once with a run list that the
# design file lacks
.PHONY: p512-files p512-files-bad
p512-files: $(P512_SRC)/applied $(P512_ECO_SRC)/applied
	python3 scripts/p512_files.py --check

p512-files-bad: $(P512_SRC)/applied $(P512_ECO_SRC)/applied
	@rm -rf $(P512_BUILD)/cases/files && mkdir -p $(P512_BUILD)/cases/files
	tar cf - $$(python3 scripts/p512_files.py --inputs) | tar xf - -C $(P512_BUILD)/cases/files
	mkdir -p $(P512_BUILD)/cases/files/p512
	{ cat p512/bench_runs.txt 2>/dev/null; echo break_extra; } > $(P512_BUILD)/cases/files/p512/bench_runs.txt
	@if python3 scripts/p512_files.py --check --root $(P512_BUILD)/cases/files > $(P512_BUILD)/cases/files.log 2>&1; then \
		echo "the file check passed a run list that the design file lacks"; exit 1; fi
	$(call planted,$(P512_BUILD)/cases/files.log,differs from its sources.*designs/lea_cluster_p512.json)
	@echo "the file check failed on a stale design file, as it must"

ifneq ($(filter p512 p512_eco,$(GRADE)),)
SRAM_CELLS = fakeram7_256x256 fakeram7_256x32
CLUSTER_SDC_SHIFT = constraints/lea_cluster_p512.shift.sdc
endif

ifeq ($(GRADE),p512)
CLUSTER_PIN_REFERENCE = build/cluster/eco.def
$(CLUSTER_BUILD)/stamps/floorplan.hash: $(CLUSTER_PIN_REFERENCE)

# the shared floorplan script places release 1.3's program pairs, matched by
# a direct wire from rd_out to bundle_data, so the level has a floorplan of
# its own (make warns that this recipe replaces the shared one). the
# power grid script serves as it is.
P512_FLOORPLAN_SCRIPTS = flow/cluster/p512_floorplan.tcl
$(CLUSTER_BUILD)/stamps/p512_floorplan.hash: FORCE
	$(call input_hash,$@,$(P512_FLOORPLAN_SCRIPTS),)

$(CLUSTER_BUILD)/pdn.odb: $(CLUSTER_BUILD)/stamps/floorplan.hash $(CLUSTER_BUILD)/stamps/p512_floorplan.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/floorplan.log flow/cluster/p512_floorplan.tcl > /dev/null
	$(CLUSTER_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/pdn.log flow/cluster/pdn.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/floorplan.rpt | head -1
	@cmp -s $(CLUSTER_BUILD)/landings.toml signoff/lea_cluster.landings.toml || \
		{ echo "the bump landings differ from signoff/lea_cluster.landings.toml: copy the new file there"; exit 1; }

# spare cell islands join the placement (flow/cluster/p512_spares.tcl), so
# the level's placement recipe replaces the shared one
P512_SPARES_SCRIPTS = flow/cluster/p512_spares.tcl
$(CLUSTER_BUILD)/stamps/p512_spares.hash: FORCE
	$(call input_hash,$@,$(P512_SPARES_SCRIPTS),)

$(CLUSTER_BUILD)/placed.def: $(CLUSTER_BUILD)/stamps/place.hash $(CLUSTER_BUILD)/stamps/p512_spares.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/place.log flow/cluster/place.tcl > /dev/null
	$(CLUSTER_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/spares.log flow/cluster/p512_spares.tcl > /dev/null \
		|| { rm -f $@; tail -5 $(CLUSTER_BUILD)/logs/spares.log; exit 1; }
	@cat $(CLUSTER_BUILD)/reports/place_wns.rpt $(CLUSTER_BUILD)/reports/place_tns.rpt
	@head -1 $(CLUSTER_BUILD)/reports/spares.rpt

# the level's ECO stage (flow/cluster/p512_repair.tcl) repairs hold up to a
# margin of its own
P512_REPAIR_SCRIPTS = flow/cluster/p512_repair.tcl
$(CLUSTER_BUILD)/stamps/p512_repair.hash: FORCE
	$(call input_hash,$@,$(P512_REPAIR_SCRIPTS),)

$(CLUSTER_BUILD)/eco.odb: $(CLUSTER_BUILD)/stamps/eco.hash $(CLUSTER_BUILD)/stamps/p512_repair.hash
	@mkdir -p $(CLUSTER_BUILD)/logs $(CLUSTER_BUILD)/reports
	$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/eco.log flow/cluster/p512_repair.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/eco_summary.txt

# the floorplan check also takes the spares' scan chains, which the scan
# stage writes ahead of the clock tree
CLUSTER_SPARES = --spares $(CLUSTER_BUILD)/scan.def $(CLUSTER_BUILD)/reports/scan_chains.tsv
check-cluster-floorplan check-cluster-floorplan-bad: $(CLUSTER_BUILD)/cts.odb
check-cluster-floorplan-bad: check-cluster-spares-bad

# the spares' part of the floorplan check, once with a spare flop moved far
# from its island and once with an island taken out
.PHONY: check-cluster-spares-bad
check-cluster-spares-bad: $(CLUSTER_BUILD)/placed.def $(CLUSTER_BUILD)/cts.odb
	@mkdir -p $(CLUSTER_BUILD)/cases
	sed '/^    - spare_island0_dff_0 /s/( [0-9]* [0-9]* )/( 480000 20000 )/' $< > $(CLUSTER_BUILD)/cases/spare_moved.def
	@if python3 scripts/check_cluster_floorplan.py $(CLUSTER_BUILD)/cases/spare_moved.def flow/cluster/settings.tcl \
		$(CLUSTER_MACRO_LEFS) $(CLUSTER_SPARES) > $(CLUSTER_BUILD)/cases/spare_moved.log; then \
		echo "the floorplan check passed a spare flop moved out of its island"; exit 1; fi
	$(call planted,$(CLUSTER_BUILD)/cases/spare_moved.log,^FAIL: spare spare_island0_dff_0 is [0-9.]* um from the centre of island 0)
	sed '/^COMPONENTS/,/^END COMPONENTS/{/^    - spare_island0_/d}' $< > $(CLUSTER_BUILD)/cases/island_removed.def
	@if python3 scripts/check_cluster_floorplan.py $(CLUSTER_BUILD)/cases/island_removed.def flow/cluster/settings.tcl \
		$(CLUSTER_MACRO_LEFS) $(CLUSTER_SPARES) > $(CLUSTER_BUILD)/cases/island_removed.log; then \
		echo "the floorplan check passed a spine with an island taken out"; exit 1; fi
	$(call planted,$(CLUSTER_BUILD)/cases/island_removed.log,^FAIL: [0-9]* core_clk registers lie over 40.0 um from a core_clk spare flop)
	@echo "the floorplan check failed on a spare flop moved away and on an island taken out, as it must"

# the bench and checks name the program SRAM's model. the scan shift runs on
# the ECO stage's netlist, which holds the level's own hold repair.
SCAN_CLUSTER_FILES = $(TILE_BUILD)/eco.v $(CLUSTER_BUILD)/eco.v tb/common/lea_tb_pkg.sv \
	$(P512_SRC)/tb/common/fakeram7_256x256.sv tb/common/fakeram7_256x32.sv tests/scan/lea_scan_checker.sv tests/scan/lea_cluster_scan_tb.sv

# the level's own checks: the tile's are lea_tile_lp's, signed off in
# release 1.3
OWN_CHECKS = check-placed-cluster scan-cluster flat-timing ir-instances slvt-cluster insertion \
	flat-timing-bad ir-instances-bad insertion-bad handoff-bad verdict-bad p512-files p512-files-bad p512-tile-stamps p512-tile-stamps-bad \
	xcheck xcheck-bad reset-skew reset-skew-bad wrap wrap-bad check-cluster-floorplan check-cluster-floorplan-bad crossing-slack
endif

# the known break's own checks: the derivative's on the rewired layout, and
# the plan's failing case, and the held nets with their failing case. the
# floorplan's spare checks judge the base.
ifeq ($(GRADE),p512_eco)
SCAN_CLUSTER_FILES = $(TILE_BUILD)/eco.v $(CLUSTER_BUILD)/final.v tb/common/lea_tb_pkg.sv \
	$(P512_ECO_SRC)/tb/common/fakeram7_256x256.sv tb/common/fakeram7_256x32.sv tests/scan/lea_scan_checker.sv tests/scan/lea_cluster_scan_tb.sv
OWN_CHECKS = scan-cluster flat-timing ir-instances slvt-cluster insertion flat-timing-bad ir-instances-bad insertion-bad \
	handoff-bad verdict-bad p512-files p512-files-bad p512-eco-plan-bad p512-eco-held p512-eco-held-bad p512-eco-layers p512-eco-layers-bad \
	xcheck xcheck-bad reset-skew reset-skew-bad wrap wrap-bad crossing-slack
endif

# the program SRAM's area and the spine's strips and gaps at placement and
# global route, and the flat slack of the tile crossings on the placed or
# routed cluster, with the tile's views (runs/p512_floorplan_trial.rst)
P512_JUDGE_DB ?= placed
.PHONY: p512-judge p512-picture
p512-judge:
	@mkdir -p $(CLUSTER_BUILD)/reports
	$(CLUSTER_ENV) JUDGE_DB=$(P512_JUDGE_DB) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/judge_$(P512_JUDGE_DB).log \
		flow/cluster/p512_judge.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/judge_$(P512_JUDGE_DB).rpt

# the tiles' register clock against the spine's on the routed cluster, SS and FF
.PHONY: p512-insertion
p512-insertion:
	$(CLUSTER_BACKEND_ENV) $(PNR_RUN) -log $(CLUSTER_BUILD)/logs/insertion.log flow/cluster/p512_insertion.tcl > /dev/null
	@cat $(CLUSTER_BUILD)/reports/route_insertion.rpt

p512-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(CLUSTER_BUILD)/$(P512_JUDGE_DB).def PICTURE=doc/images/$(CLUSTER_LEVEL)_$(P512_JUDGE_DB).png \
	MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" openroad -exit -no_init -no_splash flow/cluster/picture.tcl > $(CLUSTER_BUILD)/logs/picture.log

# the spare islands over the placed spine
.PHONY: p512-spares-picture
p512-spares-picture: $(CLUSTER_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen DEF=$< SPARES=$(CLUSTER_BUILD)/reports/spares.tsv PICTURE=doc/images/$(CLUSTER_LEVEL)_spares.png \
	MACRO_LEFS="$(CLUSTER_MACRO_LEFS)" CELL_LEFS="$(CELL_LEFS)" \
	klayout -z -r doc/images/lea_cluster_p512_spares.py > $(CLUSTER_BUILD)/logs/picture_spares.log

# the tile's stage stamps as GRADE=p512 would compute them, against GRADE=lp's:
# each stamp's recipe as make -n expands it, with its inputs held old so that
# nothing is remade or written. they must be equal, or p512 would rebuild the
# released tile.
P512_TILE_STAGES = synth floorplan place cts route eco gds views signoff
P512_TILE_OLD = $(addprefix -o $(LP_BUILD)/tile/,synth/synth.v pdn.odb placed.def cts.odb final.odb eco.odb \
	final.gds landings.toml) -o $(LP_VCD)
.PHONY: p512-tile-stamps
p512-tile-stamps:
	@rm -rf $(P512_BUILD)/cases/tile_stamps && mkdir -p $(P512_BUILD)/cases/tile_stamps
	@for stage in $(P512_TILE_STAGES); do \
		for grade in lp p512; do \
			$(MAKE) --no-print-directory -n GRADE=$$grade $(P512_TILE_OLD) $$([ $$grade = p512 ] && echo '$(P512_TILE_BAD)') \
				$(LP_BUILD)/tile/stamps/$$stage.hash \
				| tr -s ' ' > $(P512_BUILD)/cases/tile_stamps/$$stage.$$grade || exit 1; \
		done; \
		grep -q sha256sum $(P512_BUILD)/cases/tile_stamps/$$stage.lp || { echo "FAIL: no recipe for the $$stage stamp"; exit 1; }; \
		cmp -s $(P512_BUILD)/cases/tile_stamps/$$stage.lp $(P512_BUILD)/cases/tile_stamps/$$stage.p512 || \
			{ echo "FAIL: the tile's $$stage stamp differs under GRADE=p512:"; \
			  diff $(P512_BUILD)/cases/tile_stamps/$$stage.lp $(P512_BUILD)/cases/tile_stamps/$$stage.p512; exit 1; }; \
	done
	@echo "the tile's $(words $(P512_TILE_STAGES)) stage stamps expand alike under GRADE=lp and GRADE=p512"

# the same with the tile's parameters changed under GRADE=p512 alone
.PHONY: p512-tile-stamps-bad
p512-tile-stamps-bad:
	@mkdir -p $(P512_BUILD)/cases
	@if $(MAKE) --no-print-directory p512-tile-stamps P512_TILE_BAD=TILE_PARAMS=RF_DEPTH=12 \
		> $(P512_BUILD)/cases/tile_stamps.log 2>&1; then \
		echo "the stamp check passed a tile synthesized with other parameters"; exit 1; fi
	$(call planted,$(P512_BUILD)/cases/tile_stamps.log,^FAIL: the tile.s synth stamp differs under GRADE=p512)
	@echo "the stamp check failed on a tile synthesized with other parameters, as it must"

# signoff and hand-off: release 1.0's routed cluster (the pin reference),
# lea_tile_lp's sign-off where it is missing, then the level
.PHONY: signoff-p512 handoff-p512
signoff-p512:
	$(MAKE) --no-print-directory eco-tile eco-cluster lp-sources
	$(MAKE) --no-print-directory GRADE=lp signoff-tile gds-tile views-tile
	$(MAKE) --no-print-directory p512-sources
	$(MAKE) --no-print-directory GRADE=p512 signoff

handoff-p512:
	$(MAKE) --no-print-directory lp-sources p512-sources
	$(MAKE) --no-print-directory GRADE=p512 handoff

# release 1.5: the known break on the derivative's routed database, which is
# built first where it is missing
.PHONY: signoff-p512-eco handoff-p512-eco
signoff-p512-eco:
	$(MAKE) --no-print-directory eco-tile eco-cluster lp-sources
	$(MAKE) --no-print-directory GRADE=lp signoff-tile gds-tile views-tile
	$(MAKE) --no-print-directory p512-sources p512-eco-sources
	$(MAKE) --no-print-directory GRADE=p512 eco-cluster
	$(MAKE) --no-print-directory GRADE=p512_eco signoff

handoff-p512-eco:
	$(MAKE) --no-print-directory lp-sources p512-sources p512-eco-sources
	$(MAKE) --no-print-directory GRADE=p512_eco handoff
