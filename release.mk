# Sign-off of every level from a clean checkout, and the hand-off views.
.PHONY: signoff handoff

SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?= --release
HANDOFF := build/handoff

# The partition first, since the top's levels check reads its verdict. The
# release bars leave nothing open.
signoff:
	$(MAKE) DESIGN=trk_group layout
	-signoff run signoff/trk_group.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/trk_group
	$(MAKE) DESIGN=harebell_trk abstract final gds views
	-signoff run signoff/harebell_trk.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/harebell_trk
	$(MAKE) checks
	@for level in trk_group harebell_trk; do \
		verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/$$level/report.json) || exit 1; \
		echo "$$level: $$verdict"; \
		test "$$verdict" = PASS || status=1; \
	done; exit $${status:-0}

# GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and SDC of
# both levels, and the trunk plan with its measured latencies
handoff:
	$(MAKE) DESIGN=trk_group layout
	$(MAKE) DESIGN=harebell_trk abstract final gds views
	$(MAKE) check-trunk
	@for level in trk_group harebell_trk; do \
		rm -rf $(HANDOFF)/$$level && mkdir -p $(HANDOFF)/$$level/sdc && \
		cp build/$$level/$$level.gds build/$$level/views/* $(HANDOFF)/$$level/ && \
		cp constraints/$$level/*.sdc $(HANDOFF)/$$level/sdc/ || exit 1; \
	done
	cp build/checks/trunk.rst $(HANDOFF)/harebell_trk/trunk_latency.rst
	@ls -R $(HANDOFF)
