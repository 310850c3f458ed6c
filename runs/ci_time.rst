CI time on four threads
=======================

CI must finish in 20 minutes on four threads. ``.ci/run`` from a fresh
clone of commit 0d11924 took 28 min 23 s. That schedule gave the top's
function checks one lane of two threads, and the flow, the early checks
and both partitions' function checks the other.

Profile
-------

Each job of that commit ran alone at four threads, in fresh clones pinned
to four cores each (three clones side by side on disjoint cores):

========================================== ======== ==========
Job                                        Wall (s) CPU (s)
========================================== ======== ==========
Top, mutants (``--only mutants``)          604      1,888
Top, lock, design, bench and coverage      138      233
Row encoder, function checks               386      865
Stream writer, function checks             363      810
Early sign-off of every level              190      449
Own checks' bad inputs                     93       163
Row encoder to placement, with its checks  22       42
Equivalence of the placed row encoder      11       23
Reference model and floorplan self-tests   13       13
========================================== ======== ==========

The jobs need 4,486 s of CPU, or 18.7 minutes of four threads with no
thread ever idle, so no schedule alone could reach 20 minutes with any
margin. Two trial schedules, which gave every job all four threads at once
and were not committed, took 22 min 29 s (the top at full priority and the rest at a lower
one) and 22 min 54 s (all at one priority), for 5,240 s of CPU.

Cause
-----

The function checks build the bench of the whole array in the simulator
three times a level: for the bench, for coverage and for the mutants.
Every build held one C++ function of 16.6 MB, because each call of the
bench's register and case tasks was inlined into the main process: the
ring handshake was copied hundreds of times, and the whole load, run and
check sequence of a case 23 times. That one file is compiled by a single
thread and set the length of every build. The builds took from 109 s
(the row encoder's bench, alone at four threads) to 12 minutes (the
stream writer's mutant build, with every job sharing the threads), and
while they ran a check had fewer jobs than threads.

Fix
---

- The bench (commit 2cfb28a) runs every register access in one register
  agent process, and every load, run and check of a case in one case
  process. A call hands its arguments to the process and waits for its
  end, so the bodies are built once. The largest generated function fell
  to 1.7 MB. The top's bench build took 3.6 s to translate, against
  20.5 s, and 23 s to compile at four threads, against over three
  minutes.
- All 12 runs print the same lines as before in Verilator, and pass in
  both simulators (``make bench``, 24 of 24). Coverage and the mutant
  counts of every level are unchanged: 99.6%/99.4%, 100%/100% and
  99.6%/99.3% of lines and branches, and 96.7%/95%, 90%/95% and
  93.3%/90% of mutants.
- The agent fails the run if a second access starts while one is open.
  A scratch copy of the bench with a register write forked beside a case
  failed on it ("a register access started while another was open").
- CI (commit 5248194) gives every job all the threads. The top's
  function checks run at full priority, and the flow, the early checks
  and the partitions' function checks beside them at a lower one, so
  that they take the threads that the top leaves idle. A first version
  with the flow and early checks at full priority took 20 min 12 s alone,
  because the top then ran longer and left less for the rest to fill.
- The own checks' bad-input tests moved from CI to ``make signoff``,
  which runs them at every release. They took 163 s of CPU in CI.

Results
-------

All runs are ``.ci/run`` or its jobs, on fresh clones pinned to four
cores. Where the last column says shared, other trials used other cores
of the machine at the same time.

====================================== ======= =========== ======= ======
Schedule and bench                     Commit  Wall        CPU (s) Cores
====================================== ======= =========== ======= ======
Two lanes, old bench                   0d11924 28 min 23 s         alone
All at once, top first, old bench      6178fcf 22 min 29 s 5,240   shared
All at once, one priority, old bench   6178fcf 22 min 54 s 5,227   shared
Two lanes, new bench                   2cfb28a 26 min 33 s 4,512   shared
All at once, top first, new bench      2cfb28a 19 min 13 s 4,435   shared
All at once, one priority, new bench   2cfb28a 20 min 1 s  4,582   shared
CI as committed                        5248194 19 min 15 s 4,556   alone
CI with the C stepping's bench         aa26760 15 min 32 s         unknown
CI with the C stepping's bench         9d101ae 19 min 49 s 4,657   alone
CI with the D stepping's bench         9d00730 12 min 17 s         beside
CI with the D stepping's bench         b698ed1 11 min 14 s 2,624   alone
====================================== ======= =========== ======= ======

In the committed run, the top's function checks ended at 13 min 52 s,
the stream writer's and the row encoder's at 18 min 37 s and 19 min 3 s,
and the early sign-off of the top last, at 19 min 13 s. Every check
passed, with the coverage and mutant figures above. The run used 4,556 s
of CPU, so four threads were busy for 98.6% of it, and a shorter CI now
needs less work rather than another schedule. The margin under 20
minutes is 45 s on this machine.

The CPU time is now mostly the mutants: the top's proofs take about 16 s
each, and every surviving mutant runs the 1 ms slices run, 22 s in the
mutated build, because its long substream must pass 512 KB to reach bit
19 of the stream writer's byte count. CI does not run the B
configurations' function checks, which test the same RTL and bench;
``make signoff`` runs them.

C stepping's bench in CI
------------------------

CI also runs the model tests and the bench on the patched copy (the
C stepping), which adds 17 s for the model tests and 44 s for the bench
sign-off. ``.ci/run`` from a fresh clone of commit ``aa26760``, pinned to
four cores, passed in 15 min 32 s; its CPU time and the machine's other
load were not recorded. A fresh clone of commit ``9d101ae``, which
differs from aa26760 only in documents and in the function patch script
(which CI does not run), then ran alone with an empty HOME, pinned to
cores 0 to 3, and passed in 19 min 49 s (1,189 s) with 4,657 s of CPU
(391% of four cores). The 15 min 32 s is therefore not reproduced, and
its cause was not found. The margin under 20 minutes is 11 s on this
machine, and the longest jobs are again the row encoder's and stream
writer's mutants (1,143 s and 1,120 s of their sign-off runs).

D stepping's bench in CI
------------------------

From commit ``0f7103b`` the D copy's model tests, bench sign-off and
register cases (``make bench-d``, which also builds the C copy for the
cases' C side) take the place of the C copy's in CI, since the D copy
carries the C patch. A fresh clone of ``9d00730`` ran ``.ci/run`` with an
empty HOME, pinned to cores 11 to 14, beside release 1.2's ``make
signoff`` pinned to cores 0 to 10, and passed in 12 min 17 s (737 s); its
CPU time was not recorded. The two partitions' mutant sign-off runs took
706 s and 723 s, against 1,143 s and 1,120 s at ``9d101ae``, so this
machine ran the same work about 1.6 times as fast as the one that
measured 19 min 49 s, and the two times do not compare. On the slower
machine the D bench adds about 26 s of CPU over the C bench (``make
bench-c`` 103 s, ``make bench-d`` 129 s, measured there), which the 11 s
margin would not have covered at full load.

A fresh clone of ``b698ed1`` (whose CI work equals ``9d00730``'s; only
documents and ``make signoff``'s unit benches changed) then ran ``.ci/run``
alone on the machine, pinned to cores 11 to 14 with an empty HOME, and
passed in 11 min 14 s (674 s) with 2,624 s of CPU (389% of four cores).
The same CI work with the C bench took 4,657 s of CPU at ``9d101ae`` on
the earlier machine, 1.8 times as much, so the margin under 20 minutes
here says nothing of a machine as slow as that one.


The grade's early check in CI
-----------------------------

From commit ``66257ac`` CI also builds the 900 MHz grade's row encoder
through placement and runs its early sign-off (``make check-early-900``,
in the flow lane after the 800 MHz early checks), about 70 s at four
threads on its own. ``ci-second`` makes the C and D copies once before
its parallel jobs, since the bench's and the grade's lanes both read the
D copy. A fresh clone of ``cb74122`` ran ``.ci/run`` with an empty HOME,
pinned to cores 11 to 14, beside release 1.3's ``make signoff``
(unpinned, eight threads), and passed in 12 min 7 s (727 s); its CPU time
was not recorded. The margin on the slower machine is not known.

The derivative's early check in CI
----------------------------------

From commit ``d85650b`` CI also builds the compact derivative's row
encoder through placement and runs its early sign-off (``make
check-early-compact``, in the flow lane after the grade's). A fresh clone
of ``4ad3fda`` ran ``.ci/run`` with an empty HOME, pinned to cores 11 to
14, beside release 1.4's ``make signoff`` (unpinned, eight threads), and
passed in 13 min 3 s (783 s), against 12 min 7 s for ``cb74122`` under
the same load; its CPU time was not recorded. The margin on the slower
machine is not known.

The clear in a stream of discards in CI
---------------------------------------

From commit ``cb66c03`` ``make bench-d``, which CI runs in ``ci-second``,
also runs ``tests/eco/d_port_clear.sh``: the D copy's top bench built on
the D and on the C RTL and run at three seeds in both simulators, about
60 s at four threads on its own. A fresh clone of ``fcf0aa5`` ran
``.ci/run`` with an empty HOME, pinned to cores 11 to 14, beside release
1.5's ``make signoff`` (unpinned, eight threads), and passed in 13 min
35 s (815 s), against 13 min 3 s for ``4ad3fda`` under the same load; its
CPU time was not recorded. The margin on the slower machine is not known.
