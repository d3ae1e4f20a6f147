# Damaged copy of the top's abstract: the outline one site narrower, result_valid moved one
# site west, and the Metal4 obstruction removed.
/^ *SIZE / { $2 = $2 - 0.48 }
/^ *PIN result_valid$/ { pin = 1 }
pin && /^ *RECT / && !moved { $2 = $2 - 0.48; $4 = $4 - 0.48; moved = 1 }
/^ *END result_valid$/ { pin = 0 }
/^ *OBS$/ { obstructions = 1 }
obstructions && /LAYER Metal4 ;/ { skipping = 1; next }
skipping && /LAYER|END/ { skipping = 0 }
skipping { next }
{ print }
