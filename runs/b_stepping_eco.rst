B stepping ECO
==============

The B stepping raises hold uncertainty from 5 to 10 ps at SS and FF and
lowers the transition limit on signal nets from 120 to 90 ps. The A
databases of commit 59b03b8 (the third release run) were first timed at
the B constraints, then brought to them by ``flow/eco.tcl`` on the routed
database of each level. Figures of the timer are from
``flow/eco_misses.tcl`` (the router's timer on the level alone, both modes)
and ``flow/flat_timing.sh``. Sign-off figures are from the B configurations
on the build of commit 809eb7b.

Misses at the A databases
-------------------------

Only transition is missed within a level. Every hold class meets 10 ps of
uncertainty on the level alone, and the top's port inputs miss only in
flat timing, because there the port budgets count from the mean clock
arrival over all levels' registers.

=============== ================================= ======================== =========================
Level           Class                             Misses (worst)           Worst slack, all ends
=============== ================================= ======================== =========================
row_encoder     transition, BUFx2 port buffers    2 nets (93.7 ps, 60 um)  sign-off: 1 pin, 91.6 ps
row_encoder     hold FF: register, ports, SRAM    none                     +4.4, +7.0, +10.5 ps
row_encoder     hold FF: scan shift               none                     +4.4 ps
stream_writer   transition, INVx1                 1 net (90.9 ps, 0.8 um)  sign-off: 3 pins, 90.3 ps
stream_writer   hold FF, every class              none                     +6.0 ps
cabac_array     transition                        none
cabac_array     hold FF: port inputs (se_*)       none alone, flat -1.1 ps +2.2 ps alone
cabac_array     hold FF: register, SRAM pins      none                     +4.8, +7.4 ps
=============== ================================= ======================== =========================

The flat misses are three bits of ``u_se_distributor.skid_beat`` (worst
``skid_beat[8]``, -1.08 ps). The top alone reads +0.8 ps on the same
bits in the flat script's own session, so flat timing costs about 2 ps on
these ports.

ECO rounds
----------

The ECO reads the A database with its SPEF at both corners, freezes the
158 to 214 clock nets and their drivers, repairs transitions with 3% of
the limit in hand, and pads only where hold is under the level's margin:
0 ps in the partitions, and 6 ps at the top for the flat loss. Every
unchanged cell of the start is held while the new and resized ones are
placed. Fill is laid again and the touched nets are routed.

============================ =========== ======== ========= ======= ==================== ==============
Round                        Level       Added    Resized   Moved   Hold FF alone, flat  Router faults
============================ =========== ======== ========= ======= ==================== ==============
1, margin 4 ps, padding off  top         2        6         4       +4.4, +1.2 ps        0
2, margin 6 ps, padding off  top         18       4         4       +6.1, +2.9 ps        0
3, margin 6 ps (committed)   top         439      91        0       +9.2, +4.4 ps        0
committed                    row_encoder 0        2         0       +4.4 ps              0
committed                    stream_wr.  0        1         0       +6.0 ps              0
============================ =========== ======== ========= ======= ==================== ==============

Rounds 1 and 2 used an option of the router's own that keeps hold repair
from padding ends that meet the margin narrowly. The committed script keeps
to OpenROAD's options, so hold repair also pads those ends (439 delay
cells, BUFx2 and BUFx4, against 18). The hold share stays at 3.75%, and
setup at the top falls from +121.0 to +99.5 ps in the flat script's top
view. In the partitions the transition misses were mended by a threshold
swap of the drivers (``input3741``, ``input3744`` and ``rebuffer1125``,
LVT to SLVT), with no cell added.

Results
-------

===================================== ================ ================ ================
Figure (B sign-off, build of 809eb7b)  row_encoder     stream_writer    cabac_array
===================================== ================ ================ ================
Verdict                               SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Setup slack                           +81.8 ps         +55.5 ps         +101.9 ps
Hold slack, 10 ps uncertainty         +3.6 ps          +5.7 ps          +8.8 ps
Transition over 90 ps                 none             none             none
Cells added, resized, moved           0, 2, 0          0, 1, 0          439, 91, 0
Nets rerouted                         1                1                978
Hold buffers (flow/targets.py)        1.39%            3.10%            3.75%
SRAMs and partitions in place         3 of 3           5 of 5           9 of 9
B against A netlist (equiv_eco.sh)    equivalent       equivalent       equivalent
===================================== ================ ================ ================

Flat timing at the B stepping on the same build passes: setup +68.8 ps
(SS), hold +4.4 ps (FF, on ``u_se_distributor``). The scan shift and the
four-state reset simulations pass on the B netlists. The B-against-A proof
fails, as it must, on a copy of the stream writer's B netlist with one
flop's D inverted (``tests/equiv/run_bad_eco.sh``).

The hold slack of the row encoder is the thinnest: +3.6 ps at sign-off and
+4.4 ps in the router's own timing. Flat timing puts no row encoder end
among its ten worst, all of which are the top's ``se_*`` ports.

Not done here: the ECO was not run with fill kept in place. It removes
and lays all fill again, which the frozen check does not count as moved
cells.
