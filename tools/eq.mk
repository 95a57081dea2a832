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
.PHONY: equiv-part
equiv-part: $(PART_EQ_NETLIST) $(BUILD)/rgr_part/synth/rgr_part.v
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

# Equivalence of the top's final netlist with its RTL, the partitions and banks compared at their
# pins. Two clocks, so the control rule is off, and crossings and glitches are left unchecked.
TOP_EQ := $(abspath $(realpath $(BUILD)))/eq/rgr_top
TOP_EQ_NETLIST ?= $(BUILD)/rgr_top/final/rgr_top.v
TOP_EQ_RTL := $(filter-out $(filter-out rtl/rgr_pkg.sv rtl/rgr_sync.sv rtl/rgr_reset_sync.sv rtl/rgr_icg.sv \
                rtl/rgr_clamp.sv rtl/rgr_sram_sp.sv rtl/rgr_part.sv,$(PART_RTL_FILES)),$(RTL_FILES))
TOP_EQ_LIBS := $(filter-out %fakeregfile_128x64.lib,$(EQ_LIBS)) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: equiv-top
equiv-top: $(TOP_EQ_NETLIST) $(BUILD)/rgr_top/synth/rgr_top.v
	rm -rf $(TOP_EQ)
	mkdir -p $(TOP_EQ)/in
	gatesyn ref --top rgr_top $(addprefix --lib ,$(TOP_EQ_LIBS)) --blackbox rgr_part --remove-port scan_out \
	  --findings $(TOP_EQ)/in/ref.found -o $(TOP_EQ)/in/ref.v $(TOP_EQ_RTL) > $(TOP_EQ)/ref.log 2>&1
	python3 scripts/drop_ports.py $(TOP_EQ_NETLIST) $(TOP_EQ)/in/net.v --port scan_out
	cp -r $(BUILD)/rgr_top/synth/stages $(TOP_EQ)/in/stages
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
	  echo "report_json: report.json"; } > $(TOP_EQ)/job.yaml
	cd $(TOP_EQ) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -m1 Verdict $(TOP_EQ)/eqcheck.log
