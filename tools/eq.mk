# Equivalence of the partition's final netlist with its RTL, proved by eqcheck.

# eqcheck refuses a path through a symbolic link, and inputs in its own folder:
# it runs in the real folder, with its inputs one folder below.
PART_EQ := $(abspath $(realpath $(BUILD)))/eq/rgr_part
PART_EQ_NETLIST ?= $(BUILD)/rgr_part/final/rgr_part.v
EQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
             OA_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
           $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
comma := ,

# The scan chains are stitched in layout, so the check holds scan_en at 0 and
# takes the scan outputs off both sides. The synthesis stages serve as hints.
.PHONY: eqcheck-part
eqcheck-part: $(PART_EQ_NETLIST) $(BUILD)/rgr_part/synth/rgr_part.v
	rm -rf $(PART_EQ)
	mkdir -p $(PART_EQ)/in
	gatesyn ref --top rgr_part $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(PART_EQ)/in/ref.found -o $(PART_EQ)/in/ref.v $(PART_RTL_FILES) > $(PART_EQ)/ref.log 2>&1
	python3 scripts/drop_ports.py $(PART_EQ_NETLIST) $(PART_EQ)/in/net.v --port scan_out
	cp -r $(BUILD)/rgr_part/synth/stages $(PART_EQ)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rgr_part'"; \
	  echo "verilog_design2_top: 'rgr_part'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; } > $(PART_EQ)/job.yaml
	cd $(PART_EQ) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -m1 Verdict $(PART_EQ)/eqcheck.log
