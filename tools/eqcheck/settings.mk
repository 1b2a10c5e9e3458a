# Level settings for the equivalence check

# Print the synthesis inputs and libraries of LEVEL as shell assignments
# Read after the Makefile (make -f Makefile -f this), so that synthesis and
# the check take the same files and options.
.PHONY: eqcheck-settings
eqcheck-settings:
	@printf "%s='%s'\n" \
	  SYNTH_TOP '$(LEVEL)' \
	  SYNTH_FILES '$(RTL_FILES)' \
	  SYNTH_LIBS '$(SYNTH_LIBS)' \
	  SYNTH_LEFS '$(SYNTH_LEFS)' \
	  SYNTH_SDC '$(FUNC_SDC)' \
	  SYNTH_DONT_USE '$(SYNTH_DONT_USE)' \
	  SYNTH_BLACKBOXES '$(SYNTH_BLACKBOXES)' \
	  SYNTH_PARAMETERS '$(SYNTH_PARAMETERS)' \
	  FLOW_NETLIST '$(NETLIST)' \
	  FINAL_NETLIST '$(BUILD)/final/$(LEVEL).v' \
	  CELL_LIBS '$(filter $(PLATFORM_DIR)/%,$(TIMING_LIBS))'
