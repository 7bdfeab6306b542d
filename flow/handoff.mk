# Hand-off views

HANDOFF ?= $(BUILD)/handoff
HANDOFF_STAGES ?= tile-final tile-views top-final
HANDOFF_TILE = $(HANDOFF)/sqrd_tile
HANDOFF_TOP = $(HANDOFF)/sqrd_top
HANDOFF_ENV = HANDOFF_LIB=$(HANDOFF)/lib FLOW_TILE_VIEWS=$(TOP_VIEWS) THREADS=$(THREADS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner)_kit_rc.spef)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
HANDOFF_TILE_SETTINGS = $(TILE_SETTINGS_FINAL) flow/lib/asap7.tcl flow/top/procs.tcl
HANDOFF_TOP_SETTINGS = $(call TOP_SETTINGS,$(TOP_STAGES_final)) flow/lib/asap7.tcl flow/lib/views.tcl flow/top/procs.tcl $(TOP_SRAM)

.PHONY: handoff

# Views of both levels for chip integration, their constraints read back, and the manifest
# Give HANDOFF_STAGES= to take the final stages as they stand.
handoff: $(HANDOFF_STAGES)
	$(RUN_STAGE) files --dir $(HANDOFF_TILE) \
		--inputs $(addprefix $(TILE_FINAL)/sqrd_tile.,gds v spef) $(TILE_VIEWS)/sqrd_tile.lef $(addprefix $(TILE_VIEWS)/,$(call HANDOFF_LIBERTY,sqrd_tile)) \
		--outputs sqrd_tile.gds sqrd_tile.v sqrd_tile.lef $(call HANDOFF_LIBERTY,sqrd_tile) $(call HANDOFF_SPEF,sqrd_tile) \
		-- bash -c 'cp $(addprefix $(TILE_FINAL)/sqrd_tile.,gds v) $(TILE_VIEWS)/sqrd_tile.lef $(addprefix $(TILE_VIEWS)/,$(call HANDOFF_LIBERTY,sqrd_tile)) $(HANDOFF_TILE)/ && \
			for spef in $(call HANDOFF_SPEF,sqrd_tile); do cp $(TILE_FINAL)/sqrd_tile.spef $(HANDOFF_TILE)/$$spef || exit 1; done'
	$(RUN_STAGE) sdc --dir $(HANDOFF_TILE) \
		--inputs $(TILE_FINAL)/sqrd_tile.odb $(TILE_FINAL)/sqrd_tile.spef $(TILE_SDC) flow/handoff/sdc.tcl $(HANDOFF_TILE_SETTINGS) \
		--outputs sqrd_tile_func.sdc sqrd_tile_shift.sdc $(TOOL_VERSIONS) \
		-- bash -c 'for mode in func shift; do \
			echo "sdc: sqrd_tile in $$mode"; \
			$(HANDOFF_ENV) HANDOFF_LEVEL=tile HANDOFF_FINAL=$(TILE_FINAL) HANDOFF_OUT=$(HANDOFF_TILE) SIGNOFF_MODE=$$mode $(OPENROAD) flow/handoff/sdc.tcl || exit 1; \
		done'
	$(RUN_STAGE) views --dir $(HANDOFF_TOP) \
		--inputs $(TOP_FINAL)/sqrd_top.odb $(TOP_FINAL)/sqrd_top.spef $(addprefix $(TOP_VIEWS)/,$(call HANDOFF_LIBERTY,sqrd_tile)) $(TOP_SDC) \
			flow/handoff/views.tcl $(HANDOFF_TOP_SETTINGS) \
		--outputs sqrd_top.lef sqrd_top.v $(call HANDOFF_LIBERTY,sqrd_top) $(TOOL_VERSIONS) --timeout 7200 \
		-- bash -c 'for corner in slow typical fast; do \
			echo "views: sqrd_top at $$corner"; \
			$(HANDOFF_ENV) HANDOFF_FINAL=$(TOP_FINAL) HANDOFF_OUT=$(HANDOFF_TOP) FLOW_CORNER=$$corner $(OPENROAD) flow/handoff/views.tcl || exit 1; \
		done'
	$(RUN_STAGE) files --dir $(HANDOFF_TOP) \
		--inputs $(TOP_FINAL)/sqrd_top.gds $(TOP_FINAL)/sqrd_top.spef \
		--outputs sqrd_top.gds $(call HANDOFF_SPEF,sqrd_top) \
		-- bash -c 'cp $(TOP_FINAL)/sqrd_top.gds $(HANDOFF_TOP)/ && \
			for spef in $(call HANDOFF_SPEF,sqrd_top); do cp $(TOP_FINAL)/sqrd_top.spef $(HANDOFF_TOP)/$$spef || exit 1; done'
	$(RUN_STAGE) sdc --dir $(HANDOFF_TOP) \
		--inputs $(TOP_FINAL)/sqrd_top.odb $(TOP_FINAL)/sqrd_top.spef $(TOP_TILE) $(TOP_VIEWS)/sqrd_tile_ff.lib $(TOP_SDC) flow/handoff/sdc.tcl $(HANDOFF_TOP_SETTINGS) \
		--outputs sqrd_top_func.sdc sqrd_top_shift.sdc $(TOOL_VERSIONS) --timeout 7200 \
		-- bash -c 'for mode in func shift; do \
			echo "sdc: sqrd_top in $$mode"; \
			$(HANDOFF_ENV) HANDOFF_LEVEL=top HANDOFF_FINAL=$(TOP_FINAL) HANDOFF_OUT=$(HANDOFF_TOP) SIGNOFF_MODE=$$mode $(OPENROAD) flow/handoff/sdc.tcl || exit 1; \
		done'
	$(RUN_STAGE) check --dir $(HANDOFF) \
		--inputs $(foreach design,sqrd_tile sqrd_top,$(addprefix $(HANDOFF)/$(design)/$(design),.v _func.sdc _shift.sdc _ss.lib _ff.lib _ss_kit_rc.spef _ff_kit_rc.spef)) \
			flow/handoff/check_sdc.tcl flow/lib/asap7.tcl \
		--outputs sdc_check.txt \
		-- bash -c 'rm -f $(HANDOFF)/sdc_check.txt; for design in sqrd_tile sqrd_top; do for mode in func shift; do \
			echo "check: $$design in $$mode"; \
			HANDOFF_LIB=$(HANDOFF)/lib HANDOFF_FLAVOURS="RVT LVT SLVT" HANDOFF_DESIGN=$$design HANDOFF_OUT=$(HANDOFF)/$$design HANDOFF_MODE=$$mode \
				HANDOFF_REPORT=$(HANDOFF)/sdc_check.txt sta -no_init -no_splash -exit -threads $(THREADS) flow/handoff/check_sdc.tcl || exit 1; \
		done; done'
	@cat $(HANDOFF)/sdc_check.txt
	$(PYTHON) scripts/vt_mix $(TILE_FINAL)/sqrd_tile.odb --max-slvt 28 --min-rvt 30 --units cmac 'cordic[[]0]*' 'cordic[[]1]*' store 'sequencer*' \
		--report $(HANDOFF_TILE)/sqrd_tile_vt_mix.txt
	$(PYTHON) scripts/vt_mix $(TOP_FINAL)/sqrd_top.odb --max-slvt 28 --min-rvt 30 --report $(HANDOFF_TOP)/sqrd_top_vt_mix.txt
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF)
