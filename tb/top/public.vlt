`verilator_config

public_flat_rw -module "pll_lock_model" -var "ref_edges"
