# Top flow

TOP_BUILD ?= $(BUILD)/sqrd_top
TOP_VIEWS ?= $(BUILD)/sqrd_tile/views
TOP_CONFIG := flow/top/config.tcl
TOP_SETTINGS = $(TOP_CONFIG) $(foreach stage,$(1),flow/top/settings/$(stage).tcl)

# Hash each stage's settings and those of the stages before it, so that an edit reruns only the stages that read it
TOP_STAGES_cts := synth floorplan place cts
TOP_STAGES_route := $(TOP_STAGES_cts) route
TOP_STAGES_eco := $(TOP_STAGES_route) eco
TOP_STAGES_eco_clock := $(TOP_STAGES_eco)
TOP_STAGES_patch := $(TOP_STAGES_eco) patch
TOP_STAGES_patch_hold := $(TOP_STAGES_patch)
TOP_STAGES_patch_setup := $(TOP_STAGES_patch) patch_setup
TOP_STAGES_patch_logic := $(TOP_STAGES_patch_setup) patch_logic
TOP_STAGES_patch_flavour := $(TOP_STAGES_patch_logic) patch_flavour
TOP_STAGES_final := $(TOP_STAGES_eco) final
TOP_SDC := constraints/sqrd_top.sdc
TOP_SRAM := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
TOP_TILE := $(TOP_VIEWS)/sqrd_tile.lef $(TOP_VIEWS)/sqrd_tile_ss.lib
TOP_LIBRARY := flow/top/procs.tcl flow/top/scan.tcl flow/lib/asap7.tcl flow/lib/scan.tcl flow/lib/report.tcl

# Take the top's RTL from its design file, leaving out the tile's own modules, which the top reads as a black box
TOP_RTL = $(shell $(PYTHON) -c 'import json; top = json.load(open("designs/sqrd_top.json"))["files"]; tile = json.load(open("designs/sqrd_tile.json"))["files"]; print(" ".join(f for f in top if f not in tile or f.startswith("rtl/common/")))')

TOP_ENV = FLOW_BUILD=$(TOP_BUILD) FLOW_TILE_VIEWS=$(TOP_VIEWS) FLOW_TILE_LIB=$(TOP_VIEWS)/sqrd_tile_ss.lib THREADS=$(THREADS)
TOP_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF)/fakeram7_128x64.lef $(abspath $(TOP_VIEWS))/sqrd_tile.lef

.PHONY: top-synth top-floorplan top-place top-early top-cts top-route top-eco top-eco-clock top-patch top-patch-hold top-patch-setup top-patch-logic top-patch-flavour top-resynth top-final top-signoff

# Synthesis of the RTL that the layout was built from, the tile and the SRAM as black boxes
# Take the current RTL without the logic patch, a git diff of the change that the patch_logic stage adds to the routed database, so that the change reruns no stage before that one.
TOP_LOGIC_PATCH := flow/top/patch_logic.diff
TOP_BASE_RTL = $(addprefix $(TOP_BUILD)/synth/rtl/,$(TOP_RTL))
TOP_SYNTH_INPUTS = designs/sqrd_top.json flow/top/synth.tcl $(call TOP_SETTINGS,synth) flow/lib/asap7.tcl flow/lib/synth.tcl flow/lib/abc_delay.script $(TOP_TILE) $(TOP_SRAM)
top-synth:
	$(RUN_STAGE) synth --dir $(TOP_BUILD)/synth \
		--inputs $(TOP_RTL) $(TOP_LOGIC_PATCH) $(TOP_SYNTH_INPUTS) \
		--outputs sqrd_top.v reports/stat.txt $(TOOL_VERSIONS) \
		-- bash -c 'rm -rf $(TOP_BUILD)/synth/rtl && mkdir -p $(TOP_BUILD)/synth/rtl && cp --parents $(TOP_RTL) $(TOP_BUILD)/synth/rtl && \
			patch -R -p1 --fuzz=0 --no-backup-if-mismatch -d $(TOP_BUILD)/synth/rtl < $(TOP_LOGIC_PATCH) && \
			$(TOP_ENV) FLOW_RTL="$(TOP_BASE_RTL)" yosys -c flow/top/synth.tcl'
	@grep -E "^ +[0-9]+ +(cells|[A-Za-z0-9_]*(DFF|SDF|ICG|sqrd_tile|fakeram)[A-Za-z0-9_]*)$$" $(TOP_BUILD)/synth/reports/stat.txt

# Synthesise the current RTL, against which the sign-off proves the patched layout
top-resynth: top-synth
	$(RUN_STAGE) resynth --dir $(TOP_BUILD)/resynth \
		--inputs $(TOP_RTL) $(TOP_SYNTH_INPUTS) \
		--outputs synth/sqrd_top.v synth/reports/stat.txt $(TOOL_VERSIONS) \
		-- bash -c '$(TOP_ENV) FLOW_BUILD=$(TOP_BUILD)/resynth FLOW_RTL="$(TOP_RTL)" yosys -c flow/top/synth.tcl'

# Floorplan, scan flops, pins, taps, power grid and bump sites, then the floorplan check
top-floorplan: top-synth
	$(RUN_STAGE) floorplan --dir $(TOP_BUILD)/floorplan \
		--inputs $(TOP_BUILD)/synth/sqrd_top.v flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/bumps.tcl flow/top/check_floorplan.tcl \
			$(call TOP_SETTINGS,synth floorplan) $(TOP_LIBRARY) $(TOP_TILE) $(TOP_SRAM) \
		--outputs sqrd_top.odb sqrd_top.def bump_sites.toml reports/check.txt $(TOOL_VERSIONS) \
		-- bash -c '$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl && \
			$(TOP_ENV) FLOW_CHECK_DB=$(TOP_BUILD)/floorplan/sqrd_top.odb $(OPENROAD) flow/top/check_floorplan.tcl > $(TOP_BUILD)/floorplan/reports/check.txt; \
			status=$$?; cat $(TOP_BUILD)/floorplan/reports/check.txt; exit $$status'
	@grep -E "^(PASS|FAIL|check_floorplan)" $(TOP_BUILD)/floorplan/reports/check.txt
	@cmp -s $(TOP_BUILD)/floorplan/bump_sites.toml signoff/sqrd_top.bumps.toml || \
		{ echo "top-floorplan: the bump sites differ from signoff/sqrd_top.bumps.toml; copy $(TOP_BUILD)/floorplan/bump_sites.toml there"; exit 1; }

# Placement, repair and timing at the slow corner, then the picture and the report check
top-place: top-floorplan
	$(RUN_STAGE) place --dir $(TOP_BUILD)/place \
		--inputs $(TOP_BUILD)/floorplan/sqrd_top.odb flow/top/place.tcl flow/top/picture.py flow/top/check_place.py $(TOP_SDC) \
			$(call TOP_SETTINGS,synth floorplan place) $(TOP_LIBRARY) $(TOP_TILE) $(TOP_SRAM) \
		--outputs sqrd_top.odb sqrd_top.def sqrd_top.png scan_chains.txt reports/setup_paths.txt reports/wns.txt reports/tns.txt reports/check.txt $(TOOL_VERSIONS) \
		-- bash -c '$(TOP_ENV) $(OPENROAD) flow/top/place.tcl && \
			$(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/place/sqrd_top.def $(TOP_BUILD)/place/sqrd_top.png $(TOP_LEFS) && \
			$(PYTHON) flow/top/check_place.py $(TOP_BUILD)/place/reports > $(TOP_BUILD)/place/reports/check.txt; \
			status=$$?; cat $(TOP_BUILD)/place/reports/check.txt; exit $$status'
	@cat $(TOP_BUILD)/place/reports/check.txt $(TOP_BUILD)/place/reports/floorplan.txt

# Constraints and taps before routing
top-early: top-place
	$(RUN_STAGE) early --dir $(TOP_BUILD)/early_stage \
		--inputs $(TOP_BUILD)/place/sqrd_top.odb $(TOP_SDC) signoff/sqrd_top.toml signoff/sqrd_top.limits.toml designs/sqrd_top.json $(TOP_TILE) \
		--outputs ../early/report.json $(TOOL_VERSIONS) \
		-- signoff run signoff/sqrd_top.toml -D build=$(TOP_BUILD) -D tile_views=$(TOP_VIEWS) --early $(TOP_BUILD)/place/sqrd_top.odb --out $(TOP_BUILD)/early -j $(THREADS)
	@tail -3 $(TOP_BUILD)/early_stage/early.log

TOP_CORNER_VIEWS := $(TOP_VIEWS)/sqrd_tile.lef $(TOP_VIEWS)/sqrd_tile_ss.lib $(TOP_VIEWS)/sqrd_tile_ff.lib
TOP_STAGE_INPUTS := $(TOP_SDC) $(TOP_LIBRARY) flow/top/clock_tree.tcl $(TOP_CORNER_VIEWS) $(TOP_SRAM) flow/top/picture.py flow/top/check_stage.py
TOP_TILE_GDS ?= $(wildcard $(BUILD)/sqrd_tile/final/sqrd_tile.gds)
TOP_CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

# Run one stage of the top after placement: the script, any further command, the picture and the report check, under the stage's own name or another's
define top_stage
	$(RUN_STAGE) $(1) --dir $(TOP_BUILD)/$(1) \
		--inputs $(TOP_BUILD)/$(2)/sqrd_top.odb flow/top/$(1).tcl $(call TOP_SETTINGS,$(TOP_STAGES_$(1))) $(TOP_STAGE_INPUTS) $(3) \
		--outputs sqrd_top.odb sqrd_top.png reports/check.txt $(4) $(TOOL_VERSIONS) --timeout 14400 \
		-- bash -c '$(TOP_ENV) $(if $(filter route eco eco_clock patch patch_hold patch_logic,$(1)),THREADS=$(ROUTE_THREADS)) $(OPENROAD) flow/top/$(1).tcl && $(5) \
			$(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/$(1)/sqrd_top.def $(TOP_BUILD)/$(1)/sqrd_top.png $(TOP_LEFS) && \
			$(PYTHON) flow/top/check_stage.py $(or $(6),$(1)) $(TOP_BUILD)/$(1)/reports > $(TOP_BUILD)/$(1)/reports/check.txt; \
			status=$$?; cat $(TOP_BUILD)/$(1)/reports/check.txt; exit $$status'
	@cat $(TOP_BUILD)/$(1)/reports/check.txt
endef

# Clock tree, repair at the slow and fast corners
top-cts: top-place
	$(call top_stage,cts,place,,sqrd_top.def reports/clocks.txt reports/tile_arrivals.txt reports/sram_arrivals.txt)

# Global and detailed routing to M7
top-route: top-cts
	$(call top_stage,route,cts,,sqrd_top.def reports/global_route.txt reports/drc_count.txt)

# Repair on extracted wires, then route the touched nets again
TOP_ECO_INPUTS = flow/lib/eco.tcl flow/lib/eco_hold.tcl flow/top/extract.tcl flow/top/trim.tcl
top-eco: top-route
	$(call top_stage,eco,route,$(TOP_ECO_INPUTS),sqrd_top.def)

# Split the clock leaves over the slew limit and patch the hold left, on the first ECO's extracted wires
top-eco-clock: top-eco
	$(call top_stage,eco_clock,eco,flow/top/eco.tcl $(TOP_ECO_INPUTS),sqrd_top.def)

# Patch what the sign-off still finds on the routed database, routing only the patched nets: port register skew and scan enable slew first, then hold
top-patch: top-eco-clock
	$(call top_stage,patch,eco_clock,flow/lib/eco_patch.tcl $(TOP_ECO_INPUTS),sqrd_top.def reports/port_skew.txt,,eco)

top-patch-hold: top-patch
	$(call top_stage,patch_hold,patch,flow/top/patch.tcl flow/lib/eco_patch.tcl $(TOP_ECO_INPUTS),sqrd_top.def reports/port_skew.txt,,eco)

# Win back setup by faster flavours where the patches' swaps took it under a margin, keeping every wire
top-patch-setup: top-patch-hold
	$(call top_stage,patch_setup,patch_hold,flow/lib/eco.tcl flow/lib/eco_patch.tcl $(TOP_BUILD)/patch_hold/sqrd_top.spef,sqrd_top.def reports/port_skew.txt,,eco)

# Add the logic patch to the routed database, routing only its nets
top-patch-logic: top-patch-setup
	$(call top_stage,patch_logic,patch_setup,$(TOP_LOGIC_PATCH) flow/lib/eco.tcl flow/lib/eco_patch.tcl $(TOP_ECO_INPUTS) $(TOP_BUILD)/patch_setup/sqrd_top.spef,sqrd_top.def reports/port_skew.txt,,eco)

# Set the flavours that the settings list on the logic patch's database, keeping every wire
top-patch-flavour: top-patch-logic
	$(call top_stage,patch_flavour,patch_logic,flow/lib/eco.tcl flow/lib/eco_patch.tcl $(TOP_BUILD)/patch_logic/sqrd_top.spef,sqrd_top.def reports/port_skew.txt,,eco)

# Stream the GDS, the SRAM left empty since fakeram ships no layout, and the tile too until its GDS exists
TOP_STREAM = $(PYTHON_EXE) flow/top/stream.py --def $(TOP_BUILD)/final/sqrd_top.def --top sqrd_top \
	--out $(TOP_BUILD)/final/sqrd_top.gds --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	$(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS) $(TOP_TILE_GDS)) \
	--allow-empty "fakeram7_.*" $(if $(TOP_TILE_GDS),,--allow-empty sqrd_tile)

# Fill, final views, extracted timing and the GDS
top-final: top-patch-flavour top-resynth
	$(call top_stage,final,patch_flavour,flow/lib/eco_patch.tcl flow/top/stream.py $(TOP_TILE_GDS),sqrd_top.def sqrd_top.v sqrd_top.gds reports/clocks.txt,$(TOP_STREAM) &&)

# Full sign-off of the top in its own build folder
top-signoff: top-final
	signoff run signoff/sqrd_top.toml -D build=$(TOP_BUILD) -D tile_views=$(TOP_VIEWS) $(if $(TOP_TILE_GDS),-D tile_gds=$(TOP_TILE_GDS)) --out $(TOP_BUILD)/signoff -j $(THREADS)
