# -----------------------------------------------------------------------------
# grid_drop_no_m8.awk : top DEF without the M8 straps over the slices
# -----------------------------------------------------------------------------

# awk -f grid_drop_no_m8.awk SLICE.lef TOP.def > COPY.def

FNR == NR {
  if ($1 == "SIZE") height = $4 * 1000
  next
}

$3 == "lme_slice" && $4 == "+" {
  bottom[++slices] = $8
  print
  next
}

/^SPECIALNETS/ { specials = 1 }
/^END SPECIALNETS/ { specials = 0 }

specials && / M8 2000 \+ SHAPE STRIPE / {
  y = $(NF - 1)
  for (slice = 1; slice <= slices; slice++)
    if (y > bottom[slice] && y < bottom[slice] + height) next
}

{ print }
