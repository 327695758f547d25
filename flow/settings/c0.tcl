# VT
# Repair may pick SLVT cells for the late paths at 1.000 ns. The share stays within the
# specification's 28%, which make checks-c0 counts.
set dont_use_cells {*/DFFHQx4* */*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG*}
