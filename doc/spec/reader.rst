===============================
Spoonsful-CFE reader partition
===============================

1 Design
========

The reader partition ``cfe_reader`` serves 16 subscribers. It keeps each
subscriber's cursors, credit and restart state, runs LANES scan lanes that
read the log at the subscribers' cursors, looks up every returned entry in
the subscriber's interest map, and outputs at most one record or resync
marker a cycle. It is placed four times, as ``u_reader0`` to
``u_reader3``. LANES is 2, and the log has two lane ports for each
reader. The requirements accept 1 to 3, while the RTL accepts 1 or 2 and
stops elaboration on any other value.

Subscriber s is served by lane s mod LANES and by no other lane, so its
results come back in request order and its records leave in log order.
Lane 0 therefore serves the even subscribers and lane 1 the odd ones, 8
each. The units of the partition are given in the following table, one
module a file.

============================  =====================================================
Module                        Contents
============================  =====================================================
``cfe_reader``                input registers for reset, head and credit, unit
                              connections, partition assertions
``cfe_reader_config``         configuration input register, map row assembly and
                              write, map clear after reset, ``ready``
``cfe_reader_subscriber``     state of one subscriber, 16 instances
``cfe_reader_lane``           issue arbiter, request register, requests in flight,
                              lane input register, stale flags, head action, one a
                              lane
``cfe_reader_map``            the lane's copy of the interest maps, two
                              ``cfe_sram_256x128``, and the bit select
``cfe_reader_buffer``         eight-entry result buffer with a clock gate per entry
``cfe_reader_marker``         resync marker source
``cfe_reader_output``         output arbiter and record output register
``cfe_reader_arbiter``        round-robin arbiter with a registered pointer
============================  =====================================================

Every input is registered at the partition's edge, except ``req_hold``,
which decides in the cycle it is seen whether the request register is
loaded as valid. The log defines the return fields other than
``ret_valid`` and ``ret_lapped`` only while ``ret_valid`` is high, and the
reader uses them only with the registered ``ret_valid``.
Every output comes straight from a register. ``rec_data[575]`` is tied to
0 and ``scan_out`` is tied low until the scan chains are stitched.

2 Subscriber state
==================

Each subscriber holds the registers of the following table. All of them
reset to zero.

===================  =====  ==========================================================
Register             Bits   Meaning
===================  =====  ==========================================================
enabled              1      subscriber enabled
marker pending       1      lapped, resync marker not yet output
issue cursor         15     next position to request
send cursor          15     first position not yet resolved (sent or skipped)
limit                8      credit limit, 0 to 255
outstanding          8      records and markers output minus credit returns
credit flag          1      outstanding below limit, kept exact every cycle
issue flag           1      may issue in the next cycle (section 3)
===================  =====  ==========================================================

A subscriber restarts in any cycle in which a restart at its buffer head,
a map write, a lap, an enable or a disable acts on it. A restart marks
every request and result of the subscriber that is in flight or buffered
as stale, and a stale result is dropped at its buffer head with no effect.
A restart at the buffer head or for a map write also sets the issue cursor
to the send cursor, so the dropped results are read again. After a lap the
marker sets both cursors, and an enable sets them to the head. A marker or
an enable acts over a restart in the same cycle: both cursors go to the
head, since taking the send cursor there would read lapped positions again
and could give a second marker for one lap.

3 Lane issue
============

A subscriber may issue in cycle n when, at the end of cycle n−1, it was
enabled, had no marker pending, had its issue cursor different from the
head register, and no restart, lap, marker, enable or disable touched it
in cycle n−1. Its credit flag must also be set in cycle n. The issue flag
holds the first four conditions. It is computed in cycle n−1 from the issue
cursor as it stands after that cycle's pick (advanced by one if the
subscriber was picked) against the head register of cycle n−1. Because the
head never moves back, the flag may lag the head by a cycle but never lets
a lane request the head position itself. An assertion holds every request
between one and 2,049 positions behind the head.

In each cycle a lane picks one of its own subscribers that may issue,
round-robin from the one after its last pick, when both of the following
hold:

- the lane holds a free result-buffer entry, which is the case while the
  reservation count (requests in flight plus buffered results) is below 8,
- no earlier pick is waiting in the request register.

The pick puts the subscriber's issue cursor into the request register's
position, advances the issue cursor by one, and pushes the subscriber,
the position and a stale flag into the lane's in-flight record, which is
eight deep and read in return order. The flag starts set if the
subscriber restarts in the cycle of the pick. ``req_valid`` is loaded high
only at the end of a cycle in which ``req_hold`` is low. A pick made while
``req_hold`` is high waits in the request register and is loaded as valid
at the end of the first cycle with ``req_hold`` low, so a held request is
never lost and ``req_hold`` drives only two flip-flops.

4 Lane pipeline
===============

Cycle 0 is the cycle of the pick, which is made from registers loaded in
cycle −1, and at whose end the request register is loaded, as in the lane
path of the design specification. The steps are given in the following
table.

=====  =======  =================================================================
Cycle  Level    Step
=====  =======  =================================================================
0      reader   subscriber picked, request register and in-flight record loaded
1      log      ``req_valid`` and ``req_pos`` at the log, written into the queue
2      log      grant, bank address registered
3      log      bank read, lane register loaded
4      log      return register loaded
5      reader   ``ret_*`` at the partition edge, lane input register loaded
6      reader   result and its stale flag written to the buffer tail, map address
                {sub, K[11:8]} and bit index K[7:0] registered
7      reader   map bit from the macro, head action, output arbitration, output
                register and subscriber state loaded
8      reader   ``rec_valid``, ``rec_sub`` and ``rec_data`` driven
=====  =======  =================================================================

A result that finds its buffer empty is at the head in cycle 7, so with
credit, a selected key and no other requester at the output its record is
driven in cycle 8, which is exactly the 8 cycles that the requirements
allow. Cycle 4 is the log's return register, which came with the one-lane
pass. It is kept at two lanes (*Spoonsful-CFE design specification*,
section 4.1), and each lane's path has these 8 cycles.

5 Result buffer
===============

Each lane buffers every result in order in eight entries of 578 bits:
record, seq, key, type, position, and the entry valid, lapped and cancel
flags. Each entry has its own clock gate, enabled for the tail entry in
every cycle with a return. Small registers beside the entries hold each
result's subscriber, its stale flag and its map bit, which is written one
cycle after the entry, when the macro returns it.

A result is stale when its subscriber has restarted since the cycle of
its pick. The in-flight record and the buffer each keep a flag per entry,
which every restart of the entry's subscriber sets. A result takes its
flag from the in-flight record as it is written, so the head reads one
flag and never compares through the subscriber table. A stale result
takes a buffer entry until it reaches the head and is dropped there.
Because the flags are set by the restarts themselves, no count can wrap,
however many restarts happen while a request waits in the log.

A reservation is counted from the pick in cycle 0 until the result leaves
the head at the end of cycle 7. While a lane issues every cycle and the
log returns without delay, the count that gates the pick stands at seven,
so a lane with 8 entries can issue one request every cycle with one entry
to spare. That holds because every result that the lane can resolve alone
leaves the head in its first cycle there, whether its map bit turns out 1
or 0, except a fresh result with map bit 1 whose subscriber has no credit,
which waits one cycle (section 6). A result that waits at the head holds its reservation
a cycle longer for each cycle it waits, and the lane picks nothing in a
cycle in which the count stands at eight. Fewer entries would stall the
lane, and more are used only when the log delays returns or the output
is contended. The buffer never overflows, because a result
can only return for a request that holds a reservation.

6 Head action
=============

The result at the head of each lane's buffer is resolved in order, as the
following table gives. A result is fresh in the cycle after it is
written, when its map bit is still arriving from the macro.

=======================================================  ==========================================
Head result                                              Action
=======================================================  ==========================================
stale                                                    dropped
lapped                                                   subscriber lapped (section 9)
cancelled by a map write (section 11)                    subscriber restarts
entry invalid, or map bit 0                              skip: send cursor advances
map bit 1, not fresh, no credit                          subscriber restarts
map bit 1, fresh, no credit                              waits one cycle for its map bit to settle
map bit 1 or fresh, with credit                          requests the output
granted, map bit 1                                       record output, send cursor advances,
                                                         outstanding increments
map bit 1, not granted                                   waits and requests again
=======================================================  ==========================================

A fresh result requests the output before its map bit is known, because
the bit arrives from the macro about 400 ps into cycle 7. The arbiter
counts that request only when the bit is 1 (section 7). A fresh result
whose bit is 0 is therefore never granted and never takes the output from
another requester. It is skipped in the same cycle on the late bit, which
then reaches the skip, the head pointer, the reservation count and the
send cursor, as the grant already does. A restart waits for the settled
bit instead, which keeps the late bit out of the subscriber's restart and
the stale flags that it sets. That wait costs one pick at most, once for
each time the subscriber runs out of credit, whose results in flight the
restart then drops. A restart in the cycle of a skip keeps the send
cursor, so the skipped entry is read again.

7 Output arbitration
====================

The output arbiter chooses among the LANES lane heads and the marker
source, round-robin, starting after the last winner. With two lanes it
has three requesters, lane 0, lane 1 and the marker source, in that order
of the rotation. A lane head takes part when it requests (section 6) and
is settled or has map bit 1, so every winner is output and ``rec_valid``
is high in every cycle in which a record or marker waits at a head. The
map bits of fresh heads arrive late and select the winner, its word and
``rec_valid``. The round-robin is therefore resolved from the requests
and the pointer for each of the four values of the two lanes' late bits,
and the bits only select one of those four results. The winner's word
and subscriber are loaded into the output register, which has a clock
gate. The register loads in every cycle with a
request, with zeros when no request takes part (``rec_valid`` then stays
low), and holds its value otherwise. A head that loses stays in its
buffer and competes again in the next cycle, so an output conflict never
causes a read to be repeated.

The record word is {0, position, type, key, seq, record} of the logged
entry. A marker word is {0, head, type 1, zeros}.

8 Credit
========

A record or marker is output only while the subscriber's outstanding count
is below its limit, and the output increments the count. A credit return
decrements it, and one that finds the count at 0 is ignored. A send and a
return for one subscriber in one cycle leave the count unchanged, also when
the count was 0, since the return is taken against the count that includes
that cycle's send. The
count is kept through disable and enable. Credit returns are ignored while
``ready`` is low.

A credit return seen at the partition edge in cycle c is registered at the
end of c and counted at the end of c+1, so an output chosen in cycle c+2
can use it. The credit flag is computed with the next count and the next
limit, so it is exact in every cycle.

9 Laps and markers
==================

An enabled subscriber with no marker pending is lapped in any cycle in
which the head register leads its send cursor by more than 2,048 positions
(15-bit modular difference), or in which a lapped result reaches its
buffer head. A lap sets the marker-pending flag and restarts the
subscriber, which drops every result in flight and stops its issue. While a marker is pending, further laps are ignored, so each lap
gives exactly one marker.

The marker source picks, round-robin, one subscriber with a marker pending
and credit, and requests the output. When it is granted, the marker's
position is the head register of that cycle, both cursors are set to that
head, the pending flag is cleared and outstanding is incremented. This
holds also when a map write restarts the subscriber in the same cycle. The
subscriber's later records then have positions at or above the marker's,
and an assertion holds the issue cursor at most 8 positions ahead of the
send cursor, so no read after a marker can report the same lap again.

10 Enable, disable and limit
============================

The configuration packets act as the following table gives.

=====================  ======================================================================
Packet                 Action at the end of its processing cycle
=====================  ======================================================================
enable, subscriber     cursors set to the head register, marker pending cleared, restart,
disabled               enabled set
enable, subscriber     none
enabled
disable, subscriber    enabled cleared, restart, marker pending cleared
enabled
disable, subscriber    none
disabled
limit                  limit set to ``cfg_data[7:0]``. With outstanding at or above the new
                       limit, nothing more is output until returns bring it below.
=====================  ======================================================================

A disable sets the stale flag of every buffered result of the subscriber,
so they are dropped at the buffer head and never reach the output.

11 Map write against lookup
===========================

An interest-map row arrives as four beats in consecutive cycles and is
assembled in a 256-bit register. In the cycle after beat 3 is registered,
both macros of every lane are written at address {sub, row}. A lookup that
a lane makes on its macros in that cycle loses the macro. Its result is
marked cancelled, and when it reaches the head its subscriber restarts, so
the entry is looked up again after the write.

The written subscriber also restarts in the write cycle, and its buffer
heads may not request the output in that cycle. Every record of that
subscriber output after the write cycle therefore comes from a lookup made
after the write.

12 Configuration timing
=======================

A packet transferred at the top's input in cycle t is on the
configuration bus in cycle t+2 and in the reader's input register in cycle
t+3. The effects at the reader are given in the following table.

==================  =================================================================
Packet              Effect
==================  =================================================================
enable              cursors set to the head register of cycle t+3, which holds the log's
                    head of cycle t+2. The first request is driven in cycle t+6 at the
                    earliest.
disable             the last record or marker of the subscriber is driven in cycle t+4
limit               applies to outputs driven in cycle t+5 and later
map row             beats in the input register in cycles t+3 to t+6, macros written
                    at the end of cycle t+7. The last record of the written subscriber
                    from an older lookup is driven in cycle t+7 and every record driven
                    in cycle t+8 or later reflects the new row.
credit return       (not a packet) counted two cycles after it is seen at the reader
==================  =================================================================

These figures are within the interface specification's bounds of t+6 for
a disable and a limit and t+16 for a map row.

13 Reset and map clear
======================

The partition registers its ``rst_n`` input once and uses the registered
signal as a synchronous reset on its other flip-flops, except the key,
seq and record fields of the lane input register (section 14). If
``rst_n`` is first seen low in cycle n, every flip-flop with a reset term
holds its reset value from cycle n+2.
After reset every subscriber is disabled with limit 0 and outstanding 0,
and ``ready`` is low.

Macro contents survive reset. The configuration unit therefore clears the
interest maps after reset by writing zeros to rows 0 to 255 of every map
macro in parallel, one row a cycle. If ``rst_n`` is first seen high in
cycle m, row 0 is written in cycle m+1, row 255 in cycle m+256, and
``ready`` is high from cycle m+257. Configuration packets and credit
returns are ignored while ``ready`` is low. During reset the macros are
written at row 0 with zeros in every cycle, which the clear repeats.

14 Registers
============

The flip-flops per unit at LANES = 1 are given in the following table,
counted in the netlist of the synthesis of the one-lane RTL at 694 ps
(run 75). At two lanes the reader holds two lane units, each with its own
two map macros, and the two-lane RTL has not been synthesized in a
recorded run.
It kept all 7,249 flip-flops, with 13 clock gates and 18,972 cells in all
(6,120 um2, of which 2,809 um2 are the two map macros). These figures are
estimates, since the macros have a typical view only.

===========================  ==========  =================================================
Unit                         Flip-flops  Main groups
===========================  ==========  =================================================
lane                         5,460       result entries 4,624, lane input register 563,
                                         in-flight record 166, subscriber and stale flag
                                         40, pointers 14, request 17, arbiter 16, map
                                         bits 8, bit index 8, reservations 4
subscriber, each             50          cursors 30, credit 17, flags 3
configuration                370         row register 256, input register 95, clear 10,
                                         write request 9
output                       582         output register 580, arbiter 2
marker source                16          arbiter pointer
partition inputs             21          reset 1, head 15, credit 5
total                        7,249
===========================  ==========  =================================================

Clock gates cover every register group of 32 bits or more that has a load
enable: the eight buffer entries of the lane, the four beats of the row
register and the output register, 13 gates in all. The output register
loads with any grant. Each gate is also enabled by reset, so that the
gated flip-flops take their reset value. The lane input register has no
gate and loads every cycle, because a gate would need ``ret_valid`` by
its early clock, a whole clock tree ahead of the input budget. Its key,
seq and record fields have no reset term and are read only with the
registered ``ret_valid``.

15 Requests on one resource
===========================

Where two requests can meet on one register or macro in one cycle, the
outcome is fixed as the following table gives.

=================================================  =======================================================
Meeting                                            Outcome
=================================================  =======================================================
subscribers of one lane that may issue             round-robin, one request a cycle
lane head and the marker source at the output      round-robin, the loser waits in place
subscribers with a marker pending                  round-robin in the marker source
map clear, row write and lookup on a map macro     clear, then write, the lookup is cancelled
row write and the written subscriber's send        no send in the write cycle, subscriber restarts
issue and restart of one subscriber                restart wins, the issued request is stale
skip and restart of one subscriber                 send cursor kept, the skipped entry is read again
lap and send of one subscriber                     record sent, then lapped
marker and disable of one subscriber               marker output, subscriber disabled
several restart causes in one cycle                one restart
send and credit return of one subscriber           both counted, outstanding unchanged
credit return at outstanding 0                     ignored
credit return or packet while ``ready`` is low     ignored
enable of an enabled subscriber                    no effect
=================================================  =======================================================

16 Assertions
=============

The RTL carries concurrent assertions for the rules of the following
table. They are disabled during reset, and from the first cycle of a
shift until the reset that follows it, because a shift leaves the
registers undefined.

========================================  =================================================================
Assertion                                 Rule
========================================  =================================================================
``a_lane_latency``                        a fresh head with credit, map bit 1 and no other requester is
                                          driven on ``rec_*`` in the next cycle (cycle 8)
``a_empty_buffer_bypass``                 a result written into an empty buffer is the fresh head in the
                                          next cycle (cycle 7)
``a_credit_at_send``                      outstanding below limit at every record and marker
``a_credit_flag``                         credit flag equal to outstanding below limit
``a_record_order``                        a record leaves at its subscriber's send cursor
``a_marker_position``                     a marker leaves at the head, where both cursors then stand
``a_send_cursor_forward``                 the send cursor moves only by one, or to the head at a marker or
                                          enable
``a_marker_needs_pending``,               a marker needs the pending flag and clears it
``a_marker_clears_pending``
``a_marker_enabled``, ``a_lane_enabled``  only enabled subscribers are selected for output
``a_no_overflow``, ``a_reserved_bound``,  no buffer or in-flight overflow, and a return only for a
``a_return_expected``                     reservation
``a_one_pending_request``                 no pick while a held request waits
``a_no_send_at_restart``                  no record of a subscriber in its restart cycle
``a_one_grant``                           at most one output a cycle
``a_slot_used``                           a record or marker is output whenever a requester takes part
========================================  =================================================================

Together, ``a_record_order`` and ``a_send_cursor_forward`` give the order
rule: between two markers the records of one subscriber leave in strictly
increasing positions.

17 Timing
=========

The synthesis of section 14 meets 694 ps by its estimate of the layout,
with +1.0 ps on its worst path. The ``req_pos`` outputs come straight from
the request register, and the 72% of the period that their output budget
gives the log leaves the reader 28% for the register's clock-to-output
and the wire to its pin. The timing of
its netlist without wire repair, which is the more pessimistic of its two
reports, gives the latest internal paths of the following table.

==========================================================  ============
Path                                                        Slack (ps)
==========================================================  ============
send cursor, lap check, restart, stale flag                 −3.9
buffer head pointer, head action, issue cursor              +7.1
buffer head pointer, reservation count                      +8.8
map macro, bit select, outstanding count                    +10.4
==========================================================  ============

The path from the map macro starts at its 218 ps read access and carries
the bit select and the selects of the outstanding count and credit flag.
The record and ``ready`` outputs come straight from flip-flops, so their
paths depend only on the output budgets and on where the output registers
are placed.
