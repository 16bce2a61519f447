===================
Top, first routing
===================

1. Clock tree
=============

The top's clock runs on an unbranched trunk of six buffers from the west
pin to the die centre, and one tree from there to the top's registers and
the five partitions' clock pins. The tree builder balances the partitions
by the insertion delays that their views carry (about 300 ps for the log
and 175 ps for the reader at the slow corner), so the readers' pins are
clocked some 100 ps after the log's.

The first tree (on views of the routed reader and of the placed log)
failed. The log's view, written from its placed database, had no tree,
so its clock pin carried the load of 7,283 flip-flops: the log's pin was
reached at 1,481 ps, with a slew of 2.9 ns at the leaf that drove it. The
views are written from the routed databases since, and the top waits for
them. The top's two clock gates also made gated branches that the tree
builder does not balance against the rest, and hold repair on that tree
met -285 ps at the input register's scan inputs; the input and
configuration registers now take enables instead.

Hold repair behind the tree then stopped at its cap of half the top's
cells (RSZ-0060, 6,746 buffers). Hold at the chip inputs, whose register
is clocked 100 ps after the budgets' reference, and on the 2,226 return
bits between the partitions needs that many, and the top's own cells are
few, so the top's cap is its own cell count.

2. Routing
==========

The following table gives the top's global route after each change.

=========================================  ==================  ==========
Change                                     Edges short         Worst
=========================================  ==================  ==========
South pins on M5 and M7                    154,176             4,964%
South pins on M7 only                      189,018             3,378%
South readers 6 um off the edge            49,277              637%
Channels beside the log 12 um (die         20,232              327%
1,052 by 210.4 um)
Record and credit pins below their         1,904               202%
readers' pins
=========================================  ==================  ==========

The south pins lie under the south readers, whose views block M1 to M6,
so on M5 they could be reached only through the 1 um between a reader and
the die edge. Raised 6 um, the readers leave a strip for the via stacks.
The returns of each lane cross the channel between the log and its
reader, and their pins on the two facing edges are not in the same order,
so each wire turns in the channel; 12 um is the widest channel the
floorplan allows. The record pins of the north and south readers stand
at the same x, so with the top's pins placed for wire length alone, half
the records turned in the strips; each top pin now takes the M7 track
nearest its reader's pin.

The crowded gcells left stand at the readers' edges that face the log.
Aligning the lane pins of the log and the readers, which are placed in
each partition for its own wire length, would remove the turns there; it
needs both partitions placed again.

3. Result
=========

Run 25 routed the top with 18,035 router violations after the 25 minutes
allowed, no unrouted net, setup at -148.8 ps (TNS -45,787 ps) and hold at
-4.2 ps on extracted wires. The worst ends are the north-east reader's
records (``rec2_data``), which cross the south-east reader to the south
pins. The partitions' clock pins are reached at 730.8 ps (log) and 826.4
to 847.9 ps (readers) at the slow corner, against a mean arrival of 591.4
ps at the top's registers.

4. Aligned lane pins
====================

Runs 26 and 27 tried the fix that section 2 names. Each reader lane pin
and the log pin of the same lane were placed at one height of the top and
on one layer (every other M4 and M6 track below 82 um of the reader's
edge, the M6 slots clear of the reader's, the log's and the top's strap
pairs), with the partitions' places moved onto the top's M4 to M7 tracks
and the rows taken out of the channels beside the log. All 4,640 lane pin
pairs met on one track of the top. The change was not landed, for the
reasons that the following table gives.

=====================================  ===================  ===================
Figure                                 Pins by interface    Aligned pins
=====================================  ===================  ===================
Log, edges short at global route       73 (run 28)          17,597 (run 26)
Log, share of die over fill            47%                  50%
Log, router violations                 60,278 (run 19)      617,243 (run 26)
Log, setup on extracted wires          -514.5 ps (run 19)   -692.1 ps (run 26)
Top, edges short at global route       1,904 (run 25)       3,274 (run 27)
Top, setup after the clock tree        -74.9 ps (run 24)    -9.7 ps (run 27)
=====================================  ===================  ===================

In the log, each lane's 563 pins were packed into 41 um of its edge in
bit order, and its global route no longer converged. The log's figures
for the interface pins are run 28, the same floorplan run again to its
global route, and run 19.

At the top, the turns in the channels went, but the crowding did not.
The worst gcells now lie at the corners where the channels beside the
log meet the 6 um strips under the readers, at (202.9, 108.3) um and
(205.8, 6.3) um, and they hold hold buffers. The clock tree stage of run
27 found 1,777 ends that miss hold, nearly all of them return bits from
the log into a reader, and inserted 5,197 hold buffers, which can stand
only in the strips and the north band, so each buffered return leaves
its track. This hold repair is the cause to remove next, at the
partitions' return ports, before the pins are aligned again. Run 27 was
stopped after its global route.

5. Run 31
=========

Run 31 is the top, with its pins by interface again, on the views of the
log of run 29 and the reader of run 30, whose returns now take their hold
margin inside the reader and whose records and credits take the chip's
hold budget of 0. The following table compares it with run 25.

=====================================  ===============  ===============
Figure                                 Run 25           Run 31
=====================================  ===============  ===============
Hold buffers after the clock tree      6,746 (cap)      7,295
Hold buffers at global route           not recorded     20,341
Edges short at global route            1,904            2,100
Router violations                      18,035           23,852
Setup on extracted wires               -148.8 ps        -112.0 ps
Hold on extracted wires                -4.2 ps          -12.9 ps
Top's own cells                        not recorded     42,311
=====================================  ===============  ===============

The hold repair grew rather than shrank. Its worst ends are now the chip
inputs (``in_data`` into ``in_reg_data``, -60.7 ps before repair), whose
registers the tree clocks about 73 ps after the register that the port
budgets count from. The 2,330 ends that missed hold after the tree
were not broken down by interface, so whether the reader's return budget
helped is not known. The worst setup ends are the north readers' records
to the south pins (``rec2_data``, ``rec0_data``), which cross the south
readers on M7 without repeaters. The cause of the offset between the
top's registers and its budget reference was not found in this pass.

6. Views with wires, clock layers and repair on extracted wires
================================================================

The partitions' timing views were written from a session that extracted
the routed database but never read the extraction into the timer, so
they carried no wire at all: the log's longest clock tree path read 171
ps at the fast corner against 311 ps with its wires (286 against 468 at
the slow one), and the reader's mean insertion 85 ps against 126 ps. The
top balanced its tree and repaired hold on those views. Run 34 (views
without wires) was stopped in detailed route once this was found; run
35 is the top on views written with the final extraction read (commit
c20978f). Its worst ends are then the log's own returns, which the log's
view carries at up to 1,355 ps from its clock pin, and hold at the
returns needed no buffer before global route (7.3 ps at the least,
without any hold buffer, on the clock tree stage of run 37).

Runs 37 to 41 then changed one thing at a time, each read at global
route and, where it went on, after detailed route.

====  ==============================================  ============  ==========  ========  ========
Run   Change                                          Edges short   Router      Setup     Hold
                                                      (end of GR)   violations  (ps)      (ps)
====  ==============================================  ============  ==========  ========  ========
35    views with wires                                1,784         12,322      -401.9    +4.3
37    north readers' records and credits kept from    13,210        stopped     n/a       n/a
      repair, straight over the south readers
38    run 35 with the clock nets on M4 to M7          12,203        25,323      -407.1    -25.1
39    38, and only hold repair at global route        12,158        15,441      -461.4    -10.3
40    39, hold repaired on extracted wires instead    11,846        24,521      -447.3    +3.6
41    40, and no design rule repair at global route   1,375         4,812       -398.8    +4.3
====  ==============================================  ============  ==========  ========  ========

- Run 37: the straight nets left 17,795 gcell edges short before any
  repair, against 4,078 in run 35, with the worst gcells in the channels
  beside the log, and the change was taken out.
- Run 38: left free, the global route had put 84% of the clock tree's
  wire on M1 to M4 (run 37), whose resistance is several times the M5
  that the tree was built for; branches to the readers read up to 50 ps a
  stage slower there, and hold repair at global route met ends 57.8 ps
  short and added 12,915 buffers. With the clock on M4 to M7, the global
  route before repair fell to 1,375 edges short and the worst hold end to
  -7.5 ps.
- Runs 38 to 40: what was left of the repair at global route filled the
  channels again. Setup repair there resized 6,855 cells and cannot
  reach the log's returns (their views need a period of 1,044 ps); hold
  repair alone added 6,557 buffers for 234 ends short by at most 7.5 ps;
  design rule repair alone added 10,405 buffers for 3,317 long wires and
  7,477 nets into or over the blocks. Runs 39 and 40 also left scan ports
  unrouted at the crowded north-west corner.
- Run 41 takes no repair on the global routes, and repairs hold on the
  router's extracted wires in its ECO stage (2,349 buffers). One pin is
  over the slew limit at the slow corner (``rebuffer1850/A``, 329 ps
  against 320 ps).

The top's own ends that still miss setup in run 41, read on its
extraction, are given in the following table.

===============================================  =======  =============
Ends                                             Missing  Worst (ps)
===============================================  =======  =============
Returns into the readers (the log's own paths)   944      -398.8
Lane requests into the log                       127      -245.3
Record outputs                                   603      -142.1
Reset into the partitions                        2        -127.6
Configuration bus into the readers               76       -85.3
The top's own registers                          84       -58.9
Update inputs into the log                       1        -50.3
Credit returns into the readers                  20       -37.4
Request holds into the readers                   2        -36.5
Head broadcast into the readers                  1        -8.9
===============================================  =======  =============

No end misses hold. The records, credits and configuration bus run the
length of the readers, and the requests and records are set by the
partitions' port budgets; closing them needs budgets that allow for the
top's clock tree and wires, which the port budgets document does not
yet give.

7. West ports, record drivers and the repair's scope
====================================================

Run 41 left three causes, each read from its reports.

- The reset, scan enable and 188 scan ports stood along the whole west
  edge, 1.08 um from the west readers, so their wires climbed to the
  north band and the channels through 1 um slots on M5 and M7. That was
  the north-west overflow of run 41.
- The north readers' records and credits cross the south readers on M7.
  The placer's timing and the repair put buffers on those wires, which
  were legalized into the channels beside the log: in run 43's first
  trial the buffer of ``rec_data[107]`` of ``u_reader0`` stood at
  (209.1, 54.3) um, beside the log, and its record ran east, down the
  channel and back west to its port. In that trial, in which the repair
  buffered every record, the channels beside the log stood at up to 328%
  of capacity at global route.
- The top's setup repair ranked the log's returns first, whose views need
  a period of 1,044 ps, and stopped there, so the configuration bus kept
  -122.5 ps at placement.

The fixes of runs 42 to 48 are these. The reset and scan ports stand in
the three west strips that open to the east (``doc/floorplan.rst``,
section 5). Each north record bit is driven by one BUFx6f below its pin,
in the channel between the readers, and each north credit bit by a BUFx12f
at its port; the wire between stays without repeaters, and the credit
buffer is kept, so that hold repair can pad the net from the port. The
top's sessions leave the paths that miss inside the log out of the setup
repair's scope (returns, requests, request holds and the reset input),
which lets the repair run at global route and on extracted wires again,
and the ECO swaps Vt on the last ends. The following table gives the
steps.

====  ==================================================  ===========  ==========  ===============
Run   Change                                              Edges short  Router      Own worst
                                                          (end of GR)  violations  setup (ps)
====  ==================================================  ===========  ==========  ===============
41    (before)                                            1,375        4,812       -142.1
42    west strips for reset and scan, repair scope        4,597        stopped     n/a
43    42 and the record drivers                           2            n/a         -92.1 (GR)
44    43 and useful skew of 69 ps in the tree             not read     n/a         -93.5 (GR)
45    43 and setup repair at global route, in scope       not read     n/a         -92.1 (GR)
46    45, repair on extracted wires in scope, denser M7   12           0           -72.7
47    46, reset input out of scope, Vt swaps, credits     4            0           -20.1
      left to the repair
48    47 and the credit port buffers kept                 11           0           +2.0
====  ==================================================  ===========  ==========  ===============

- Run 44: the tree builder's useful skew moved nothing that the top's own
  ends needed (reset into the log -93.5 ps, credits -66.6 ps at global
  route), and was taken out.
- Runs 43 to 46: the reset into the log stayed 72 to 93 ps short. The
  log's own run reads -124.9 ps from its ``rst_n`` pin to the reset
  registers of the far groups (run 32), so that miss is the log's.
- Run 47: left to the repair, the credit wires again took four buffers
  each and missed by 20.1 ps; run 46 had held them straight from the
  port, which met setup but left one end 1.3 ps short of hold with no net
  to pad.

The top's ends on its extraction in runs 41 and 48 are given in the
following table.

===============================================  ============  ============
Ends (worst setup, ps)                           Run 41        Run 48
===============================================  ============  ============
Returns into the readers (the log's own)         -398.8        -403.9
Lane requests into the log (the log's own)       -245.3        -237.1
Request holds into the readers (the log's own)   -36.5         -45.2
Reset into the log (the log's own)               -127.6        -122.7
Record outputs                                   -142.1        +7.0
Configuration bus into the readers               -85.3         +2.8
Update inputs into the log                       -50.3         +2.0
The top's own registers                          -58.9         +2.4
Credit returns into the readers                  -37.4         +5.6
Head broadcast into the readers                  -8.9          +6.1
Worst hold, any end                              +4.3          +1.8
===============================================  ============  ============

Every end of the top's own meets setup and hold in run 48, and its
placement reads +42.2 ps on them (-314.3 ps with the log's returns). The
top has 20,657 cells of its own, against 14,046 in run 41.

8. Runs 51 to 53
================

Run 51 is the top with the settings of run 48 on the views of the log's
run 50 (``log_routing.rst``, section 7). Its detailed route again ended
with no violation and every end of the top's own met setup, but one
credit input into ``u_reader1`` missed hold by 0.04 ps at the fast corner
on the flow's extraction. Sign-off's slack item on it read hold -3.9 ps at
five chip inputs into the input register (``in_data[295]`` the worst):

::

  fail hold/func/FF: -0.003945 ns (at least 0), in_data[295] to in_reg_data[295]$_DFFE_PP_/D; 5 of 7001 endpoints miss

Sign-off counts the inputs' budget from the input register nearest the
mean clock arrival, which at the fast corner stood 58 ps before the
capturing register, and the flow's hold repair had padded to its margin
of 5 ps on its own reading. Run 53 keeps a hold margin of 10 ps at the
top. Its sign-off slack item then reads hold +3.8 ps, and setup fails
only on the log's returns and the log's view's own minimum period:

::

  fail setup/func/SS: -0.41111 ns (at least 0), u_log/ret_record[465] to u_reader0/ret_record[465]; 1056 of 7002 endpoints miss
  fail min_period/func/SS: -0.41532 ns (at least 0), u_log/clk; 1 of 1 endpoints miss
  figures: period_ns=0.694 setup_slack_ns=-0.41111 hold_slack_ns=0.00384

On the flow's extraction of run 53 the top's own ends read +1.5 ps
(records) at the worst for setup and +2.9 ps (credits) for hold, and the
log's returns -421.6 ps, requests -220.2 ps, request holds -49.9 ps and
reset input -68.2 ps. At placement the top reads -327.2 ps with the log's
returns and +29.6 ps on its own paths.

Run 52 placed the top on views written from the partitions' placed
databases, as the trial netlist's bound asks, with the flow of commit
ca4bf97 in a scratch checkout: worst setup +62.9 ps, no negative end,
and hold +29.4 ps at detailed placement, on ideal clocks.

9. Aligned lane pins on the one-lane partitions
================================================

Run 79 missed setup by 105.3 ps on extracted wires, on the lane requests
into the log and the returns into the readers. Each level's pin placer
had ordered its own lane pins, so a lane bit's pins on the log's and the
reader's facing edges stood at different heights (lane 0's record bits
38.7 um apart on average, 78.4 um at most), and the top's wires ran along
the 12 um channels with up to four repeaters each. Its worst path in
sign-off:

::

  0.5330 ^ u_reader2/clk (cfe_reader)
  0.8941 ^ u_reader2/req_pos[14] (cfe_reader)
  1.1087 ^ u_log/req_pos[44] (cfe_log)      4 repeaters, 214.6 ps
  -0.1095   slack (VIOLATED)

Runs 80 to 82 place every lane pin at a slot that both partitions derive
from the same platform settings (``doc/floorplan.rst``, section 4): the
partitions stand in the top at heights on the 0.192 um period of the M4
and M6 tracks, the slots are every other M4 and M6 track in the reader's
lane band, and M6 slots keep 0.4 um off the reader's, the log's and the
top's strap pairs, the top's own M6 straps now standing at the log's
heights. The earlier trial of runs 26 and 27 packed 563 pins a lane into
41 um of a two-lane log's edge and failed in the log's global route. With
one lane, 580 pins a lane take the middle half of the reader's edge, 47.5
um, and the log's global route still ends with no edge short. The own
check ``lane-pins`` reads all 2,320 log lane pins on the layer and at the
height of their reader pins, 12.40 um apart across the channel.

The following table gives the figures before and after.

=====================================  ===================  ===================
Figure                                 Run 79 (76, 77)      Run 82 (80, 81)
=====================================  ===================  ===================
Log, setup at placement                -65.2 ps             -29.7 ps
Log, setup and hold, flow final        +2.9 / +5.4 ps       +2.5 / +11.5 ps
Reader, setup and hold, flow final     +1.0 / +3.6 ps       +8.1 / +1.7 ps
Top, setup at placement                +42.4 ps             +58.7 ps
Top, setup after the clock tree        -81.5 ps             -39.4 ps
Top, setup at global route             -130.6 ps            -101.2 ps
Top, gcell edges short of free tracks  1                    0
Top, setup and hold, flow final        -105.3 / +2.8 ps     +18.5 / +10.4 ps
Top, router violations                 0                    0
Flat timing, slow corner, 694 ps       -93.0 ps             +6.8 ps
Flat timing, fast corner hold, 694 ps  +4.9 ps              +8.7 ps
Flat timing, slow corner, 666 ps       -120.0 ps            -18.6 ps
=====================================  ===================  ===================

The log's placement moved from -65.2 to -29.7 ps with the new pin places
alone. Its worst path now loads a request queue entry of lane 1 from
``u_control.append_position`` (in run 76 it was the lapped flag from the
same register); the cause of the gain was not analysed.
At the top the tightest gcells now lie at the east end of the 6.144 um
channel between the west readers, at 121% of what detailed routing can
fill, where the north-west reader's record drivers meet the channel's
repeaters. 222 gcell edges stay over the adjusted capacity by 341 tracks
at the end of the top's global route, all with free tracks, and the
router ends with no violation.

The reader's record outputs missed by 10.2 ps in run 81's first ECO,
behind LVT output registers whose other cells were already SLVT, once
the reference register that their budget counts from had moved to
another branch of the tree. The routed ECO now gives a path's registers
their SLVT twins too, judges each swapped cell's hold by its own pins,
and repairs the hold of the scan inputs that the faster registers
shortened (620 buffers on the reader's scan paths). A repair of every
end short of the hold margin instead took the return inputs from +8.1 to
+1.5 ps of setup, and sign-off read one of them 0.00002 ns short, so that
run was not kept.

At 666 ps, which flat timing reports and does not judge, the worst path
lies inside a reader (-18.6 ps, a map SRAM read into a subscriber's
credit count), and every path out of the log keeps +32.1 ps or more at
the slow corner (the head into ``u_reader3``); the worst return, into
``u_reader2``, keeps +63.5 ps.

10. Sign-off drc at the top
===========================

The top's first whole sign-off run with drc, on run 82, failed drc on
two rules that stock blocks do not break. M7.W.2 (M7 no wider than 0.640
um) broke 491 times, on the M7 straps of 0.884 um that the top lays over
the partitions (section 7). M4.W.3 (no M4 piece under 0.481 um long whose
height is an even multiple of 0.024 um) broke 2,007 times on the M4
landings, 0.312 x 0.096 um, of the log grid's M4 to M5 vias on the
supply pins of its header and table SRAMs. Each partition's own run,
which takes the kit's SRAMs as black boxes with their LEF pins, merges
those landings into the pins and passes; the top's run did not know the
SRAMs, which are placed only inside the partitions, and read the
landings alone.

The straps are now 0.608 um wide, the widest odd multiple of M7's 0.032
um under the limit (M7.W.3 bars the even ones), at the same 5.4 um pitch,
and the top's sign-off configuration names the SRAMs' LEFs. The narrower
straps changed the top's placement, although no cell of the top stands
under them (the cause was not analysed): setup at placement went from +58.7 to
+55.4 ps, and 13 gcell edges end the global route short of tracks at the
mouth of the channel between the west readers (204.1 to 206.3 um, 102.0
to 107.7 um), where run 82 was at 121% of what detailed routing can
fill. The router still ends with no violation.

The ECO then ended at +2.4 ps of setup (run 83): its hold repair on the
routed wires, after the setup rounds, took the chip inputs from the
rounds' target of 2 ps down to +2.4 ps with up to four hold buffers a
bit. The credit inputs into the readers hold a window of about 12 ps
between setup at the slow corner and hold at the fast one. The hold
repair now keeps the rounds' setup target, which the top sets to 6 ps:
at 8 ps (run 84) the credit inputs kept +9.6 ps of setup and +2.6 ps of
hold, and sign-off reads the chip inputs' hold up to 4 ps worse than the
flow. Sign-off's slack item on run 85 reads setup +3.8 ps (``cred3_sub[1]``
into ``u_reader3``) and hold +6.3 ps (``cred1_sub[0]`` into
``u_reader1``).

=====================================  ===================  ===================
Figure                                 Run 82               Run 85
=====================================  ===================  ===================
Setup at placement                     +58.7 ps             +55.4 ps
Setup after the clock tree             -39.4 ps             -38.0 ps
Setup at global route, before repair   -101.2 ps            -85.0 ps
Gcell edges short of free tracks       0                    13
Setup and hold, flow final             +18.5 / +10.4 ps     +6.0 / +4.9 ps
Router violations                      0                    0
=====================================  ===================  ===================

11. The log's clock feed
========================

On run 110 the top's tree clocked the readers' pins 1,213 to 1,251 ps
after the clock port at the slow corner and the log's at 684 ps, and the
hold repairs put 16,981 buffers into the top, 5,287 of them on the log's
returns in the east channel, where the router left 5,701 violations. The
tree builder balances a hardened partition by the latest register of its
view, 751 ps behind the log's pin at the slow corner, while every level
counts its port budgets from the mean arrival at its own registers, 557
ps behind the log's pin and 211 ps behind a reader's. The log was
therefore clocked about 150 ps ahead of the readers, and its chain of
26 buffer levels put the top's own registers 1,140 ps behind the port at
the tree stage. The credit inputs into the readers, whose window between
setup at the slow corner and hold at the fast one had been about 12 ps,
then needed five hold buffers a bit and missed setup by 77.9 ps in the
flow, and sign-off read their hold 4.0 ps short.

The log's clock pin is now kept off the balanced tree and fed by a chain
of BUFx4 buffers of its own (commit 5d91654). Runs 111 to 115 tried where
the feed starts and what it aims at. A review of run 112 showed that the
tree stage's placement estimate prices the trunk's 90 um wires about 20
ps a stage over the extraction (*Spoonsful-CFE design review*, section
10). The following table gives the runs on extracted wires, with the log's
mean register arrival less the readers' at the slow corner.

====  ==========================================  ===========  =========  ================  ========
Run   Feed                                        Log less     Top's      Credits, setup    Hold
                                                  readers      mean       slow / hold fast  buffers
====  ==========================================  ===========  =========  ================  ========
110   none, the log on the balanced tree          about -150   1,140 (1)  -77.9 / +0.7      16,981
112   from the trunk's fourth buffer, aimed at    +39 to +46   767        +1.4 / +1.7       7,119
      the top's own mean
113   from the trunk's end at the die centre,     +8.1         929        -44.1 / +0.8      10,791
      aimed at the readers' mean
114   trunk ended above the log's pin             +38.8        741        +3.3 / +1.2       7,973
115   as 114, trimmed on the extraction in the    +14.7        741        +3.3 / +1.2       8,815
      routed ECO
====  ==========================================  ===========  =========  ================  ========

(1) At the tree stage, on the placement estimate; the other figures of
that column are extracted.

With the feed, the log's returns meet hold at the fast corner by 60.2 ps
or more on run 115, where 837 hold buffers stand on them, against 5,287
on run 110, and the router leaves no violation on any of the runs. The whole trunk is common
to the log and the readers only when the feed starts at the trunk's end
(runs 113 to 115). Ended at the die centre, the trunk left the feed 155
um to run back west, the common delay that it then called for put the
top's registers 188 ps later on the extraction, and the credit inputs
missed setup by 44.1 ps (run 113). The trunk now ends above the log's
pin at x 330 um, where the feed and the balanced tree both start
(run 114). The tree's long branches to the east readers are then priced
over their extraction at the tree stage, and the log came out 38.8 ps
after the readers. The routed ECO measures the feed again on its
extraction and takes out or adds chain buffers to the nearest whole one
(run 115, one taken out)::

  feed trim: u_log registers 38.8 ps from the other partitions' at the slow corner, 39.2 ps a buffer, -1 buffers

The worst setup is now on the log's returns into the readers, which the
log's own output budget misses by 867.6 ps (``cfe_log:slack``), and no
longer on the top's update inputs into the log. The following table
compares run 115 with run 110 in the flow's figures.

=====================================  ===================  ===================
Figure                                 Run 110              Run 115
=====================================  ===================  ===================
Setup, slow corner                     -713.4 ps            -852.7 ps
Total negative slack                   -70,979 ps           -103,232 ps
Hold                                   +0.7 ps              +1.2 ps
Edges short at global route            929                  619
Router violations                      5,701                0
Hold buffers                           16,981               8,815
Log's registers less the readers'      about -150 ps        +14.7 ps slow,
                                                            +19.1 ps fast
=====================================  ===================  ===================

The worse setup and total negative slack are the log's own misses, which
reach the top in full once its registers are clocked with the readers'.
The feed is aimed at the slow corner alone. The trunk and the tree stages
remain inputs of every level's tree stage, so an edit of the feed reruns
the partitions' tree stages, whose outputs were unchanged on every run.
