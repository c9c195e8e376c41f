# Own checks of the final netlists and databases, beside sign-off

CHECKS_OUT := build/checks
CHECKS_JOBS := 4
# report.json of a sign-off run that holds the bench check (make ci-top-function)
THRU_REPORT ?= build/ci/fme_top/report.json
# report.json of each level's full sign-off run, which holds the ir check
TILE_REPORT ?= build/signoff/fme_tile/report.json
TOP_REPORT ?= build/signoff/fme_top/report.json

.PHONY: scan-shift scan-shift-tile scan-shift-top check-thru check-targets clock-wires

# The top's chains run through the tiles, so the tile is shifted first.
scan-shift: scan-shift-top

scan-shift-tile:
	$(PYTHON) scripts/scan_shift.py --level fme_tile --netlist build/fme_tile/9_final.v \
	  --work $(CHECKS_OUT)/fme_tile/scan_shift --jobs $(CHECKS_JOBS)

scan-shift-top: scan-shift-tile
	$(PYTHON) scripts/scan_shift.py --level fme_top --netlist build/fme_top/9_final.v \
	  --tile-netlist build/fme_tile/9_final.v --work $(CHECKS_OUT)/fme_top/scan_shift --jobs $(CHECKS_JOBS)

check-thru:
	$(PYTHON) scripts/check_thru.py --netlist build/fme_top/9_final.v --report $(THRU_REPORT)

check-targets:
	$(OPENROAD_PYTHON) scripts/check_targets.py --tile-db build/fme_tile/9_final.odb \
	  --top-db build/fme_top/9_final.odb --tile-report $(TILE_REPORT) --top-report $(TOP_REPORT)

# Both levels run before the target fails, so one report shows every net over the limit.
clock-wires:
	@mkdir -p $(CHECKS_OUT)/fme_tile $(CHECKS_OUT)/fme_top
	status=0; \
	$(PYTHON) scripts/clock_wires.py --spef build/fme_tile/9_final.spef --netlist build/fme_tile/9_final.v \
	  --clock clk --csv $(CHECKS_OUT)/fme_tile/clock_wires.csv || status=1; \
	$(PYTHON) scripts/clock_wires.py --spef build/fme_top/9_final.spef --netlist build/fme_top/9_final.v \
	  --clock clk --clock pclk --csv $(CHECKS_OUT)/fme_top/clock_wires.csv || status=1; \
	exit $$status
