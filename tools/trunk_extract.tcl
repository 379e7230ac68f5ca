# TRUNK EXTRACTION
# Only the trunk is routed when the tree stage extracts it, so laypnr is told to keep the parasitics of the
# routed nets despite the open ones.
extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
