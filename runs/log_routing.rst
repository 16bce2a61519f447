=======================
Log, routing at 694 ps
=======================

1. Centre columns
=================

The first global route of this pass (run 16, RTL aa9d260, with the
header and table macros in full-height columns) overflowed far beyond the
earlier runs 7 and 11: the router's first routes left 172,513 gcell edges short of
tracks, and 36,122 were still short when the run was stopped. The
congestion report, binned by 20 um tile, put the worst horizontal
overflow at the centre, over the header and table columns (x = 280 to
360 um), in the upper half. There the full-height stacks of 256x64 and
256x32 macros left only M6 for the horizontal wires, and those wires are
the returns of every lane, which all cross the centre, with the control
logic of the clear queue packed in between the columns.

The header and table macros now stand one north and one south in each of
eight columns, so the centre keeps M2 to M4 over its middle 104 um. The
record groups, which the returns also cross, keep their full-height
columns. The following table compares the two global routes on the same
RTL and settings.

=====================================  ===============  ===============
Figure                                 Full columns     Open centre
=====================================  ===============  ===============
Edges short of tracks, first routes    172,513          179,985
Edges short of tracks, final           36,122 (cut)     21
Share of the die over 100%             48%              44%
Worst tile                             237%             145%
=====================================  ===============  ===============

The open centre is run 17. Two placement densities were also tried on the full-column floorplan
(0.35 and 0.45 against 0.62): both spread the control logic into the
group gaps and raised the summed overflow after two rounds from 12,075
to 43,486 and 28,321, so the density stays at 0.62.

2. Repair at global route
=========================

Timing collapses at global route (runs 17 to 19). Worst setup slack is -35.5 ps
at placement, -108.6 ps after the clock tree and -702.6 ps on the global
routes. The worst ends are the returns of the far record groups to the
lane pins (``ret_record[481]``, from S3 to the west edge, 870 ps of
repeaters and wire) and the bank-select inputs of the lane registers in
S2 and S3. Setup repair there added 11,900 buffers, reached -507.6 ps,
and left 56,992 gcell edges short of tracks; the detailed route on that
stood at 111,278 violations after five passes (run 17). The log therefore
takes only hold repair after placement, and its global route then leaves
73 gcell edges short (run 18).

3. Detailed route
=================

Without setup repair the detailed route still stood at 86,195 violations
after five passes, falling about 7% a pass, and M6 holds most of them:

::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
  Cut Spacing          0    167      0   2249      0   1711      0   8310      0
  Metal Spacing     6115      0   1666      0   3496      0   1983      0   4149
  Short             5863      0   3355      0   4850      0   5460      0  36721

M6 is the only horizontal layer over the record columns, which fill 168
of the core's 188 um height, and the returns of the eight lanes (about
2,300 wires at the centre cut, against some 3,400 horizontal tracks there
with the middle channel) run on it. The requirements name the log as
wire-bound. The detailed route is now stopped after 40 minutes (run 19). It ended
early, when the count had fallen from 77,466 to only 73,362 in 16 passes,
at 60,278 violations and 352 wiring faults, with setup at -514.5 ps
(TNS -833,993 ps) on extracted wires and hold at +2.3 ps. The violations
left are listed as open. Closing the log needs more horizontal
track over the record columns, or fewer wires across them, which is a
change of floorplan or architecture for review, not of settings.

4. Repair pricing
=================

The placement's setup repair stopped at -26.7 ps (run 19) and reported
that it priced 1% of the period at 2.7% of cell area, with four times the
log's cell area free. Run 29 gives the log's repair a price of 20% of area
for 1% of the period, with the floorplan and every other setting of run
19. The following table compares the two runs.

=====================================  ===============  ===============
Figure                                 Run 19           Run 29
=====================================  ===============  ===============
Setup at detailed placement            -35.5 ps         -12.9 ps
Edges short at global route            73               83
Router violations                      60,278           43,224
Wiring faults                          352              216
Setup on extracted wires               -514.5 ps        -543.7 ps
Hold on extracted wires                +2.3 ps          +2.9 ps
Area (cells and macros)                65,693 um2       65,575 um2
=====================================  ===============  ===============

The placement now meets the trial netlist's bound of -35 ps. The routed
log is as far from closing as before, for the reason of section 3.

5. Run 32 and the whole sign-off run
====================================

Run 32 repeated run 29's settings on a new machine. Its detailed route,
which stops at its time limit, ended with 42,838 violations and 183
wiring faults, and setup at -553.8 ps on extracted wires. The whole
sign-off run on it (``signoff.rst``, section 3) read the same cause in
every item that failed: setup -504.5 ps on the returns and -407.9 ps
from the far groups' SRAM reads into their lane registers, 735 shorts
and one open, spacing on M4, M5, V4 and V5 in the record columns, slew
over its limit on 138 pins of detoured nets, and five port registers of
the control block 77.4 ps late on the log's tree. Its static drop passed
(0.33% on VDD and 0.39% on VSS against 0.8%), with the M5 straps over the
header and table at 2.7 um, and so did its gate-level runs, structure,
equivalence with the RTL, crossings and grid.

6. Crossings at the record columns
==================================

The global route guides of run 32 were counted at vertical cuts through
the log. The following table gives, for each cut, the nets with a guide
across it on each horizontal layer and the distinct nets across it. The
cuts at 150 um and 460 um pass through record groups S1 and S2, where
only M6 runs horizontally over the macros and M2 and M4 only in the 20 um
middle channel. The other three pass through the centre, whose middle
104 um hold no macro.

=========  =====  =====  =====  ========  ============
Cut (um)   M2     M4     M6     Distinct  Region
=========  =====  =====  =====  ========  ============
150        523    438    2,692  3,521     group S1
250        832    1,280  1,065  3,030     centre
300        1,338  1,949  1,436  4,058     centre
400        324    433    2,267  2,868     group S2
460        543    435    2,676  3,476     group S2
=========  =====  =====  =====  ========  ============

About 2,760 M6 tracks are clear of the straps in the log's height, so
the guides fill 98% of them across the record groups, where the router
also needs room to reach pins and to step between layers. About 3,500
distinct nets cross each group, against the 2,450 that the plan counts
(2,250 return wires and 200 others), and the middle channel takes fewer
than a thousand of them. The nets were not sorted by function: most of
them pass through repair buffers, whose names do not tell the signal. No
setting of this floorplan gives the record groups the horizontal tracks
that these nets need, which is why its change stays for review.

7. Runs 49 and 50
=================

The log's detailed route stops at a wall-clock limit, so the point where
it stops, and every figure after it, moves from run to run (the CI runs
of e064ada and 67528fe ended with 43,360 and 42,697 violations), and the
top's runs on the log's views with it. Run 49 capped the router's
iterations at six instead, with the platform's time limit of an hour, on
run 32's global route. The router then made no round after its first
start and stopped at 478,159 violations, with the message

::

  478159 violations are left after 0 rounds; this layout does not close.

The cap was taken out, and the log's figures keep moving a little from
run to run. Run 50 is the same detailed route
with the time limit again; the log's figures now come from it. Its first
iterations repeat run 32's counts exactly (78,154 and 63,113
violations), and it ended with 41,574 violations and 248 wiring faults,
setup -565.9 ps and hold +2.9 ps on extracted wires, against 42,838, 183,
-553.8 ps and +2.9 ps in run 32.

8. Return register and one lane a reader
========================================

Runs 54 to 59 tried two changes of the log's architecture on the RTL and
flow of commit c0bc938, at global route and, for the two together, to
GDS. Neither is landed.
The return register adds one register stage to every lane return, after
each group's lane output register, with its own clock gate, so that a far
group's return crosses the log in two cycles. The lane path then takes
the whole 8 cycles that the requirements allow, and the end-to-end
latency 14 cycles. One lane a reader (LANES = 1, which the requirements
accept) halves the lane returns at every cut through the log. The
following table compares the global routes, read after the repairs of
the global route stage. The baseline is run 32's global route, on which
run 50 was routed.

=====  ============================================  =========  =========  ======  ==========  ==========
Run    Change                                        Setup      TNS        Hold    Edges       Die over
                                                     (ps)       (ps)       (ps)    short       capacity
=====  ============================================  =========  =========  ======  ==========  ==========
32     none (two lanes a reader)                     -638.2     -977,479   +1.0    83          47%
54     return register                               -328.3     -501,497   -0.2    32,284      46%
55     return register, far ones fenced at the       -428.7     -506,049   -3.3    16,428      43%
       centre
56     one lane a reader                             -496.1     -506,682   -2.0    0           15%
57     one lane a reader, return register            -218.1     -83,826    +1.5    0           15%
58     one lane a reader, return register, far       -180.9     -30,227    +1.3    0           15%
       ones fenced at the centre, setup repair at
       global route
=====  ============================================  =========  =========  ======  ==========  ==========

The return register alone leaves every wire where it was. Each return
still crosses each cut once, as the register's D net on one side and its
Q net on the other. With 4,544 more flip-flops and 40 more clock gates,
the global route of run 54 ends 32,284 gcell edges short of tracks, the
worst at 195% near (459.4, 76.4) um in group S2. Where the new cells
stand against that crowding was not examined. Its worst ends run from
the far groups' return registers to the lane pins, since the placer kept
those registers beside their groups, so the register moved the miss from
the output register to the port and halved it. Fencing the far groups'
return registers into the open middle of the centre (run 55) set them at
the halfway point, but its global route was still 16,428 edges short,
the worst at 241% near (181.3, 76.4) um in group S1, and setup fell back
to -428.7 ps.

One lane a reader takes the log from 44,801 to 27,312 cells after
synthesis and its guides from about 3,500 to about 2,300 nets across each
record group, of which about 1,850 on M6 (67% of the free tracks, against
98%). Its global route ends with no edge short of tracks. Alone, it still
misses setup by 496.1 ps, on the same far returns (run 56). With the
return register as well, the misses fall to -218.1 ps (run 57), and with
the far registers at the centre and setup repair at global route, which
the log could not take before (section 2), to -180.9 ps (run 58). Its
worst ends are then the returns of the east lanes from the centre's
return registers, the lane queues' bank requests and a return clock
gate's enable.

Run 59 carried run 58 through detailed route, the routed ECO stage and
GDS. The router's count fell from 62,096 to 19,169 and 1,584 violations
in its first three iterations and reached none after 3 minutes of
detailed route, against 41,574 left at the 40-minute limit of run 50.
The following table compares the routed log with run 50.

==========================================  ============  ============
Figure                                      Run 50        Run 59
==========================================  ============  ============
Lanes a reader                              2             1
Return register                             no            yes
Cells after synthesis                       44,801        32,065
Flip-flops after synthesis                  7,283         6,821
Router violations                           41,574        0
Wiring faults                               248           0
Setup on extracted wires                    -565.9 ps     -74.7 ps
Total negative slack                        -720,239 ps   -16,057 ps
Hold on extracted wires                     +2.9 ps       +9.3 ps
Area, cells and macros                      65,575 um2    61,859 um2
==========================================  ============  ============

Its 617 failing ends fall into the classes of the following table, read
from its timing report in the review of the proposal. The fence holds the
east lanes' far return registers at its east side, about 295 um from
their pins, where the west lanes' stand about 226 um from theirs. The
sign-off command was not run on it.

=============================================  =====  ===========
Ends                                           Count  Worst (ps)
=============================================  =====  ===========
returns to the east lanes (2 and 3)            230    -74.7
returns to the west lanes (0 and 1)            75     -67.2
lane queue registers                           224    -67.5
``req_hold`` outputs                           4      -65.5
macro inputs                                   76     -61.9
far lane output registers from the SRAM read   10     -51.4
``scan_out`` bits                              2      -18.7
=============================================  =====  ===========

Timed again at 666 ps with only the period changed, the same database
misses by 93.3 ps at 897 ends.

Runs 60 and 61 built the reader with one lane and the top on the views
of runs 59 and 60, with the reader's outline unchanged and its lane pins
in the middle half of its east edge. The reader (18,816 cells after
synthesis, 37% utilization at placement against 62%) routes with no
violation, setup +8.6 ps and hold +2.9 ps. The top's global route ends
911 edges short of tracks (16 in run 53), and its detailed route with no
violation, and no return of the log misses any more. Its worst ends are
the lane requests into the log (-143.8 ps, TNS -2,476 ps), where the
log's view asks 110 ps of setup at ``req_pos``, so the miss lies in the
log's request inputs, and hold is +0.4 ps on a credit input of
``u_reader1``.

Both changes alter the architecture. One lane a reader also changes the
readers' size and macros (two map macros a reader, 56 macros in all
against the 64 that the requirements' size gives), their outline and the
top's floorplan, and drops the bench runs that need two lanes in a reader
(R4). The return register was reviewed as a proposal, and then the two
changes together (*Spoonsful-CFE design review*, sections 6 and 7). They were adopted
together afterwards, as section 9 describes.

9. One lane a reader, adopted
=============================

Runs 63 to 79 carried one lane a reader with the return register through
the flow of every level, with the fixes of the design review's section 7
and those that these runs called for (*Spoonsful-CFE design review*,
section 8). Runs 63 to 74 read the change at intermediate stages of the
working tree, and run 76 the committed log.

Run 63 held the far groups' return registers in boxes at the two ends of
the centre's free band, each on its lanes' side, and the request queues
in the band's middle. Its global route ended with no edge short of
tracks, at -232.8 ps and 2,731 failing ends. Three causes stood out in
its timing report:

::

  ret_type[7] (output)  816.13 1048.96 -232.83 (VIOLATED)
    425.31 clock network delay, u_header.g_lane[1].return_q[47] (mean 338.7)
  g_slice[2].u_slice.g_lane[0].lane_q[29]/D  970.06 1150.25 -180.19
    from g_slice[2].u_slice.reset_n through the group's reset tree
  g_queue[1].u_queue.entry[0][4]/D  964.25 1090.15 -125.90
    from req_valid[1] across half the log

The gated return registers were clocked up to 87 ps after the mean
arrival that the port budgets count from, the header's return registers
stood beside the header, about 300 um from the pins, 1,153 lane register
ends waited for the group's reset, and the requests took more than the
log's 60% to reach the queues. The return register was ungated, the lane
registers lost their reset term, the header's return registers and the
return flags joined the boxes, and the request inputs took 70% of the
period in the log (run 65). Runs 65 to 72 then mended the misses that
each routed run left, one class a run, as the following table gives.

=====  ================================================  =========  ========  ======
Run    Change                                            Setup      TNS       Hold
                                                         (ps)       (ps)      (ps)
=====  ================================================  =========  ========  ======
65     return register ungated, lane registers without   -17.6      -48       +9.5
       reset, header returns fenced, requests 70% in
       the log
67     update input registers without reset, their       -10.3      -90       +3.0
       gates enabled by the strobe alone
69     update inputs 55% in the log                      -37.3      -277      +7.1
70     ``req_hold`` 62% in the log, threshold swaps in   -25.3      -334      +8.1
       the routed ECO
72     ECO's constraints read on extraction, exact       +2.4       0         +5.5
       extraction in its rounds
74     lapped compare by equalities against a            +2.9       0         +5.4
       registered successor lap
76     scan enable tree repaired on the routed wires     +2.9       0         +5.4
=====  ================================================  =========  ========  ======

Each run's global route ended with no edge short of tracks, and each
detailed route with no router violation, in about two minutes. Runs 69
and 70 show how much a run moves when only the budgets change: the
update inputs' gate enables were mended, and the placement that followed
put the queue of lane 2 so that its ``req_hold`` missed by 37.3 ps
(run 69). The routed ECO of run 70 read -0.9 ps where the final
extraction read -25.3 ps, because its port budgets still counted from
the tree's placement estimate. Run 72 placed at -165.9 ps, where the
lapped compare's lap subtraction mapped to full-adder cells; run 74 tests
the lap difference as equalities instead, and placed at -65.2 ps, on the
same compare's wire from ``append_position`` across the centre. Sign-off
on run 74 then read 142 pins of the scan enable tree over the slew limit,
which the flow, holding ``scan_en`` at a constant, did not see, and run
76 repairs that tree on the routed wires. The following table compares
run 76 with run 50, the last routed log with two lanes a reader.

==========================================  ============  ============
Figure                                      Run 50        Run 76
==========================================  ============  ============
Lanes a reader                              2             1
Return register                             no            yes
Cells after synthesis                       44,801        31,548
Flip-flops after synthesis                  7,283         6,817
Router violations                           41,574        0
Wiring faults                               248           0
Setup on extracted wires                    -565.9 ps     +2.9 ps
Total negative slack                        -720,239 ps   0
Hold on extracted wires                     +2.9 ps       +5.4 ps
Area, cells and macros                      65,575 um2    61,859 um2
==========================================  ============  ============

The figures are the flow's own, from its final extraction. The sign-off
command's figures are in ``signoff.rst``. The design was not timed at
666 ps in these runs.

