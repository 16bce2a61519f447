===========================
Clock-raise ECO at 666.7 ps
===========================

1. Rounds
=========

The 1.50 GHz revision is made by timing ECO rounds on each level's
routed base database (``make eco``, scripts under ``eco/``). A round
locks the registers, the macros and every cell and net of the clock tree,
reads the base's constraints with the functional period set to 666.7 ps,
and gives the router's repair rounds on extracted wires with sizing,
threshold swaps, buffering and moves of data cells. Pin swaps, gate
copies, rebuilt logic, copied registers and the steps that change the
clock tree are left out. ``eco/touched.py`` counts the instances touched
against the base's DEF and fails over 4%, and the revision's netlist is
proved equal to the base's netlist. The reader is the only level with a
routed base that meets 694 ps, so it is the only level run. The log's
base does not route (``signoff/pending``), and the top's revision would
start from the partitions' revised views.

The following table gives the reader's round 1 on its base of commit
9a21d2d, which reproduces run 93 (setup -0.25 ps and hold +3.52 ps in the
flow at 694 ps). Slack is in ps at the slow corner on the round's own
extraction, hold at the fast corner.

==================  ==========  ==========  ==========
Figure              Base        Round 1     Round 1
                    at 694 ps   before      after
==================  ==========  ==========  ==========
Setup WNS           -0.25       -17.76      -17.76
Setup TNS           -0.25       -1,367.0    -1,367.0
Hold                +3.52       +3.94       +3.94
SLVT share (cells)  11.87%      11.87%      11.87%
Touched             none        none        0 of 43,151
Equivalence         none        none        EQUIVALENT
==================  ==========  ==========  ==========

The round ends where it began. Its repair reached -15.64 ps with 83
cells resized (50 of them in threshold) and 181 buffers added, and was
undone because the gain did not pay for the cells, which leaves the
revision's database equal to the base's. The reader does not reach
666.7 ps by ECO.

2. What holds the reader
========================

Every failing end is a register of a subscriber fed by the read data of
a map macro, through about 17 SLVT gates::

  244.38  244.38   clock network delay (propagated)
  239.80  484.18 ^ g_lane[0].u_lane.u_map.g_macro[0].u_sram.u_macro/rd_out[53]
  ...
    0.04  836.01 ^ g_sub[12].u_subscriber.outstanding_q[5]$_SDFFE_PP0P_/D
  192.14  858.84   clock network delay (propagated)
  -17.76           slack (VIOLATED)

The macro's clock arrives 52 ps after the capturing register's, and its
read takes 239.8 ps (its typical-only view with 10% derate). The logic
between them is SLVT already, so sizing and buffering gain 2 ps. The
missing 18 ps lies in the clock tree, which the revision may not change.
A base whose tree brings the map macros' clock no later than the
subscribers' registers (a skew bound at the macros' clock pins) would
give the revision about 50 ps on these paths. A register stage on the
map's read data would also serve, at one cycle of latency.

3. Sign-off of the reader's revision
====================================

The whole sign-off run of ``signoff/cfe_reader_eco.toml`` on the round's
database (commit 842035e, signoff 1.6d) ends in SIGNOFF FAIL with 27
items passed. Frozen, goals (period 0.6667 ns), equiv, rtl, drc, lvs,
electrical and clocks pass. Three fail::

  FAIL  slack   setup/func/SS: -0.016725 ns (at least 0), ...u_map.g_macro[1].u_sram.u_macro/rd_out[5]
                to g_sub[1].u_subscriber.outstanding_q[6]$_SDFFE_PP0P_/D; 131 of 25961 endpoints miss
  FAIL  ir      drop/VSS: 0.82171 % (at most 0.8), 5.75 mV at input2809 (210.924, 39.42)
  FAIL  record  no figures of cfe_reader_eco in runs/signoff.csv

The slack is the class of section 2. The static drop grows with the
clock, from 0.79% at 694 ps (run 93) to 0.82% on VSS at 44.9 mW, and the
revision may not change the grid, so the base needs about 3% more margin
in its grid, for example M5 straps at a finer pitch over the reader's
input buffers at its east edge. The record item fails because the
revision's figures were not recorded (``--record`` was not run on a
failing revision).

4. Round on run 102
===================

Run 102's base clocks the map macros two tree levels above the register
leaves, as section 2 asks, and has M5 straps at 2.7 um, which gives the
grid the margin of section 3. It also carries the new output
arbitration, whose late map bit chooses the output winner, so the map
read paths are longer than on run 93. The following table gives round 1
on that base (commit e5c9d68, ``make eco-cfe_reader`` at 4 threads).

==================  ==========  ==========
Figure              Round 1     Round 1
                    before      after
==================  ==========  ==========
Setup WNS           -19.05      -1.72
Setup TNS           none        -1.77
Hold                +4.62       +3.83
SLVT share (cells)  6.53%       9.24%
Touched             none        2,320 of 43,298 (5.36%)
Equivalence         none        EQUIVALENT
==================  ==========  ==========

The round is kept, but it touches 223 added, 367 resized, 999 swapped
and 731 moved instances, over the 4% that the revision may touch, and
``eco/touched.py`` fails it. Setup stops 1.7 ps short. The revision's
whole sign-off run was not repeated on this round.

5. Round on run 102 with a 3 ps aim
====================================

The round of section 4 aimed at 8 ps, the base's ECO margin. It took on
1,495 ends below that aim, resized 1,182 cells (925 of them in threshold
alone), added 170 buffers and still stopped at -1.72 ps, and its hold
repair padded 711 ends that met hold, which no limit asks for. The
revision now aims at 3 ps and repairs hold only where it fails
(``eco/cfe_reader.tcl``, commit 6f99666). Aims of 4 and 5 ps, tried on
the same base, ended at -0.64 and -0.67 ps and touched 3.50% and 4.47%.
The following table gives round 1 on run 102's base at 3 ps.

==================  ==========  ==========
Figure              Round 1     Round 1
                    before      after
==================  ==========  ==========
Setup WNS           -19.05      +0.93
Hold                +4.62       +4.16
SLVT share (cells)  6.53%       8.52%
Touched             none        1,302 of 43,298 (3.01%)
Equivalence         none        EQUIVALENT
==================  ==========  ==========

The round added 8 buffers, resized 244 cells, changed 834 in threshold
alone and moved 216.

6. Rounds on runs 107 and 109
=============================

Run 107 carries the lane's skip on the late map bit. Its round 1 ended
at -20.4 ps on ``u_output.word_q``, the path from the map macro through
the output arbiter into the record word, and touched 1.67% of the
instances: the repair found no step worth its cost. Run 109 resolves the
arbiter for each value of the late bits (commit 0d06ee1), and its
round 1 reached +1.9 ps inside the repair. The round's own extraction
then chose another register as the port budgets' reference, a buffer
register in place of an output register, and read the record outputs at
-8.15 ps, since their common clock path with the new reference is 18 ps
shorter. A second round from the first (``eco.mk``, commit cd7522d)
repairs them against that choice. The following table gives both
rounds on run 109, from their own extraction at 666.7 ps.

==================  ==========  ==========  ==========
Figure              Before      Round 1     Round 2
==================  ==========  ==========  ==========
Setup WNS           -15.89      -8.15       +2.19
Hold                +5.43       +3.32       +3.56
SLVT share (cells)  9.47%       10.82%      10.85%
Touched             none        3.38%       3.65%
==================  ==========  ==========  ==========

After round 2 the revision has 72 added, 294 resized, 471 threshold
swaps and 671 moved of 41,270 instances, the router reports no violation,
and the equivalence check with the base netlist passes.

The first whole sign-off run of these rounds failed hold at the slow
corner by 0.34 ps on one return input (``ret_record[237]``), which the
round had read at +1.02 ps and which has 43.6 ps of setup. A hold margin
of 2 ps in round 2 padded 484 ends, mostly for the fast corner, and took
the revision to 5.14% touched, so it was not kept. Each round now gives
the SLVT cells on the shortest path of every end under 3 ps of hold at
the slow corner their RVT twins, where their setup allows it
(``eco_slow_hold_guard``, commit 1f6be8f). Round 1 swapped four input
buffers, and the table gives the rounds with that step.

7. Not run
==========

The log and the top have no ECO round, for the reasons of section 1.
Flat timing across the hierarchy at 666.7 ps on revised views was not
run, since no level but the reader has a revision.
