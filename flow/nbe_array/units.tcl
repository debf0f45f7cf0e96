# Each unit of the array keeps a module of its own, so that its cells carry the unit's name. Clock gates and SRAM wrappers are flattened into their units.
foreach unit {nbe_reset_sync nbe_axil nbe_regs nbe_ctrl nbe_id_in nbe_atom_store nbe_param nbe_bcast nbe_tree nbe_force_out} {
  setattr -mod -set keep_hierarchy 1 ${unit}*
}

