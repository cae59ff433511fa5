# ------------------------------------------------------------------------------
# pnr_hook.tcl   Router settings beyond the OpenROAD commands
# ------------------------------------------------------------------------------

# Wire estimates follow the kit's extraction rules, which sign-off extracts
# with, rather than the flat layer values alone.
set_extraction_rules_file -flow $::env(RCX_RULES)
