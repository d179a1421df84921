`verilator_config
public_flat_rd -module "chorus_top" -var "rst_smp"
public_flat_rd -module "chorus_top" -var "rst_sys125"
public_flat_rd -module "chorus_top" -var "rst_sys62"
public_flat_rd -module "chorus_top" -var "rst_qspi"
public_flat_rd -module "chorus_top" -var "capture_count"
public_flat_rd -module "chorus_top" -var "capture_i"
public_flat_rd -module "chorus_top" -var "capture_q"
public_flat_rd -module "chorus_top" -var "capture_valid"
public_flat_rd -module "chorus_top" -var "hold_frozen"
public_flat_rd -module "chorus_top" -var "hold_advance"
public_flat_rd -module "chorus_top" -var "hold_held"
public_flat_rd -module "chorus_top" -var "hold_sequence"
public_flat_rd -module "chorus_top" -var "ctrl_reset_hold"
public_flat_rd -module "chorus_top" -var "ctrl_reset_count"
public_flat_rd -module "reset_sync" -var "reset_in"
lint_off -rule DECLFILENAME -file "*ecp5_models.sv"
lint_off -rule UNUSEDSIGNAL -file "*ecp5_models.sv"
lint_off -rule UNUSEDPARAM -file "*ecp5_models.sv"
forceable -module "chorus_top" -var "upd_ready"
public_flat_rw -module "chorus_top" -var "upd_ready"
