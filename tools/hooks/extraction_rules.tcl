# Extraction rules for the router's estimates
# The router reads the kit's extraction rules with a command of its own, and its estimates before routing
# then follow them. The caller names the file in extraction_rules.
set_extraction_rules_file $extraction_rules
