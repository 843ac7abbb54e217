# ------------------------------------------------------------------
# rc.tcl   Wire resistance and capacitance for estimates
# ------------------------------------------------------------------

# Estimates follow the kit's extraction rules, as the final extraction
# does. Fitted per-micron values read the long nets of this layout at
# about half their extracted capacitance, and repair then missed them.
set_extraction_rules_file $::rcx_rules
