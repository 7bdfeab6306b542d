# Sign-off of both levels

SIGNOFF_BUILD ?= $(BUILD)/signoff
OWN_CHECKS ?= $(BUILD)/own_checks
OWN_SUMMARY = $(OWN_CHECKS)/summary

# Final views of each level
TILE_FINAL ?= $(TILE_BUILD)/final
TILE_ODB ?= $(TILE_FINAL)/sqrd_tile.odb
TILE_NETLIST ?= $(TILE_FINAL)/sqrd_tile.v
TILE_SPEF ?= $(TILE_FINAL)/sqrd_tile.spef
TILE_CHAINS ?= $(TILE_BUILD)/place/scan_chains.txt
TILE_SYNTH ?= $(TILE_BUILD)/synth/sqrd_tile.v
TILE_VIEWS ?= $(TILE_BUILD)/views
TOP_FINAL ?= $(TOP_BUILD)/final
TOP_ODB ?= $(TOP_FINAL)/sqrd_top.odb
TOP_NETLIST ?= $(TOP_FINAL)/sqrd_top.v
TOP_SPEF ?= $(TOP_FINAL)/sqrd_top.spef
TOP_CHAINS ?= $(TOP_BUILD)/place/scan_chains.txt
TOP_SYNTH ?= $(TOP_BUILD)/resynth/synth/sqrd_top.v

# Give FOUR_STATE_TILES = netlist to simulate the top's netlist with the tile's (15 minutes, 7 GB) in place of its RTL
FOUR_STATE_TILES ?= rtl

OWN_SUMMARY_NAMES := 01_signoff_tile 02_signoff_top 03_layer_loop 04_four_state_tile_rtl 05_four_state_tile_synth 06_four_state_top_rtl \
	07_four_state_top_synth 08_vt_mix_tile 09_vt_mix_top 10_channels 11_clock_tree_tile 12_clock_tree_top 13_scan_shift_tile \
	14_scan_shift_top 15_flat_timing
OWN_CHECK_TARGETS := check-layer-loop check-four-state check-vt-mix check-channels check-clock-tree check-scan-shift check-flat-timing

.PHONY: signoff signoff-levels signoff-tile-run signoff-top-run own-checks $(OWN_CHECK_TARGETS)

# Pin the thread counts of a release run, since the router's result depends on them
SIGNOFF_THREADS ?= 6
SIGNOFF_ROUTE_THREADS ?= 12
SIGNOFF_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) THREADS=$(SIGNOFF_THREADS) ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS)

# Build both levels, run every check, carry on past a failure, and fail at the end
# The tile's sign-off runs beside the top's flow, and the own checks beside the top's sign-off, which keeps each pair under 48 GB.
signoff:
	@rm -rf $(OWN_SUMMARY)
	@mkdir -p $(OWN_SUMMARY)
	status=0; \
	$(SIGNOFF_MAKE) tile-views || status=1; \
	$(SIGNOFF_MAKE) top-final & top=$$!; \
	$(SIGNOFF_MAKE) -k signoff-tile-run || status=1; \
	wait $$top || status=1; \
	$(SIGNOFF_MAKE) -k -j1 $(OWN_CHECK_TARGETS) & checks=$$!; \
	$(SIGNOFF_MAKE) -k signoff-top-run || status=1; \
	wait $$checks || status=1; \
	echo "make signoff: summary"; \
	for name in $(OWN_SUMMARY_NAMES); do \
		if [ -f $(OWN_SUMMARY)/$$name.txt ]; then cat $(OWN_SUMMARY)/$$name.txt; else echo "$$name: stopped without a figure FAIL"; status=1; fi; \
	done; \
	exit $$status

own-checks: $(OWN_CHECK_TARGETS)

# The sign-off command, the tile first
signoff-tile-run:
	@mkdir -p $(OWN_SUMMARY)
	signoff run signoff/sqrd_tile.toml -D build=$(TILE_BUILD) --out $(SIGNOFF_BUILD)/sqrd_tile -j $(THREADS) \
		| tee $(OWN_CHECKS)/signoff_tile.log; \
	status=$${PIPESTATUS[0]}; \
	echo "signoff sqrd_tile $$(tail -n 1 $(OWN_CHECKS)/signoff_tile.log)" > $(OWN_SUMMARY)/01_signoff_tile.txt; \
	exit $$status

signoff-top-run:
	@mkdir -p $(OWN_SUMMARY)
	signoff run signoff/sqrd_top.toml -D build=$(TOP_BUILD) -D tile_views=$(TILE_VIEWS) -D tile_gds=$(TILE_FINAL)/sqrd_tile.gds \
		-D tile_report=$(SIGNOFF_BUILD)/sqrd_tile/report.json --out $(SIGNOFF_BUILD)/sqrd_top -j $(THREADS) | tee $(OWN_CHECKS)/signoff_top.log; \
	status=$${PIPESTATUS[0]}; \
	echo "signoff sqrd_top $$(tail -n 1 $(OWN_CHECKS)/signoff_top.log)" > $(OWN_SUMMARY)/02_signoff_top.txt; \
	exit $$status

# Layer loop of the schedule
check-layer-loop:
	@mkdir -p $(OWN_SUMMARY)
	$(PYTHON) scripts/layer_loop --out $(OWN_CHECKS)/layer_loop --summary $(OWN_SUMMARY)/03_layer_loop.txt

# Four-state reset simulation on the RTL and the synthesized netlists
check-four-state:
	@mkdir -p $(OWN_SUMMARY)
	status=0; \
	$(PYTHON) scripts/four_state tile --out $(OWN_CHECKS)/four_state/tile_rtl --summary $(OWN_SUMMARY)/04_four_state_tile_rtl.txt \
		|| status=1; \
	$(PYTHON) scripts/four_state tile --netlist $(TILE_SYNTH) --out $(OWN_CHECKS)/four_state/tile_synth \
		--summary $(OWN_SUMMARY)/05_four_state_tile_synth.txt \
		|| status=1; \
	$(PYTHON) scripts/four_state top --out $(OWN_CHECKS)/four_state/top_rtl --summary $(OWN_SUMMARY)/06_four_state_top_rtl.txt \
		|| status=1; \
	$(PYTHON) scripts/four_state top --netlist $(TOP_SYNTH) $(if $(filter netlist,$(FOUR_STATE_TILES)),--tile-netlist $(TILE_SYNTH)) \
		--out $(OWN_CHECKS)/four_state/top_synth \
		--summary $(OWN_SUMMARY)/07_four_state_top_synth.txt \
		|| status=1; \
	exit $$status

# Threshold voltage mix of each level's final database
check-vt-mix:
	@mkdir -p $(OWN_SUMMARY)
	status=0; \
	$(PYTHON) scripts/vt_mix $(TILE_ODB) --report $(OWN_CHECKS)/vt_mix_tile.txt --summary $(OWN_SUMMARY)/08_vt_mix_tile.txt \
		|| status=1; \
	$(PYTHON) scripts/vt_mix $(TOP_ODB) --report $(OWN_CHECKS)/vt_mix_top.txt --summary $(OWN_SUMMARY)/09_vt_mix_top.txt \
		|| status=1; \
	exit $$status

# Channels between tiles and utilization
check-channels:
	@mkdir -p $(OWN_SUMMARY)
	$(PYTHON) scripts/channels --tile $(TILE_ODB) --top $(TOP_ODB) --out $(OWN_CHECKS)/channels --summary $(OWN_SUMMARY)/10_channels.txt

# Clock trees at SS, TT and FF
check-clock-tree:
	@mkdir -p $(OWN_SUMMARY)
	status=0; \
	$(PYTHON) scripts/clock_tree tile $(TILE_ODB) --spef $(TILE_SPEF) --out $(OWN_CHECKS)/clock_tree/tile --threads $(THREADS) \
		--summary $(OWN_SUMMARY)/11_clock_tree_tile.txt \
		|| status=1; \
	$(PYTHON) scripts/clock_tree top $(TOP_ODB) --spef $(TOP_SPEF) --tile-views $(TILE_VIEWS) --out $(OWN_CHECKS)/clock_tree/top \
		--threads $(THREADS) --summary $(OWN_SUMMARY)/12_clock_tree_top.txt \
		|| status=1; \
	exit $$status

# Scan shift through every chain of the final netlists
check-scan-shift:
	@mkdir -p $(OWN_SUMMARY)
	status=0; \
	$(PYTHON) scripts/scan_shift tile $(TILE_NETLIST) --chains $(TILE_CHAINS) --out $(OWN_CHECKS)/scan_shift/tile \
		--summary $(OWN_SUMMARY)/13_scan_shift_tile.txt \
		|| status=1; \
	$(PYTHON) scripts/scan_shift top $(TOP_NETLIST) --chains $(TOP_CHAINS) --tile-netlist $(TILE_NETLIST) --tile-chains $(TILE_CHAINS) \
		--out $(OWN_CHECKS)/scan_shift/top --summary $(OWN_SUMMARY)/14_scan_shift_top.txt \
		|| status=1; \
	exit $$status

# Flat timing of the top with every tile, in both modes at SS and FF
check-flat-timing:
	@mkdir -p $(OWN_SUMMARY)
	$(PYTHON) scripts/flat_timing --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) --tile-netlist $(TILE_NETLIST) --tile-spef $(TILE_SPEF) \
		--out $(OWN_CHECKS)/flat_timing --threads $(THREADS) --summary $(OWN_SUMMARY)/15_flat_timing.txt
