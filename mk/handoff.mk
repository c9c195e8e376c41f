# Hand-off views for chip integration and their manifest, the tile's views
# against flat timing, and the port tables of the budget note

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
# what the hand-off is collected from
HANDOFF_TILE_BUILD ?= build/fme_tile
HANDOFF_TOP_BUILD ?= build/fme_top
HANDOFF_TILE_SIGNOFF ?= build/signoff/fme_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/fme_top
# the run the views come from, as the manifest and the documents name it
HANDOFF_RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_THREADS ?= 4

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
# sign-off names its extracted parasitics by process corner
handoff_process = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

HANDOFF_TILE_VIEWS := $(HANDOFF_TILE_BUILD)/fme_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_BUILD)/fme_tile_$(corner).lib $(HANDOFF_TILE_BUILD)/fme_tile_$(corner).latency)
HANDOFF_TOP_VIEWS := $(HANDOFF)/fme_top/fme_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fme_top/fme_top_$(corner).lib $(HANDOFF)/fme_top/fme_top_$(corner).latency)

# $(1) log name, $(2) command. The command heads the log folder as NAME.cmd,
# where the manifest finds it.
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo '$(strip $(2))' > $(HANDOFF_WORK)/logs/$(1).cmd
	/usr/bin/time -f '%e s, %M kB peak' -o $(HANDOFF_WORK)/logs/$(1).time $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(HANDOFF_WORK)/logs/$(1).time)"
endef

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# From a clean checkout, each level's sign-off run makes the netlist and
# parasitics handed off. Order-only, so that an existing run is taken as it is.
HANDOFF_TILE_RUN := $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(foreach process,SS TT FF,$(HANDOFF_TILE_SIGNOFF)/parasitics/$(process).spef)
HANDOFF_TOP_RUN := $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(foreach process,SS TT FF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(process).spef)
$(HANDOFF_TILE_RUN) &: | $(HANDOFF_TILE_BUILD)/9_final.odb $(HANDOFF_TILE_VIEWS)
	signoff run signoff/fme_tile.toml --out $(HANDOFF_TILE_SIGNOFF)
$(HANDOFF_TOP_RUN) &: | $(HANDOFF_TOP_BUILD)/9_final.odb $(HANDOFF_TILE_RUN)
	signoff run signoff/fme_top.toml --out $(HANDOFF_TOP_SIGNOFF)

# tile: layout, views and netlist as built, parasitics as sign-off extracted them
$(eval $(call handoff_copy,$(HANDOFF)/fme_tile/fme_tile.gds,$(HANDOFF_TILE_BUILD)/9_final.gds))
$(foreach view,$(HANDOFF_TILE_VIEWS),$(eval $(call handoff_copy,$(HANDOFF)/fme_tile/$(notdir $(view)),$(view))))
$(eval $(call handoff_copy,$(HANDOFF)/fme_tile/fme_tile.v,$(HANDOFF_TILE_SIGNOFF)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/fme_tile/fme_tile_$(corner).spef,$(HANDOFF_TILE_SIGNOFF)/parasitics/$(call handoff_process,$(corner)).spef)))

# top: netlist and parasitics from sign-off
$(eval $(call handoff_copy,$(HANDOFF)/fme_top/fme_top.v,$(HANDOFF_TOP_SIGNOFF)/layout/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/fme_top/fme_top_$(corner).spef,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_process,$(corner)).spef)))

# The top's GDS streams the tile's in at its final stage. It is handed off
# only if every copy of the tile there is the tile's own layout.
HANDOFF_GDS_CHECK := $(PYTHON_EXE) scripts/gds_merged.py --gds $(HANDOFF_TOP_BUILD)/9_final.gds --top fme_top \
  --block fme_tile=$(HANDOFF_TILE_BUILD)/9_final.gds:8
$(HANDOFF)/fme_top/fme_top.gds: $(HANDOFF_TOP_BUILD)/9_final.gds $(HANDOFF_TILE_BUILD)/9_final.gds scripts/gds_merged.py
	@mkdir -p $(@D)
	$(call handoff_session,gds_merged,$(HANDOFF_GDS_CHECK))
	cp $< $@

# top abstract, one corner a session, with the tile's views of that corner
HANDOFF_TOP_ENV := DESIGN=fme_top BUILD_DIR=$(HANDOFF_TOP_BUILD) VT_ORDER="$(fme_top_VT_ORDER)" MACROS="$(fme_top_MACROS)" \
  BLOCKS= BLOCK_LEFS=$(HANDOFF_TILE_BUILD)/fme_tile.lef TILE_VIEWS=$(HANDOFF_TILE_BUILD) \
  HANDOFF_OUT=$(HANDOFF)/fme_top HANDOFF_WORK=$(HANDOFF_WORK) THREADS=$(HANDOFF_THREADS)

$(HANDOFF_WORK)/stamps/top_views: $(HANDOFF_TOP_BUILD)/9_final.odb $(HANDOFF_TOP_BUILD)/9_final.spef $(HANDOFF_TILE_VIEWS) \
  flow/top_abstract.tcl constraints/fme_top/crossings.sdc $(LOAD_FILES) FORCE
	$(call stamp,$(fme_top_VT_ORDER) $(fme_top_MACROS))
$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_WORK)/stamps/top_views
	@mkdir -p $(HANDOFF)/fme_top
	rm -f $(HANDOFF_TOP_VIEWS)
	$(call handoff_session,top_abstract_slow,env CORNER=slow $(HANDOFF_TOP_ENV) $(OPENROAD) flow/top_abstract.tcl)
	$(call handoff_session,top_abstract_typical,env CORNER=typical $(HANDOFF_TOP_ENV) $(OPENROAD) flow/top_abstract.tcl)
	$(call handoff_session,top_abstract_fast,env CORNER=fast $(HANDOFF_TOP_ENV) $(OPENROAD) flow/top_abstract.tcl)

# constraints of each level and mode, read against the routed layout at both corners
HANDOFF_SDC_ENV_fme_tile := DESIGN=fme_tile BUILD_DIR=$(HANDOFF_TILE_BUILD) VT_ORDER="$(fme_tile_VT_ORDER)" \
  MACROS="$(fme_tile_MACROS)" BLOCKS= BLOCK_LEFS= CORNERS="slow fast" THREADS=$(HANDOFF_THREADS)
HANDOFF_SDC_ENV_fme_top := DESIGN=fme_top BUILD_DIR=$(HANDOFF_TOP_BUILD) VT_ORDER="$(fme_top_VT_ORDER)" \
  MACROS="$(fme_top_MACROS)" BLOCKS= BLOCK_LEFS=$(HANDOFF_TILE_BUILD)/fme_tile.lef TILE_VIEWS=$(HANDOFF_TILE_BUILD) \
  CORNERS="slow fast" THREADS=$(HANDOFF_THREADS)

define handoff_sdc
$(HANDOFF_WORK)/stamps/sdc_$(1)_$(2): $$(HANDOFF_$(3)_BUILD)/9_final.odb $$(HANDOFF_$(3)_BUILD)/9_final.spef $$($(1)_SDC) \
  $(if $(filter fme_top,$(1)),$$(HANDOFF_TILE_VIEWS)) scripts/handoff_sdc.tcl $$(LOAD_FILES) FORCE
	$$(call stamp,$$($(1)_VT_ORDER) $$($(1)_MACROS))
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/stamps/sdc_$(1)_$(2)
	@mkdir -p $$(@D)
	$$(call handoff_session,sdc_$(1)_$(2),env $$(HANDOFF_SDC_ENV_$(1)) MODE=$(2) FLOW_SDC=constraints/$(1)/$(2).sdc HANDOFF_SDC=$$@ $$(OPENROAD) scripts/handoff_sdc.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,fme_tile,$(mode),TILE)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,fme_top,$(mode),TOP)))

# Which ports of each level meet an SRAM without a register between, for the
# manifest's note on the typical-only SRAM views
HANDOFF_REACH_fme_tile := REACH_NETLISTS=$(HANDOFF_TILE_SIGNOFF)/layout/final.v REACH_TOP=fme_tile REACH_CLOCKS=clk
HANDOFF_REACH_fme_top := REACH_NETLISTS="$(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TILE_SIGNOFF)/layout/final.v" \
  REACH_TOP=fme_top REACH_CLOCKS="clk pclk"
$(HANDOFF_WORK)/sram_reach_%.txt: $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TILE_SIGNOFF)/layout/final.v scripts/sram_reach.tcl
	$(call handoff_session,sram_reach_$*,env $(HANDOFF_REACH_$*) REACH_OUT=$@ sta -no_init -no_splash -exit scripts/sram_reach.tcl)

HANDOFF_FILES := $(HANDOFF)/fme_tile/fme_tile.gds $(addprefix $(HANDOFF)/fme_tile/,$(notdir $(HANDOFF_TILE_VIEWS))) \
  $(HANDOFF)/fme_tile/fme_tile.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fme_tile/fme_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/fme_tile/fme_tile_$(mode).sdc) \
  $(HANDOFF)/fme_top/fme_top.gds $(HANDOFF_TOP_VIEWS) $(HANDOFF)/fme_top/fme_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/fme_top/fme_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/fme_top/fme_top_$(mode).sdc)

.PHONY: handoff compare-views budgets-doc
handoff: $(HANDOFF_FILES) $(HANDOFF_WORK)/sram_reach_fme_tile.txt $(HANDOFF_WORK)/sram_reach_fme_top.txt scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --run '$(HANDOFF_RUN)' \
	  --tile-build $(HANDOFF_TILE_BUILD) --top-build $(HANDOFF_TOP_BUILD) \
	  --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF)

# Tile pins in the eight placements, timed flat from the flat run's inputs
# and through the tile's views, in func mode at both corners. One session
# holds about 4 GB flat and 1 GB through the views.
FLAT_TOP_OUT ?= build/signoff/fme_top
FLAT_TILE_OUT ?= build/signoff/fme_tile
FLAT_OUT ?= build/flat
PORTS_OUT ?= build/ports
PORTS_TILES := $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
PORTS_ENV = PORT_CORNER=$* PORT_INSTANCES="$(PORTS_TILES)" PORT_THREADS=1 PORT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v \
  PORT_SDC=constraints/fme_top/func.sdc PORT_OUT=$@

$(PORTS_OUT)/flat_%.csv: $(FLAT_OUT)/%.spef $(FLAT_TOP_OUT)/layout/final.v $(FLAT_TILE_OUT)/layout/final.v scripts/port_timing.tcl
	@mkdir -p $(@D)
	env $(PORTS_ENV) PORT_VIEW=flat PORT_TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v PORT_SPEF=$< \
	  sta -no_init -no_splash -exit scripts/port_timing.tcl > $(PORTS_OUT)/flat_$*.log 2>&1 || { tail -20 $(PORTS_OUT)/flat_$*.log; exit 1; }

$(PORTS_OUT)/view_%.csv: $(HANDOFF_TILE_BUILD)/fme_tile_%.lib $(FLAT_TOP_OUT)/layout/final.v scripts/port_timing.tcl
	@mkdir -p $(@D)
	env $(PORTS_ENV) PORT_VIEW=view PORT_TILE_LIB=$< PORT_SPEF=$(FLAT_TOP_OUT)/parasitics/$(call handoff_process,$*).spef \
	  sta -no_init -no_splash -exit scripts/port_timing.tcl > $(PORTS_OUT)/view_$*.log 2>&1 || { tail -20 $(PORTS_OUT)/view_$*.log; exit 1; }

PORTS_CSV := $(foreach view,flat view,$(foreach corner,slow fast,$(PORTS_OUT)/$(view)_$(corner).csv))

compare-views: $(PORTS_CSV) scripts/compare_views.py scripts/budgets_doc.py
	$(PYTHON) scripts/compare_views.py --ports $(PORTS_OUT) --flat $(FLAT_OUT) \
	  --hold-margin-ps $(fme_tile_HOLD_MARGIN) --out $(PORTS_OUT)/compare_views.txt

# The port tables of the budget note, rewritten in place between its markers
budgets-doc: $(PORTS_OUT)/flat_slow.csv $(PORTS_OUT)/flat_fast.csv scripts/budgets_doc.py
	$(PYTHON) scripts/budgets_doc.py --ports $(PORTS_OUT) --flat $(FLAT_OUT) --run '$(HANDOFF_RUN)' --doc doc/budgets.rst
