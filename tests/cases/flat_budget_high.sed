# -----------------------------------------------------------------------------
# flat_budget_high.sed : configuration hold budget raised to 90 ps
# -----------------------------------------------------------------------------

s/^set cfg_hold_share .*/set cfg_hold_share  90/
