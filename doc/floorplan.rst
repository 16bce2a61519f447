===========
Floorplan
===========

1. Outline
==========

The engine is a strip of 1,052 by 210.4 um (5:1). The log partition is
placed once at the centre of the strip at full height, below a north band
that holds the top's input register and decoder. Two readers stand at
each end, one above the other. Plain channels of 12 um separate the
readers from the log, where each lane's returns turn between the two
facing pin rows, and of 6 um separate the north readers from the south
ones; the south readers stand 6 um above the die's south edge, so that
the records and credits reach their pins from M7 there. The east readers are mirrored (FN), so every
reader faces the log with the same edge.

2. Sizes
========

Each partition is sized from its synthesized netlist. The scan swap after
the floorplan replaces each DFFHQNx1 (0.2916 um2) by an SDFHx1
(0.3645 um2), which adds 0.0729 um2 a flip-flop. The following table
derives the outlines from the synthesis of the RTL as first landed; the
utilization counts cells and macros over the core, as sign-off does.

=====================================  ============  ============
Figure                                 cfe_log       cfe_reader
=====================================  ============  ============
Cells after synthesis                  45,063        30,274
Flip-flops                             6,870         12,694
Cell area after synthesis (um2)        6,170         5,592
Cell area after the scan swap (um2)    6,671         6,517
Macro area (um2)                       52,286        5,504
Starting utilization, planned          56%           62%
Core area at that utilization (um2)    105,280       19,388
Height, from the macro columns (um)    190.08        95.04
Width at that utilization (um)         553.9         204.0
Width chosen (um)                      615.44        205.2
Utilization at the chosen width        50.4%         61.6%
=====================================  ============  ============

The log's height holds two rows of 256x128 macros (84 um each) and a
middle channel of about 20 um between the rows, inside a core margin of
1.08 um. The reader's height holds one macro row. The reader takes the
width that its planned utilization gives, rounded up to the site grid.
The strip must keep its 5:1 outline, so the log takes the width that is
left, 615.44 um, which gives it 50% utilization rather than 56%. The log
is bound by wire rather than by cells, and the spare area goes to the
repeaters of the returns. The die width is then 2 x 1.08 + 2 x 205.2 +
2 x 12 + 615.44 = 1,052 um. Its height of 210.4 um leaves a north band
of about 19 um above the log for the top's own cells. The runs that set
the channels are given in *Top, first routing*, section 2.

With one lane a reader both outlines are kept. The following table gives
the synthesis of the one-lane RTL against them, with the same scan swap
and the same definition of utilization, as runs 74 and 75 synthesized it.

========================================  ================  ================
Figure                                    cfe_log           cfe_reader
========================================  ================  ================
Cells after synthesis, macros included    31,548            18,972
Flip-flops                                6,817             7,249
Cell area after synthesis (um2)           3,517             3,311
Cell area after the scan swap (um2)       5,932             3,967
Macro area (um2)                          53,370            2,809
Outline kept (um)                         615.44 x 190.08   205.2 x 95.04
Starting utilization                      51.5%             35.9%
Starting utilization, planned             56%               62%
========================================  ================  ================

The reader starts at 35.9% against the 62% of the plan. This is an open
deviation, not a met target. With one lane the reader holds two map
macros instead of four and 7,249 flip-flops instead of 12,694, but its
outline is kept, because the top's 5:1 strip and its channels of at most
12 um hold the readers' places. The strip's height is set by the log's
two macro rows and its width by the 5:1 outline, so a reader sized for
62% (about 120 um wide) would only move the spare area into the log. The
log would then be about 786 um wide and start at about 40% against its
56%. The log itself starts at 51.5%, below its plan as before, since it
is bound by wire. The earlier trial of the one-lane reader on the same
outline read 37% at placement (run 60).

3. Log partition
================

The log's 48 macros stand in three groups of columns. The four record
groups S0 to S3 each hold the 256x128 macros of one record level, four
columns of two macros. S0 and S1 lie west of the centre, S2 and S3 east.
The header group H (eight 256x64) and the table (eight 256x32) stand at
the centre with the control logic between them. The following table gives
the arrangement.

==================  =========================================================
Item                Arrangement
==================  =========================================================
Macro rows          north row flush with the core's top edge, orientation N
                    or FN; south row flush with the bottom edge, FS or S
Read pins           all pins are on one side edge, read data in the half
                    nearest the middle channel in both rows
Column pairs        FN then N, pins facing across a shared pin channel of
                    14 um; pairs stand back to back 1 um apart
Group of a macro    found by tracing its write data back to the
                    ``upd_record`` port bits, 128 bits a level
Group gaps          equal, from the width that the groups leave (about
                    21 um each, seven gaps)
Keep-out            rows cut 1 um around every macro
==================  =========================================================

The pins follow the data flow, as the following table gives.

==========================================  ====================================
Pins                                        Edge
==========================================  ====================================
``upd_record`` bits of level k              north, above group Sk
``upd_valid``, ``upd_ready``, ``upd_key``,  north, above the centre
``upd_seq``, ``head``, clock, reset, scan
lanes 0 and 1 (``req_*``, ``ret_*``)        west, the half that faces each
                                            lane's reader: lane 0 upper, lane 1
                                            lower
lanes 2 and 3                               east, likewise: lane 2 upper, lane
                                            3 lower
==========================================  ====================================

The centre's free band lies between the north and south rows of the
header and table macros, across the centre's width. Return registers and
request queues are fenced into boxes in it, as the following table gives.
Each box takes the half of the band's height on its lane's pin side, the
upper half for lanes 0 and 2 and the lower half for lanes 1 and 3. The
near groups' return registers (S0 and S1 for the west lanes, S2 and S3
for the east lanes) are left to the placer.

=============================================  ===============================
Fenced cells                                   Box, about 36 um wide
=============================================  ===============================
lanes 0 and 1: return registers of S2, S3 and  west end of the band
H, and the return flags
lanes 2 and 3: return registers of S0, S1 and  east end of the band
H, and the return flags
lanes 0 and 1: request queue flip-flops        just west of the band's middle
lanes 2 and 3: request queue flip-flops        just east of the band's middle
=============================================  ===============================

A return from a far group crosses the log in two cycles, so its return
registers stand about halfway, in the band, at the end that faces their
pins. The header's return registers and the return flags join them,
because beside the header, at the middle of the log, they would stand
about 300 um from the pins, beyond what the output budget covers (run
63). The
request queues stand next to the header's arbiter, whose grant selects
their entries and whose copies in every group read their fronts. With the
queues at the lane pins the grant had to cross half the log after the
arbiter, and 224 queue ends missed setup, down to -67.5 ps (run 59). The
request wire from the pins now crosses half the log inside the log, which
its port budget allows for (*Port timing budgets*, section 3).

4. Reader partition
===================

The reader's two map macros stand along its west edge as one facing
pair, so that its east edge faces the log. The lane's request and return
pins take the middle half of the east edge, which faces the lane's pins
on the log's edge. Head, configuration, clock, reset and scan pins lie on
the east edge too, and record and credit pins on the south edge.

Each lane pin stands at a fixed slot, and the log places the pin of the
same lane bit at the same height in the top and on the same layer, so
that the top joins the two by a straight wire across the channel. The
slots lie on every other M4 track (0.096 um apart) and every other M6
track (0.128 um), in the lane's band: the middle half of the east edge
for one lane, the edge's share from its top down for two or three. An M6
slot keeps 0.4 um off every M6 strap pair that meets the channel there:
the reader's own, the log's as a north and as a south reader sees it, and
the top's, which stand at the log's heights. The bits take the slots from
the top of the band down in the order ``req_valid``, ``req_hold``, the
three return flags, ``req_pos``,
``ret_type``, ``ret_key``, ``ret_seq``, ``ret_record``. This needs the
partitions' heights in the top to be multiples of 0.192 um, the common
period of the M4 (0.048 um) and M6 (0.064 um) tracks, so that the
partitions' tracks continue the top's. The platform settings hold the
heights and the partitions' outlines and strap offsets that the slots
are derived from. The own check ``lane-pins`` reads the placed top and
both partitions and fails on any lane pin pair that differs in layer or
height or does not face across one channel.

5. Top
======

The following table gives the top's placement of the partitions and its
pins.

=====================  ===================================================
Item                   Placement
=====================  ===================================================
``u_log``              centred, 0.072 um above the core's south edge
                       (y = 1.152 um)
``u_reader0``          north-west, N, y = 108.288 um
``u_reader1``          south-west, N, y = 7.104 um
``u_reader2``          north-east, FN, y = 108.288 um
``u_reader3``          south-east, FN, y = 7.104 um
``in_*``               north edge, ``in_data`` bits of level k above log
                       group Sk, the rest above the log's centre
``recN``, ``credN``    south edge, below the x span of reader N
clock                  west edge, in the north band above ``u_reader0``
reset, scan            west edge, in the three strips open to the east: the
                       north band (reset, scan enable, the log's, the
                       top's and ``u_reader2``'s chains), the channel
                       between the west readers (``u_reader0`` and
                       ``u_reader3``) and the channel under ``u_reader1``
                       (its own chains)
=====================  ===================================================

No top port stands beside a reader, since a wire from there could leave
only through the 1 um between the reader and the die edge. The north
readers' records and credits cross the south readers on M7, where no
cell can stand. Each record bit is driven by one BUFx6f placed straight
below its pin in the channel between the readers, and each credit bit by
one BUFx12f at its port, and the wire between them is kept from repair.
The channel between the south and north readers is 6.144 um and the one
under the south readers 6.024 um, which put the readers on the 0.192 um
period of section 4.

6. Power grid
=============

The partitions carry their grid on M1 to M6, with the supply pins on the
M6 straps. M1 and M2 follow the rows. M5 straps are 0.12 um wide at a
5.4 um pitch, and M6 straps 0.288 um wide at 10.8 um, half the kit's
density, so that the log's returns keep their M6 tracks. The header and
table macros carry their own M5 straps of 0.312 um at 2.7 um. The top
adds M7 straps of 0.544 um at 10.8 um and M8 and M9 straps of 1.6 um at
21.6 um. Its own M6 straps, in the channels and bands, stand at the
log's M6 heights, so that the lane wires beside the log meet no strap
that the lane slots do not already avoid. Over the partitions its M7
straps stand at 5.4 um, twice the core grid's density, since each
partition's whole current passes the V6 cuts where they cross its M6
pins, and these join the M6 pins from M7. They are 0.608 um wide, the
widest that the deck allows on M7: no wider than 0.640 um (M7.W.2) and
no even multiple of the minimum width of 0.032 um (M7.W.3).

7. Scan chains
==============

Every flip-flop becomes its scan twin after the floorplan, and the chains
are stitched after global placement: the flip-flops are cut into columns
of equal count from west to east, one column a chain, and each column is
walked in bands of 10.8 um, alternately east and west. The log has 12
chains and each reader 20, each under 1,000 flip-flops. At the top, scan
ports 0 to 11 pass the log's chains, 12 to 91 the readers' (20 each, in
order), and 92 and 93 the top's own.
