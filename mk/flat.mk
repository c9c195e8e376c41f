# Flat timing of fme_top with its tile copies, from the sign-off runs' netlists and parasitics

FLAT_TOP_OUT ?= build/signoff/fme_top
FLAT_TILE_OUT ?= build/signoff/fme_tile
FLAT_INSTANCES ?= $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
FLAT_CONFIG ?= signoff/fme_tile.toml
FLAT_TOP_CONFIG ?= signoff/fme_top.toml
FLAT_OUT ?= build/flat

# Two sessions of two threads each: a session held 3.4 GB on the placed
# netlists, and the routed parasitics are several times larger.
FLAT_THREADS ?= 4
FLAT_SESSIONS ?= 2

.PHONY: flat-timing
flat-timing:
	$(PYTHON) scripts/flat_timing.py --top $(FLAT_TOP_OUT) --block $(FLAT_TILE_OUT) \
	  --instances "$(FLAT_INSTANCES)" --config $(FLAT_CONFIG) --top-config $(FLAT_TOP_CONFIG) \
	  --out $(FLAT_OUT) --threads $(FLAT_THREADS) --sessions $(FLAT_SESSIONS)
