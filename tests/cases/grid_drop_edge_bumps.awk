# -----------------------------------------------------------------------------
# grid_drop_edge_bumps.awk : the top's feed points near the die's lower edge
# -----------------------------------------------------------------------------

# awk -f grid_drop_edge_bumps.awk signoff/lme_top.toml > COPY.toml
#
# A bump array that feeds the mesh from one edge of the die only, as a row of
# pads along it would: the feed points above 50 um are dropped.

/^\[power\]/ { power = 1; print; next }
/^\[/ { power = 0 }
!power { next }

/^sources\.(VDD|VSS) = \[/ { print; count = 0; next }
/^\]/ { print "\n]"; next }

/\["M9", / {
  line = $0
  sub(/,$/, "", line)
  split(line, field, /[][", ]+/)
  if (field[4] + 0 <= 50.0) printf "%s%s", (count++ ? ",\n" : ""), line
  next
}
