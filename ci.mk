# Continuous integration, included by the Makefile: make ci

CI_OUT := build/ci
CI_PYTHON ?= python3

.PHONY: ci

ci:
	signoff run signoff/ndp_rank.toml --only lock,design,bench --out $(CI_OUT)/ndp_rank-bench
	signoff run signoff/craton_ndp.toml --only lock,design,bench --out $(CI_OUT)/craton_ndp-bench
	$(CI_PYTHON) -m pytest -q tests/test_model.py
	$(MAKE) ci-place
	BLOCK=ndp_rank openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl
	signoff run signoff/ndp_rank.toml --early build/ndp_rank/global_place.odb --out $(CI_OUT)/ndp_rank-early
	$(MAKE) top-synth
	signoff run signoff/craton_ndp.toml --early build/craton_ndp/synth.v --out $(CI_OUT)/craton_ndp-early
