=============================
Log floorplan at two lanes
=============================

1. Candidates
=============

With two lanes a reader, every vertical cut through the log carries the
returns of four lanes (2,252 nets), the control from the centre and the
own nets of the macro groups that it passes. The column floorplan of the
first two-lane pass put two record macros under each vertical line, and
its routes failed at 60,278 router violations (run 19). The record
macros now stand in one row, and the header and table macros beside it
(*Floorplan*, section 3). Three arrangements were reviewed (*Spoonsful-
CFE design review*, section 9) and run to global route at full size on
the same two-lane netlist (RTL 4b8d371) and settings, with 8 threads but
run 87 (4):

====  ==========  ===========================================================
Run   Name        Arrangement
====  ==========  ===========================================================
87    north row   record row at the north edge; header and table macros in
                  one row at the south edge under the centre
88    middle row  record row across the middle of the core, a corridor above
                  and one below; header and table macros at the north edge
                  over the centre
89    middle row  as run 88, each group's lane registers fenced into the
                  corridor that faces their reader, the arbiter copies into
                  a strip over the row
90    quarter     record row across the middle, S0 and S1 with read pins
                  south and S2 and S3 north; header macros at the north edge
                  over the S0 and S1 boundary, table macros at the south
                  edge over the S2 and S3 boundary
91    quarter     as run 90, the header's lane registers fenced over its
                  middle and the record pins of S0 and S1 moved beside it
92    quarter     as run 90, placement density 0.40 against 0.62
====  ==========  ===========================================================

Each was judged by the cut table (``make cut-table-cfe_log``), which
counts the distinct nets whose global routes cross each vertical cut by
layer and function against the tracks there: M6 over the core height less
its straps (2,720), M4 only in bands that no macro covers along the whole
log, and a quarter of the free M2. The following table gives the
results.

=====================================  ========  ========  ========  ========  ========  ========
Figure                                 87        88        89        90        91        92
=====================================  ========  ========  ========  ========  ========  ========
Setup at placement (ps)                -164.5    -151.8    -183.4    -143.1    -139.1    -181.8
TNS at placement (ps)                  -15,282   -16,978   -37,550   -5,908    -7,774    -8,335
Edges short, first routes              117,599   177,511   119,791   119,155   135,304   105,014
Edges short, final                     7,708     21,705    26,928    3,039     24,987    2,611
Overflow, final (tracks)               353,829   369,720   200,858   82,026    132,357   70,150
Whole-log M4 corridor (um)             61.9      61.9      61.9      19.7      19.7      19.7
Busiest cut, all layers                115.1%    96.0%     114.0%    118.2%    120.4%    118.7%
Busiest cut in S0 and S3               103.5%    71.5%     91.2%     106.1%    120.4%    105.5%
Busiest M6 fill                        87.5%     78.3%     91.8%     84.3%     81.9%     71.2%
Setup after repair at global route     -646.5    -414.0    -699.5    -995.7    -1120.6   -936.2
=====================================  ========  ========  ========  ========  ========  ========

The cut fill follows the whole-log M4 rule, which counts no M4 in a
corridor that a header or table macro cuts anywhere along the log. In
the quarter arrangement the header and table stand in different
corridors, so only 19.7 um of corridor is free along the whole log, and
the rule reads over 100% although the router finds M4 on each side of
them. The router's own overflow is the sharper figure there. Setup at
global route rests on detoured routes and is not a measure of the
placement: its worst ends are the scan input of chain 11 into a return
register, far returns and request queue entries.

2. North row (run 87)
=====================

The north readers' lane pins (log y 107.1 to 189.0) all face the record
row, where only M6 runs, as review finding F2 showed. The corridor under
the row carries nearly everything: 4,533 to 5,167 nets cross each group
against 4,490 tracks, and the row's upper half is barely used.

.. image:: cfe_log.cut_north_row.png
   :width: 640
   :alt: congestion of run 87, corridor under the row red over the whole width, the row's upper half blue

3. Middle row (runs 88 and 89)
==============================

With the row in the middle, every group's read pins face the lower
corridor, so all eight lanes' multiplexers of every group stand there,
right under the macros. The cut fill was the best of all (71% in S0 and
S3, 96% under the header and table), but the router overflowed the lower
corridor over the whole log (tightest tile 219% at 538.1, 54.7 um) while
the upper corridor stayed nearly empty. Fencing the north readers' lane
registers into the upper corridor (run 89) balanced the corridors, but
beside the header and table only 30 um of each corridor was left for
the lane registers of S1 and S2, and the final overflow rose to 26,928
edges, tightest at the S1 fence (477%).

.. image:: cfe_log.cut_middle_row.png
   :width: 640
   :alt: congestion of run 88, lower corridor red, upper corridor blue

4. Quarter arrangement (runs 90 to 92)
======================================

Turning S2 and S3 so that their read pins face north puts half the
multiplexers in each corridor, and the header and table macros each
stand over the corridor that the groups beneath do not use for their
multiplexers, away from the centre, which every return and the control
cross. The final overflow fell to 3,039 edges (run 90), and both
corridors carry a share. Fencing the header's lane registers over its
middle and moving the record pins of S0 and S1 beside the header
(run 91) crowded the north edge beside the header (tightest tile 302% at
230.3, 183.5 um) and was dropped. Routability-driven placement in full
gave the same placement as run 90 to the last digit, since the placer
already makes room for routes by default. A placement density of 0.40
(run 92) spreads the multiplexers over more of each corridor and took
the final overflow to 2,611 edges and the summed overflow from 82,026 to
70,150 tracks.

.. image:: cfe_log.cut_quarter_row.png
   :width: 640
   :alt: congestion of run 92, both corridors yellow to orange, hot spots at the header's lower edge and beside the table

The detailed route of run 90 was stopped after 12 minutes, with the
violations falling by about 4% an iteration. The following table gives
its iterations, against the column floorplan's route at two lanes, which
stood at about 75,000 after six passes (run 17). Iteration 6 works on
small windows and leaves fewer, the next one rips up more.

=========  ==========
Iteration  Violations
=========  ==========
0          136,878
1          112,160
2          33,725
3          26,646
4          20,914
5          21,071
6          8,410
7          17,663
8          16,320
9          15,929
10         15,257
=========  ==========

5. Carried database (run 94)
============================

None of the three arrangements routes, so the quarter arrangement at a
density of 0.40, the best at global route, is carried through the flow
and sign-off on the frozen two-lane RTL (commit 8b163a2), with its misses
listed in ``signoff/pending``. The following table gives its stages.

=====================================  ===================================
Stage                                  Figure
=====================================  ===================================
Setup at placement                     -267.4 ps, TNS -15,723 ps: the
                                       header's address inputs, from its
                                       read data through the clear's
                                       compare and address select
Global route                           3,864 gcell edges short, 56,085
                                       tracks of overflow
Setup after repair at global route     -1,088.5 ps
Detailed route, 20 minutes             114,791 violations after the first
                                       iteration, 10,594 at the 8th, then
                                       9,524 to 11,496; 10,904 at the stop
Routed ECO with repairs, routes of     43,038 violations, setup -835.0 ps,
5 minutes                              hold -24.2 ps
Routed ECO without repairs (kept)      10,904 violations, 181 wiring
                                       faults, no unrouted net, setup
                                       -944.4 ps, TNS -537,524 ps, hold
                                       -13.1 ps
=====================================  ===================================

The worst setup ends are single gates driving wires that the router left
with violations: a lane register of S1 reaches its return register
through one INVx4 of 1,066.9 ps, and the slew checks read up to 2,203.8
ps on such nets against 320 ps. The figures therefore measure the
unfinished route, not the placement. On that path the lane register's
clock arrives 98.4 ps after the return register's (601.4 ps against
503.0 ps of insertion delay). With the ECO's repairs each round removes the wires
of the nets that it changes, and within five minutes a route restored
only part of them, so the log's ECO takes no repair while its route
leaves violations.

6. Thirteen scan chains (run 96)
================================

The floorplan check of run 94 read 12 chains of 1,015 to 1,020
flip-flops against the plan's 1,000, so the log got a thirteenth chain
(commit 8ea471d), and the log was run again on the same arrangement
(flow of commit 9a21d2d, 8 threads). The chains now hold 931 to 942
flip-flops. The stitch order changed the placement slightly, and the
route came out worse, as the following table gives.

=====================================  ================  ================
Stage                                  Run 94            Run 96
=====================================  ================  ================
Setup at placement                     -267.4 ps         -336.7 ps
Global route, gcell edges short        3,864             3,753
Detailed route, violations at stop     10,904            63,695
Wiring faults                          181               145
Setup on extracted wires               -944.4 ps         -931.8 ps
Hold on extracted wires                -13.1 ps          -23.4 ps
=====================================  ================  ================

The router stopped run 96 itself after five iterations (wall 525 s)::

  [WARNING DRT-9910] 63694 violations are left after 5 rounds; this layout does not close.

Its global route names the same cause as before, the crossbar's demand
over the north-west quarter, where the header macros stand::

  [WARNING GRT-9012] 35% of the die asks for more than detailed routing can fill, up to 230%
  near (230.3, 184.7) um. ... it is unlikely to close: the wires need a larger die, other
  places for blocks or more layers.

The difference between runs 94 and 96 lies in how far an unfinished route
gets, not in the floorplan, whose demand is the same at global route.
Run 96 is the log's database of record, since it carries the RTL of
record.

7. Repairs at global route, lane registers, SRAM clocks and the quarter turned over (runs 116 to 120)
=====================================================================================================

Run 100 adds about 20,000 buffers on the global routes: 5,170 for slew
and capacitance, 8,956 for setup and 5,995 for hold. The router's own
estimate of what detailed routing cannot fill rose with them from 1,086
gcell edges to 4,428, so the repairs were suspected of making the route
fail. Runs 116 and 117 repeat the global route of run 100 from its clock
tree database (commit 55df12f, 8 threads) with fewer repairs. That
database already holds the 6,731 hold buffers of the tree stage. Run 116
keeps only the slew and capacitance repair (``route_repair`` empty), and
run 117 takes none (``route_design_repair`` 0 as well) and goes on to
detailed route. The following table gives the figures.

==========================================  ==========  ==========  ==========
Figure                                      Run 100     Run 116     Run 117
==========================================  ==========  ==========  ==========
Buffers added at global route               20,121      5,170       0
Edges short of tracks, first routes         3,753       3,753       3,753
Edges short of free tracks after repair     4,428       3,666       1,086
Overflow of the incremental route (tracks)  154,150     111,484     none
Setup on the global routes (ps)             -1,052.6    -1,295.9    -1,104.2
Router violations after iteration 0         205,581     not run     150,925
Router violations after iteration 1         235,301     not run     66,546
Router violations after iteration 3         93,236      not run     42,024
Router violations at the stop               63,695      not run     31,845
Setup on extracted wires (ps)               -931.8      not run     -975.5
Hold on extracted wires (ps)                -23.4       not run     -97.0
==========================================  ==========  ==========  ==========

The router stopped run 117 itself after five iterations (14 minutes)::

  [WARNING DRT-9910] 31844 violations are left after 5 rounds; this layout does not close.

Without the repairs the route ends with half the violations of run 96,
but it does not converge, so the repairs are not the cause. Its
extracted setup (-975.5 ps, TNS -623,067 ps) is near run 100's, and
without hold repair on the global routes its hold misses by 97.0 ps. The
violations gather in three places, as the following table gives from
the router's check report of run 117.

=================================================  ==========  =======
Place                                              Violations  Share
=================================================  ==========  =======
x 200 to 260 um, y 100 to 200 um: the header's     20,906      66%
east end, where the gap between the header and
the record row opens into the north corridor
x 360 to 440 um, y 0 to 80 um: the table's west    3,772       12%
end, the same gap in the south corridor
Within 100 um of the west edge, at the top and     4,324       14%
bottom of the record row (the west readers' pins)
Elsewhere                                          2,843       9%
=================================================  ==========  =======

The header's east end is where the header's read data, group S1's read
data and the returns meet. Its nets by function
are header read data (3,169 violation references), S1's read data
(2,890), returns (2,821) and other nets (2,513). In run 100's global
route database the same box holds 7,588 cells, among them about 1,450 multiplexer
cells (AO33, AO32, OR3) and 2,052 hold buffers. The east half of the log
is nearly clean.

The lane registers were then read from run 100's placement. The
timing-driven placer pulls many of them out of their group towards the
lane's pins: group S1's lane 1 registers stand at a median of x = 83.6
um, 75 um west of S1, its lane 5 registers at 396.3 um, inside S2, and
the header's east lane registers at about 430 um, 200 um east of the
header. Where a lane register leaves its group, the unselected read data
of eight banks can follow it. Run 118 (same commit, 8 threads, the
patch ``runs/log_group_fences.patch``) therefore fenced every record
group's 1,024 lane registers into a band at the far edge of the corridor
that the group's read pins face, over the group's own span (7 um high),
so that the multiplexers stand between the read pins and the band. It
took no repair at global route, as run 117.

==========================================  ==========  ==========
Figure                                      Run 100     Run 118
==========================================  ==========  ==========
Setup at placement (ps)                     -336.7      -202.2
TNS at placement (ps)                       -46,731     -31,639
Wire length of the global routes (um)       4,139,662   4,923,681
Edges short of tracks, first routes         3,753       6,339
Overflow, first routes (tracks)             60,612      179,468
Edges short of free tracks                  1,086       1,680
Setup on the global routes (ps)             -1,104.2    -1,264.3
==========================================  ==========  ==========

Placement slack improves by 134 ps, because the read data no longer
travels to registers far from the macros. But every return now starts
at the die's edge band of its group's corridor, and the wire length
grows by 19%, so the route overflows three times as much. Run 118 was
stopped at global route and the fences were not kept. The global route
of the three arrangements of sections 2 to 4 and of runs 116 to 118 all
leave more than 3,700 edges short, and the log stays on run 100.

The same box of run 100 holds 2,052 hold buffers, and the tree stage
alone adds 6,731 against 2,181 ends, the worst at the header macros'
write data (-45.2 ps). The header macros are clocked about 65 ps after
the lane registers at the slow corner on the tree stage's estimate (a
median of 647.4 ps against 582.2 ps). Run 119 (same commit, 6 threads)
therefore hung the log's SRAM clocks two tree levels higher
(``sram_clock_lift`` 2, as the reader does) from run 100's placement,
and took no repair at global route. The following table gives the
result against run 117, which started from the same placement.

==========================================  ==========  ==========
Figure                                      Run 117     Run 119
==========================================  ==========  ==========
Hold buffers of the tree stage              6,731       7,037
Setup behind the tree (ps)                  -218.7      -205.1
Edges short of tracks, first routes         3,753       5,642
Edges short of free tracks                  1,086       1,911
Setup on the global routes (ps)             -1,104.2    -951.8
==========================================  ==========  ==========

The hold buffers do not come from the macros' late clock, and the route
overflows more, so the lift was not kept. Followed along their chains,
the 2,052 hold buffers of the header's east end in run 100 end at the
write data of S1's record macros (511 buffers), S1's update register
from its input pins (464), scan inputs (532, 406 of them of lane and
return registers), the header's own write data and addresses (156) and
repeaters (about 620), a buffer with loads of several kinds counted at
each. The record macros' write data and address pins lie on the half of
their pin edge away from the read pins, so S1's write path enters the
row from the north corridor, and the only part of that corridor above
S1 that the header leaves free is x 233 to 308 um, where the route
fails.

Run 120 (same commit, 8 threads, the patch
``runs/log_mirror_quarter.patch``) therefore turned the quarter
arrangement over: S0 and S1 read north and S2 and S3 south, the header
stands at the south edge under the S0 and S1 boundary, reading north,
and the table at the north edge over the S2 and S3 boundary, reading
south, so that the header's corridor is no longer the one through which
S1's write data comes down from the north pins. The run was placed from
synthesis and took no repair at global route, as run 117. The following table compares them.

==========================================  ==========  ==========
Figure                                      Run 117     Run 120
==========================================  ==========  ==========
Setup at placement (ps)                     -336.7      -155.8
TNS at placement (ps)                       -46,731     -18,075
Hold buffers of the tree stage              6,731       7,905
Wire length of the global routes (um)       4,139,662   4,094,542
Edges short of tracks, first routes         3,753       7,039
Edges short of free tracks                  1,086       9
Tightest area at global route               212%        163%
Router violations after iteration 0         150,925     114,320
Router violations after iteration 2         47,050      23,187
Router violations at the stop               31,845      12,242
Wiring faults                               80          269
TNS on extracted wires (ps)                 -623,067    -657,845
Hold on extracted wires (ps)                -97.0       -11.7
==========================================  ==========  ==========

The router again stopped after five iterations::

  [WARNING DRT-9910] 12242 violations are left after 5 rounds; this call does not close the route.

A second call of the router on run 120's routed database read 5,377
violations after its first pass over the changed windows, then 10,500 to
12,200 on every later iteration but one small-window pass (4,807), and
was stopped after eleven iterations (11 minutes) at 11,746.

The turned arrangement meets placement 181 ps better, and its route
ends with 38% of run 117's violations. It does not close either.
9,167 of its violations (75%) lie at the header's east end again, now
at the south edge (x 180 to 260 um, y 0 to 100 um), and 1,903 at the
table's west end. Its worst setup on extracted wires, -2,147.7 ps, is
one multiplexer cell (AO32x1) driving a long header read net, which the
design rule repair that the run left out would have buffered, so the
table gives TNS instead. It is the best of the log's routes so far, but
it was not carried on, since it was not reviewed as a candidate and
does not route.
