# orbitar_wrs build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/orbitar_wrs
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
ifndef RTL_FILES
RTL_FILES := $(shell python3 scripts/design_files.py design.json)
endif

# The scripts run in a virtual environment of the build folder, with the
# package versions of requirements.txt, so that a machine's own Python
# packages change nothing (the IR maps are compared byte for byte).
VENV = build/venv
PYTHON ?= $(VENV)/bin/python
VENV_READY = $(VENV)/ready

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

export BUILD THREADS RTL_FILES PDK_ROOT FLOW_HOME

# ABC hangs under a long TMPDIR
export TMPDIR := /tmp

# Stamps made by pattern rules are kept, or every run would redo the reports
.PHONY: FORCE
.SECONDARY:

# ---------------------------------------------------------------------------
# Implementation flow
#
# Each stage writes one database under $(BUILD). A stage is redone when the
# content hash of its inputs changes: the stamp rule always runs, but
# rewrites its stamp only when the hash differs.

STAMP = $(PYTHON) scripts/content_stamp.py
# Folder of the stage scripts; the four-lane derivative runs a patched copy
FLOW ?= flow
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
FLOW_COMMON = $(FLOW)/settings.tcl $(FLOW)/open.tcl
SDC_FILES = $(FLOW)/sdc/clocks.sdc $(FLOW)/sdc/ports.sdc $(FLOW)/sdc/func.sdc $(FLOW)/sdc/shift.sdc $(FLOW)/sdc/mbist.sdc
MODES = func shift mbist

$(BUILD)/stamps/%.hash: FORCE | $(VENV_READY)
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Debian ships the venv module apart from Python itself (python3-venv)
.PHONY: venv
venv: $(VENV_READY)
$(VENV_READY): requirements.txt
	@python3 -c 'import ensurepip, venv' || { echo "venv: python3 has no venv module (Debian: apt-get install python3-venv)" >&2; exit 1; }
	python3 -m venv $(VENV)
	$(VENV)/bin/python -m pip install --quiet --disable-pip-version-check -r requirements.txt
	touch $@

# Synthesis
$(BUILD)/stamps/synth.hash: $(FLOW)/synth.tcl $(FLOW)/settings.tcl $(RTL_FILES)
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL files listed in design.json"; exit 1; }
	rm -f $@
	$(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c $(FLOW)/synth.tcl

# Floorplan, macros and pins
$(BUILD)/stamps/floorplan.hash: $(FLOW)/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/1_synth.v
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/2_floorplan.log $(FLOW)/floorplan.tcl

# Scan flop replacement, ahead of the grid because scan_replace fails on a
# database that already has one
$(BUILD)/stamps/scan.hash: $(FLOW)/scan.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/2_floorplan.odb
$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/3_scan.log $(FLOW)/scan.tcl

# Power grid
$(BUILD)/stamps/grid.hash: $(FLOW)/grid.tcl $(FLOW_COMMON) $(BUILD)/3_scan.odb
$(BUILD)/4_grid.odb: $(BUILD)/stamps/grid.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/4_grid.log $(FLOW)/grid.tcl

# Global placement
$(BUILD)/stamps/place.hash: $(FLOW)/place.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/4_grid.odb
$(BUILD)/5_place.odb: $(BUILD)/stamps/place.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/5_place.log $(FLOW)/place.tcl

# Scan chains stitched by location
$(BUILD)/stamps/stitch.hash: $(FLOW)/stitch.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/5_place.odb
$(BUILD)/6_stitch.odb: $(BUILD)/stamps/stitch.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/6_stitch.log $(FLOW)/stitch.tcl

# Electrical repair and detailed placement
$(BUILD)/stamps/repair.hash: $(FLOW)/repair.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/6_stitch.odb
$(BUILD)/7_repair.odb: $(BUILD)/stamps/repair.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/7_repair.log $(FLOW)/repair.tcl

# Timing at the slow corner, one session per mode
$(BUILD)/stamps/timing_%.hash: $(FLOW)/report_timing.tcl $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/7_repair.odb FORCE | $(VENV_READY)
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/reports/timing_%.txt: $(BUILD)/stamps/timing_%.hash
	@mkdir -p $(BUILD)/reports
	rm -f $@
	MODE=$* $(OPENROAD_RUN) -log $(BUILD)/logs/timing_$*.log $(FLOW)/report_timing.tcl

# Clock tree and the stages after it, with the slow and fast corners
FLOW_CORNERS = $(FLOW)/settings.tcl $(FLOW)/open_corners.tcl

$(BUILD)/stamps/cts.hash: $(FLOW)/cts.tcl $(FLOW_CORNERS) $(SDC_FILES) $(BUILD)/7_repair.odb
$(BUILD)/8_cts.odb: $(BUILD)/stamps/cts.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/8_cts.log $(FLOW)/cts.tcl

# Global route, antennas and fill
$(BUILD)/stamps/groute.hash: $(FLOW)/groute.tcl $(FLOW_CORNERS) $(SDC_FILES) $(BUILD)/8_cts.odb
$(BUILD)/9_groute.odb: $(BUILD)/stamps/groute.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/9_groute.log $(FLOW)/groute.tcl

ifndef ECO_BASE
# Detailed route
$(BUILD)/stamps/route.hash: $(FLOW)/route.tcl $(FLOW_CORNERS) $(BUILD)/9_groute.odb
$(BUILD)/10_route.odb: $(BUILD)/stamps/route.hash
	rm -f $@
	$(OPENROAD_RUN) -log $(BUILD)/logs/10_route.log $(FLOW)/route.tcl
else
# Functional ECO: the new logic of the patched synthesis, placed and routed
# globally on the final database of the build ECO_BASE. The timing ECO, final
# and GDS stages then run on it as they do after detailed routing.
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
ECO_START = $(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_BASE)/final.v $(ECO_BASE)/reports/scan_chains.txt
ifdef ECO_EDITS
# Edits written by a script of their own (ECO_EDITS) from the start database
$(BUILD)/stamps/patch.hash: $(ECO_EDITS) eco/patch.tcl $(FLOW_CORNERS) $(ECO_START)
$(BUILD)/10_route.odb: $(BUILD)/stamps/patch.hash
	rm -f $@
	@mkdir -p $(BUILD)/patch $(BUILD)/reports
	BASE=$(ECO_BASE) EDITS=$(BUILD)/patch/edits.tcl CHAINS=$(ECO_BASE)/reports/scan_chains.txt \
	    CHAINS_OUT=$(BUILD)/reports/scan_chains.txt REPORT=$(BUILD)/reports/patch.txt \
	    $(OPENROAD_RUN) -log $(BUILD)/logs/10_edits.log $(ECO_EDITS)
	BASE=$(ECO_BASE) EDITS=$(BUILD)/patch/edits.tcl $(OPENROAD_RUN) -log $(BUILD)/logs/10_patch.log eco/patch.tcl
else
$(BUILD)/stamps/patch.hash: eco/patch_netlist.py eco/patch.tcl $(FLOW_CORNERS) $(BUILD)/1_synth.v $(ECO_START)
$(BUILD)/10_route.odb: $(BUILD)/stamps/patch.hash
	rm -f $@
	@mkdir -p $(BUILD)/patch $(BUILD)/reports
	$(YOSYS) -q -p "read_liberty -lib $(SLOW_LIBS); read_verilog $(ECO_BASE)/final.v; write_json $(BUILD)/patch/start.json"
	$(YOSYS) -q -p "read_liberty -lib $(SLOW_LIBS); read_verilog $(BUILD)/1_synth.v; write_json $(BUILD)/patch/synth.json"
	$(PYTHON) eco/patch_netlist.py --old $(BUILD)/patch/start.json --new $(BUILD)/patch/synth.json \
	    --def $(ECO_BASE)/final.def --liberty $(SLOW_LIBS) --top orbitar_wrs \
	    --chains $(ECO_BASE)/reports/scan_chains.txt --chains-out $(BUILD)/reports/scan_chains.txt \
	    --edits $(BUILD)/patch/edits.tcl --report $(BUILD)/reports/patch.txt
	BASE=$(ECO_BASE) EDITS=$(BUILD)/patch/edits.tcl $(OPENROAD_RUN) -log $(BUILD)/logs/10_patch.log eco/patch.tcl
endif
endif

ifndef ANTENNA_BASE
# Timing ECO on the routed database. Extraction rewrites the wires it
# reads, so the parasitics before and after come from sessions of their own.
$(BUILD)/stamps/eco.hash: $(FLOW)/eco.tcl $(FLOW)/extraction.tcl $(FLOW_CORNERS) $(SDC_FILES) $(BUILD)/10_route.odb
$(BUILD)/11_eco.odb: $(BUILD)/stamps/eco.hash
	rm -f $@
	EXTRACT="$(BUILD)/10_route.odb before" $(OPENROAD_RUN) -log $(BUILD)/logs/11_eco_before.log $(FLOW)/eco.tcl
	$(OPENROAD_RUN) -log $(BUILD)/logs/11_eco.log $(FLOW)/eco.tcl
	EXTRACT="$@ after" $(OPENROAD_RUN) -log $(BUILD)/logs/11_eco_after.log $(FLOW)/eco.tcl
else
# Metal-only antenna ECO on the final database of the build ANTENNA_BASE
# (release 2.1 on release 2.0): the SRAM input nets whose driver joins them
# only above Metal4 are listed, rerouted on Metal2 and Metal3 in a scratch
# session that holds every other wire, and their new wires replace the old
# ones in a copy of the database. The final and GDS stages then run on it.
ANTENNA_LEFS = $(TECH_LEF) $(CELL_LEFS)
$(BUILD)/stamps/antenna_nets.hash: antenna/sram_nets.py antenna/sram_nets.tcl $(FLOW)/settings.tcl $(ANTENNA_BASE)/final.odb
$(BUILD)/antenna/nets.txt: $(BUILD)/stamps/antenna_nets.hash
	@mkdir -p $(BUILD)/antenna $(BUILD)/reports $(BUILD)/logs
	rm -f $@
	$(PYTHON) antenna/sram_nets.py --odb $(ANTENNA_BASE)/final.odb --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	    --log $(BUILD)/logs/antenna_nets_before.log --report $(BUILD)/reports/antenna_nets_before.txt --nets $@

$(BUILD)/stamps/reroute.hash: antenna/reroute.py $(BUILD)/antenna/nets.txt $(ANTENNA_BASE)/final.def
$(BUILD)/antenna/reroute.def: $(BUILD)/stamps/reroute.hash
	rm -f $@
	LEFS="$(ANTENNA_LEFS)" NETS=$(BUILD)/antenna/nets.txt DEF=$(ANTENNA_BASE)/final.def OUT_DEF=$@ \
	    DRC=$(BUILD)/reports/reroute_drc.rpt THREADS=$(THREADS) \
	    $(OPENROAD) -python -no_splash -exit antenna/reroute.py > $(BUILD)/logs/10_reroute.log 2>&1
	grep 'Number of violations' $(BUILD)/logs/10_reroute.log | tail -1 | grep -q 'violations = 0\.$$' \
	    || { rm -f $@; echo "reroute: the detailed route ended with violations" >&2; exit 1; }

# The scan chains and the synthesis figures are the start build's, since the
# ECO changes no cell
$(BUILD)/stamps/antenna_eco.hash: antenna/copy_wires.py $(BUILD)/antenna/nets.txt $(BUILD)/antenna/reroute.def \
    $(ANTENNA_BASE)/final.odb $(ANTENNA_BASE)/reports/scan_chains.txt $(ANTENNA_BASE)/reports/synth_stat.txt
$(BUILD)/11_eco.odb: $(BUILD)/stamps/antenna_eco.hash
	rm -f $@
	cp $(ANTENNA_BASE)/reports/scan_chains.txt $(ANTENNA_BASE)/reports/synth_stat.txt $(BUILD)/reports/
	BASE_ODB=$(ANTENNA_BASE)/final.odb SCRATCH_DEF=$(BUILD)/antenna/reroute.def NETS=$(BUILD)/antenna/nets.txt \
	    OUT_ODB=$@ $(OPENROAD) -python -no_splash -exit antenna/copy_wires.py > $(BUILD)/logs/11_antenna_eco.log 2>&1
endif

# Final database, DEF and netlist
$(BUILD)/stamps/final.hash: $(FLOW)/final.tcl $(FLOW)/extraction.tcl $(FLOW_CORNERS) $(SDC_FILES) $(BUILD)/11_eco.odb
$(BUILD)/final.odb: $(BUILD)/stamps/final.hash
	rm -f $@ $(BUILD)/final.def $(BUILD)/final.v
	$(OPENROAD_RUN) -log $(BUILD)/logs/final.log $(FLOW)/final.tcl
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb
	test -f $@

# GDS, streamed by KLayout with the kit's cell and SRAM layouts
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x16_c2_bm_bist
STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
STREAM_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds

$(BUILD)/stamps/gds.hash: scripts/stream_gds.py $(BUILD)/final.def
$(BUILD)/final.gds: $(BUILD)/stamps/gds.hash
	rm -f $@
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def=$(BUILD)/final.def -rd top=orbitar_wrs \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd out=$@ 2>&1 | tee $(BUILD)/logs/gds.log
	test -f $@

# Picture of a placed database, macros and named cells by group
PLACEMENT_ODB ?= $(BUILD)/7_repair.odb
PLACEMENT_PNG ?= $(BUILD)/reports/placement.png
PLACEMENT_TITLE ?= orbitar_wrs, placed

.PHONY: placement-picture
placement-picture: | $(VENV_READY)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	ODB=$(PLACEMENT_ODB) OUT=$(BUILD)/reports/placement_cells.csv \
	    $(OPENROAD_RUN) -log $(BUILD)/logs/placement_cells.log scripts/placement_cells.tcl
	$(PYTHON) scripts/placement_map.py $(BUILD)/reports/placement_cells.csv $(PLACEMENT_PNG) --title "$(PLACEMENT_TITLE)"

# Layout picture for the documents
doc/layout.png: scripts/layout_image.py $(BUILD)/final.gds
	$(KLAYOUT) -zz -r scripts/layout_image.py -rd gds=$(BUILD)/final.gds \
	    -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd out=$@

.PHONY: synth floorplan scan grid place stitch repair timing flow cts groute route eco final gds image
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
grid: $(BUILD)/4_grid.odb
place: $(BUILD)/5_place.odb
stitch: $(BUILD)/6_stitch.odb
repair: $(BUILD)/7_repair.odb
timing: $(foreach mode,$(MODES),$(BUILD)/reports/timing_$(mode).txt)
cts: $(BUILD)/8_cts.odb
groute: $(BUILD)/9_groute.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
image: doc/layout.png
flow: timing check-floorplan

# ---------------------------------------------------------------------------
# Flow checks

# Constraints of every mode against the placed and stitched design: every
# object named must exist and every endpoint must be constrained.
$(BUILD)/stamps/constraints_%.hash: $(FLOW)/check_constraints.tcl scripts/check_constraints.py $(FLOW_COMMON) $(SDC_FILES) $(BUILD)/6_stitch.odb FORCE | $(VENV_READY)
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(BUILD)/reports/constraints_%.txt: $(BUILD)/stamps/constraints_%.hash
	@mkdir -p $(BUILD)/reports
	rm -f $@
	MODE=$* $(OPENROAD_RUN) -log $(BUILD)/logs/constraints_$*.log $(FLOW)/check_constraints.tcl
	$(PYTHON) scripts/check_constraints.py $* $(BUILD)/logs/constraints_$*.log $@

# Floorplan and scan targets on the repaired placement, or for an ECO, which
# has no placement stage, on its final database
ifeq ($(ECO_BASE)$(ANTENNA_BASE),)
FLOORPLAN_ODB = $(BUILD)/7_repair.odb
else
FLOORPLAN_ODB = $(BUILD)/final.odb
FLOORPLAN_ROUTED = 1
endif
$(BUILD)/stamps/floorplan_check.hash: scripts/check_floorplan.tcl $(FLOW_COMMON) $(FLOORPLAN_ODB)
$(BUILD)/reports/floorplan_check.txt: $(BUILD)/stamps/floorplan_check.hash
	@mkdir -p $(BUILD)/reports
	rm -f $@
	ODB=$(FLOORPLAN_ODB) ROUTED=$(FLOORPLAN_ROUTED) REPORT=$@.tmp $(OPENROAD_RUN) -log $(BUILD)/logs/floorplan_check.log scripts/check_floorplan.tcl
	mv $@.tmp $@

.PHONY: check-constraints check-floorplan ci-flow
check-constraints: $(foreach mode,$(MODES),$(BUILD)/reports/constraints_$(mode).txt)
check-floorplan: $(BUILD)/reports/floorplan_check.txt

# CI: synthesis through global placement and stitching, then the
# constraint checks. The floorplan stage stops on an illegal macro, the
# grid stage on a supply pin left unconnected.
ci-flow: stitch check-constraints

# ---------------------------------------------------------------------------
# Four-state reset check of the RTL or a netlist, and scan shift simulation. The shift
# runs on a netlist written from SCAN_ODB (the final database once there is
# one), or on SCAN_NETLIST when that is given. Neither target rebuilds the
# flow: the database is taken as it stands.

.PHONY: check-reset-x check-scan
# RESET_X_NETLIST names a gate netlist to check instead of the RTL
check-reset-x:
	bash tests/reset_x/run.sh $(BUILD)/reset_x $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST),$(RTL_FILES))

SCAN_ODB ?= $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/7_repair.odb)
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt

check-scan: | $(VENV_READY)
ifndef SCAN_NETLIST
	@test -f $(SCAN_ODB) || { echo "check-scan: missing $(SCAN_ODB)" >&2; exit 1; }
	@mkdir -p $(BUILD)/scan $(BUILD)/logs
	ODB=$(SCAN_ODB) NETLIST=$(BUILD)/scan/netlist.v $(OPENROAD_RUN) -log $(BUILD)/logs/scan_netlist.log tests/scan/write_netlist.tcl
endif
	$(PYTHON) tests/scan/check_scan.py --netlist $(or $(SCAN_NETLIST),$(BUILD)/scan/netlist.v) \
	    --chains $(SCAN_CHAINS) --out $(BUILD)/scan/shift

# ---------------------------------------------------------------------------
# Sign-off of release 2.3: the four-lane flow to GDS (release 2.0), its
# antenna ECO (release 2.1), the register port reset ECO (release 2.2) and
# the holding ECO, then every check of the sign-off command and the
# project's own checks on release 2.3's database, with logs under
# build/signoff. Release 2.2's sign-off is make signoff-4lane-eco2.

.PHONY: signoff
signoff: | $(VENV_READY)
	@mkdir -p build/signoff
	$(MAKE) lanes4-eco3 > build/signoff/flow.log 2>&1 || { tail -n 30 build/signoff/flow.log; exit 1; }
	status=0; \
	$(MAKE) signoff-4lane-eco3 > build/signoff/release_2.3.log 2>&1 || status=1; \
	grep -h -e '^SIGNOFF ' -e '^signoff ' build/signoff/release_2.3.log; \
	exit $$status

# The sign-off of releases 1.0 to 2.1 as make signoff ran it up to release
# 2.1: the flow to GDS for release 1.0, its ECO release 1.1, the four-lane
# derivative and its antenna ECO release 2.1, and every check on each
# database. The releases and the derivative build side by side, each at
# THREADS, with a log each under build/signoff. Release 2.1's sign-off waits
# for release 2.0's, since four sign-off runs at once overran the machine's
# 48 GB.

SIGNOFF_OUT ?= build/signoff/orbitar_wrs

.PHONY: signoff-earlier signoff-releases
signoff-earlier: | $(VENV_READY)
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) signoff-releases > build/signoff/releases.log 2>&1 & \
	releases=$$!; \
	{ $(MAKE) lanes4 > build/signoff/lanes4_flow.log 2>&1 || exit 1; \
	  $(MAKE) signoff-4lane > build/signoff/lanes4.log 2>&1 & lanes4=$$!; \
	  $(MAKE) lanes4-eco1 > build/signoff/lanes4_eco1_flow.log 2>&1; \
	  wait $$lanes4 || lanes4_status=1; \
	  $(MAKE) signoff-4lane-eco1 > build/signoff/lanes4_eco1.log 2>&1 || exit 1; \
	  exit $${lanes4_status:-0}; } & \
	derivative=$$!; \
	wait $$releases || status=1; \
	wait $$derivative || status=1; \
	grep -h -e '^SIGNOFF ' -e '^signoff ' build/signoff/releases.log build/signoff/lanes4.log \
	    build/signoff/lanes4_eco1.log; \
	exit $$status

# Both releases are signed off side by side, each with its log beside its
# run folder, which the sign-off command empties.
signoff-releases: $(BUILD)/1_synth.v $(BUILD)/final.odb $(BUILD)/final.gds eco1
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(ECO_SIGNOFF_OUT))
	status=0; \
	bash scripts/signoff_all.sh $(BUILD) $(SIGNOFF_OUT) signoff/orbitar_wrs.toml > $(SIGNOFF_OUT).log 2>&1 & \
	release_1_0=$$!; \
	bash scripts/signoff_all.sh $(ECO_BUILD) $(ECO_SIGNOFF_OUT) signoff/orbitar_wrs_eco1.toml ECO_BASE=$(BUILD) \
	    SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) RTL_FILES="$$(python3 scripts/design_files.py $(ECO_SOURCE)/design.json)" \
	    > $(ECO_SIGNOFF_OUT).log 2>&1 & \
	release_1_1=$$!; \
	wait $$release_1_0 || status=1; \
	wait $$release_1_1 || status=1; \
	cat $(SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT).log; \
	exit $$status

# ---------------------------------------------------------------------------
# Release 1.1, a functional ECO on the release 1.0 database. The patch in eco/
# applies to a copy of the sources, which is synthesized and brought into
# the final database of $(BUILD) by the patch stage; the stages from the
# timing ECO on are the release 1.0 flow's, run in $(ECO_BUILD).

ECO_BUILD ?= build/orbitar_wrs_eco1
ECO_PATCH = eco/format.patch
ECO_SOURCE = $(ECO_BUILD)/src
ECO_COPIED = design.json $(RTL_FILES) $(wildcard tb/*.sv tb/cells/* model/*.py tests/cases/*)
ECO_SIGNOFF_OUT ?= build/signoff/orbitar_wrs_eco1
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    RTL_FILES="$$(python3 scripts/design_files.py $(ECO_SOURCE)/design.json)"

$(ECO_BUILD)/stamps/source.hash: eco/make_source.py $(ECO_PATCH) $(ECO_COPIED) FORCE | $(VENV_READY)
	@mkdir -p $(ECO_BUILD)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/stamps/source.hash
	$(PYTHON) eco/make_source.py --patch $(ECO_PATCH) --out $(ECO_SOURCE)

.PHONY: eco1-source eco1 eco1-views eco1-handoff eco1-handoff-maps
eco1-source: $(ECO_SOURCE)/design.json
eco1: eco1-source $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
	$(ECO_MAKE) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
eco1-views: eco1
	$(ECO_MAKE) views
eco1-handoff: eco1
	$(ECO_MAKE) HANDOFF_DIR=handoff/release_1.1 handoff
eco1-handoff-maps:
	$(ECO_MAKE) HANDOFF_DIR=handoff/release_1.1 handoff-maps

# ---------------------------------------------------------------------------
# Four-lane derivative: release 1.1's sources with the default of LANES set
# to 4 by lanes4/lanes.patch, laid out afresh in an outline of its own,
# which the floorplan stage derives from its netlist, by a copy of the
# stage scripts with lanes4/flow.patch. The flow's stamps follow content,
# so nothing of releases 1.0 and 1.1 reruns for it.

LANES4_BUILD ?= build/orbitar_wrs_4lane
LANES4_PATCHES = $(ECO_PATCH) lanes4/lanes.patch
LANES4_SOURCE = $(LANES4_BUILD)/src
LANES4_FLOW = $(LANES4_BUILD)/flow
LANES4_SIGNOFF_OUT ?= build/signoff/orbitar_wrs_4lane
LANES4_MAKE = $(MAKE) BUILD=$(LANES4_BUILD) FLOW=$(LANES4_FLOW) SIGNOFF_OUT=$(LANES4_SIGNOFF_OUT) \
    RTL_FILES="$$(python3 scripts/design_files.py $(LANES4_SOURCE)/design.json)"

$(LANES4_BUILD)/stamps/source.hash: eco/make_source.py $(LANES4_PATCHES) $(ECO_COPIED) FORCE | $(VENV_READY)
	@mkdir -p $(LANES4_BUILD)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(LANES4_SOURCE)/design.json: $(LANES4_BUILD)/stamps/source.hash
	$(PYTHON) eco/make_source.py $(foreach patch,$(LANES4_PATCHES),--patch $(patch)) --out $(LANES4_SOURCE)

# The derivative's stage scripts: a copy of flow/ with lanes4/flow.patch
$(LANES4_BUILD)/stamps/flow.hash: lanes4/flow.patch $(wildcard flow/*.tcl flow/sdc/*.sdc) FORCE | $(VENV_READY)
	@mkdir -p $(LANES4_BUILD)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(LANES4_FLOW)/place.tcl: $(LANES4_BUILD)/stamps/flow.hash
	rm -rf $(LANES4_FLOW)
	cp -r flow $(LANES4_FLOW)
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LANES4_BUILD) < lanes4/flow.patch

.PHONY: lanes4-source lanes4-synth lanes4-place lanes4 signoff-4lane
lanes4-source: $(LANES4_SOURCE)/design.json $(LANES4_FLOW)/place.tcl
lanes4-synth: lanes4-source
	$(LANES4_MAKE) synth
# Through repaired placement, with the constraint checks, the slow-corner
# timing of each mode and the floorplan check
lanes4-place: lanes4-source
	$(LANES4_MAKE) ci-flow flow
lanes4: lanes4-source
	$(LANES4_MAKE) $(LANES4_BUILD)/1_synth.v $(LANES4_BUILD)/final.odb $(LANES4_BUILD)/final.gds

# The derivative's sign-off run, with the release bars, and the project's
# own checks on its build. Its hand-off holds the virus IR maps to the
# sign-off run's, so they are drawn first from a run of the ir check alone.
signoff-4lane: lanes4
	@mkdir -p $(dir $(LANES4_SIGNOFF_OUT))
	SIGNOFF_ARGS=--release MAPS_OUT=$(LANES4_SIGNOFF_OUT)_ir HANDOFF_DIR=$(LANES4_HANDOFF) \
	bash scripts/signoff_all.sh $(LANES4_BUILD) $(LANES4_SIGNOFF_OUT) signoff/orbitar_wrs_4lane.toml \
	    FLOW=$(LANES4_FLOW) SIGNOFF_OUT=$(LANES4_SIGNOFF_OUT) \
	    RTL_FILES="$$(python3 scripts/design_files.py $(LANES4_SOURCE)/design.json)" \
	    2>&1 | tee $(LANES4_SIGNOFF_OUT).log

# The derivative's hand-off set: views from its build, maps from its last
# sign-off run
LANES4_HANDOFF = handoff/4lane
.PHONY: lanes4-views lanes4-handoff lanes4-handoff-maps
lanes4-views: lanes4
	$(LANES4_MAKE) views
lanes4-handoff: lanes4
	$(LANES4_MAKE) HANDOFF_DIR=$(LANES4_HANDOFF) handoff
lanes4-handoff-maps:
	$(LANES4_MAKE) HANDOFF_DIR=$(LANES4_HANDOFF) handoff-maps

# Pictures of the derivative: placed, with the cells by group, and routed
.PHONY: lanes4-pictures
lanes4-pictures: doc/layout_4lane.png
	$(LANES4_MAKE) PLACEMENT_PNG=doc/placement_4lane.png PLACEMENT_TITLE="orbitar_wrs, four lanes, placed" placement-picture
doc/layout_4lane.png: scripts/layout_image.py $(LANES4_BUILD)/final.gds
	$(KLAYOUT) -zz -r scripts/layout_image.py -rd gds=$(LANES4_BUILD)/final.gds \
	    -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd out=$@

# ---------------------------------------------------------------------------
# Release 2.1, a metal-only antenna ECO on release 2.0's final database, in
# a build folder of its own. Its sign-off run adds three own checks: no SRAM
# input net left whose driver joins it only above Metal4, a DEF that differs
# from release 2.0's only in the listed nets' wiring, and the stricter
# antenna deck on its GDS without a marker.

ANTENNA_BUILD ?= build/orbitar_wrs_4lane_eco1
ANTENNA_SIGNOFF_OUT ?= build/signoff/orbitar_wrs_4lane_eco1
ANTENNA_HANDOFF = handoff/release_2.1
ANTENNA_MAKE = $(MAKE) BUILD=$(ANTENNA_BUILD) FLOW=$(LANES4_FLOW) ANTENNA_BASE=$(LANES4_BUILD) \
    SIGNOFF_OUT=$(ANTENNA_SIGNOFF_OUT) RTL_FILES="$$(python3 scripts/design_files.py $(LANES4_SOURCE)/design.json)"

.PHONY: lanes4-eco1 signoff-4lane-eco1 lanes4-eco1-views lanes4-eco1-handoff
lanes4-eco1: lanes4
	$(ANTENNA_MAKE) $(ANTENNA_BUILD)/final.odb $(ANTENNA_BUILD)/final.gds

signoff-4lane-eco1: lanes4-eco1
	@mkdir -p $(dir $(ANTENNA_SIGNOFF_OUT))
	SIGNOFF_ARGS=--release ANTENNA_CHECKS=1 MAPS_OUT=$(ANTENNA_SIGNOFF_OUT)_ir HANDOFF_DIR=$(ANTENNA_HANDOFF) \
	bash scripts/signoff_all.sh $(ANTENNA_BUILD) $(ANTENNA_SIGNOFF_OUT) signoff/orbitar_wrs_4lane_eco1.toml \
	    FLOW=$(LANES4_FLOW) ANTENNA_BASE=$(LANES4_BUILD) SIGNOFF_OUT=$(ANTENNA_SIGNOFF_OUT) \
	    RTL_FILES="$$(python3 scripts/design_files.py $(LANES4_SOURCE)/design.json)" \
	    2>&1 | tee $(ANTENNA_SIGNOFF_OUT).log

# Release 2.1's hand-off set holds only the views that differ from release
# 2.0's: the timing models and the IR maps. Its LEF abstract and pin order
# are release 2.0's.
.PHONY: lanes4-eco1-handoff-maps
lanes4-eco1-views: lanes4-eco1
	$(ANTENNA_MAKE) views
lanes4-eco1-handoff: lanes4-eco1
	$(ANTENNA_MAKE) HANDOFF_DIR=$(ANTENNA_HANDOFF) \
	    HANDOFF_VIEWS="$(foreach corner,$(VIEW_CORNERS),$(ANTENNA_BUILD)/views/orbitar_wrs_$(corner).lib)" handoff
lanes4-eco1-handoff-maps:
	$(ANTENNA_MAKE) HANDOFF_DIR=$(ANTENNA_HANDOFF) handoff-maps

# ---------------------------------------------------------------------------
# Release 2.2, a functional ECO on release 2.1's final database: the register
# port's crossing takes the clk_smp reset only through a flop that the reset
# pin clears (eco/csr_reset.patch). eco/csr_reset_edits.tcl writes the edits,
# and the timing ECO, final and GDS stages of the derivative follow.

RESET_BUILD ?= build/orbitar_wrs_4lane_eco2
RESET_PATCHES = $(LANES4_PATCHES) eco/csr_reset.patch
RESET_SOURCE = $(RESET_BUILD)/src
RESET_SIGNOFF_OUT ?= build/signoff/orbitar_wrs_4lane_eco2
RESET_HANDOFF = handoff/release_2.2
RESET_MAKE = $(MAKE) BUILD=$(RESET_BUILD) FLOW=$(LANES4_FLOW) ECO_BASE=$(ANTENNA_BUILD) \
    ECO_EDITS=eco/csr_reset_edits.tcl SIGNOFF_OUT=$(RESET_SIGNOFF_OUT) \
    RTL_FILES="$$(python3 scripts/design_files.py $(RESET_SOURCE)/design.json)"

$(RESET_BUILD)/stamps/source.hash: eco/make_source.py $(RESET_PATCHES) $(ECO_COPIED) FORCE | $(VENV_READY)
	@mkdir -p $(RESET_BUILD)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(RESET_SOURCE)/design.json: $(RESET_BUILD)/stamps/source.hash
	$(PYTHON) eco/make_source.py $(foreach patch,$(RESET_PATCHES),--patch $(patch)) --out $(RESET_SOURCE)

.PHONY: lanes4-eco2-source lanes4-eco2 signoff-4lane-eco2 lanes4-eco2-views lanes4-eco2-handoff lanes4-eco2-handoff-maps
lanes4-eco2-source: $(RESET_SOURCE)/design.json
lanes4-eco2: lanes4-eco2-source lanes4-eco1
	$(RESET_MAKE) $(RESET_BUILD)/1_synth.v $(RESET_BUILD)/final.odb $(RESET_BUILD)/final.gds

signoff-4lane-eco2: lanes4-eco2
	@mkdir -p $(dir $(RESET_SIGNOFF_OUT))
	SIGNOFF_ARGS=--release RESET_CHECKS=1 ECO_FOLLOW=$(ANTENNA_BUILD)/antenna/nets.txt \
	MAPS_OUT=$(RESET_SIGNOFF_OUT)_ir HANDOFF_DIR=$(RESET_HANDOFF) \
	bash scripts/signoff_all.sh $(RESET_BUILD) $(RESET_SIGNOFF_OUT) signoff/orbitar_wrs_4lane_eco2.toml \
	    FLOW=$(LANES4_FLOW) ECO_BASE=$(ANTENNA_BUILD) ECO_EDITS=eco/csr_reset_edits.tcl SIGNOFF_OUT=$(RESET_SIGNOFF_OUT) \
	    RTL_FILES="$$(python3 scripts/design_files.py $(RESET_SOURCE)/design.json)" \
	    2>&1 | tee $(RESET_SIGNOFF_OUT).log

lanes4-eco2-views: lanes4-eco2
	$(RESET_MAKE) views
lanes4-eco2-handoff: lanes4-eco2
	$(RESET_MAKE) HANDOFF_DIR=$(RESET_HANDOFF) handoff
lanes4-eco2-handoff-maps:
	$(RESET_MAKE) HANDOFF_DIR=$(RESET_HANDOFF) handoff-maps

# A register read racing the assertion of rst_smp_n, with the reset tree
# late at the crossing: release 2.2's source passes, and a copy of release
# 2.1's sources fails
.PHONY: check-csr-reset check-csr-reset-bad
check-csr-reset: lanes4-eco2-source
	bash tests/csr_common/run.sh csr_reset $(RESET_BUILD)/csr_reset $(RESET_SOURCE)/design.json
check-csr-reset-bad: | $(VENV_READY)
	$(PYTHON) eco/make_source.py $(foreach patch,$(LANES4_PATCHES),--patch $(patch)) --out $(RESET_BUILD)/src_2.1
	status=0; bash tests/csr_common/run.sh csr_reset $(RESET_BUILD)/csr_reset_bad $(RESET_BUILD)/src_2.1/design.json || status=$$?; \
	test $$status -eq 1 || { echo "check-csr-reset-bad: exit $$status, expected a failed race" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Release 2.3, a functional ECO on release 2.2's final database: the register
# port's holding registers load only at the edge where the request rises,
# from a load enable without a reset path, and only once the clk_smp side's
# copy of the request has fallen (eco/csr_hold.patch). eco/csr_hold_edits.tcl
# writes the edits, and the timing ECO, final and GDS stages follow.

HOLD_BUILD ?= build/orbitar_wrs_4lane_eco3
HOLD_PATCHES = $(RESET_PATCHES) eco/csr_hold.patch
HOLD_SOURCE = $(HOLD_BUILD)/src
HOLD_SIGNOFF_OUT ?= build/signoff/orbitar_wrs_4lane_eco3
HOLD_HANDOFF = handoff/release_2.3
HOLD_MAKE = $(MAKE) BUILD=$(HOLD_BUILD) FLOW=$(LANES4_FLOW) ECO_BASE=$(RESET_BUILD) \
    ECO_EDITS=eco/csr_hold_edits.tcl SIGNOFF_OUT=$(HOLD_SIGNOFF_OUT) \
    RTL_FILES="$$(python3 scripts/design_files.py $(HOLD_SOURCE)/design.json)"

$(HOLD_BUILD)/stamps/source.hash: eco/make_source.py $(HOLD_PATCHES) $(ECO_COPIED) FORCE | $(VENV_READY)
	@mkdir -p $(HOLD_BUILD)/stamps
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(HOLD_SOURCE)/design.json: $(HOLD_BUILD)/stamps/source.hash
	$(PYTHON) eco/make_source.py $(foreach patch,$(HOLD_PATCHES),--patch $(patch)) --out $(HOLD_SOURCE)

.PHONY: lanes4-eco3-source lanes4-eco3 signoff-4lane-eco3 lanes4-eco3-views lanes4-eco3-handoff lanes4-eco3-handoff-maps
lanes4-eco3-source: $(HOLD_SOURCE)/design.json
lanes4-eco3: lanes4-eco3-source lanes4-eco2
	$(HOLD_MAKE) $(HOLD_BUILD)/1_synth.v $(HOLD_BUILD)/final.odb $(HOLD_BUILD)/final.gds

signoff-4lane-eco3: lanes4-eco3
	@mkdir -p $(dir $(HOLD_SIGNOFF_OUT))
	SIGNOFF_ARGS=--release RESET_CHECKS=1 HOLD_CHECKS=1 ECO_FOLLOW=$(ANTENNA_BUILD)/antenna/nets.txt \
	MAPS_OUT=$(HOLD_SIGNOFF_OUT)_ir HANDOFF_DIR=$(HOLD_HANDOFF) \
	bash scripts/signoff_all.sh $(HOLD_BUILD) $(HOLD_SIGNOFF_OUT) signoff/orbitar_wrs_4lane_eco3.toml \
	    FLOW=$(LANES4_FLOW) ECO_BASE=$(RESET_BUILD) ECO_EDITS=eco/csr_hold_edits.tcl SIGNOFF_OUT=$(HOLD_SIGNOFF_OUT) \
	    RTL_FILES="$$(python3 scripts/design_files.py $(HOLD_SOURCE)/design.json)" \
	    2>&1 | tee $(HOLD_SIGNOFF_OUT).log

lanes4-eco3-views: lanes4-eco3
	$(HOLD_MAKE) views
lanes4-eco3-handoff: lanes4-eco3
	$(HOLD_MAKE) HANDOFF_DIR=$(HOLD_HANDOFF) \
	    HANDOFF_VIEWS="$(foreach corner,$(VIEW_CORNERS),$(HOLD_BUILD)/views/orbitar_wrs_$(corner).lib)" handoff
lanes4-eco3-handoff-maps:
	$(HOLD_MAKE) HANDOFF_DIR=$(HOLD_HANDOFF) handoff-maps

# The holding registers against a reg_clk reset while an access waits
# through the clk_smp domain's release: release 2.3's sources pass, and a
# copy of release 2.2's sources fails
.PHONY: check-csr-hold check-csr-hold-bad
check-csr-hold: lanes4-eco3-source
	bash tests/csr_common/run.sh csr_hold $(HOLD_BUILD)/csr_hold $(HOLD_SOURCE)/design.json
check-csr-hold-bad: lanes4-eco2-source
	status=0; bash tests/csr_common/run.sh csr_hold $(HOLD_BUILD)/csr_hold_bad $(RESET_SOURCE)/design.json || status=$$?; \
	test $$status -eq 1 || { echo "check-csr-hold-bad: exit $$status, expected a failed round" >&2; exit 1; }

# busy_q stuck at 0, a survivor of the sign-off's mutant draw for release
# 2.3's sources, on a copy of them: the holding bench must fail
.PHONY: check-csr-hold-mutant
check-csr-hold-mutant: | $(VENV_READY)
	$(PYTHON) eco/make_source.py $(foreach patch,$(HOLD_PATCHES) tests/csr_hold/busy_stuck.patch,--patch $(patch)) \
	    --out $(HOLD_BUILD)/src_busy
	status=0; bash tests/csr_common/run.sh csr_hold $(HOLD_BUILD)/csr_hold_busy $(HOLD_BUILD)/src_busy/design.json || status=$$?; \
	test $$status -eq 1 || { echo "check-csr-hold-mutant: exit $$status, expected a failed round" >&2; exit 1; }

# The register read racing rst_smp_n on release 2.3's sources
.PHONY: check-csr-reset-eco3
check-csr-reset-eco3: lanes4-eco3-source
	bash tests/csr_common/run.sh csr_reset $(HOLD_BUILD)/csr_reset $(HOLD_SOURCE)/design.json

# The SRAM input nets of a final database whose driver joins them only
# above Metal4; fails if there is one
.PHONY: check-antenna-sram check-antenna-def
ANTENNA_FOLLOW ?= $(BUILD)/antenna/nets.txt
check-antenna-sram: | $(VENV_READY)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs $(BUILD)/antenna
	$(PYTHON) antenna/sram_nets.py --odb $(BUILD)/final.odb --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	    --log $(BUILD)/logs/antenna_nets_after.log --report $(BUILD)/reports/antenna_nets_after.txt \
	    --nets $(BUILD)/antenna/nets_after.txt --follow $(ANTENNA_FOLLOW) --expect-none

# The ECO's final DEF against its start: only the listed nets' wiring may differ
check-antenna-def: | $(VENV_READY)
	$(PYTHON) antenna/check_def.py --start $(ANTENNA_BASE)/final.def --final $(BUILD)/final.def \
	    --nets $(BUILD)/antenna/nets.txt --report $(BUILD)/reports/antenna_def.txt

# Port arcs of release 1.1's committed timing models against release 1.0's
.PHONY: compare-release-models
compare-release-models: | $(VENV_READY)
	@mkdir -p $(ECO_BUILD)/reports
	for corner in $(VIEW_CORNERS); do \
	    $(PYTHON) scripts/compare_liberty.py handoff/orbitar_wrs_$$corner.lib handoff/release_1.1/orbitar_wrs_$$corner.lib \
	        --report $(ECO_BUILD)/reports/liberty_change_$$corner.txt || exit 1; \
	done

# ---------------------------------------------------------------------------
# Continuous integration: model, bench, mutants and coverage, the flow
# through placement, the floorplan check and the early sign-off run

.PHONY: ci
ci:
	bash scripts/ci.sh

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Antenna rules with drivers left out, as a chip that joins the block only on
# a higher metal may check them (scripts/antenna_strict.py); a probe outside
# make signoff, about ten minutes on the final GDS

ANTENNA_GDS ?= $(BUILD)/final.gds

.PHONY: check-antenna-strict
check-antenna-strict: | $(VENV_READY)
	$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top orbitar_wrs \
	    --work $(BUILD)/antenna_strict --report $(BUILD)/reports/antenna_strict.txt \
	    --threads $(THREADS)

# ---------------------------------------------------------------------------
# Clock skew over every clk_smp sink, SRAM clock pins included, at the slow
# and fast corners. SKEW_ODB names the database; SKEW_SPEF_<corner> may name
# extracted parasitics, else they are estimated from the placement.

SKEW_ODB ?= $(BUILD)/final.odb

.PHONY: check-skew
check-skew: $(BUILD)/reports/skew_slow.txt $(BUILD)/reports/skew_fast.txt

$(BUILD)/reports/skew_%.txt: FORCE
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	ODB=$(SKEW_ODB) CORNER=$* SPEF=$(SKEW_SPEF_$*) REPORT=$@ $(OPENROAD_RUN) -log $(BUILD)/logs/skew_$*.log scripts/check_skew.tcl

# ---------------------------------------------------------------------------
# Order of the clk_smp reset's assertion at the register port crossing, at the
# slow and fast corners: the acknowledge must see it before any read data flop
# does. RESET_ORDER_ODB names the database; RESET_ORDER_SPEF_<corner> may name
# extracted parasitics, else they are estimated from the placement.

RESET_ORDER_ODB ?= $(BUILD)/final.odb

.PHONY: check-reset-order
check-reset-order: $(BUILD)/reports/reset_order_slow.txt $(BUILD)/reports/reset_order_fast.txt

$(BUILD)/reports/reset_order_%.txt: FORCE
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	rm -f $@
	ODB=$(RESET_ORDER_ODB) CORNER=$* SPEF=$(RESET_ORDER_SPEF_$*) REPORT=$@ \
	    $(OPENROAD_RUN) -log $(BUILD)/logs/reset_order_$*.log scripts/check_reset_order.tcl

# ---------------------------------------------------------------------------
# Static IR drop at the typical corner, fed at the twelve tap pins, with the
# breakdown by layer and the drop scaled to the virus power, which is read
# from the report of a sign-off run (VIRUS_REPORT). IR_ODB is the latest
# legalized database. The maps and the clock-tree check read IR_DIR, which
# may also name the ir folder of a sign-off run (with IR_POWER empty, as
# that run is already at the virus power).

IR_ODB ?= $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/10_route.odb $(BUILD)/9_groute.odb $(BUILD)/8_cts.odb) $(BUILD)/7_repair.odb)
IR_DIR ?= $(BUILD)/ir
IR_POWER ?= $(IR_DIR)/power.txt
IR_SCALE = $(if $(IR_POWER),--power-file $(IR_POWER))

.PHONY: ir ir-map check-clock-drop
ir: $(BUILD)/reports/ir.txt

VIRUS_REPORT ?= $(SIGNOFF_OUT)/report.json

$(BUILD)/reports/ir.txt: FORCE | $(VENV_READY)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs $(BUILD)/ir
	rm -f $@
	power=$$($(PYTHON) scripts/ir_voltage.py --virus-power $(VIRUS_REPORT)) && \
	    ODB=$(IR_ODB) OUT=$(BUILD)/ir REPORT=$@ VIRUS_POWER_MW=$$power \
	    $(OPENROAD_RUN) -log $(BUILD)/logs/ir.log scripts/ir_drop.tcl

# The maps mark the worst clock-tree cell of make check-clock-drop's list.
# IR_POWER_MW, the power of a sign-off run, goes into the titles.
IR_MAP_OPTIONS = $(IR_SCALE) --clock-cells $(BUILD)/reports/clock_cells.txt $(if $(IR_POWER_MW),--power-mw $(IR_POWER_MW))

ir-map: | $(VENV_READY)
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv $(BUILD)/reports/ir_VDD.png $(IR_MAP_OPTIONS)
	$(PYTHON) scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv $(BUILD)/reports/ir_VSS.png $(IR_MAP_OPTIONS)

# Current of each supply tap from a sign-off run's current files, with the
# taps that SIGNOFF_CONFIG resolves to
SIGNOFF_CONFIG ?= signoff/orbitar_wrs.toml
.PHONY: tap-currents
tap-currents: | $(VENV_READY)
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/tap_currents.py --ir-dir $(IR_DIR) --config $(SIGNOFF_CONFIG) \
	    --power-mw $(IR_POWER_MW) --report $(BUILD)/reports/tap_currents.txt

# The cell list comes from IR_ODB, so it must be the database that IR_DIR
# was analysed on: a listed cell missing from a voltage file fails.
check-clock-drop: | $(VENV_READY)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	ODB=$(IR_ODB) LIST=$(BUILD)/reports/clock_cells.txt $(OPENROAD_RUN) -log $(BUILD)/logs/clock_cells.log scripts/clock_cells.tcl
	$(PYTHON) scripts/check_clock_drop.py --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv \
	    --cells $(BUILD)/reports/clock_cells.txt $(IR_SCALE) --report $(BUILD)/reports/clock_drop.txt

# ---------------------------------------------------------------------------
# Hand-off views of the final block, under $(BUILD)/views: the LEF abstract
# with its read-back checks, Liberty models of the func mode at each corner,
# SPEF, netlists with and without supplies, GDS, the SDC of each mode and the
# pin order. Each Liberty model is written in a session with only its
# corner's libraries. VIEW_SPEF_<slow|typ|fast> may name the parasitics of a
# sign-off run; without it the block is extracted here.

VIEW_DIR = $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift mbist
corner_role = $(firstword $(subst _, ,$(1)))
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef

VIEWS = $(VIEW_DIR)/orbitar_wrs.lef $(VIEW_DIR)/lef_check.txt $(VIEW_DIR)/abstract_check.txt \
    $(VIEW_DIR)/orbitar_wrs.v $(VIEW_DIR)/orbitar_wrs_pg.v $(VIEW_DIR)/orbitar_wrs.gds \
    $(VIEW_DIR)/orbitar_wrs_pins.csv $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/orbitar_wrs_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/orbitar_wrs_$(corner).spef $(VIEW_DIR)/orbitar_wrs_$(corner).lib)

.PHONY: views handoff check-timing-model
views: $(VIEWS)

# Abstract, finished with antenna values and pin cut-outs in the obstructions
$(VIEW_DIR)/abstract.lef: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	VIEW=lef $(OPENROAD_RUN) -log $(BUILD)/logs/view_lef.log flow/views.tcl
$(VIEW_DIR)/port_nets.txt: $(VIEW_DIR)/abstract.lef
	test -f $@
$(VIEW_DIR)/orbitar_wrs.lef: scripts/abstract_lef.py $(VIEW_DIR)/abstract.lef $(VIEW_DIR)/port_nets.txt | $(VENV_READY)
	$(PYTHON) scripts/abstract_lef.py --abstract $(VIEW_DIR)/abstract.lef --ports $(VIEW_DIR)/port_nets.txt \
	    --tech $(TECH_LEF) --cells $(CELL_LEFS) --out $@

# The abstract read back into OpenROAD beside the block, and into KLayout
# over the block's GDS
$(VIEW_DIR)/lef_check.txt: $(VIEW_DIR)/orbitar_wrs.lef flow/views.tcl
	rm -f $@
	VIEW=lef_check $(OPENROAD_RUN) -log $(BUILD)/logs/view_lef_check.log flow/views.tcl
$(VIEW_DIR)/abstract_check.txt: scripts/check_abstract.py $(VIEW_DIR)/orbitar_wrs.lef $(BUILD)/final.gds
	rm -f $@
	$(KLAYOUT) -zz -r scripts/check_abstract.py -rd lef=$(VIEW_DIR)/orbitar_wrs.lef -rd tech=$(TECH_LEF) \
	    -rd gds=$(BUILD)/final.gds -rd map=$(PLATFORM_DIR)/sg13g2.map -rd top=orbitar_wrs -rd report=$@
	test -f $@

# Netlists, GDS and pin order
$(VIEW_DIR)/orbitar_wrs.v: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	VIEW=netlist $(OPENROAD_RUN) -log $(BUILD)/logs/view_netlist.log flow/views.tcl
$(VIEW_DIR)/orbitar_wrs_pg.v: $(VIEW_DIR)/orbitar_wrs.v
	test -f $@
$(VIEW_DIR)/orbitar_wrs.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@
$(VIEW_DIR)/orbitar_wrs_pins.csv: scripts/pin_order.tcl flow/settings.tcl $(BUILD)/final.odb
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	ODB=$(BUILD)/final.odb OUT=$@ $(OPENROAD_RUN) -log $(BUILD)/logs/view_pins.log scripts/pin_order.tcl

# Parasitics of each corner, extracted as the sign-off does it. The stamp
# follows the source's path and content, so naming another SPEF copies it
# again.
$(VIEW_DIR)/extracted_slow.spef: $(BUILD)/final.odb flow/views.tcl flow/extraction.tcl
	@mkdir -p $(VIEW_DIR) $(BUILD)/logs
	VIEW=extract $(OPENROAD_RUN) -log $(BUILD)/logs/view_extract.log flow/views.tcl
$(VIEW_DIR)/extracted_typ.spef $(VIEW_DIR)/extracted_fast.spef: $(VIEW_DIR)/extracted_slow.spef
	test -f $@

define view_corner
$(BUILD)/stamps/view_spef_$(2).hash: $(or $(VIEW_SPEF_$(2)),$(VIEW_DIR)/extracted_$(2).spef)
$(VIEW_DIR)/orbitar_wrs_$(1).spef: $(BUILD)/stamps/view_spef_$(2).hash
	cp $(or $(VIEW_SPEF_$(2)),$(VIEW_DIR)/extracted_$(2).spef) $$@
$(VIEW_DIR)/orbitar_wrs_$(1).lib: $(VIEW_DIR)/orbitar_wrs_$(1).spef $(VIEW_DIR)/orbitar_wrs_func_model.sdc flow/views.tcl
	VIEW=lib CORNER=$(2) $$(OPENROAD_RUN) -log $(BUILD)/logs/view_lib_$(2).log flow/views.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner),$(call corner_role,$(corner)))))

# Constraints of each mode, their port budgets resolved on the slow corner's
# parasitics. The func session also writes the model's copy.
$(VIEW_DIR)/orbitar_wrs_%.sdc: $(VIEW_DIR)/orbitar_wrs_slow_1p08V_125C.spef flow/views.tcl $(SDC_FILES)
	VIEW=sdc MODE=$* CORNER=slow $(OPENROAD_RUN) -log $(BUILD)/logs/view_sdc_$*.log flow/views.tcl
$(VIEW_DIR)/orbitar_wrs_func_model.sdc: $(VIEW_DIR)/orbitar_wrs_func.sdc
	test -f $@

# Committed copies of the views that the chip team reads, checked first
HANDOFF_VIEWS = $(VIEW_DIR)/orbitar_wrs.lef $(VIEW_DIR)/orbitar_wrs_pins.csv \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/orbitar_wrs_$(corner).lib)

HANDOFF_DIR ?= handoff

handoff: views | $(VENV_READY)
	$(PYTHON) scripts/handoff.py --to $(HANDOFF_DIR) $(HANDOFF_VIEWS)

# The virus IR maps, from make ir-map on a sign-off run's voltage files
.PHONY: handoff-maps
handoff-maps:
	for rail in VDD VSS; do cp $(BUILD)/reports/ir_$$rail.png $(HANDOFF_DIR)/orbitar_wrs_ir_virus_$$rail.png || exit 1; done

# Liberty models of the slow and fast corners against STA on the routed
# block, with the same parasitics and clocks and TIMING_MODEL_LOAD (pF) on
# every output. TIMING_MODEL_LIB_<slow|fast> may name another model to
# compare, such as an edited copy.
TIMING_MODEL_CORNERS = slow_1p08V_125C fast_1p32V_m40C
TIMING_MODEL_LOAD = 0.020

check-timing-model: $(foreach corner,$(TIMING_MODEL_CORNERS),$(BUILD)/reports/timing_model_$(corner).txt)

$(BUILD)/reports/timing_model_%.txt: $(VIEW_DIR)/orbitar_wrs_%.lib $(VIEW_DIR)/orbitar_wrs_%.spef \
    $(VIEW_DIR)/orbitar_wrs_func_model.sdc scripts/check_timing_model.tcl scripts/check_timing_model.py FORCE | $(VENV_READY)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	rm -f $@
	ODB=$(BUILD)/final.odb CORNER=$(call corner_role,$*) SPEF=$(VIEW_DIR)/orbitar_wrs_$*.spef \
	    SDC=$(VIEW_DIR)/orbitar_wrs_func_model.sdc LOAD=$(TIMING_MODEL_LOAD) OUT=$(BUILD)/reports/timing_model_$*.sta \
	    $(OPENROAD_RUN) -log $(BUILD)/logs/timing_model_$*.log scripts/check_timing_model.tcl
	$(PYTHON) scripts/check_timing_model.py --lib $(or $(TIMING_MODEL_LIB_$(call corner_role,$*)),$(VIEW_DIR)/orbitar_wrs_$*.lib) \
	    --sta $(BUILD)/reports/timing_model_$*.sta --load $(TIMING_MODEL_LOAD) --report $@

# ---------------------------------------------------------------------------
# Formal check of the four-lane gather: lane 2's tap b never reaches window
# word 8 while STEP keeps to the CSR's write check, by k-induction on a copy
# of the sources with the derivative's patches. formal-gather-bad widens
# STEP_MAX in its own copy (formal/step_wide.patch) and passes only when the
# same property fails there, with its counterexample trace.

SBY ?= sby
FORMAL_BUILD = build/formal
FORMAL_RUN = $(FORMAL_BUILD)/gather_offset

.PHONY: formal-gather formal-gather-bad
formal-gather:
	@mkdir -p $(FORMAL_BUILD)
	python3 eco/make_source.py $(foreach patch,$(LANES4_PATCHES),--patch $(patch)) --out $(FORMAL_BUILD)/src
	$(SBY) -f --prefix $(FORMAL_RUN) formal/gather_offset.sby prove
	grep -q '^PASS' $(FORMAL_RUN)_prove/status

formal-gather-bad:
	@mkdir -p $(FORMAL_BUILD)
	python3 eco/make_source.py $(foreach patch,$(LANES4_PATCHES) formal/step_wide.patch,--patch $(patch)) --out $(FORMAL_BUILD)/wide
	$(SBY) -f --prefix $(FORMAL_RUN) formal/gather_offset.sby wide
	grep -q '^FAIL' $(FORMAL_RUN)_wide/status
	grep 'failed assertion gather_offset.index_b_bit3 ' $(FORMAL_RUN)_wide/logfile.txt
	grep 'counterexample trace' $(FORMAL_RUN)_wide/logfile.txt
