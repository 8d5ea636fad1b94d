`verilator_config
public_flat_rd -module "lane_ingress" -var "stamp_we"
public_flat_rd -module "lane_ingress" -var "open_idx"
public_flat_rd -module "lane_egress" -var "eev_done"
public_flat_rd -module "lane_egress" -var "eev_ok"
public_flat_rd -module "lane_egress" -var "eev_kind"
public_flat_rd -module "lane_egress" -var "eev_idx"
public_flat_rd -module "lane_egress" -var "lane_rst_n"
