# ============================================================================
# Makefile               build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
NUM_CORES  ?=
SIGNOFF    := signoff run
LEVELS     := bpm_channel fireworm_bpm

.PHONY: all tables tables-check bench lock function place-channel place-top \
        check-channel check-top power power-signoff dft mutants signoff views ci clean

all: place-channel place-top

# ---------------------------------------------------------------- generated tables
tables:
	python3 scripts/gen_tables.py

tables-check:
	python3 scripts/gen_tables.py
	git diff --exit-code -- rtl/chan_nco_table.svh rtl/chan_fir_coeffs.svh

# ---------------------------------------------------------------- simulation
bench:
	tb/run.sh

# ---------------------------------------------------------------- sign-off groups
lock:
	signoff lock

function:
	$(SIGNOFF) signoff/bpm_channel.toml --only lock,design,bench
	$(SIGNOFF) signoff/fireworm_bpm.toml --only lock,design,bench

mutants:
	$(SIGNOFF) signoff/fireworm_bpm.toml --only mutants

# ---------------------------------------------------------------- flow
place-channel:
	$(MAKE) -C flow bpm_channel-place $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES))

place-top: place-channel
	$(MAKE) -C flow fireworm_bpm-place $(if $(NUM_CORES),NUM_CORES=$(NUM_CORES))

check-channel:
	$(MAKE) -C flow bpm_channel-check

check-top:
	$(MAKE) -C flow fireworm_bpm-check

# ---------------------------------------------------------------- power
# Both levels' routed netlists and SPEF by default. POWER_OPTIONS takes
# other files, for example --wire-load zero or --activity DIR.
power:
	scripts/power/mode_power.sh $(POWER_OPTIONS)

# Needs a mode power run and sign-off's power and ir checks of both levels.
power-signoff:
	python3 scripts/power/signoff_compare.py
	python3 scripts/power/grid_margin.py

# ---------------------------------------------------------------- test logic
STAGE ?= 3_place

dft:
	scripts/dft/scan_shift.sh bpm_channel $(STAGE)
	scripts/dft/scan_shift.sh fireworm_bpm $(STAGE)
	scripts/dft/gate_check.sh bpm_channel $(CHANNEL)/$(STAGE).odb
	scripts/dft/gate_check.sh fireworm_bpm $(TOP)/$(STAGE).odb
	scripts/dft/xprop.sh

# ---------------------------------------------------------------- sign-off and hand-off
signoff:
	scripts/signoff_all.sh

VIEWS    := build/views
CHANNEL  := build/flow/bpm_channel/results/ihp-sg13g2/bpm_channel/base
TOP      := build/flow/fireworm_bpm/results/ihp-sg13g2/fireworm_bpm/base

# Views go to one folder with a manifest and are read back there. The
# Liberty and LEF are written there too, so the flow's results stay as
# the flow left them. They come from the final results, the ECO variants.
views:
	scripts/views/views.sh $(VIEWS) $(CHANNEL:base=eco) $(TOP:base=eco)

# ---------------------------------------------------------------- continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/tb build/power build/signoff
