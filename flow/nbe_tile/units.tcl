# Each tile unit keeps a module of its own, so that its cells carry the unit's name. Multipliers, delay lines and clock gates are flattened into their units, where the constants at their ports reach their logic.
foreach unit {nbe_stationary nbe_delta nbe_r2 nbe_rsqrt nbe_pair_class nbe_lj nbe_coulomb nbe_force} {
  setattr -mod -set keep_hierarchy 1 ${unit}*
}
