# Sagarmatha-CABAC encoder array

Sagarmatha-CABAC is the wavefront-parallel HEVC CABAC encoder array of an 8K
encoder, in ASAP7 at 800 MHz. Syntax-element records arrive on a 128-bit
AXI4-Stream. The top hands each CTU row to one of four row encoders, each of
which codes one regular bin and up to three bypass bins a cycle into its own
substream, with emulation prevention. The stream writer writes the four
substreams to memory as AXI4 bursts and sends each slice's entry-point
table. The array is built as three levels: the `row_encoder` partition
(placed four times), the `stream_writer` partition and the top
`cabac_array`, with 21 SRAMs in all.

<img src="runs/cabac_array.png" alt="Routed top level" width="360">

The specification is in `doc/`: the [plan](doc/plan.rst), the
[interface](doc/interface.rst), the [context table](doc/contexts.rst), the
[integration notes](doc/integration.rst) and the
[design review](doc/design_review.rst). The RTL is frozen (see the plan's
"RTL freeze" section).

## Port-level function faults mended

After release 1.5, eight faults were found by stimuli at the array's ports,
each in the release RTL and so in every configuration. Seven are mended in
the RTL (plan, "RTL freeze"), each with a test in the array bench that
fails on the RTL before its mend and passes now; the eighth did not
reproduce (run records [port_faults](runs/port_faults.rst) and
[array_hangs](runs/array_hangs.rst)):

| Fault | Mend | Test in the array bench |
|---|---|---|
| Streams that keep both stream rules stalled the array | Every beat goes to its encoder's stream row at once; each encoder starts its rows on its own; slices open in command order on two new stream writer inputs | `rows_interleaved`, `rows_interleaved_long`, `picture_overlap` (run `order`) |
| A beat of a row without a command stalled the array | Discarded and counted unless the command queue is empty or its port has just opened | `stray_beats` (run `order`) |
| A beat of a row without a command behind a full command queue stopped the array for good | The same mend: such a beat is no longer held behind a full queue | `full_queue_stray` (run `slice_order`) |
| Eight slices waiting for their tables stopped every encoder | The stream writer no longer holds the encoders for waiting tables; the top holds a slice opening while 16 tables are owed | `slices_waiting` (run `slice_order`) |
| A discarded beat that ended a CTU left its row short | The discarded end still ends one of its row's CTUs | `discarded_ctu_end`, `queued_ctu_end` (run `order`) |
| Base, stride and longest burst read after the row's start | Taken at the row's start and kept with the queued row | `base_after_start`, `burst_after_start` (run `write_errors`) |
| W beats of a burst one every three cycles | The encoder's credit is held while a burst is read, and beats leave on consecutive cycles | `burst_rate` and a W check in every run |
| Throughput under 4.5 bins a cycle on mixes with bypass runs of 11 and 12 bins | Not reproduced: 20 regions of each mix gave 4.518 to 4.630 on the release RTL; no RTL change | three regions of each mix in run `residual`, and `make mix-sweep` |

The bench's source keeps the integration notes' command rule in every
case: each beat waits until its row's command has been taken
(`beat_cmds.hex`, written by the model).

The changes form one change, laid out from RTL at every level: the A
databases from the new RTL, the B and C steppings by their ECO scripts on
them, and the D top as a metal-only change of the new C top, mapped onto
the C top's spare cells by script (`flow/spare_patch.py`). The two hangs'
mends were laid out last, from the stream writer and the top of every
configuration down; the row encoder's databases came out unchanged. The
tops' spare plan changed with them: each spare region has a least cluster
count, and distant groups of region clusters are bridged, because on the
new top the D mapping found no buffer for three nets (plan, "Spare
cells"). No ECO script or patch became unneeded. The written connection
lists of release 1.5's D (`flow/hand_patch.py`,
`flow/settings/d_attempt2.json` and `d_attempt3.json`, with their test
`tests/flow/run_hand_patch_bad.sh`) stay in the tree outside the build and
CI, and run at commit `8fae638`. The stream writer keeps the outline
frozen at the RTL freeze. The specification's text on status order, ring
timing, records, registers and the reset tree was also made true (plan,
interface and integration notes).

The figures below come from one build of every level at eight threads in
a working checkout, from sources equal to commit `6cfb00b` (the row
encoder's databases came out as in the earlier build), and from `signoff
run ... --record` of each configuration on that build. All sixteen
configurations give SIGNOFF PASS:

| Configuration | Verdict | Setup (ps) | Hold, SS and FF (ps) | IR drop | Synthesized cells | Mutants caught, all and control |
|---|---|---|---|---|---|---|
| row_encoder | SIGNOFF PASS | +81.8 | +24.0, +8.6 | 0.47% | 22,934 | 96.7%, 95% |
| stream_writer | SIGNOFF PASS | +66.8 | +20.1, +4.5 | 0.45% | 19,047 | 93.3%, 100% |
| cabac_array | SIGNOFF PASS | +149.7 | +26.8, +10.7 | 1.75% | 11,112 | 93.3%, 95% |
| row_encoder_b | SIGNOFF PASS | +81.8 | +19.0, +3.6 | 0.47% | 22,934 | 96.7%, 95% |
| stream_writer_b | SIGNOFF PASS | +66.8 | +21.6, +5.2 | 0.45% | 19,047 | 93.3%, 100% |
| cabac_array_b | SIGNOFF PASS | +147.0 | +30.8, +9.8 | 1.75% | 11,112 | 93.3%, 95% |
| row_encoder_c | SIGNOFF PASS | +68.7 | +19.0, +3.6 | 0.47% | 23,040 | 96.7%, 95% |
| stream_writer_c | SIGNOFF PASS | +66.8 | +21.6, +5.2 | 0.45% | 19,047 | 93.3%, 100% |
| cabac_array_c | SIGNOFF PASS | +147.0 | +30.8, +9.8 | 1.75% | 11,112 | 93.3%, 95% |
| cabac_array_d | SIGNOFF PASS | +147.0 | +30.8, +9.8 | 1.75% | 11,164 | 93.3%, 95% |
| row_encoder_900 | SIGNOFF PASS | +51.8 | +13.9, +1.5 | 0.45% | 22,949 | 96.7%, 95% |
| stream_writer_900 | SIGNOFF PASS | +41.1 | +25.1, +6.1 | 0.44% | 18,558 | 93.3%, 100% |
| cabac_array_900 | SIGNOFF PASS | +86.3 | +24.7, +5.1 | 1.96% | 11,090 | 93.3%, 95% |
| row_encoder_compact | SIGNOFF PASS | +82.2 | +27.1, +7.2 | 0.47% | 23,013 | 96.7%, 95% |
| stream_writer_compact | SIGNOFF PASS | +38.3 | +21.3, +6.8 | 0.44% | 18,558 | 93.3%, 100% |
| cabac_array_compact | SIGNOFF PASS | +174.0 | +24.3, +6.6 | 1.80% | 11,141 | 93.3%, 95% |

- The tops were signed off after their partitions' sign-offs had written
  their reports, since a top's `power`, `ir` and `levels` read them. Three
  or four sign-offs ran side by side.
- `cabac_array_d`'s `frozen` table keeps the C top's base layers, clock
  tree and V7 to M9.
- The sign-off record (`runs/signoff.csv`) holds the figures of every
  configuration above. Every configuration ran the array bench with both
  new cases and the source that keeps the command rule.
- The B stepping's stream writer first failed the sign-off's hold at FF by
  0.5 ps, on `bs_data[13]` to its staging register, where the ECO's own
  timing read +5.2 ps. The ECO now keeps 6 ps of hold in hand at the
  stream writer, as at the top (plan, "B stepping").
- The grade's top first failed the sign-off's `electrical` check on one
  item: setup repair at placement had taken the buffer off `se_tvalid`.
  The grade's top now keeps its port buffers out of repair, as the
  derivative's does, and was laid out and signed off again; its partitions
  are unchanged.
- Checked besides the sign-off, on the same build: the array bench in both
  simulators (24 runs pass), the unit benches (`make unit`), the C and D
  copies' benches (`make bench-c bench-d`, the D register cases and the
  clear in a stream of discards among them), flat timing at A to D, the
  grade and the derivative, the targets of every level, the B-against-A,
  C and D equivalence runs, scan shift and four-state reset of every
  stepping, the grade and the derivative, the bench at the grade's clock
  ratio, the D trials on the grade's and the derivative's spares with
  their bad-input tests, and `make check-selftest`, all passing. CI
  (`.ci/run`) from a fresh clone of `0e75d84` passed in 766 s.
  Flat timing, setup at SS and hold at FF in ps:

  | A | B | C | D | Grade | Derivative |
  |---|---|---|---|---|---|
  | +64.5, +9.4 | +64.2, +4.4 | +55.2, +4.5 | +55.2, +4.5 | +39.3, +5.8 | +44.9, +2.7 |

## Release 1.5

Release 1.5 is commit `fcf0aa5`. It makes the top's D stepping the
metal-only change it was planned as: the D top is built from the routed C
top by reconnection alone, with no cell added, removed, moved or resized
and V7, M8, V8 and M9 as at C, and `cabac_array_d` now gives SIGNOFF PASS
with its base layers kept (section "D stepping" below; run
[d_metal_only](runs/d_metal_only.rst)). Its figures come from one `make
signoff THREADS=8 RELEASE=1` on a fresh clone of that commit with an
empty build folder, placed so that the sign-off's lock check applies
(165 min 33 s, exit 0, run record [release](runs/release.rst), section
"Release 1.5: the metal-only D stepping"). `make handoff THREADS=8` then
wrote the views of all four steppings, the grade and the derivative in
43 s, and CI from a fresh clone of the same commit passed in 13 min 35 s
on four pinned cores beside it.

All sixteen configurations give SIGNOFF PASS with the release bars, and
`signoff/pending` is empty. Every figure of every other configuration
equals release 1.4's.

| D top | Release 1.4: functional ECO | Release 1.5: attempt 3 |
|---|---|---|
| Sign-off verdict | SIGNOFF FAIL on `frozen` `base_layers` (pending) | SIGNOFF PASS, 31 checks |
| Cells added, moved, resized, removed | 86, 3, 9, 21 | 0, 0, 0, 0 (24 spares, an OA332's redundant input and a freed BUFx2 reconnected) |
| Layers with changed wiring | M1 to M7 and the base layers | M1 to M7 only, on 67 nets |
| Setup at SS; hold at SS and FF | +101.9 ps; +30.3 and +10.3 ps | +101.9 ps; +25.7 and +8.8 ps (as at C) |
| Flat timing, setup and hold at FF | +55.2 ps, +4.5 ps | +55.2 ps, +4.5 ps |
| IR drop; power at TT | 1.75%; 121.66 mW | 1.75%; 121.66 mW |

Two more metal-only attempts were made on the routed C top, each judged by
a routed trial with extracted transitions. Attempt 2, every function in
the spare cluster nearest its registers, missed at 98.2 ps: the third bit
of the registered record error count leaves an x1 register 20 um from the
nearest spare. Attempt 3 buffers that bit with a BUFx2 freed from a repair
pair beside it, takes the revision into `held_error` through its OA332's
duplicated input and uses attempt 2's spares elsewhere; it passes (worst
81.1 ps) and is the D database. The D function also has a bench check at
the array's ports that tells D from C (a clear of ORDER_ERRORS in a stream
of discards reads 128 on D and 127 on C), and the ring crossing armed at
reset is now caught by the top unit bench.

Closed at release 1.5: the metal-only D stepping, its review (D3-1 to
D3-9), the D function's port-level check, the armed-crossing test, and
the analysis of the two ring-crossing faults that no legal stimulus
catches. Still open: the metal-only D rests on two cells at the registers
besides spares, and its plan and lists were worked out with routed trials
of draft lists before the review; release 1.5's `make signoff` did not
run the check that shows the C RTL failing the port-level clear (CI did,
and `make signoff-d` runs it from commit `c6f2cc4`); the items open at
release 1.4 stay open. The section "Status" below gives each in
full.

## Release 1.4

Release 1.4 is commit `4ad3fda`. It adds the compact derivative to release
1.3: the D stepping's function built afresh from RTL at every level at
800 MHz in an L whose bounding box is 85,026 um2, 19.0% under the 800 MHz
part's 104,972 um2 and within the next chip's 88,000 um2 slot (section
"Compact derivative" below). Its figures come from one `make signoff
THREADS=8 RELEASE=1` on a fresh clone of that commit with an empty build
folder, placed so that the sign-off's lock check applies (192 min 2 s, run
record [release](runs/release.rst), section "Release 1.4: the compact
derivative"). `make handoff THREADS=8` then wrote the views of all four
steppings, the grade and the derivative.

Fifteen of the sixteen configurations give SIGNOFF PASS with the release
bars, the derivative's three among them. `cabac_array_d` gives SIGNOFF
FAIL on its pending `frozen` `base_layers` item alone, as at releases 1.2
and 1.3. Every own check passed in the same run, at every stepping, the
grade and the derivative. Every figure of A to D and the grade equals
release 1.3's.

The derivative beside the 800 MHz part with the same function (the C
partitions and the D top), slacks in ps:

| Level | 800 MHz: outline | Compact: outline | 800 MHz: setup | Compact: setup | 800 MHz: hold | Compact: hold | 800 MHz: IR drop | Compact: IR drop |
|---|---|---|---|---|---|---|---|---|
| row_encoder | 61.992 x 150.120 um, 53.7% start | 61.992 x 126.360 um, 67.9% start | +68.7 | +82.2 | +3.6 | +7.2 | 0.47% | 0.47% |
| stream_writer | 129.114 x 96.390 um, 52.3% start | 138.240 x 95.580 um, 45.1% start | +55.5 | +49.0 | +5.7 | +3.1 | 0.33% | 0.32% |
| cabac_array | 307.584 x 341.280 um, 104,972 um2 | 293.760 x 289.440 um, 85,026 um2 | +101.9 | +138.1 | +10.3 | +5.4 | 1.75% | 1.79% |
| Flat timing (setup, hold at FF) | | | +55.2, +4.5 | +56.6, +5.8 | | | | |

Both run the same bench at 4.60 bins a cycle with a hand-off of 62
cycles, and the array takes 122.3 mW at TT with the workload's activity,
against 122.0 mW.

Closed at release 1.4: the derivative's function, layout, sign-off, own
checks and hand-off at every level, and the D change routed and timed on
the spares of both the derivative's and the grade's tops. Still open from
the derivative: the plan and review came after its first runs, the 150 um
rule for top routes is kept by neither part, the row encoder has a cell
35.1 um from a spare, and the stream writer's hold is +3.1 ps. The items
open at release 1.3 stay open. The section "Status" below gives each in
full.

## Release 1.3

Release 1.3 is commit `cb74122`. It adds a 900 MHz grade to release 1.2's
800 MHz part: the D stepping's function built afresh from RTL at every
level with a core clock of 1.111 ns, in the 800 MHz part's outlines, pins,
macro places, channels and power grid, so that it drops into the same slot
(section "900 MHz grade" below). Its figures come from one `make signoff
THREADS=8 RELEASE=1` on a fresh clone of that commit with an empty build
folder, placed so that the sign-off's lock check applies (133 min 34 s,
run record [release](runs/release.rst), section "Release 1.3: the 900 MHz
grade"). `make handoff THREADS=8` then wrote the views of all four
steppings and of the grade.

Twelve of the thirteen configurations give SIGNOFF PASS with the release
bars, the grade's three among them. `cabac_array_d` gives SIGNOFF FAIL on
its pending `frozen` `base_layers` item alone, as at release 1.2 (section
"D stepping" below). Every own check passed in the same run, at every
stepping and at the grade.

The grade beside the 800 MHz part with the same function (the C
partitions and the D top), slacks in ps:

| Level | 800 MHz: setup at 1.25 ns | 900 MHz: setup at 1.111 ns | 800 MHz: hold | 900 MHz: hold | 800 MHz: IR drop | 900 MHz: IR drop | 900 MHz: SLVT share |
|---|---|---|---|---|---|---|---|
| row_encoder | +68.7 | +51.8 | +3.6 | +1.5 | 0.47% | 0.45% | 0.4% |
| stream_writer | +55.5 | +26.8 | +5.7 | +7.7 | 0.33% | 0.41% | 11.2% |
| cabac_array | +101.9 | +74.8 | +10.3 | +7.7 | 1.75% | 1.96% | 0.8% |
| Flat timing (setup, hold at FF) | +55.2, +4.5 | +39.3, +7.8 | | | | | |

Both run the same bench at 4.60 bins a cycle, which is 3.68 G bins a
second at 800 MHz and 4.14 G bins a second at 900 MHz, with a hand-off of
62 cycles.

Closed at release 1.3: the grade's function, layout, sign-off, own checks
and hand-off at every level, and the D change mapped onto the grade's
spares within 20 um. Still open from the grade: the top's IR margin (1.96%
against 2%), the row encoder's +1.5 ps of hold on its own scan-in port
path, and the bench's 1 ps step, which cannot make exactly 1.111 ns. The
items open at release 1.2 stay open. The section "Status" below gives
each in full.

## Release 1.2

This section and its stepping tables give the figures of releases 1.2 to
1.5, made from the RTL before the mends of the port-level faults; the
present RTL's figures are in the section "Port-level function faults
mended" above.

Release 1.3 gave every figure of this section unchanged. Release 1.2 is
commit `43a4e96`. It adds the top's D stepping to release
1.1's A, B and C: a clearing write to an error counter keeps the events
of its own cycle, and a read-only REVISION register at 0x30 reads 3. Its
figures come from one `make signoff THREADS=8 RELEASE=1` on a fresh clone
of that commit with an empty build folder, placed so that the sign-off's
lock check applies (99 min 4 s, run record [release](runs/release.rst),
section "Release 1.2: four steppings"). `make handoff THREADS=8` then
wrote the views of all four steppings.

Nine of the ten configurations give SIGNOFF PASS with the release bars.
`cabac_array_d` gives SIGNOFF FAIL on one item, `frozen` `base_layers`
(756 changes against the routed C top), which `signoff/pending` lists:
the D change could not be built from the C top's spare cells within the
90 ps transition limit (18 pins over it, worst 145.8 ps), so the D top is
a functional ECO and not metal-only. Every other check of the D
configuration passes, and so do the project's own checks at every
stepping in the same run.

| Configuration | Verdict | Setup (ps) | Hold (ps) | IR drop | Cells added / resized / moved | Equivalence |
|---|---|---|---|---|---|---|
| row_encoder | SIGNOFF PASS | +81.8 | +8.6 | 0.47% | | to RTL (sign-off) |
| stream_writer | SIGNOFF PASS | +55.5 | +10.7 | 0.33% | | to RTL (sign-off) |
| cabac_array | SIGNOFF PASS | +123.3 | +6.4 | 1.75% | | to RTL (sign-off) |
| row_encoder_b | SIGNOFF PASS | +81.8 | +3.6 | 0.47% | 0 / 2 / 0 | B = A |
| stream_writer_b | SIGNOFF PASS | +55.5 | +5.7 | 0.33% | 0 / 1 / 0 | B = A |
| cabac_array_b | SIGNOFF PASS | +101.9 | +8.8 | 1.75% | 439 / 91 / 0 | B = A |
| row_encoder_c | SIGNOFF PASS | +68.7 | +3.6 | 0.47% | 621 / 14 / 3 | C = patched netlist; B against it fails |
| stream_writer_c | SIGNOFF PASS | +55.5 | +5.7 | 0.33% | 528 / 0 / 0 | C = B |
| cabac_array_c | SIGNOFF PASS | +101.9 | +8.8 | 1.75% | 484 / 0 / 0 | C = B |
| cabac_array_d | SIGNOFF FAIL: `frozen` `base_layers` (pending) | +101.9 | +10.3 | 1.75% | 86 / 9 / 3, 21 removed | D = D RTL's netlist; C against it fails |

Hold is at 5 ps of uncertainty for A and 10 ps for B to D. Flat timing
across the hierarchy: setup +68.8, +68.8, +55.2 and +55.2 ps, hold at FF
+3.9, +4.4, +4.5 and +4.5 ps, at A, B, C and D. The tables below give
every figure by stepping, and name the script of each that the sign-off
does not measure.

Closed at release 1.2: the function, layout, sign-off and hand-off of
every level at A, B and C, with the lock check applied; the top's D
function, layout, equivalence runs and hand-off, with every sign-off check
passing but the pending one; the D stepping's register cases and review
findings, R-D2 among them. Open: the D top is not metal-only (above); the row
encoder's C setup slack, 13 ps below B; the thin hold slack of the row
encoder at B and C (+3.6 ps); the top's spare share of 2.04% against
about 1 to 2%, and the spares' reach near the register block; the spine
width (review case R3-6) and chip-level spacing at encoder 1's corner
(R3-8); one unknown in the equivalence reference; two surviving top
mutants with no legal test; and CI's margin under 20 minutes on a slower
machine. The section "Status" below gives each item in full.

Release 1.1 was commit `f3deaee`, with A, B and C, from one `make signoff
THREADS=8 RELEASE=1` on a fresh clone (143 min 38 s), and release 1.0 was
commit `576d4ff`, with A and B (105 min 28 s). Release 1.2 gives their
figures unchanged (run record [release](runs/release.rst)).

### A stepping

| Target | Specification | row_encoder | stream_writer | cabac_array |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup slack, worst mode and corner | >= 0 at 1.25 ns | +81.8 ps | +55.5 ps | +123.3 ps |
| Hold slack, SS and FF, 5 ps uncertainty | >= 0 | +8.6 ps | +10.7 ps | +6.4 ps |
| Flat timing across the hierarchy, SS func (flow/flat_timing.sh) | >= 0 | | | setup +68.8 ps, hold +11.3 ps (FF: +3.9 ps) |
| Static IR drop | 1% in a partition, 2% at the top (bump sources) | 0.47% | 0.33% | 1.75% |
| Synthesized cells (estimate) | 22,000 / 19,000 / 12,000 | 22,934 | 17,001 | 8,825 own |
| Placed cells, fill and taps aside | | 26,990 | 21,442 | 15,482 own; 144,884 in all levels (4 x 26,990 + 21,442 + 15,482) |
| Starting utilization (flow/targets.py) | 54% / 52% | 53.5% | 52.3% | 6.3% of the top's rows |
| SLVT share of cells (flow/targets.py) | <= 25% | 0.2% | 3.3% | 2.6% |
| Hold buffers, A stepping (flow/targets.py) | < 8% of cell area (B stepping) | 1.39% | 3.10% | 2.26% |
| Channels between partitions (flow/targets.py) | <= 10 um | | | 0.22 to 5.40 um |
| Clock insertion at SS, mean (flow/report_clock.py) | recorded | 160.8 ps | 154.6 ps | 325.7 ps |
| Clock skew, sign-off figure | recorded | 10.7 ps | 15.8 ps | 18.3 ps |
| Coverage, lines and branches | >= 90% | 99.6%, 99.4% | 100%, 100% | 99.6%, 99.3% |
| Mutants caught, all and control | >= 85% and 70% | 96.7%, 95% | 90%, 95% | 93.3%, 90% |
| Throughput, workload run (`FIGURE bins_per_cycle`) | >= 4.5 bins a cycle | | | 4.60 |
| Longest uncontended hand-off (`FIGURE handoff_cycles`) | <= 110 cycles | | | 62 |
| Scan shift through every chain (tests/dft/scan_shift.py) | every chain | 10 chains PASS | 8 chains PASS | 56 chains PASS |
| No unknown control output after reset (tests/dft/four_state.py) | none | PASS | PASS | PASS |
| Outline, die (um) | from utilization; top box <= 110,000 um2 | 62.0 x 150.1 | 129.1 x 96.4 | 307.6 x 341.3 (104,972 um2), L of 78,729 um2 |

### B stepping

The B stepping is an ECO on each level's routed A database
(`flow/eco.tcl`, run [b_stepping_eco](runs/b_stepping_eco.rst)).

| Target | Specification | row_encoder | stream_writer | cabac_array |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup slack, worst mode and corner | >= 0 | +81.8 ps | +55.5 ps | +101.9 ps |
| Hold slack, SS and FF, 10 ps uncertainty | >= 0 | +3.6 ps | +5.7 ps | +8.8 ps |
| Transition on signal nets | <= 90 ps | met | met | met |
| Flat timing (flow/flat_timing.sh, STEPPING=b) | >= 0 | | | setup +68.8 ps, hold +4.4 ps (FF) |
| Hold buffers, B netlist (flow/targets.py) | < 8% of cell area | 1.39% | 3.10% | 3.75% |
| Cells added, resized, moved (sign-off `frozen`) | moved <= 2% | 0, 2, 0 | 0, 1, 0 | 439, 91, 0 |
| Clock tree, SRAMs, ports, outline | frozen | kept | kept | kept |
| B netlist equal to A (tools/equiv_eco.sh) | proved | PASS | PASS | PASS |
| Scan shift and four-state reset (tests/dft) | pass | PASS | PASS | PASS |
| Static IR drop | as A | 0.47% | 0.33% | 1.75% |

### C stepping

The C stepping limits coefficient levels in the row encoder and seeds
spare cells in every level, each by a script on the level's routed B
database (plan, section "C stepping"; run
[c_stepping](runs/c_stepping.rst)). Its RTL, model and bench changes are
patches in `eco/c_stepping/`, applied to a copy of the project under
`build/c/src`, so release 1.0's sources are unchanged. Its figures come
from release 1.1 (commit `f3deaee`), and equal those of the working
checkout's build at commit `aa26760`.

| Target | Specification | row_encoder | stream_writer | cabac_array |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup slack, worst mode and corner | >= 0 | +68.7 ps | +55.5 ps | +101.9 ps |
| Hold slack, SS and FF, 10 ps uncertainty | >= 0 | +3.6 ps | +5.7 ps | +8.8 ps |
| Flat timing (flow/flat_timing.sh, STEPPING=c) | >= 0 | | | setup +55.2 ps, hold +4.5 ps (FF) |
| Level limit cases (`level_limit`) | fail on release 1.0, pass at C | BENCH FAIL on release 1.0 (tests/eco/release_rtl.sh), PASS at C | | |
| Function patch (flow/function_patch.py) | changed registers only | 16 registers, 66 cells added, 17 removed | none | none |
| Cells added, resized, moved (sign-off `frozen`) | moved <= 2% of B cells | 621, 14, 3 | 528, 0, 0 | 484, 0, 0 |
| Spare cells, share of cell area (flow/targets.py) | about 1 to 2% | 528, 1.24% | 528, 1.60% | 484, 2.04% |
| Largest cell-to-spare distance (flow/targets.py) | about 40 um | 28.2 um | 14.9 um | 33.5 um |
| Hold buffers, C netlist (flow/targets.py) | < 8% of cell area | 1.37% | 3.06% | 3.67% |
| Equivalence (tools/equiv_eco.sh) | proved | C = patched netlist; B against it fails | C = B | C = B |
| Coverage, lines and branches (patched copy) | >= 90% | 99.6%, 99.4% | 100%, 100% | 99.6%, 99.3% |
| Mutants caught, all and control (patched copy) | >= 85% and 70% | 96.7%, 95% | 90%, 95% | 93.3%, 90% |
| Scan shift and four-state reset (tests/dft) | pass | PASS | PASS | PASS |
| Static IR drop | as A | 0.47% | 0.33% | 1.75% |

### D stepping

The D stepping changes the top's own logic alone: a clearing write to
WRITE_ERRORS, ORDER_ERRORS or RECORD_ERRORS keeps the events of its own
cycle, and a read-only REVISION register at 0x30 reads 3 (plan, section
"D stepping"). The partitions stay at C, and their C views serve the D
top. The RTL, model and bench changes are patches in `eco/d_stepping/`,
applied after the C patches to a copy under `build/d/src`.

The D top is a metal-only change of the routed C top (run
[d_metal_only](runs/d_metal_only.rst)). Three attempts were made, each
judged by a routed trial on the C top with extracted transitions:

| Attempt | Cells | Routed trial |
|---|---|---|
| 1: spares mapped by least-cost assignment | 37 spares over clusters 47 to 70 um apart | 18 pins over 90 ps, worst 145.8 ps: missed |
| 2: each function in the nearest cluster, spares only | 24 spares, one inverter left dead and tied | 4 pins over, worst 98.2 ps at `record_error_events[2]`'s output, 20 um from the nearest spare: missed |
| 3: in place at the registers where a cell can carry the change, spares elsewhere | 24 spares, an OA332's redundant input, a BUFx2 freed from a repair pair | worst 81.1 ps, patch nets 60.0 ps: passed; the D database |

Figures of the D database from the working checkout at commit `cb66c03`
(release 1.5, commit `fcf0aa5`, gave the same),
with `make signoff-d THREADS=8 SIGNOFF_FLAGS=--record` and `signoff run`
of the C partitions (both SIGNOFF PASS) on the same build:

| Target | Specification | cabac_array |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks, base layers kept; `signoff/pending` is empty |
| Setup slack, worst mode and corner | >= 0 | +101.9 ps (SS), as at C |
| Hold slack, SS and FF, 10 ps uncertainty | >= 0 | +25.7 ps, +8.8 ps, as at C |
| Flat timing (flow/flat_timing.sh, STEPPING=d) | >= 0 | setup +55.2 ps, hold +4.5 ps (FF) |
| Cells added, removed, moved or resized (sign-off `frozen`) | none | none; base layers kept |
| Layers with changed wiring (flow/layer_changes.py) | V7 to M9 kept | M1 to M7 on 67 nets (M6 on 5, M7 on 2); V7, M8, V8, M9 unchanged |
| Pins over 90 ps (flow, after routing) | 0 | 0 |
| Spares used (flow/targets.py) | recorded | 24 of 374, in clusters 11, 15 and 16 |
| Equivalence (tools/equiv_eco.sh) | proved | D = D RTL's netlist; C against it fails; attempt 1's build = D RTL's netlist |
| Register cases (tests/eco/d_cases.sh) | fail on C, pass on D | C fails 30 of 48, all 19 new ones; D PASS |
| Clear in a stream of discards, top bench (tests/eco/d_port_clear.sh) | fail on C, pass on D | C reads 127, D 128, 6 runs each |
| Coverage, lines and branches (patched copy) | >= 90% | 99.6%, 99.3% |
| Mutants caught, all and control (patched copy) | >= 85% and 70% | 96.7%, 90% |
| Scan shift and four-state reset (tests/dft) | pass | PASS |
| Static IR drop | as A | 1.75% |

`BYPASS_BINS` is 3: the row encoder synthesized to 22,818 cells at 3 and
23,209 at 4 (run `bypass_bins` in the plan's open points), and 3 is the
nearer to the estimate.

## 900 MHz grade

The figures of this section are release 1.5's, from the RTL before the
mends of the port-level faults.

The 900 MHz grade is the D stepping's function built afresh from RTL at
every level for a core clock of 1.111 ns, in the 800 MHz part's outlines,
pins, SRAM and partition places, channels and power grid, so that it drops
into the same slot (plan, section "900 MHz grade"; run
[grade_900](runs/grade_900.rst)). Its sign-off configurations are
`row_encoder_900`, `stream_writer_900` and `cabac_array_900`, each on its
own locked limits, and its databases lie in `build/g900`. Timing closed by
implementation alone, with no RTL change: synthesis at 1.111 ns, SLVT where
a path needed it, and the flow's repair. The figures come from the working
checkout at commit `7731fd8` (layout) and the sign-off runs recorded
after it, and release 1.3 (commit `cb74122`) gave the same.

<img src="runs/cabac_array_900.png" alt="Routed top of the 900 MHz grade" width="240">
<img src="runs/row_encoder_900.png" alt="Row encoder of the 900 MHz grade" width="100">
<img src="runs/stream_writer_900.png" alt="Stream writer of the 900 MHz grade" width="200">

| Target | Specification | row_encoder | stream_writer | cabac_array | Measured by |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | `signoff run` |
| Setup slack, worst mode and corner | >= 0 at 1.111 ns | +51.8 ps | +26.8 ps | +74.8 ps | sign-off `slack` |
| Hold slack, SS and FF, 10 ps uncertainty | >= 0 | +1.5 ps | +7.7 ps | +7.7 ps | sign-off `slack` |
| Flat timing across the hierarchy, SS func | >= 0 | | | setup +39.3 ps, hold +25.1 ps (FF: +7.8 ps) | `flow/flat_timing.sh` (`STEPPING=g900`) |
| Transition on signal nets and clocks | <= 90 ps | met | met | met | sign-off `electrical` and `sdc` |
| Hold buffers | < 8% of cell area | 1.74% | 3.36% | 4.10% | `flow/targets.py --grade-reference` |
| SLVT share of cells | <= 25% | 0.4% | 11.2% | 0.8% | `flow/targets.py` |
| Static IR drop | 1% in a partition, 2% at the top | 0.445% | 0.411% | 1.96% | sign-off `ir` |
| Scan shift through every chain | every chain | 10 chains PASS | 8 chains PASS | 56 chains PASS | `tests/dft/scan_shift.py --build build/g900` |
| No unknown control output after reset | none | PASS | PASS | PASS | `tests/dft/four_state.py --build build/g900` |
| Outline, pins, macro places, channels | the 800 MHz part's | equal | equal | equal | `flow/targets.py --grade-reference build` |
| Utilization at the floorplan, kept outline | reported | 53.7% | 51.7% | 6.3% of the top's rows | `flow/targets.py` |
| Synthesized cells | reported | 22,949 | 16,399 | 8,851 own | sign-off `synth_cells` |
| Placed cells, fill and taps aside | reported | 29,538 | 23,929 | 16,595 own | flow final report |
| Throughput, workload run | >= 4.5 bins a cycle | | | 4.60, so 4.14 G bins a second at 900 MHz | sign-off `bench` (`FIGURE bins_per_cycle`) |
| Longest uncontended hand-off | <= 110 cycles | | | 62 | sign-off `bench` (`FIGURE handoff_cycles`) |
| Bench at the grade's clock ratio | pass | | | 24 runs pass in both simulators at 1.110 ns against 10 ns | `tests/grade/run_bench_900.sh` |
| Spares | about 1 to 2% of cell area | 1.28% | 1.64% | 2.00% | `flow/targets.py` |
| The D change on the grade's spares | every gate within 20 um, routed nets within 90 ps | | | 24 gates and 9 buffers within 16.7 um, settled one gate at a time; routed and extracted, worst patch net 83.5 ps (release 1.3's mapping: 24 gates and 11 buffers, worst estimate 68.0 ps) | `make spares-900` (run [compact](runs/compact.rst)) |
| Coverage, lines and branches | >= 90% | 99.6%, 99.4% | 100%, 100% | 99.6%, 99.3% | sign-off `coverage` |
| Mutants caught, all and control | >= 85% and 70% | 96.7%, 95% | 90%, 95% | 96.7%, 90% | sign-off `mutants` |

The bench steps time by 1 ps, so a requested 1.111 ns core period runs at
1.112 ns; the grade's runner uses 1.110 ns, the nearest period at or under
1.111 ns that the step makes. The row encoder's worst hold path (+1.5 ps)
is its own `scan_in[0]` port at zero input delay; flat timing, where the
top's scan fan-out drives that pin, reads +7.8 ps at FF. The top's IR
drop is within 2% by 0.04 points, at the snapshot SRAMs.

## Compact derivative

The figures of this section are release 1.5's, from the RTL before the
mends of the port-level faults.

The compact derivative is the D stepping's function built afresh from RTL
at every level at 800 MHz for a smaller slot: the bounding box of its L is
85,026 um2, 19.0% under the 800 MHz part's 104,972 um2 and within the
88,000 um2 goal, with the reconstruction buffer still in its north-east
quarter (plan, section "Compact derivative"; run
[compact](runs/compact.rst)). Its sign-off configurations are
`row_encoder_compact`, `stream_writer_compact` and `cabac_array_compact`,
each on its own locked limits, and its databases lie in `build/compact`.
The area came from the row encoder, which starts at 68% instead of 54% and
is 15.8% smaller, and from the spines, which are sized from what they
carry. The stream writer fills the south half so that encoder 2 ends west
of the die's midline. Timing closed by implementation alone, with no RTL
change; the stream writer is synthesized at 1.111 ns and timed at 1.25 ns.
The figures come from the working checkout at commit `3d50034` (layout)
and the sign-off runs recorded after it, and release 1.4 (commit
`4ad3fda`) gave the same.

<img src="runs/cabac_array_compact.png" alt="Routed top of the compact derivative" width="240">
<img src="runs/row_encoder_compact.png" alt="Row encoder of the compact derivative" width="100">
<img src="runs/stream_writer_compact.png" alt="Stream writer of the compact derivative" width="200">

| Target | Specification | row_encoder | stream_writer | cabac_array | Measured by |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | `signoff run` |
| Bounding box of the L | <= 88,000 um2, keep-out exactly its north-east quarter | | | 293.760 x 289.440 um, 85,026 um2; keep-out equal to the quarter | sign-off `goals` (`die_area_um2`), `flow/targets.py --compact` |
| Setup slack, worst mode and corner | >= 0 at 1.25 ns | +82.2 ps | +49.0 ps | +138.1 ps | sign-off `slack` |
| Hold slack, SS and FF, 10 ps uncertainty | >= 0 | +7.2 ps | +3.1 ps | +5.4 ps | sign-off `slack` |
| Flat timing across the hierarchy, SS func | >= 0 | | | setup +56.6 ps, hold +18.1 ps (FF: +5.8 ps) | `flow/flat_timing.sh` (`STEPPING=compact`) |
| Transition on signal nets and clocks | <= 90 ps | met | met | met | sign-off `electrical` and `sdc` |
| Hold buffers | < 8% of cell area | 2.36% | 4.86% | 6.10% | `flow/targets.py --compact` |
| SLVT share of cells | <= 25% | 0.4% | 5.0% | 3.8% | `flow/targets.py` |
| Static IR drop, from the bumps at the top | 1% in a partition, 2% at the top | 0.472% | 0.316% | 1.79% (VSS 1.74%) | sign-off `ir` |
| Plain channels | <= 10 um | | | 0.2 to 5.4 um | `flow/targets.py` |
| Pin edges | se west, m_axi east, ep and seq south, ring on the west half of the north edge | | | every pin on its edge | `flow/targets.py --compact` |
| Global-route overflow, rule deck | zero, clean | 0 short of tracks, clean | 0, clean | 0, clean | flow `grt` report, sign-off `drc` and `routing` |
| Scan shift through every chain | every chain | 10 chains PASS | 8 chains PASS | 56 chains PASS | `tests/dft/scan_shift.py --build build/compact` |
| No unknown control output after reset | none | PASS | PASS | PASS | `tests/dft/four_state.py --build build/compact` |
| Throughput, workload run | >= 4.5 bins a cycle | | | 4.60 | sign-off `bench` |
| Longest uncontended hand-off | <= 110 cycles | | | 62 | sign-off `bench` |
| Spares | about 1 to 2% of cell area | 1.01% | 1.58% | 1.82% | `flow/targets.py` |
| The D change on the derivative's spares | every gate within 20 um, routed nets within 90 ps | | | 23 gates and 10 buffers within 19.8 um; routed and extracted, worst patch net 68.3 ps, worst changed net 79.0 ps | `make spares-compact` |
| Coverage, lines and branches | >= 90% | 99.6%, 99.4% | 100%, 100% | 99.6%, 99.3% | sign-off `coverage` |
| Mutants caught, all and control | >= 85% and 70% | 96.7%, 95% | 90%, 95% | 96.7%, 90% | sign-off `mutants` |

Reported beside the 800 MHz part's, without a target:

| Figure | 800 MHz part | Compact | Measured by |
|---|---|---|---|
| Row encoder outline, starting utilization | 61.992 x 150.120 um (9,306 um2), 53.7% | 61.992 x 126.360 um (7,833 um2), 67.9% | `flow/targets.py`, floorplan log |
| Stream writer outline, starting utilization | 129.114 x 96.390 um (12,445 um2), 52.3% | 138.240 x 95.580 um (13,213 um2), 45.1% | `flow/targets.py`, floorplan log |
| L (three quarters of the bounding box) | 78,729 um2 | 63,769 um2 | `flow/targets.py` |
| Cell area, row encoder, stream writer, top | 4,004.6, 3,106.7, 2,194.0 um2 (A stepping) | 4,231.7, 3,293.9, 2,335.6 um2 | flow final report |
| Vertical spine, north and south of the hub | 26.1 and 41.7 um | 19.2 and 19.2 um | `flow/targets.py` |
| Horizontal spine | 31.3 um | 29.2 um | `flow/targets.py` |
| Power at TT with the workload's activity | 19.59, 26.27, 121.99 (array) mW | 19.76, 26.32, 122.32 (array) mW | sign-off `power` |

The top's port budgets are met by timing, not by the 150 um rule of the
plan's "Partition ports", which neither part keeps (plan, "Compact
derivative", Port budgets). The row encoder's worst cell lies 35.1 um from
a spare, against 14 to 17 um in the grade, because its spare grid is the
grade's over a denser block.

## Status

Closed:

- Specification, interface, context table, integration notes and the review
  table, with every finding of the four reviews covered by a named run or
  test.
- Reference model, test cases, the RTL of all three levels at full size,
  and the self-checking testbench: 12 runs pass in both simulators that
  `tools/README.rst` names, including every reset run and directed cases
  for the mutants that survived before.
- Constraints by level and mode, the flow from RTL to GDS with scan, clock
  trees, routing and the partitions' LEF and Liberty views, and the
  project's own checks: floorplan and scan targets, integration checks of
  the placed database, equivalence of the placed row encoder, flat timing,
  the target scripts, the bump sources, the scan shift and the four-state
  simulations. Each own check is seen to fail on a bad input.
- The top's keep-out is exactly the north-east quarter of the die, and the
  top's IR drop is signed off from the bumps (run
  [keepout_quarter](runs/keepout_quarter.rst)).
- Release 1.2 (commit `43a4e96`): one `make signoff THREADS=8 RELEASE=1`
  of a fresh clone, with the lock check applied, gave SIGNOFF PASS for
  all nine configurations of A, B and C and SIGNOFF FAIL for
  `cabac_array_d` on the pending `base_layers` item alone, and every own
  check at every stepping passed in the same run, the unit benches
  included. `make handoff` in that clone wrote the views of all four
  steppings, the top's alone at D (run record [release](runs/release.rst)).
- All three steppings are signed off at release 1.1 (commit `f3deaee`):
  every level gives SIGNOFF PASS with the release bars at A, B and C,
  with the lock check applied, from one `make signoff` of an empty build
  folder, with flat timing, the target scripts, the equivalence runs, the
  level limit cases on release 1.0's RTL, the scan shift and the
  four-state simulations passing in the same run. Release 1.0 (commit
  `576d4ff`) signed off A and B the same way.
- The B and C steppings' ECO scripts, configurations and constraints,
  and the hand-off views of all three steppings (`make handoff`, listed
  in the integration notes; run in the release 1.1 clone, 11 files a
  level and stepping).
- Long runs of bypass bins no longer hang the row encoder (commit
  `2f0c6e8`, an RTL change after freeze with a failing test as its reason),
  and the top's clock tree buffers its long branches (commit `59b03b8`).
- CI takes under 20 minutes on four threads: `.ci/run` from a fresh clone
  of commit `5248194`, alone on four cores, passed in 19 min 15 s, against
  28 min 23 s at `0d11924` (run [ci_time](runs/ci_time.rst)). It runs the
  function checks with mutants and coverage on every level, the row
  encoder's flow through placement with its integration, floorplan and
  equivalence checks, and the early sign-off of every level. The bench's
  register and case tasks now run in one process each, which cut the
  simulator's build of the bench from minutes to 27 s, and every job
  shares the four threads, the top's function checks at full priority.
  The own checks' bad-input tests run in `make signoff`.

- The C stepping: a level above 32,768 is coded as 32,768 and counted in
  RECORD_ERRORS, by a functional ECO of the row encoder's routed B
  database that the equivalence checker proves equal to the patched RTL's
  netlist, and every level has spare cells within 40 um of every cell
  (run [c_stepping](runs/c_stepping.rst)). `make signoff` builds and
  signs off all three steppings, and CI also runs the model tests and the
  bench on the patched copy.

- The D stepping's function: a clearing write keeps its cycle's error
  events, and REVISION at 0x30 reads 3. The 48 register cases pass on the
  D RTL and fail on the C RTL (30 cases, all 19 new ones), the top bench
  passes on the D copy, an independent review's nine findings (R-D1 to
  R-D9) are in the design review, and the integration notes say how
  software tells D from earlier steppings (run
  [d_stepping](runs/d_stepping.rst)).
- The D stepping as a metal-only change: the third of three attempts
  builds the D top from the routed C top by reconnection alone (24 spares,
  an OA332's redundant input and a freed repair buffer), with no cell
  added, removed, moved or resized and V7 to M9 as at C. It is proved
  equal to the D RTL's netlist, and `cabac_array_d` signs off with its
  base layers kept, so its pending row is gone (run
  [d_metal_only](runs/d_metal_only.rst)). An independent review of the
  two new attempts reported five faults (D3-1 to D3-5) and a second
  reading four more in the plan's text (D3-6 to D3-9), each covered. The
  functional ECO that served releases 1.2 to 1.4 is withdrawn.
- The D function at the array's ports: the D copy's top bench clears
  ORDER_ERRORS in a stream of discards whose outcome the interface fixes,
  and reads 128 on D and 127 on C (`tests/eco/d_port_clear.sh`, in
  `make bench-d` and CI). The ring crossing armed at reset is now caught
  by the top unit bench's reads hit by a core reset, and `make
  check-selftest` plants it.
- Review finding R-D2 (a read just after a core reset ends may get data
  or an error) is tested by the top unit bench since commit `3d063e5`:
  64 reads over the reset's release, each answered once with its
  register's data or an error, on the A to C RTL and on the D copy, and
  the test fails on a planted fault. `make unit` runs every unit bench
  under `tb/unit`, which no make target ran before, and `make signoff`
  runs it.

- The 900 MHz grade: every level built from the D copy's RTL at 1.111 ns
  in the 800 MHz part's outlines, pins, macro places and channels, each
  level at SIGNOFF PASS on its own locked limits in the working checkout,
  with flat timing, the targets, scan shift, four-state reset, the bench
  at the grade's clock ratio and the D change's trial on the grade's
  spares passing (run [grade_900](runs/grade_900.rst)). An independent
  review of the grade's plan reported six faults and a second reading two
  more, each fixed before the first layout run and covered by a named run.
  `make signoff` and `make handoff` build the grade, and CI runs its row
  encoder through placement with the early sign-off.
- Release 1.3 (commit `cb74122`): one `make signoff THREADS=8 RELEASE=1`
  of a fresh clone, with the lock check applied, gave SIGNOFF PASS for the
  grade's three configurations and the nine of A, B and C, and SIGNOFF
  FAIL for `cabac_array_d` on its pending item alone, with every own check
  passing (run record [release](runs/release.rst)).

- The compact derivative: every level built from the D copy's RTL at
  1.25 ns in an L of 85,026 um2 (19.0% under the 800 MHz part's), each
  level at SIGNOFF PASS on its own locked limits in the working checkout,
  with flat timing, the targets, scan shift, four-state reset and the D
  change routed on the derivative's spares passing (run
  [compact](runs/compact.rst)). An independent review reported seven
  faults (C-1 to C-7), each covered by a named run. The D change's routed
  trial also passes on the grade's top. `make signoff` and `make handoff`
  build the derivative, and CI runs its row encoder through placement
  with the early sign-off.
- Release 1.4 (commit `4ad3fda`): one `make signoff THREADS=8 RELEASE=1`
  of a fresh clone, with the lock check applied, gave SIGNOFF PASS for the
  derivative's three configurations, the grade's three and the nine of A,
  B and C, and SIGNOFF FAIL for `cabac_array_d` on its pending item alone,
  with every own check passing (run record [release](runs/release.rst)).
- Release 1.5 (commit `fcf0aa5`): one `make signoff THREADS=8 RELEASE=1`
  of a fresh clone, with the lock check applied, gave SIGNOFF PASS for all
  sixteen configurations, the metal-only `cabac_array_d` among them, with
  every own check passing, and `make handoff` in that clone wrote every
  view (run record [release](runs/release.rst)).

- The specification says what the array does where it was false or silent:
  status order, ring forwarding and request spacing, error responses after
  a reset, REG context range, the split of levels among LVL records, the
  TU's last position, ignored record and register bits, outstanding bursts,
  the throughput window and the reset tree (plan, interface, integration
  notes, and the D stepping's interface text).
- The row encoder's sign-off record was refreshed from the released layout,
  and every other row of `runs/signoff.csv` was read against the README
  (run [row_encoder_record](runs/row_encoder_record.rst)); the sign-offs
  listed in the section "Port-level function faults mended" recorded their
  figures again.
- The port-level function faults: five mended in the RTL, each with a test
  in the array bench that fails on the release RTL, and the throughput
  mixes added to the bench; every level laid out again and all sixteen
  configurations signed off in the working checkout with `--record`, with
  every own check passing on that build (run
  [port_faults](runs/port_faults.rst)).
- The bench's reset-drain watch no longer fails a write beat or address
  that was stalled on the edge before the watch starts and is taken on
  that edge: with the RTL unchanged, `core_reset` failed seeds 12, 19 and
  24 of 40 before (commit `7d00055`) and passes all 40 now, and a write
  port that sends real strobes in the drain still fails seed 9. The
  sign-offs run seed 9, which passed before and after.

Open:

- No release has been made of the mended RTL. The last release run,
  `make signoff THREADS=8 RELEASE=1` from an empty build folder at commit
  `fb13a7a`, came before the two hangs' mends: it gave SIGNOFF PASS for
  the ten configurations of A to D and the grade's two partitions, and was
  stopped during the grade's top (run record [release](runs/release.rst),
  "Release run of the mended RTL"). The RTL with the hangs' mends has not
  had a release run; every configuration was signed off in the working
  checkout (section "Port-level function faults mended").
- Surviving mutants of the mended RTL. The sign-offs leave the top's #5,
  #12 and #91 and the stream writer's #17 and #21, none with a test at the
  ports that keeps the interface's rules (28 of 30 caught at the top and
  at the stream writer). The top's #5 re-arms the ring crossing in every
  cycle outside a core reset, the same change as release 1.5's #6, and the
  request was low at least 4 core edges before the crossing left reset in
  every reset of the bench. The top's #12 never holds a beat whose row is
  not yet its encoder's stream row: with a source that keeps the command
  rule the stream row is set on the edge after the command's handshake,
  the earliest edge on which the row's first beat reaches the distributor,
  so no legal beat waits (a probe over 695 first beats of the twelve runs
  found none held, and a bench that lets a beat go on its command's own
  edge kills the mutant in runs `smoke` and `core_reset`). In the top's
  #91, row encoder 2 always starts a row in the cycle after its start
  pulse, when the count it takes is the same. In the stream writer's #21,
  a record's complete flag is already clear when its final burst is
  issued, and its #17 needs a substream over 32 MiB, about 60 million core
  cycles. The cases `queued_rows`, `paired_bursts` and `row_reuse`,
  written for the earlier draw's top #28 and stream writer #3 and #109,
  stay in the bench; those mutants were not applied again to this RTL.
  The earlier draw's stream writer #5 went with its slice gate.
- The compact derivative's plan and review came after its first runs,
  not before them. The 150 um rule for top routes between registers is
  kept by neither part; the port budgets are met by timing (plan,
  "Compact derivative"). The derivative's row encoder has a cell 35.1 um
  from a spare, and its flat timing's hold at FF is +2.7 ps on the mended
  RTL, the thinnest flat figure of any configuration.
- The grade's top reads 1.96% of IR drop against 2%, at the snapshot
  SRAMs. The measures for more margin were judged too small to build
  (about 0.1 point for twice the hold buffers, or 0.03 points).
- The grade's row encoder signs off with +1.5 ps of hold, on its own
  `scan_in[0]` port path at zero input delay; across the hierarchy that
  pin read +7.8 ps at release 1.5, and the grade's worst flat hold at FF
  is +5.8 ps on the mended RTL.
- The locked bench steps time by 1 ps, so it cannot run at exactly
  1.111 ns (a request gives 1.112 ns). The grade's runner uses 1.110 ns,
  and measures the period in 3 of its 12 runs.
- The D top is mapped onto the C top's spares by script, and whether the
  mapping finds its spares depends on the top's placement. On the first
  placement of the hangs' mends it found no buffer for three nets, and it
  passed once the spare plan took least counts and bridges (plan, "Spare
  cells"). Its routed trial now reads 78.4 ps against 90 ps at the worst
  changed net (patch nets 67.7 ps), and the grade's and the derivative's
  78.1 and 65.3 ps. A placement on which the mapping fails stops the
  build.
- Streams that keep both stream rules complete within the array's storage,
  but two cases of storage remain in which a stream can stop (plan,
  "Distributor and stream rules"): a slice's first row that saves while its
  snapshot SRAM holds an unread save, and more than eight commands needed
  ahead of the beats that retire the oldest. A beat of a row without a
  command waits, rather than being discarded, while the queue is empty and
  in the first cycle after the command port opens.
- The array bench's source now keeps the command rule in every case, so
  the array bench no longer sends a beat ahead of its command into an
  empty queue or in the cycle after the command port opens; the top's
  unit bench still does, in its wavefront test.
- The throughput fault on mixes with bypass runs of 11 and 12 bins did not
  reproduce with mixes built to its statistics; mix 1's worst region leaves
  0.018 bins a cycle over 4.5, and a region whose bypass runs average about
  20 bins or more cannot meet 4.5 at three bypass bins.
- The stream writer's W beats can trail their address by 17 cycles or more,
  and its credit rule (a word at most 16 cycles after the credit was last
  high) has one cycle of margin in the unit bench.
- Release 1.0 (A and B) still binarizes a coefficient level above about
  32,800 wrongly; only the C stepping fixes it.
- The row encoder's C setup slack is 13 ps lower than at B (+68.7 ps
  against +81.8 ps), through the level limit logic.
- The row encoder's B and C hold slack is the thinnest figure of the release,
  +3.6 ps at sign-off.
- The top's spare cells take 2.09% of its cell area at C, read against
  "about 1 to 2%" (the grade's top 1.99%, the derivative's 1.78%, on the
  same plan), and hold no flop, so a later metal fix of a top has no spare
  register.
- The vertical spine is 42 um wide south of the hub, against about 25 um
  in the requirements (review case R3-6). The compact derivative's is
  19.2 um, as wide as north of the hub.
- Spacing across the boundary between encoder 1 and the keep-out (0.22 um
  apart) rests on the reconstruction buffer's own edge; chip-level DRC at
  integration has not been run here (review case R3-8).
- The equivalence reference still reports one unknown, so the proof of
  the placed row encoder takes the RTL's unknowns as free.
- CI's margin under 20 minutes depends on the machine. CI runs the D
  copy's model tests, bench and register cases in place of the C copy's.
  `.ci/run` from a fresh clone of commit `9d00730`, pinned to four cores
  beside the release 1.2 run, passed in 12 min 17 s, and from one of
  `b698ed1`, alone, in 11 min 14 s with 2,624 s of CPU. The machine that
  measured 19 min 49 s at `9d101ae` ran the C bench's CI work 1.6 to 1.8
  times slower (4,657 s of CPU), an 11 s margin that the D bench's 26 s
  of extra CPU would not cover there (run [ci_time](runs/ci_time.rst)). With
  the grade's row encoder through placement and its early sign-off added,
  `.ci/run` from a fresh clone of `cb74122`, pinned to four cores beside the
  release 1.3 run, passed in 12 min 7 s, and with the compact
  derivative's early check added, a fresh clone of `4ad3fda` passed in
  13 min 3 s beside the release 1.4 run, and with the clear in a stream
  of discards added, a fresh clone of `fcf0aa5` in 13 min 35 s beside the
  release 1.5 run, and with the mended RTL, fresh clones of `0293c1b` and
  `d00ede0` in 14 min 34 s and 16 min 21 s beside a release run. CI does
  not run the B, C or D
  configurations' full function checks, the grade's or the derivative's,
  nor the unit benches; `make signoff` runs them.
- At release 1.5, two mutants of the top survived with no legal test: the ring crossing's
  guard (#6), because the ring withdraws its request within 31 ns of a
  legal reset and the request is low 3 core edges before the crossing
  leaves reset (figures in run [d_metal_only](runs/d_metal_only.rst),
  "Ring crossing faults"), and bit 16 of the stream writer's row register
  (#12), which is bit 0 of encoder 1's row and always 1. The check passes
  at 28 of 30. A planted fault that leaves the crossing's acknowledge out
  of the core reset has no legal test either: it delays the first data
  response after a reset by one ring cycle, which the interface allows.

`signoff/pending` lists every item that the sign-off or the project's own
checks still fail, with its figure.

## Building and testing

You need the `signoff` command, the sign-off of this project, on the PATH,
and the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step each one runs.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. The test
command is `make test`, which `.ci/run` calls after installing pytest.

| Command | What it does |
|---|---|
| `make test` | Everything CI runs |
| `make cases` | Regenerates the testbench cases in `tests/cases/` from the reference model |
| `make designs` | Regenerates the sign-off design descriptions and `tb/rtl.f` |
| `make bench` | Runs every testbench run on the RTL in both simulators |
| `make unit` | Runs the unit benches of the blocks in both simulators on the A and B RTL, the row encoder's also on the C copy and the top's also on the D copy (`make unit-top` for the top's alone); `make signoff` runs it |
| `make layout THREADS=8` | Builds every level from RTL to GDS under `build/`; a stage is redone when the thread count changes, and the recorded layouts use 8 |
| `make views` | Writes the partitions' LEF and Liberty views |
| `make layout-b THREADS=8` | Builds the B stepping of every level by ECO on the routed A databases |
| `make layout-c THREADS=8` | Builds the C stepping of every level by ECO on the routed B databases, with the patched copy in `build/c/src` |
| `make layout-d THREADS=8` | Builds the top's D stepping on the routed C top: the change mapped onto the C top's spare cells, its routed trial, and the D database from it once the trial passes, with the patched copy in `build/d/src` |
| `make mix-sweep` | Runs 20 random regions of each throughput mix (bypass runs of about 11 and 12 bins) through the array bench in the simulator, four at a time, and fails below 4.5 bins a cycle; not in CI |
| `make layout-900 THREADS=8` | Builds every level of the 900 MHz grade from the D copy's RTL at 1.111 ns under `build/g900`, in the 800 MHz part's outlines and pins (the 800 MHz floorplans are built first) |
| `make spares-900 THREADS=8` | Maps the D change onto the grade's routed top's spares within 20 um, then routes and times it on a scratch copy, without changing the database |
| `make check-early-900 THREADS=4` | The grade's row encoder through placement with its early sign-off, as CI runs it |
| `make layout-compact THREADS=8` | Builds every level of the compact derivative from the D copy's RTL at 1.25 ns under `build/compact` |
| `make compact-TARGET THREADS=8` | Any flow target for the derivative, for example `compact-grt-row_encoder`; use 8 threads, since the stamps hold the thread count |
| `make spares-compact THREADS=8` | The D change on the derivative's spares, mapped, routed and timed on a scratch copy |
| `make check-early-compact THREADS=4` | The derivative's row encoder through placement with its early sign-off, as CI runs it |
| `make handoff THREADS=8` | Writes GDS, LEF, Liberty, netlist, SPEF and SDC of every level at every stepping into `build/handoff/`, the grade's into `build/g900/handoff/g900/` and the derivative's into `build/compact/handoff/compact/` |
| `make signoff THREADS=8` | Rebuilds every level at every stepping and the 900 MHz grade, and runs the sign-off and the project's own checks (`RELEASE=1` adds the release bars); `make signoff-900` runs the grade's part alone |

`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`). Every stage saves its database there and is redone only
when the content of its inputs changes. `runs/` holds the table of runs
(`runs/runs.csv`), a record of each run that decided something, the
sign-off figures (`runs/signoff.csv`) and each level's layout picture.
The columns of `runs/runs.csv` that are not plain timing figures are these:

| Column | What it measures |
|---|---|
| `stage` | The last stage of the run: `placed`, `cts`, `final` and `gds` are the flow's figures, `signoff` the sign-off report's |
| `overflow` | Global-routing gcells over their derated capacity |
| `drc` | Markers of the sign-off's rule deck (blank where it did not run) |
| `cell_area_um2`, `cells` | Standard cells at that stage, fill and taps aside |
| `start_utilization_pct` | The floorplan's figure: the scan netlist's cell area over the rows that the macros and their halos leave, which sizes the outline |
| `placement_density_pct` | The flow's figure at that stage: cell area, repair and clock buffers included, over the same rows |
| `signoff_utilization_pct` | The sign-off report's `utilisation_pct`: standard cells and macros over the core area |

A blank cell was not recorded for that run.
