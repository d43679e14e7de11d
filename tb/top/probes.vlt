`verilator_config
// Signals that the bench reads by name through VPI, where the design has them
public_flat_rd -module "bedrock_top" -var "clk_sys"
public_flat_rd -module "host_block" -var "domain_in_reset"
public_flat_rd -module "host_block" -var "bus_select"
public_flat_rd -module "host_block" -var "rst_sys"
public_flat_rd -module "host_block" -var "rst_host"
public_flat_rd -module "unmixer" -var "rst"
public_flat_rd -module "unmixer" -var "init"
public_flat_rd -module "unmixer" -var "cfg_enable"
public_flat_rd -module "unmixer" -var "cfg_k"
public_flat_rd -module "unmixer" -var "cfg_e_delta"
public_flat_rd -module "unmixer" -var "cfg_e_limit"
public_flat_rd -module "unmixer" -var "cfg_floor"
public_flat_rd -module "unmixer" -var "sym_valid"
public_flat_rd -module "unmixer" -var "sym_upd"
public_flat_rd -module "unmixer" -var "sym_first"
public_flat_rd -module "unmixer" -var "fade"
public_flat_rd -module "unmixer" -var "x1r"
public_flat_rd -module "unmixer" -var "x1i"
public_flat_rd -module "unmixer" -var "x2r"
public_flat_rd -module "unmixer" -var "x2i"
public_flat_rd -module "unmixer" -var "ref_valid"
public_flat_rd -module "unmixer" -var "ref1r"
public_flat_rd -module "unmixer" -var "ref1i"
public_flat_rd -module "unmixer" -var "ref2r"
public_flat_rd -module "unmixer" -var "ref2i"
public_flat_rd -module "unmixer" -var "y_valid"
public_flat_rd -module "unmixer" -var "y1r"
public_flat_rd -module "unmixer" -var "y1i"
public_flat_rd -module "unmixer" -var "y2r"
public_flat_rd -module "unmixer" -var "y2i"
public_flat_rd -module "unmixer" -var "upd_done"
public_flat_rd -module "unmixer" -var "w_latest"
public_flat_rd -module "bedrock_top" -var "pair_valid"
public_flat_rd -module "bedrock_top" -var "pair_ready"
public_flat_rd -module "bedrock_top" -var "rst_dac"
public_flat_rd -module "ingress_fifo" -var "write_reset"
public_flat_rd -module "ingress_fifo" -var "read_reset"
