# equivalence of one release's RTL with another's, each written as the
# synthesis tool's flat reference

release_comma := ,
release_space := $() $()
release_list = $(subst $(release_space),$(release_comma) ,$(strip $(1)))

# $(call release_reference,TOP,LIBS,BLACK BOXES,RTL FILES,OUT,LOG)
release_reference = $(SYNTHESIS) ref --top $(1) --threads 4 $(foreach lib,$(2),--lib $(lib)) \
	$(foreach box,$(3),--blackbox $(box)) --findings $(5).findings -o $(5) $(4) > $(6) 2>&1

# The checker takes word-level cells in its golden only, so the other side's
# reference is lowered to Yosys's gate cells by plain techmap, without
# optimisation. The checker refuses x in that netlist, and the references'
# few x constants become 0 there, one legal value of each; the golden keeps
# its x free.
# $(call release_lower,TOP,LIBS,REFERENCE,OUT,LOG)
release_lower = yosys -l $(5) -p "$(foreach lib,$(2),read_liberty -lib $(lib);) read_verilog -lib $(3).boxes; \
	read_verilog -icells $(3); hierarchy -top $(1); techmap; setundef -zero; write_verilog -noattr -noexpr $(4)" > /dev/null 2>&1

# The job in FOLDER compares in/golden.v with in/candidate.v, each with its
# black boxes beside it. Registers are free, as in the flow's own job.
# $(call release_job,FOLDER,TOP,LIBS,CLOCKS,HELD INPUTS as NAME=VALUE)
release_job = printf '%s\n' "input_paths:" "  - ['in/golden.v', 'in/golden.v.boxes']" "  - ['in/candidate.v', 'in/candidate.v.boxes']" \
	"verilog_design1_top: $(2)" "verilog_design2_top: $(2)" "liberty_files: [$(call release_list,$(3))]" \
	"mode: replace" "golden_x: free" "coarse_cells: true" "fine_cells: both" "clock: [$(call release_list,$(4))]" \
	$(if $(word 2,$(4)),"control_rule: off") "clock_gates: as_enables" "constants: {$(subst =,: ,$(call release_list,$(5)))}" \
	"report_json: report.json" "budget_wall_s: $(RELEASE_PROOF_SECONDS)" "threads: 4" > $(1)/job.yaml

RELEASE_PROOF_SECONDS := 1800

# The proof in FOLDER, and its outcome as plain words in FOLDER/counts: the
# exit status (124 where the time ran out), the verdict, compare points
# compared and comparable, output bits, black-box input pins, the golden's
# register inputs, boxes, the inputs held, points left out on either side,
# registers of each design, seconds, and the first difference.
# $(call release_prove,FOLDER,LOG)
release_prove = ( cd $(1) && timeout $$(( $(RELEASE_PROOF_SECONDS) + 300 )) $(EQUIVALENCE) --config job.yaml > $(2) 2>&1; \
	echo "exit $$?" > $(1)/counts; python3 -c '$(release_counts)' $(1)/report.json >> $(1)/counts 2>> $(2); true )

release_counts = import json, re, sys; \
	report = json.load(open(sys.argv[1])); \
	notes = "; ".join([report.get("claim", "")] + report.get("assumes", [])); \
	boxes = re.search(r"boxes, compared at their pins alone: (\d+)", notes); \
	held = re.search(r"inputs held at constants: ([^;]+)", notes); \
	parts = [design[kind] for design in report["designs"] for kind in ("compare_points", "free_variables")]; \
	print("verdict", report["verdict"]); \
	print("compared", report["comparison"]["compare_points_compared"], report["comparison"]["compare_points_comparable"]); \
	print("outputs", report["counted"]["outputs_compared"]); \
	print("box_pins", report["counted"]["box_pins_compared"]); \
	print("register_inputs", report["designs"][0]["compare_points"]["sequential_inputs"]); \
	print("boxes", boxes.group(1) if boxes else 0); \
	print("held", held.group(1).replace(" ", "") if held else "none"); \
	print("left_out", sum(part.get("open", 0) + part.get("agreed_open", 0) + part.get("broken", 0) + part.get("one_sided", 0) \
		+ sum(part.get("skipped", {}).values()) for part in parts)); \
	print("registers", *report["counted"]["stores"]); \
	print("seconds", round(report["resources"]["wall_s"])); \
	print("difference", report["why"] or "-")
