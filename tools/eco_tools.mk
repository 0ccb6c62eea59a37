# NETLIST EQUIVALENCE
# $(call netlist_equiv_rule,TOP,DIR,GOLDEN,NETLIST,CLOCKS,SCAN OUTPUTS,LIBS,EXIT)
# compares NETLIST with the GOLDEN netlist of the same design, the scan enable
# held low, and writes DIR/verdict.txt when the checker ends with EXIT: 0 for
# a proof, 1 for a netlist with a planted fault. It reruns when the content of
# either netlist changes. Scan outputs are taken off both copies because the
# golden ties them low. The checker refuses paths through links and inputs in
# its own folder, so it runs in the real folder with its inputs one below.
define netlist_equiv_rule
$(eval $(call stamp_rule,$(2).sum,$(3) $(4) tools/drop_ports.py tools/eco_tools.mk,$(5) $(6) $(8) $(EQCHECK)))
$(2)/verdict.txt: $(2).sum
	rm -rf $(2) && mkdir -p $(2)/in
	python3 tools/drop_ports.py $(3) $(2)/in/golden.v $(6)
	python3 tools/drop_ports.py $(4) $(2)/in/net.v $(6)
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(7)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(5)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	cd $$$$(realpath $(2)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$$$? > status.txt; }
	@grep -m1 Verdict $(2)/run.log || tail -20 $(2)/run.log
	@grep -m3 -E 'Found difference|diagnosis: points' $(2)/run.log || true
	@if [ "$$$$(cat $(2)/status.txt)" != "$(8)" ]; then \
	  echo "equivalence: exit $$$$(cat $(2)/status.txt), expected $(8)"; exit 1; fi
	grep -m1 Verdict $(2)/run.log > $$@
endef
