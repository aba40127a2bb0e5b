# Sign-off of every level from a clean checkout, and the hand-off views.
.PHONY: signoff handoff handoff-views

SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?= --release
HANDOFF := build/handoff

# Both levels from RTL, the partition first since the top's levels check reads
# its verdict, then every own check on the routed layouts and the trace of the
# top's scan chains. Each part runs whatever the one before it gave, and the
# target fails if any of them did. The release bars leave nothing open.
signoff:
	$(MAKE) DESIGN=trk_group layout
	$(MAKE) DESIGN=harebell_trk abstract final gds views
	-signoff run signoff/trk_group.toml -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/trk_group
	-signoff run signoff/harebell_trk.toml -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/harebell_trk
	@status=0; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory DESIGN=harebell_trk check-chains || status=1; \
	for level in trk_group harebell_trk; do \
		verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/$$level/report.json) || exit 1; \
		echo "$$level: $$verdict"; \
		test "$$verdict" = PASS || status=1; \
	done; \
	echo "own checks and chains: $$( [ $$status -eq 0 ] && echo pass || echo see above)"; exit $$status

# GDS, LEF, netlists, Liberty and SPEF for each corner and SDC for each mode of
# both levels, their clock latencies, the trunk plan and a check of each Liberty
# view against flat timing
handoff:
	$(MAKE) DESIGN=trk_group layout
	$(MAKE) DESIGN=harebell_trk abstract final gds views
	$(MAKE) handoff-views

HANDOFF_BUILD ?= build
HANDOFF_LEVELS := trk_group harebell_trk
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_SLEWS := 0.1 0.4
HANDOFF_LOGS := $(HANDOFF)/logs

# $(call handoff_session,LEVEL,SCRIPT,LOG,SETTINGS): a session of the layout tool on
# a level's layout, its log's end shown when it fails
handoff_session = BUILD_DIR=$(HANDOFF_BUILD)/$(1) PARTITION_BUILD=$(HANDOFF_BUILD)/trk_group HANDOFF_LEVEL=$(1) $(4) \
	$(call layout,flow/handoff/$(2).tcl,$(3)) || { tail -n 20 $(3); exit 1; }

# The views alone, from the layouts in HANDOFF_BUILD, which are read and never
# made. A missing or stale input or a failed session stops it.
handoff-views:
	$(MAKE) check-trunk CHECKS_TOP_BUILD=$(HANDOFF_BUILD)/harebell_trk CHECKS_PARTITION_BUILD=$(HANDOFF_BUILD)/trk_group
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS)
	@python3 flow/handoff/handoff.py collect --level trk_group --build $(HANDOFF_BUILD)/trk_group --out $(HANDOFF)/trk_group
	@python3 flow/handoff/handoff.py collect --level harebell_trk --build $(HANDOFF_BUILD)/harebell_trk --out $(HANDOFF)/harebell_trk \
		--partition $(HANDOFF_BUILD)/trk_group
	@for level in $(HANDOFF_LEVELS); do \
		echo "handoff: $$level netlists"; \
		$(call handoff_session,$$level,netlists,$(HANDOFF_LOGS)/netlists_$$level.log,HANDOFF_OUT=$(HANDOFF)/$$level); \
		python3 flow/handoff/handoff.py netlists --physical $(HANDOFF)/$$level/$${level}_physical.v \
			--supply $(HANDOFF)/$$level/$${level}_pg.v --logic $(HANDOFF)/$$level/$$level.v || exit 1; \
	done
	@for level in $(HANDOFF_LEVELS); do \
		echo "handoff: $$level spare cells"; \
		$(call handoff_session,$$level,spares,$(HANDOFF_LOGS)/spares_$$level.log,HANDOFF_OUT=$(HANDOFF)/$$level/$${level}_spares.tsv); \
		grep '^spares:' $(HANDOFF_LOGS)/spares_$$level.log; \
	done
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
		echo "handoff: $$level constraints, $$mode mode"; \
		$(call handoff_session,$$level,constraints,$(HANDOFF_LOGS)/constraints_$${level}_$$mode.log,HANDOFF_CORNER=slow HANDOFF_MODE=$$mode \
			HANDOFF_OUT=$(HANDOFF)/$$level/$${level}_$$mode.sdc HANDOFF_SLACKS=$(HANDOFF_LOGS)/slacks_$${level}_$$mode.tsv); \
		$(call handoff_session,$$level,constraints,$(HANDOFF_LOGS)/constraints_$${level}_$${mode}_written.log,HANDOFF_CORNER=slow HANDOFF_MODE=$$mode \
			HANDOFF_SDC=$(HANDOFF)/$$level/$${level}_$$mode.sdc HANDOFF_SLACKS=$(HANDOFF_LOGS)/slacks_$${level}_$${mode}_written.tsv); \
	done; done
	@python3 flow/handoff/handoff.py constraints $(HANDOFF)/*/*.sdc --slacks $(HANDOFF_LOGS)/slacks_*.tsv
	@for level in $(HANDOFF_LEVELS); do \
		for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			echo "handoff: $$level clock latency, $$mode mode, $$corner corner"; \
			$(call handoff_session,$$level,clocks,$(HANDOFF_LOGS)/clocks_$${level}_$${mode}_$$corner.log,HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF_LOGS)/clocks_$${level}_$${mode}_$$corner.tsv); \
		done; done; \
		python3 flow/handoff/handoff.py clocks --level $$level --out $(HANDOFF)/$$level/clock_latency.rst $(HANDOFF_LOGS)/clocks_$${level}_*.tsv || exit 1; \
	done
	@for level in $(HANDOFF_LEVELS); do \
		echo "handoff: $$level Liberty view against flat timing, slow corner"; \
		python3 flow/handoff/handoff.py wrapper --netlist $(HANDOFF)/$$level/$$level.v --top $$level --out $(HANDOFF_LOGS)/$${level}_model.v || exit 1; \
		$(call handoff_session,$$level,arcs,$(HANDOFF_LOGS)/arcs_$${level}_model.log,HANDOFF_SIDE=model HANDOFF_CORNER=slow HANDOFF_SLEWS='$(HANDOFF_SLEWS)' \
			HANDOFF_VIEW=$(HANDOFF)/$$level/$${level}_slow.lib HANDOFF_WRAPPER=$(HANDOFF_LOGS)/$${level}_model.v HANDOFF_OUT=$(HANDOFF_LOGS)/arcs_$${level}_model.tsv); \
		$(call handoff_session,$$level,arcs,$(HANDOFF_LOGS)/arcs_$${level}_flat.log,HANDOFF_SIDE=flat HANDOFF_CORNER=slow HANDOFF_SLEWS='$(HANDOFF_SLEWS)' \
			HANDOFF_OUT=$(HANDOFF_LOGS)/arcs_$${level}_flat.tsv); \
		python3 flow/handoff/handoff.py arcs --level $$level --view $${level}_slow.lib --out $(HANDOFF)/$$level/liberty_check.rst \
			$(HANDOFF_LOGS)/arcs_$${level}_model.tsv $(HANDOFF_LOGS)/arcs_$${level}_flat.tsv || exit 1; \
	done
	@cp $(CHECKS)/trunk.rst $(HANDOFF)/harebell_trk/trunk_latency.rst
	@python3 flow/handoff/handoff.py manifest --root $(HANDOFF)
	@cat $(HANDOFF)/MANIFEST
