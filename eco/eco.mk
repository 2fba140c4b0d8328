# -----------------------------------------------------------------------------
# eco.mk : ECO levels on the frozen layouts
# -----------------------------------------------------------------------------

# An ECO level joins the sign-off run by name, with its own build target and
# checks, for example:
#   SIGNOFF_LEVELS          += lme_slice_eco
#   SIGNOFF_BUILD_lme_slice_eco  = final-slice-eco
#   SIGNOFF_CHECKS_lme_slice_eco = check-routed-slice-eco

include eco/kit.mk
