# SYNTHESIS OF A PATCHED COPY
# $(call synth_copy_rule,DIR,TOP,SDC,MACRO LIBS,BLACKBOXES,DESIGN JSON,READY)
# writes DIR/TOP.v from the files that the design description lists, once
# READY (the patched copy) exists. The stamp holds the checksums of those
# files alone, so a change elsewhere in the copy does not synthesize again.
define synth_copy_rule
$(1)/inputs.sum: $(7) tools/synth.tcl FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(6)) \
	    $(3) tools/synth.tcl; echo '$(4) $(5) $(SYNTH_VERSION)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1)/$(2).v: $(1)/inputs.sum
	rm -rf $(1)/stages
	$(SYNTH) top=$(2) out=$(1) sdc=$(3) threads=$(SYNTH_THREADS) \
	  $(addprefix macro_lib=,$(4)) $(addprefix blackbox=,$(5)) \
	  $$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(6)) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(1)/synth.log
endef
