Sign-off record of the row encoder
==================================

The sign-off's record check compares each run with ``runs/signoff.csv`` and
lets a figure lie within 2% of the period of it. The row encoder's row of
that file still held the figures of the layout made before the bin grouper
took long bypass runs (commit ``2f0c6e8``), while every release since 1.0
signed off the layout made after it. Against the old row, the row
encoder's setup slack could have fallen to 45.3 ps before the check
failed; against a current row it stops at 56.8 ps.

The A stepping's row encoder was rebuilt from RTL in an empty build folder
at commit ``8fae638`` (release 1.5's sources) with ``make -f flow/Makefile
layout-row_encoder THREADS=8``, and signed off with ``signoff run
signoff/row_encoder.toml -j 8 --record``. The run gave SIGNOFF PASS (28
checks) and wrote the row again:

=============== ================ ====================
Figure          Old row          Recorded row
=============== ================ ====================
Setup slack     +70.3 ps         +81.8 ps
Hold slack      +6.6 ps          +8.6 ps
Synthesized     22,795 cells     22,934 cells
Cell area       3,995.2 um2      4,004.6 um2
Power at TT     19.69 mW         19.59 mW
Wire length     156,383 um       156,971 um
=============== ================ ====================

Every new figure equals release 1.5's for the row encoder at A. The
README's compact derivative table and run ``compact`` had taken the row
encoder's power from the old row (19.69 mW); they now give 19.59 mW.

Every other row of ``runs/signoff.csv`` was then read against the README:
setup and hold slack of all sixteen configurations, and the synthesized
cells, cell area and power wherever the README gives them. Each equals the
README's figure to its last digit. No limit was changed.
