===========
Floorplan
===========

1. Outline
==========

The engine is a strip of 1,052 by 210.4 um (5:1). The log partition is
placed once at the centre of the strip at full height, below a north band
that holds the top's input register and decoder. Two readers stand at
each end, one above the other. Plain channels of 8.22 um separate the
readers from the log, which each lane's wires cross straight between
facing pins, and of 6 um separate the north readers from the south
ones. The south readers stand 6 um above the die's south edge, so that
the records and credits reach their pins from M7 there. The east readers
are mirrored (FN), so every reader faces the log with the same edge.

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

With two lanes a reader again, the reader is sized anew and the log keeps
its outline. The following table gives the synthesis of the two-lane RTL
(commit 4b8d371), with the same scan swap and the same definition of
utilization.

========================================  ================  ================
Figure                                    cfe_log           cfe_reader
========================================  ================  ================
Cells after synthesis, macros included    53,702            28,978
Flip-flops                                11,819            12,694
Cell area after synthesis (um2)           6,809             5,366
Cell area after the scan swap (um2)       7,671             6,291
Macro area (um2)                          53,370            5,618
Starting utilization, planned             56%               62%
Core at the planned utilization (um2)     109,002           19,208
Outline (um)                              615.44 x 190.08   208.98 x 95.04
Starting utilization                      53.0%             62.0%
========================================  ================  ================

The reader's core is 92.88 um high, so 62% needs a core 206.82 um wide,
a die of 208.98 um on the site grid. Its placement reads 62.4% (run 86).
The die width then leaves channels of (1,052 - 2 x 1.08 - 2 x 208.98 -
615.44) / 2 = 8.22 um beside the log. The log keeps 615.44 x 190.08 um
and starts at 53.0% against its 56%. This is an open miss: the strip's
5:1 outline and its die-area goal fix the width, and the row of record
macros with the header and table macros fixes the height, and the log is
bound by wire rather than by cells. A log sized for 56% would be about
580 um wide, which its row of 32 record macros (595.6 um) does not fit.

3. Log partition
================

3.1 Cut budget
--------------

Every vertical cut through the log carries the returns of four lanes
(4 x 563 = 2,252 nets), since the west lanes need every bit sourced east
of the cut and the east lanes every bit sourced west of it, plus the
request wires of four lanes (68), the control from the centre to the
groups beyond the cut, and the own nets of each macro group that the cut
passes: its read data on the way to its multiplexers, its write data and
its addresses. The following table gives the budget at two lanes as the
first global routes measured it (*Log floorplan at two lanes*).

=====================================  ==================  ==================
Function                               Nets at a cut       Measured (run 92)
=====================================  ==================  ==================
Returns                                2,252               1,560 to 2,010
Requests                               68                  66 to 77
Control, clock and scan                110 to 220          260 to 1,340
Read data of the group passed          up to 1,024         up to 1,084
Write data and addresses               208                 150 to 380
=====================================  ==================  ==================

The returns read lower than 2,252 inside a group, because the group's own
lane outputs for the lanes on the far side start there. The control is
several times the estimate: each group's arbiter copy reads every lane's
front request, and the write path and clear queue run from the centre.

The supply is counted on M4 and M6. M6 runs over the macros and holds
2,720 tracks at every cut after its straps. M4 counts only in bands free
of macros along the whole log, and M2, which carries the rails and the
cells' own wiring, counts at a quarter of its free tracks. The aim was
at most about 70% of these tracks filled at every cut. No arrangement in
this outline reaches it: under any header or table macro a record macro
stands too, and about 3,400 tracks meet about 3,900 nets there (review
finding F1). The router's overflow at global route judges the candidates
where the whole-log rule undercounts M4.

3.2 Arrangement
---------------

The log's 48 macros stand as the following table gives. It is the
quarter arrangement of runs 90 and 92, chosen over a row at the north
edge (run 87) and a row in the middle with the header and table at the
centre (runs 88 and 89), which overflowed 7,708 and 21,705 gcell edges
against 2,611.

==================  =========================================================
Item                Arrangement
==================  =========================================================
Record row          all 32 256x128 macros in one row across the middle of
                    the core (y 52.92 to 136.92 um), S0 to S3 from west to
                    east, each group four facing pairs (FN then N, or S then
                    FS) with a pin channel of 3.6 um, pairs 0.2 um apart
Read pins           S0 and S1 face south, S2 and S3 north, so each corridor
                    holds the multiplexers of two groups
Header              the eight 256x64 in one row at the north edge, centred
                    over the boundary of S0 and S1, read pins south
Table               the eight 256x32 in one row at the south edge, centred
                    over the boundary of S2 and S3, read pins north
Corridors           about 50 um above and below the row; the header and
                    table each take 42 um of the corridor that the groups
                    beneath do not use for their multiplexers, and leave
                    the centre with both corridors whole
Group of a macro    found by tracing its write data back to the
                    ``upd_record`` port bits, 128 bits a level
Keep-out            rows cut 1.8 um beside every macro, which takes the whole
                    pin channel, and 1 um above and below
Placement           density 0.40: the cells take 16% of the core beside the
                    macros, and at 0.62 the multiplexers crowded the
                    corridors beside the read pins
==================  =========================================================

3.3 Pins and registers
----------------------

The pins follow the data flow, as the following table gives.

==========================================  ====================================
Pins                                        Edge
==========================================  ====================================
``upd_record`` bits of level k              north, above group Sk
``upd_valid``, ``upd_ready``, ``upd_key``,  north, above the header macros
``upd_seq``, ``head``, clock, reset, scan
lanes 0 to 3 (``req_*``, ``ret_*``)         west, at the heights of the pins of
                                            readers 0 (lanes 0 and 1) and 1
                                            (lanes 2 and 3)
lanes 4 to 7                                east, likewise for readers 2 and 3
==========================================  ====================================

A return from a far group crosses the log in two cycles, through the
group's lane register and the return register. In the quarter
arrangement the return registers and the request queues are placed by
the timing-driven placer without fences. The fences of the column
floorplan, which held them in the centre's free band, have no such band
to use here, and lane register fences by corridor (run 89) crowded the
corridors beside the header and table macros.

4. Reader partition
===================

The reader's four map macros, two a lane, stand along its west edge as
two facing pairs, so that its east edge faces the log. The two lanes'
request and return pins take equal bands of the east edge from reader y
0.5 to 82.4 um, lane 0 the upper one: that part of the edge faces the log
from a north reader too, whose upper 12 um stand above the log. Head,
configuration, clock, reset and scan pins lie on the east edge too, and
record and credit pins on the south edge.

Each lane pin stands at a fixed slot, and the log places the pin of the
same lane bit at the same height in the top and on the same layer, so
that the top joins the two by a straight wire across the channel. The
slots lie on every other M4 track (0.096 um apart) and every other M6
track (0.128 um), in the lane's band. An M6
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
2.7 um pitch, and M6 straps 0.288 um wide at 10.8 um, half the kit's
density, so that the log's returns keep their M6 tracks. The header and
table macros carry their own M5 straps of 0.312 um at 2.7 um. The top
keeps its grid within M7, the top's supply layer. Its own M6 straps, in
the channels and bands, stand at the log's M6 heights, so that the lane
wires beside the log meet no strap that the lane slots do not already
avoid. Its M7 straps run over the whole top, the partitions included,
at 5.4 um, and carry the top's supply pins. That is twice the density
that the top's own cells need, since each partition's whole current
passes the V6 cuts where they cross its M6 pins, which join the M7
straps above them. They are 0.608 um wide, the widest that the deck
allows on M7: no wider than 0.640 um (M7.W.2) and no even multiple of the
minimum width of 0.032 um (M7.W.3).

7. Scan chains
==============

Every flip-flop becomes its scan twin after the floorplan, and the chains
are stitched after global placement: the flip-flops are cut into columns
of equal count from west to east, one column a chain, and each column is
walked in bands of 10.8 um, alternately east and west. The log has 13
chains and each reader 20, each under 1,000 flip-flops. At the top, scan
ports 0 to 12 pass the log's chains, 13 to 92 the readers' (20 each, in
order), and 93 and 94 the top's own.
