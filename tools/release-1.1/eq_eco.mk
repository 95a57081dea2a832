# Equivalence of the reset ECO's netlist with the patched RTL, as for the top's final netlist. The
# hints are the stages of the ECO's own synthesis.
TOP_ECO_EQ := $(abspath $(realpath $(BUILD)))/eq/rgr_top_eco
TOP_ECO_EQ_NETLIST ?= $(BUILD)/rgr_top/reset_eco/rgr_top.v
TOP_ECO_EQ_RTL = $(addprefix $(ECO_SRC)/,$(TOP_EQ_RTL))

.PHONY: equiv-top-eco
equiv-top-eco: $(TOP_ECO_EQ_NETLIST) eco-synth
	rm -rf $(TOP_ECO_EQ)
	mkdir -p $(TOP_ECO_EQ)/in
	gatesyn ref --top rgr_top $(addprefix --lib ,$(TOP_EQ_LIBS)) --blackbox rgr_part --remove-port scan_out \
	  --findings $(TOP_ECO_EQ)/in/ref.found -o $(TOP_ECO_EQ)/in/ref.v $(TOP_ECO_EQ_RTL) > $(TOP_ECO_EQ)/ref.log 2>&1
	python3 scripts/drop_ports.py $(TOP_ECO_EQ_NETLIST) $(TOP_ECO_EQ)/in/net.v --port scan_out
	cp -r $(ECO)/synth/stages $(TOP_ECO_EQ)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rgr_top'"; \
	  echo "verilog_design2_top: 'rgr_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(TOP_EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'rclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; } > $(TOP_ECO_EQ)/job.yaml
	cd $(TOP_ECO_EQ) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -m1 Verdict $(TOP_ECO_EQ)/eqcheck.log
