# Grus-FME implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_PERIOD_PS := 1250
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD_FF := 3.898

PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PLATFORM_DIR PYTHON_EXE THREADS DONT_USE CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -python -exit
PYTHON := python3

RTL_FILES := rtl/fme_pkg.sv $(filter-out rtl/fme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LOAD_FILES := flow/load.tcl flow/checks.tcl

.PHONY: all clean FORCE
all: tile-final top-final

FORCE:

# A stage reruns when the hash of its inputs changes: its stamp is rewritten
# only then, so file dates alone never start it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Time and peak memory of each stage go to its log folder.
define run
	@mkdir -p $(@D)/logs $(@D)/reports
	/usr/bin/time -f '%e s, %M kB peak' -o $(@D)/logs/$(1).time $(2) 2>&1 | tee $(@D)/logs/$(1).log
	@echo "$(1): $$(cat $(@D)/logs/$(1).time)"
endef

# Stages of one level; $(1) is the level, $(2) its short name.
define level
$(1)_BUILD := build/$(1)
$(1)_CONFIG := flow/config/$(1).mk
$(1)_SDC := $$(filter-out %/abstract.sdc,$$(wildcard constraints/$(1)/*.sdc))

$$($(1)_BUILD)/stamps/synth: $$(RTL_FILES) flow/synth.tcl flow/clkgate_map.v $$($(1)_BLOCK_LIBS) FORCE
	$$(call stamp,$$(DONT_USE) $$(CLOCK_PERIOD_PS) $$($(1)_VT_ORDER) $$($(1)_SYNTH_HIERARCHY) $$($(1)_MACROS) $$($(1)_BLOCKS))
$$($(1)_BUILD)/1_synth.v: $$($(1)_BUILD)/stamps/synth
	$$(call run,1_synth,$$(YOSYS) -c flow/synth.tcl)

$$($(1)_BUILD)/stamps/floorplan: $$($(1)_BUILD)/1_synth.v $$(LOAD_FILES) flow/link.tcl flow/scan.py flow/floorplan.py flow/macros.py flow/pins.py $$($(1)_SDC) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_SLOW_LIBS) FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_CORE_UTILIZATION) $$($(1)_ASPECT_RATIO) $$($(1)_PIN_LAYER) $$($(1)_SUPPLY_PIN_LAYER) $$($(1)_MAX_ROUTING_LAYER) $$($(1)_SPINE_WIDTH) $$($(1)_TILE_CHANNEL) $$($(1)_NORTH_BAND) $$($(1)_MACROS) $$($(1)_BLOCKS))
$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/stamps/floorplan
	$$(call run,2_1_link,$$(OPENROAD) flow/link.tcl)
	$$(call run,2_2_scan_swap,$$(OPENROAD_PYTHON) flow/scan.py --swap --input $$($(1)_BUILD)/2_1_link.odb --output $$($(1)_BUILD)/2_1_scan.odb)
	$$(call run,2_3_floorplan,$$(OPENROAD_PYTHON) flow/floorplan.py)

$$($(1)_BUILD)/stamps/pdn: $$($(1)_BUILD)/2_floorplan.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) flow/pdn.tcl flow/pdn/$(1).tcl FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER))
$$($(1)_BUILD)/3_pdn.odb: $$($(1)_BUILD)/stamps/pdn
	$$(call run,3_pdn,$$(OPENROAD) flow/pdn.tcl)

$$($(1)_BUILD)/stamps/gpl: $$($(1)_BUILD)/3_pdn.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) flow/gpl.tcl FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_PLACE_DENSITY) $$($(1)_MAX_ROUTING_LAYER))
$$($(1)_BUILD)/4_gpl.odb: $$($(1)_BUILD)/stamps/gpl
	$$(call run,4_gpl,$$(OPENROAD) flow/gpl.tcl)

$$($(1)_BUILD)/stamps/place: $$($(1)_BUILD)/4_gpl.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) flow/place.tcl flow/image.tcl FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_MAX_ROUTING_LAYER) $$($(1)_IMAGE_RESOLUTION) $$($(1)_BANK_BUFFER))
$$($(1)_BUILD)/5_place.odb: $$($(1)_BUILD)/stamps/place
	$$(call run,5_place,$$(OPENROAD) flow/place.tcl)
	$$(call run,5_image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=5_place IMAGE_NAME=place $$(OPENROAD) flow/image.tcl)

$$($(1)_BUILD)/stamps/cts: $$($(1)_BUILD)/5_place.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) $$($(1)_BLOCK_FAST_LIBS) flow/cts.tcl flow/trunk.tcl flow/scan.py flow/cts_repair.tcl $$($(1)_BLOCK_LATENCY) FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_CTS_ROOT_BUFFER) $$($(1)_CTS_BUFFERS) $$($(1)_CTS_ARGS) $$($(1)_CTS_DELAY_BUFFER) $$($(1)_CTS_DELAY_STEP) $$($(1)_SETUP_MARGIN) $$($(1)_HOLD_MARGIN) $$($(1)_HOLD_BUFFER_PERCENT) $$($(1)_MAX_ROUTING_LAYER) $$($(1)_TRUNK_TAP_BUFFER) $$($(1)_TRUNK_STEP) $$($(1)_MACRO_CLOCK_BUFFER)$$(if $$($(1)_BLOCKS), $$($(1)_CTS_LATE_GATES) $$($(1)_CTS_GATE_SPAN)))
$$($(1)_BUILD)/6_cts.odb: $$($(1)_BUILD)/stamps/cts
	$$(call run,6_1_cts,env CORNERS="slow fast" $$(OPENROAD) flow/cts.tcl)
	$$(call run,6_2_scan_stitch,$$(OPENROAD_PYTHON) flow/scan.py --stitch --input $$($(1)_BUILD)/6_1_tree.odb --output $$($(1)_BUILD)/6_2_scan.odb)
	$$(call run,6_3_cts_repair,env CORNERS="slow fast" $$(OPENROAD) flow/cts_repair.tcl)

$$($(1)_BUILD)/stamps/grt: $$($(1)_BUILD)/6_cts.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) $$($(1)_BLOCK_FAST_LIBS) flow/grt.tcl $$(if $$($(1)_BLOCKS),flow/grt_trunk.tcl flow/trunk.tcl flow/grt_hold.tcl $$($(1)_BLOCK_LATENCY)) FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_ROUTING_ADJUSTMENT) $$($(1)_ROUTE_TOP_LAYER) $$($(1)_ALLOW_CONGESTION) $$($(1)_SETUP_MARGIN) $$($(1)_HOLD_MARGIN) $$($(1)_HOLD_BUFFER_PERCENT) $$($(1)_MAX_ROUTING_LAYER) $$($(1)_GRT_HOLD_REPAIR) $$($(1)_CLOCK_BOTTOM_LAYER)$$(if $$($(1)_BLOCKS), $$($(1)_GRT_HOLD_MARGIN) $$($(1)_GRT_HOLD_ROUNDS) $$($(1)_HOLD_DELAY_CELLS)))
$$($(1)_BUILD)/7_grt.odb: $$($(1)_BUILD)/stamps/grt
	$$(if $$($(1)_BLOCKS),$$(call run,7_1_trunk,env CORNERS="slow fast" $$(OPENROAD) flow/grt_trunk.tcl))
	$$(call run,7_grt,env CORNERS="slow fast" GRT_INPUT=$$(if $$($(1)_BLOCKS),6_4_trunk,6_cts) $$(OPENROAD) flow/grt.tcl)

$$($(1)_BUILD)/stamps/route: $$($(1)_BUILD)/7_grt.odb $$(LOAD_FILES) $$($(1)_SDC) flow/route.tcl FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_ROUTE_TOP_LAYER) $$($(1)_DETAILED_ROUTE_ITERATIONS) $$($(1)_CLOCK_BOTTOM_LAYER))
$$($(1)_BUILD)/8_route.odb: $$($(1)_BUILD)/stamps/route
	$$(call run,8_route,$$(OPENROAD) flow/route.tcl)

$$($(1)_BUILD)/stamps/eco: $$($(1)_BUILD)/8_route.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) $$($(1)_BLOCK_FAST_LIBS) flow/eco.tcl flow/extract.tcl FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_ECO_HOLD_MARGIN))
$$($(1)_BUILD)/8_eco.odb: $$($(1)_BUILD)/stamps/eco
	$$(call run,8_1_extract,env EXTRACT_INPUT=8_route $$(OPENROAD) flow/extract.tcl)
	$$(call run,8_eco,env CORNERS="slow fast" ECO_INPUT=8_route ECO_OUTPUT=8_eco $$(OPENROAD) flow/eco.tcl)

# Cell ECO (ECO_CELLS = 1): clock leaves, slew, setup swaps and hold delay
# cells, planned from the extracted parasitics, then one incremental global
# route and one detailed route (flow/eco_cells.tcl).
$(1)_FINAL_INPUT := $$(if $$($(1)_ECO_CELLS),$$(if $$($(1)_ECO_FINAL_SWAPS),8_swap,8_fix),8_eco)
$$($(1)_BUILD)/stamps/fix: $$($(1)_BUILD)/8_eco.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) $$($(1)_BLOCK_FAST_LIBS) flow/eco_cells.tcl flow/eco_route.tcl FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_ECO_CLOCK_SLEW) $$($(1)_ECO_CLOCK_SLEW_PIN) $$($(1)_ECO_CLOCK_BUFFER) $$($(1)_ECO_CLOCK_BUFFER_SHIFT) $$($(1)_ECO_CLOCK_REACH) $$($(1)_ECO_SLEW_LIMIT) $$($(1)_ECO_SLEW_BUFFER) $$($(1)_ECO_SETUP_MARGIN) $$($(1)_ECO_CELL_HOLD_MARGIN) $$($(1)_HOLD_DELAY_CELLS) $$($(1)_ECO_NEIGHBOUR_UM) $$($(1)_ECO_CLEAR_WIRES) $$($(1)_ECO_CLOCK_LEAF_BUFFER) $$($(1)_ECO_CLOCK_WIRE_SLEW) $$($(1)_ECO_CLOCK_DELAY_PS) $$($(1)_CTS_DELAY_BUFFER) $$($(1)_ECO_PORT_SKEW_LIMIT) $$($(1)_ECO_PORT_CLOCK) $$($(1)_ECO_PORT_SKIP) $$($(1)_ROUTING_ADJUSTMENT) $$($(1)_ROUTE_TOP_LAYER) $$($(1)_CLOCK_BOTTOM_LAYER) $$($(1)_DETAILED_ROUTE_ITERATIONS))
$$($(1)_BUILD)/8_fix.odb: $$($(1)_BUILD)/stamps/fix
	$$(call run,8_2_eco_cells,env CORNERS="slow fast" ECO_LOG=$$(@D)/logs/8_2_eco_cells.log $$(OPENROAD) flow/eco_cells.tcl)

# threshold swaps once more on the cell ECO's extraction (ECO_FINAL_SWAPS = 1)
$$($(1)_BUILD)/stamps/swap: $$($(1)_BUILD)/8_fix.odb $$(LOAD_FILES) $$($(1)_SDC) $$($(1)_BLOCK_SLOW_LIBS) $$($(1)_BLOCK_FAST_LIBS) flow/eco.tcl flow/extract.tcl FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_ECO_HOLD_MARGIN) $$($(1)_ECO_SWAP_SETUP_MARGIN))
$$($(1)_BUILD)/8_swap.odb: $$($(1)_BUILD)/stamps/swap
	$$(call run,8_3_extract,env EXTRACT_INPUT=8_fix $$(OPENROAD) flow/extract.tcl)
	$$(call run,8_4_swap,env CORNERS="slow fast" ECO_INPUT=8_fix ECO_OUTPUT=8_swap ECO_SWAP_SETUP_MARGIN=$$($(1)_ECO_SWAP_SETUP_MARGIN) $$(OPENROAD) flow/eco.tcl)

$$($(1)_BUILD)/stamps/final: $$($(1)_BUILD)/$$($(1)_FINAL_INPUT).odb $$(LOAD_FILES) $$($(1)_SDC) flow/final.tcl flow/gds.sh flow/image.tcl $$($(1)_BLOCK_GDS) FORCE
	$$(call stamp,$$(THREADS) $$($(1)_VT_ORDER) $$($(1)_MAX_ROUTING_LAYER) $$($(1)_IMAGE_RESOLUTION) $$($(1)_BANK_BUFFER) $$($(1)_FINAL_INPUT))
$$($(1)_BUILD)/9_final.odb: $$($(1)_BUILD)/stamps/final
	$$(call run,9_final,env FINAL_INPUT=$$($(1)_FINAL_INPUT) $$(OPENROAD) flow/final.tcl)
	$$(call run,9_gds,flow/gds.sh)
	$$(call run,9_image,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=9_final IMAGE_NAME=final $$(OPENROAD) flow/image.tcl)

$$($(1)_BUILD)/stamps/check: $$($(1)_BUILD)/5_place.odb $$($(1)_BUILD)/2_floorplan.odb scripts/check_floorplan.py $$($(1)_CONFIG) FORCE
	$$(call stamp,)
$$($(1)_BUILD)/check.ok: $$($(1)_BUILD)/stamps/check
	$$(call run,check,$$(OPENROAD_PYTHON) scripts/check_floorplan.py)
	@touch $$@

$(2)-synth: $$($(1)_BUILD)/1_synth.v
$(2)-floorplan: $$($(1)_BUILD)/2_floorplan.odb
$(2)-pdn: $$($(1)_BUILD)/3_pdn.odb
$(2)-gpl: $$($(1)_BUILD)/4_gpl.odb
$(2)-place: $$($(1)_BUILD)/5_place.odb
$(2)-check: $$($(1)_BUILD)/check.ok
$(2)-cts: $$($(1)_BUILD)/6_cts.odb
$(2)-grt: $$($(1)_BUILD)/7_grt.odb
$(2)-route: $$($(1)_BUILD)/8_route.odb
$(2)-eco: $$($(1)_BUILD)/8_eco.odb
$(2)-fix: $$($(1)_BUILD)/8_fix.odb
$(2)-final: $$($(1)_BUILD)/9_final.odb
.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-gpl $(2)-place $(2)-check $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-fix $(2)-final

build/$(1)/%: export DESIGN = $(1)
build/$(1)/%: export BUILD_DIR = build/$(1)
build/$(1)/%: export OUT_DIR = build/$(1)
build/$(1)/%: export FLOW_SDC = constraints/$(1)/flow.sdc
build/$(1)/%: export RTL_FILES := $$(RTL_FILES)
$$(foreach name,$$(SETTINGS),$$(eval build/$(1)/%: export $$(name) = $$($(1)_$$(name))))
endef

# level settings, each copied under the level's prefix
SETTINGS := VT_ORDER SYNTH_HIERARCHY IMAGE_RESOLUTION BLOCKS BLOCK_LIBS BLOCK_LEFS MACROS CORE_UTILIZATION ASPECT_RATIO PIN_LAYER SUPPLY_PIN_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SPINE_WIDTH TILE_CHANNEL NORTH_BAND \
  CTS_ROOT_BUFFER CTS_BUFFERS CTS_ARGS CTS_DELAY_BUFFER CTS_DELAY_STEP SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT ALLOW_CONGESTION DETAILED_ROUTE_ITERATIONS BANK_BUFFER ROUTE_TOP_LAYER HOLD_BUFFER_PERCENT TRUNK_TAP_BUFFER TRUNK_STEP GRT_HOLD_REPAIR ECO_HOLD_MARGIN CLOCK_BOTTOM_LAYER MACRO_CLOCK_BUFFER GRT_HOLD_MARGIN GRT_HOLD_ROUNDS HOLD_DELAY_CELLS CTS_LATE_GATES CTS_GATE_SPAN \
  ECO_CELLS ECO_FINAL_SWAPS ECO_SWAP_SETUP_MARGIN ECO_CLOCK_LEAF_BUFFER ECO_CLOCK_WIRE_SLEW ECO_CLOCK_DELAY_PS ECO_PORT_SKEW_LIMIT ECO_PORT_CLOCK ECO_PORT_SKIP ECO_CLOCK_SLEW ECO_CLOCK_SLEW_PIN ECO_CLOCK_BUFFER ECO_CLOCK_BUFFER_SHIFT ECO_CLOCK_REACH ECO_SLEW_LIMIT ECO_SLEW_BUFFER ECO_SETUP_MARGIN ECO_CELL_HOLD_MARGIN ECO_NEIGHBOUR_UM ECO_CLEAR_WIRES
$(foreach name,$(SETTINGS),$(eval $(name) :=))
include flow/config/fme_tile.mk
$(foreach name,$(SETTINGS),$(eval fme_tile_$(name) := $($(name))))
$(foreach name,$(SETTINGS),$(eval $(name) :=))
include flow/config/fme_top.mk
$(foreach name,$(SETTINGS),$(eval fme_top_$(name) := $($(name))))
$(foreach name,$(SETTINGS),$(eval $(name) :=))
fme_top_BLOCK_SLOW_LIBS := build/fme_tile/fme_tile_slow.lib
fme_top_BLOCK_FAST_LIBS := build/fme_tile/fme_tile_fast.lib
fme_top_BLOCK_GDS := build/fme_tile/9_final.gds
fme_top_BLOCK_LATENCY := build/fme_tile/fme_tile_slow.latency

$(eval $(call level,fme_tile,tile))
$(eval $(call level,fme_top,top))

build/fme_tile/9_final.gds build/fme_tile/9_final.def build/fme_tile/9_final.v build/fme_tile/9_final.spef: build/fme_tile/9_final.odb
build/fme_top/9_final.gds build/fme_top/9_final.def build/fme_top/9_final.v build/fme_top/9_final.spef: build/fme_top/9_final.odb

# tile abstract, one corner a session
TILE_VIEWS := build/fme_tile/fme_tile.lef $(foreach corner,slow fast typical,build/fme_tile/fme_tile_$(corner).lib build/fme_tile/fme_tile_$(corner).latency)

build/fme_tile/stamps/abstract: build/fme_tile/9_final.odb flow/abstract.tcl flow/view_margins.tcl flow/view_margins.py constraints/fme_tile/abstract.sdc $(fme_tile_SDC) $(LOAD_FILES) FORCE
	$(call stamp,$(THREADS))
$(TILE_VIEWS) &: build/fme_tile/stamps/abstract
	rm -f $(TILE_VIEWS)
	$(call run,6_abstract_slow,env CORNER=slow $(OPENROAD) flow/abstract.tcl)
	$(call run,6_abstract_fast,env CORNER=fast $(OPENROAD) flow/abstract.tcl)
	$(call run,6_abstract_typical,env CORNER=typical $(OPENROAD) flow/abstract.tcl)

tile-abstract: $(TILE_VIEWS)

# The top's synthesis sees the tile as a black box, from a view of the placed
# tile, so that CI can synthesize the top without routing the tile.
build/fme_tile/stamps/synth_view: build/fme_tile/5_place.odb flow/synth_view.tcl constraints/fme_tile/abstract.sdc $(LOAD_FILES) FORCE
	$(call stamp,$(THREADS))
build/fme_tile/fme_tile_synth.lib: build/fme_tile/stamps/synth_view
	$(call run,5_synth_view,env CORNER=typical $(OPENROAD) flow/synth_view.tcl)
.PHONY: tile-abstract

# The top reads the tile through its abstract.
build/fme_top/stamps/synth: build/fme_tile/fme_tile_synth.lib
build/fme_top/stamps/floorplan: build/fme_tile/fme_tile.lef build/fme_tile/fme_tile_slow.lib

clean:
	rm -rf build/fme_tile build/fme_top

# continuous integration: function checks at both levels, the tile through
# global placement with its floorplan check, and the early constraint checks
CI_OUT := build/ci

.PHONY: ci ci-top-function ci-tile-function ci-tile-flow ci-top-early
include mk/verif.mk
include mk/flat.mk
include mk/handoff.mk
include mk/checks.mk
ci: ci-top-function ci-tile-function ci-tile-flow ci-top-early ci-coverage

ci-top-function:
	signoff run signoff/fme_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/fme_top

ci-tile-function:
	signoff run signoff/fme_tile.toml --only lock,design,bench,mutants --out $(CI_OUT)/fme_tile

ci-tile-flow: build/fme_tile/4_gpl.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level fme_tile --db build/fme_tile/4_gpl.odb
	signoff run signoff/fme_tile.toml --early build/fme_tile/4_gpl.odb --out $(CI_OUT)/fme_tile.early

ci-top-early: build/fme_top/1_synth.v
	signoff run signoff/fme_top.toml --early build/fme_top/1_synth.v --out $(CI_OUT)/fme_top.early

# sign-off of every level from its final layout, then the own checks
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-tile signoff-top own-checks floorplan-final
signoff: signoff-tile signoff-top
	$(MAKE) own-checks THRU_REPORT=$(SIGNOFF_OUT)/fme_top/report.json

# the project's own scripts, on the final layouts and the sign-off reports
own-checks: bank-latency xcheck floorplan-final scan-shift check-thru check-targets flat-timing clock-wires compare-views

floorplan-final:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level fme_tile --db build/fme_tile/9_final.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level fme_top --db build/fme_top/9_final.odb

signoff-tile: build/fme_tile/9_final.odb $(TILE_VIEWS)
	signoff run signoff/fme_tile.toml --out $(SIGNOFF_OUT)/fme_tile

signoff-top: build/fme_top/9_final.odb signoff-tile
	signoff run signoff/fme_top.toml --out $(SIGNOFF_OUT)/fme_top

