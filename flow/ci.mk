# The checks that run on every landing: the model's unit tests, the bench
# on the RTL of both levels with its coverage and the mutants, the tile's
# flow through placement, the early sign-off run of each level, the
# floorplan targets held on the placed tile, and the project's own checks:
# the four-state reset simulation, the Vt census of both synthesised
# netlists, the scan flush through the placed tile's chains and the proofs
# for the surviving mutants.
CI_OUT := build/ci

ci: ci-model ci-function ci-early ci-floorplan ci-checks ci-proofs
.PHONY: ci ci-model ci-function ci-early ci-floorplan ci-checks ci-proofs

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-function:
	signoff run signoff/are_tile.toml --only lock,design,bench,coverage -j $(THREADS) --out $(CI_OUT)/are_tile-function
	signoff run signoff/are_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/are_top-function

ci-early: build/are_tile/4_place.odb are_tile-place-views build/are_top/1_synth.v
	signoff run signoff/are_tile.toml --early build/are_tile/4_place.odb -j $(THREADS) --out $(CI_OUT)/are_tile-early
	signoff run signoff/are_top.toml --early build/are_top/1_synth.v -D tile_views=build/are_tile/place_views \
	  -j $(THREADS) --out $(CI_OUT)/are_top-early

ci-floorplan: build/are_tile/4_place.odb
	LEVEL=are_tile $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

ci-checks: build/are_tile/4_place.odb build/are_top/1_synth.v
	$(MAKE) reset-x vt-census-are_tile vt-census-are_top scan-flush-are_tile

ci-proofs:
	$(MAKE) mutant-proofs PROOFS_OUT=$(CI_OUT)/proofs
