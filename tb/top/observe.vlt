`verilator_config
public_flat_rd -module "match_stage" -var "decided"
public_flat_rd -module "match_stage" -var "decided_context"
public_flat_rd -module "match_stage" -var "pv_room"
public_flat_rd -module "match_stage" -var "at_room"
public_flat_rd -module "match_stage" -var "port_pending"
public_flat_rd -module "flow_engine" -var "control"
public_flat_rd -module "flow_engine" -var "match_valid"
public_flat_rd -module "flow_engine" -var "match_op"
