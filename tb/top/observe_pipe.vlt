`verilator_config
public_flat_rd -module "flow_engine_pipe" -var "control"
public_flat_rd -module "flow_engine_pipe" -var "odd_cycle"
public_flat_rd -module "flow_engine_pipe" -var "match_valid"
public_flat_rd -module "flow_engine_pipe" -var "match_op"
public_flat_rd -module "flow_engine_pipe" -var "match_image_1"
public_flat_rd -module "flow_engine_pipe" -var "match_image_2"
public_flat_rd -module "flow_engine_pipe" -var "order_valid"
public_flat_rd -module "flow_engine_pipe" -var "order"
public_flat_rd -module "flow_engine_pipe" -var "order_room_valid"
public_flat_rd -module "flow_engine_pipe" -var "order_room"
public_flat_rd -module "flow_engine_pipe" -var "pending_collide"
public_flat_rd -module "flow_engine_pipe" -var "verdict_valid"
public_flat_rd -module "flow_engine_pipe" -var "verdict"
public_flat_rd -module "flow_engine_pipe" -var "lane_epoch"
public_flat_rd -module "flow_engine_pipe" -var "now"
public_flat_rd -module "flow_engine_pipe" -var "takeover"
public_flat_rd -module "flow_engine_pipe" -var "takeover_start"
public_flat_rd -module "flow_engine_pipe" -var "filter_write_valid"
public_flat_rd -module "flow_engine_pipe" -var "filter_write_fp"
public_flat_rd -module "flow_engine_pipe" -var "filter_write_bucket"
public_flat_rd -module "flow_engine_pipe" -var "filter_write_position"
public_flat_rd -module "flow_engine_pipe" -var "event_push_match"
public_flat_rd -module "flow_engine_pipe" -var "event_push_record"
public_flat_rd -module "flow_engine_pipe" -var "event_match"
public_flat_rd -module "flow_engine_pipe" -var "event_record"
public_flat_rd -module "flow_engine_pipe" -var "epoch_start_valid"
public_flat_rd -module "flow_engine_pipe" -var "epoch_start_lane"
public_flat_rd -module "new_flow_unit" -var "offer_taken"
public_flat_rd -module "new_flow_unit" -var "offer_fields"
public_flat_rd -module "age_sweep" -var "busy"
public_flat_rd -module "maintenance" -var "held"
public_flat_rd -module "flow_engine_pipe" -var "rst"
public_flat_rd -module "match_loop" -var "m2_valid"
public_flat_rd -module "match_loop" -var "m2_delete_commit"
public_flat_rd -module "new_flow_unit" -var "release_go"
public_flat_rd -module "new_flow_unit" -var "fields"
