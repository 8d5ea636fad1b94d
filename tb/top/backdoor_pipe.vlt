`verilator_config
// the preloaded-table cases write the filter and the flow count from the harness
public_flat_rw -module "filter_array" -var "block"
public_flat_rw -module "match_loop" -var "flows"
