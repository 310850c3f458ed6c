# Spare cell settings, compact derivative
# The 900 MHz grade's cluster mixes serve unchanged.
source [file dirname [info script]]/../grade_900/spares.tcl
