# REPAIR ON EXTRACTED WIRES
# laypnr's own command extracts, repairs hold and setup, reroutes what it changed and takes back rounds that
# lose. OpenROAD needs extract_parasitics, read_spef, repair_timing and an incremental route in its place.
repair_routed_timing -hold_margin $hold_margin -skip_design -extract_args [list -ext_model_file $rcx_rules]
