===================================
Spoonsful-CFE design specification
===================================

1 Design
========

Spoonsful-CFE is the conflation engine of a market-data distribution
switch, for 64 subscriber ports, in ASAP7. The base revision is closed at
1.44 GHz (694 ps) and the clock-raise revision at 1.50 GHz (666 ps), at
SS, 0.63 V and 100 C with 5% OCV for setup, and at FF for hold.

Updates from the feed handler are appended to a circular log of 2,048
slots. Each append clears the valid flag of the same instrument's previous
entry, so a subscriber that falls behind receives only the latest update
of each instrument. Four readers of 16 subscribers each scan the log at
every subscriber's cursor and send the entries that its interest map
selects, against egress credit. What is seen at the ports is given in the
*Spoonsful-CFE interface specification*, and this document does not repeat
it.

The design has three levels, as the following table gives. The reader is
one hardened partition placed four times.

==========  ==================  =========================================  =========  ===========================
Level       Instances           Contents                                   Estimate   Macros
==========  ==================  =========================================  =========  ===========================
cfe_top     one                 ports, input register, configuration       35,000     none
                                decoder and bus, reset synchronizer and               
                                tree, head broadcast, scan connections                
cfe_log     ``u_log``           8 banks, latest-slot table, append and     65,000     32 fakeram_256x128,
                                clear pipelines, request queues, bank                 8 fakeram_256x64,
                                arbiter, bit-sliced crossbar                          8 fakeram7_256x32
cfe_reader  ``u_reader0`` to    LANES scan lanes, subscriber state,        40,000     2 fakeram_256x128 a lane
            ``u_reader3``       result buffers, output and credit                     
==========  ==================  =========================================  =========  ===========================

LANES, the number of scan lanes in a reader, sizes the design. It is 2,
which gives 8 lanes and 64 macros in all. Lanes 2r and 2r+1 of the log
are reader r's, and subscriber s of a reader is served by its lane
s mod 2. The requirements accept 1 to 3, and the RTL accepts 1 or 2.

With two lanes a reader every vertical cut through the log's record
groups, where only M6 runs over the macros, carries about 2,250 return
wires and about 200 others. The log's router could not finish there
(41,574 router violations and -515.3 ps at sign-off in run 50), and three
attempts to close it at two lanes missed: the open centre, repair
pricing, and a return register on every lane return (runs 54 and 55). One
lane a reader halved the lane returns at every cut, and together with the
return register the log with one lane routed with no router violation
(run 59). Runs 63 to 85 carry one lane a reader. These runs are recorded
in *Log, routing at 694 ps*, section 8, and reviewed in the
*Spoonsful-CFE design review*, sections 6 and 7. The changes of that
one-lane pass are kept at two lanes, as section 4.1 gives. No placement
or routing of the two-lane RTL with them is recorded yet.

The last synthesis figures are of the one-lane RTL: 31,548 cells for the
log (48 of them macros, run 74) and 18,972 for each reader (2 of them
macros, run 75), 107,436 for the partitions without the top's own cells.
The two-lane RTL has 64 macros, as the requirements give, and has not yet
been synthesized, placed or routed in a recorded run.

2 Clocks, modes and reset
=========================

2.1 Clock and modes
-------------------

There is one clock, port ``clk``, named ``core_clk`` in the constraints.
The modes are given in the following table.

=======  ==========  ===========  =====================================
Mode     Period      scan_en      Use
=======  ==========  ===========  =====================================
func     694 ps      0            normal operation and capture
shift    10 ns       1            scan shift at 100 MHz
=======  ==========  ===========  =====================================

Setup uncertainty is 3% of the period (21 ps at 694 ps, 20 ps at 666 ps)
and hold uncertainty 8 ps. Setup is timed at SS with 5% late and early
derates on cells and nets, and hold at FF with the same derates.

2.2 Reset
---------

``rst_n`` is asynchronous and active low. The top passes it through a
two-stage synchronizer at the west end and a register, and sends the
registered reset to every partition, which registers it once more. The top
registers it a second time for its own logic, so every level sees the
same edge. Flip-flops use a synchronous reset, because ASAP7 scan
flip-flops have no asynchronous reset. Data registers that are read only
with a valid have no reset term: the log's update input registers (record
levels, key and seq), its lane and return registers, and the key, seq and
record fields of the reader's lane input register. The edges from the
first low sample of ``rst_n`` are given in the following table.

======  ==========================================================
Edge    Event
======  ==========================================================
E       first synchronizer stage samples ``rst_n`` low
E+1     second stage low
E+2     reset tree register low (partition ``rst_n`` inputs)
E+3     partition and top local reset registers low
E+4     every flip-flop with a reset term takes its reset value
======  ==========================================================

Release follows the same four edges. From edge R+4 the log clears its
latest-slot table and every reader its interest maps, all macros in
parallel, for 256 cycles, and ``in_ready`` rises once the log and all four
readers report ready.

3 Log entries and returns
=========================

A log entry holds 565 bits. The record is in the four record macros of its
bank, and the header macro holds the fields of the following table.

=========  ======  ============================================
Bits       Field   Use
=========  ======  ============================================
0          valid   cleared by the next update of the key
4:1        lap     lap bits of the entry's position
8:5        type    word type, always book update
20:9       key     instrument key
52:21      seq     sequence number
63:53      unused  written as zero
=========  ======  ============================================

A lane return holds 563 bits: the 512-bit record, entry valid, type, key,
seq, lapped, and a return-valid bit. It carries no position, because
returns come back in request order. Only the return-valid and lapped bits
are reset. The other fields are defined only while return-valid is high.

The latest-slot table holds one 16-bit entry per key (present, lap and
slot), two keys to a 32-bit word, in eight fakeram7_256x32. Key K is in
macro K[11:9], row K[8:1] and half K[0].

4 Log partition
===============

The log appends each book update, clears the previous entry of its key,
and serves eight lanes from eight single-port banks. Its pipelines, the
clear queue and the crossbar are given in the *Spoonsful-CFE log
partition* specification. The main rules are:

- Slot p lies in bank p mod 8 at row p/8. A bank is four fakeram_256x128
  and one fakeram_256x64 sharing one address.
- A bank port does one thing a cycle: an append write of all five macros,
  a clear read or clear write of the header macro, or a lane read of all
  five. Appends go before clears, and clears before lanes. Lanes on one
  bank are served round-robin.
- The write position advances when an update is given its slot, and the
  lapped compare at each grant uses it. The head advances after the bank
  write and is broadcast to every reader each cycle.
- A clear writes valid = 0 only when the header is valid and its key and
  lap match, and is dropped when an append lands on its slot between its
  read and its write. It is skipped without a bank access when the write
  position has already passed its position by more than 2,048. A clear
  that writes takes two cycles of its bank, and one whose header does not
  match takes one, so the next clear of that bank is read in its check
  cycle.
- Each lane has a three-entry request queue with a registered hold. Only
  the oldest entry of a queue competes, and returns come back in order.
- Each lane's return passes a lane register beside its group and then a
  return register, so a return follows its grant by three cycles.

4.1 Changes of the one-lane pass
--------------------------------

The one-lane pass (runs 63 to 85) changed the log for its timing and
routing. Each change is made per lane or does not depend on the lane
count, so the RTL keeps all of them at two lanes, for the reasons of the
following table. Each is given in full in the *Spoonsful-CFE log
partition* specification, in the section named, and the reader counts the
return register as cycle 4 of its lane pipeline.

=============================================  ==============================================
Change                                         Kept at two lanes because
=============================================  ==============================================
return register behind every lane register     two lanes double the returns at each cut, so a
(sections 6.2 and 12)                          return still crosses at most half the log a
                                               cycle. The lane path of 8 cycles counts it.
return register ungated, as a port register    each return register still drives its lane's
(section 6.2)                                  pins, and a gated clock arrived 87 ps after
                                               the mean that the port budgets count from
                                               (run 63)
lane registers without a reset term            a record group now has 1,024 lane register
(section 9)                                    bits, twice the 512 whose reset missed setup
                                               at the end of the group's reset tree (run 63)
record-level, key and seq input registers      they do not depend on the lane count, and the
without a reset term, gates enabled by the     reset ahead of a gate's enable missed setup
strobe alone (section 9)                       at the gate's early clock pin (run 65)
last register of the return flags in group H,  every lane's flags still leave the log with
beside the header's return registers (section  its data, from the centre
6.2)
lapped compare by equalities against the lap   the compare is made once per lane, eight
and its registered successor (section 6.3)     times, and a subtractor there missed setup
                                               by 165.9 ps (run 72)
=============================================  ==============================================

5 Reader partition
==================

A reader keeps the state of its 16 subscribers, runs LANES scan lanes and
outputs one record a cycle. Its pipeline, result buffers and state are
given in the *Spoonsful-CFE reader partition* specification. The main
rules are:

- Each subscriber has an enable, an issue cursor, a send cursor (the first
  position not yet resolved), a credit limit, an outstanding count and a
  marker-pending flag.
- A lane picks one of its enabled subscribers that lies behind the head,
  has no marker pending and has outstanding below its limit, round-robin,
  and issues one request a cycle while it holds a free result-buffer entry
  and the log's hold is low. It remembers the subscriber and position of
  every request in flight, with a stale flag.
- A restart (credit exhausted at the buffer head, a lap, a disable or
  enable, an interest-map row write) sets the stale flag of every request
  in flight and every buffered result of that subscriber. A flag cannot
  wrap, unlike a restart count, however long a request waits in the log.
- Every return enters the lane's eight-entry result buffer in order, and
  the interest map classifies it as lapped, skip or send. At the head of
  the buffer a stale result is dropped, a skip advances the send cursor, a
  lapped result laps the subscriber, and a send waits for the output. With
  credit it is output. With no credit the subscriber restarts at that
  position.
- A lapped subscriber gets one pending marker, and its results in flight
  become stale. The marker is output against credit, and the head at that
  moment becomes its position and both cursors.
- An interest-map row write goes to every lane's copy in one cycle and
  restarts the subscriber whose row it writes, so no record looked up with
  the old row is output after the write.

6 Top
=====

6.1 Input register and flow control
-----------------------------------

The top registers the input word at the north edge. In the next cycle it
decodes the type, sends a book update straight from the input register to
the log's input register, and starts a configuration packet on the
configuration bus. ``in_ready`` is a register. It is low after every
transfer, for four cycles after an interest-map row, while the log's ready
is low, and until all four readers are ready after reset. The log's ready
promises that a strobe two cycles later is accepted, which covers a
transfer in the next cycle.

6.2 Configuration bus
---------------------

The bus runs from a register in the top to every reader, with one valid
per reader. Its fields are given in the following table.

==============  =====  ==============================================
Field           Bits   Use
==============  =====  ==============================================
``cfg_valid``   1      one per reader
``cfg_kind``    2      0 map row, 1 enable, 2 limit
``cfg_sub``     4      subscriber of the reader
``cfg_row``     4      row of the map (K[11:8])
``cfg_beat``    2      beat of a map row, 0 to 3
``cfg_data``    64     row bits 64b+63 to 64b for beat b, else record[63:0]
==============  =====  ==============================================

A packet transferred in cycle t is on the bus in cycle t+2, and a map row
takes four beats in cycles t+2 to t+5.

6.3 Spine
---------

The spine carries the clock trunk, the reset tree, the configuration bus,
the head broadcast and the scan connections. The head runs from the log's
register to every reader without a register, and each reader registers it
at its input.

7 Latency budgets
=================

The append path, counted from the cycle of the transfer at the input, is
given in the following table. The requirement is 9 cycles to readable.

=====  =======  ==================================================
Cycle  Level    Step
=====  =======  ==================================================
0      top      input register loaded
1      log      type decoded, update in the log's input register
2      log      slot assigned, write data registered in each group,
                table read
3      log      bank write, table merge and write, head register loaded
4      log      head port shows the new position, clear queued
5      reader   head visible to every lane
=====  =======  ==================================================

The lane path, counted from the cycle in which a lane's request register
is loaded, is given in the following table. The requirement is 8 cycles,
which the path takes exactly.

=====  =======  ==================================================
Cycle  Level    Step
=====  =======  ==================================================
0      reader   request register
1      log      request in the lane's queue
2      log      grant, address registered in the bank's macros
3      log      macro read, group select, lane register
4      log      return register, return flags registered in group H
5      reader   lane input register
6      reader   map address registered in the map macro
7      reader   map bit, valid and lapped resolved, result buffered
8      reader   record output register drives ``recN_*``
=====  =======  ==================================================

End to end, an update transferred in cycle 0 is first requested by a lane
in cycle 6 and output in cycle 14, within the 17 cycles that the two
requirements add up to. The testbench's bypass run measures 14. The budgets of the partition ports that these paths cross
are derived in the *Port timing budgets* document.

8 Floorplan
===========

The die is a 5:1 strip between the feed handler to the north and the
egress scheduler to the south. The log sits in the middle at full height,
with two readers at each end, one above the other: ``u_reader0``
north-west, ``u_reader1`` south-west, ``u_reader2`` north-east and
``u_reader3`` south-east. The east readers are mirrored, so every reader
faces the log with the same edge. Partitions are separated by plain
channels of at most 12 um, and the top's own cells lie in a band along the
north edge above the log and in the channels. The outline, macro
placement and pin plan, derived from the synthesized areas, are in the
*Floorplan* document.

The planned areas, made for two lanes a reader, follow from the estimates
at about 0.17 um² a cell, the macro sizes and the starting utilizations,
as the following table gives.

==============  ============  ==========  ===========  ============  ===========
Region          Cell area     Macros      Utilization  Area (um²)    Shape (um)
==============  ============  ==========  ===========  ============  ===========
cfe_log         11,050        53,370      56%          115,000       605 x 190
cfe_reader      6,800         5,618       62%          20,000        210 x 95
top band                                               15,000
==============  ============  ==========  ===========  ============  ===========

The macro areas are 1,404.5 um² for fakeram_256x128 (16.72 x 84 um),
702.2 um² for fakeram_256x64 and 351.1 um² for fakeram7_256x32.

With two lanes a reader holds four map macros (5,618 um²), as planned.
Its outline of 205.2 x 95.04 um was kept through the one-lane pass,
because the top's 5:1 strip and its channels of at most 12 um hold the
readers' places. With one lane, two map macros and about half the planned
cell area, its starting utilization was 35.9% in run 75, against the
planned 62%, an open deviation derived in the *Floorplan* document,
section 2. The two-lane reader has not been placed in a recorded run.

8.1 Routing across the log
--------------------------

Every vertical cut through the log carries the returns of the lanes on the
far side of the cut, about 2,250 wires for four lanes of 563 bits, and
about 200 address, select, request and hold wires. With one lane a reader
the returns were about 1,130. Over a macro only M6
runs horizontally, at a pitch of 64 nm, which gives 2,968 tracks over
190 um. M6 power straps at half the stock density take about 210 of them,
which leaves about 2,760, plus M2 and M4 in the channels between macro
rows. This is the design's main routing risk, and the log is routed
globally from its first placement. At two lanes a reader, before the
return register, about 3,500 nets crossed each record group and filled
98% of its free M6 tracks (run 32). With one lane about 2,300 nets
crossed it, about 1,850 of them on M6, which filled 67% (run 56). The
two-lane RTL with the return register has not been placed in a recorded
run.

9 Clock tree
============

Each partition builds its own tree from its ``clk`` pin. The top's trunk
runs unbranched from the west pin along the north band to above the log's
``clk`` pin, and from there a balanced tree reaches the top's registers
and the two reader pairs, allowing for the readers' insertion delays from
their timing views. The log is fed from the trunk's end by a chain of its
own, timed so that the mean clock arrival at its registers equals the
readers' at the slow corner, because every level counts its port budgets
from its own mean arrival and the log's tree is several times deeper than
the others'. The whole trunk is then common to every path between the
log and a reader. Registers on paths between partitions are timed flat
across the hierarchy.

10 Power grid and IR drop
=========================

The static IR-drop limit of 2% per rail is shared as 1.2% for the top's
grid and 0.8% inside each partition, because the drops add. At 0.7 V the
partition share is 5.6 mV. The partitions have their grid on M1 to M6 with
supply pins on M6. The log's M6 straps are kept at half the stock density
to leave tracks for the crossbar, with wider M5 straps over the header and
table macros. The top adds M7 and keeps its grid and supply pins within
M7.

The macro power taken for IR drop is 2.5, 1.8 and 1.2 mW per 256x128,
256x64 and 256x32 macro, which gives 104 mW of macro power in the log and
5 mW in each reader.

11 Scan and clock gating
========================

Every flip-flop is scanned. Chains are stitched by placement and hold at
most 1,000 flip-flops each: 13 chains in the log, 20 in each reader and 2
in the top, 95 in all, with every chain's ends on the top's west edge.
Clock gates with their test enable on ``scan_en`` gate every register group
of 32 bits or more that has a load enable. Macro chip and write enables are
held off while ``scan_en`` is high.

12 Threshold voltages
=====================

SLVT cells are kept under 24% of the cells of each level in the base
revision, so that the clock-raise revision can change the threshold of up
to 4% of the instances and stay under the limit of 28%.

13 Clock-raise revision
=======================

The 1.50 GHz revision is a timing ECO on each level's routed database.
RTL, outline, pins, macros, flip-flop placement and clock tree stay
frozen, at most 4% of the instances of a level are resized, changed in
threshold, moved or added, and no exception is added. The base flow
therefore repairs setup with margin, and the lane returns, whose paths
share one slack band (about 2,250 bits at each cut in each of their two
stages), are closed at 666 ps in the base revision. The figures that
follow are of the one-lane RTL. The earlier trial of one lane with the
return register (run 59) missed at 666 ps by 93.3 ps.
On runs 80 to 82 flat timing at 666 ps keeps every path out of the log
at +32.1 ps or more at the slow corner, and the worst return at +63.5
ps. On the top of run 85, whose ECO keeps less setup margin, every path
out of the log keeps +19.8 ps or more (the head into ``u_reader3``). At 666 ps the log still has 199 failing ends of its own (worst
-18.0 ps, SRAM inputs and the clear queue) and the reader 184 (worst
-18.9 ps, subscriber credit counts), which the clock-raise ECO must
mend.
