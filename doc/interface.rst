========================================
Spoonsful-CFE interface specification
========================================

1 Overview
==========

Spoonsful-CFE takes market-data updates from the feed handler on one
576-bit valid/ready input, appends every book update to a circular log of
2,048 slots, and sends each of 64 subscribers the updates of the
instruments that its interest map selects. An update clears the valid flag
of the same instrument's previous log entry, so a subscriber that falls
behind receives only the latest update of each instrument. Four readers
serve 16 subscribers each and send records to the egress scheduler against
credit.

This document states what is seen at the ports of ``cfe_top``. It is
complete enough to verify the design from. Internal pipelines are in the
design specification.

2 Ports
=======

There is one clock and one reset. Every port except ``clk`` and ``rst_n``
is registered directly behind its pin. The ports are given in the
following table, where N is 0 to 3, one per reader.

=====================  =====  ======  ==========================================
Port                   Dir    Width   Function
=====================  =====  ======  ==========================================
``clk``                in     1       core clock, rising edge
``rst_n``              in     1       asynchronous reset, active low
``in_valid``           in     1       update word valid
``in_ready``           out    1       update word accepted when both are high
``in_data``            in     576     update or configuration word
``recN_valid``         out    1       record valid
``recN_sub``           out    4       subscriber of reader N (0 to 15)
``recN_data``          out    576     record word
``credN_valid``        in     1       credit return valid
``credN_sub``          in     4       subscriber of the credit return
``scan_en``            in     1       scan shift enable, 0 in functional mode
``scan_in``            in     95      scan chain inputs
``scan_out``           out    95      scan chain outputs
=====================  =====  ======  ==========================================

Engine subscriber 16N+s is subscriber s of reader N.

3 Word format
=============

Updates, configuration packets and records share one 576-bit word. Its
fields are given in the following table.

===========  =========  ========================================================
Bits         Field      Use
===========  =========  ========================================================
511:0        record     book record, four levels of 128 bits, level 0 in 127:0
543:512      seq        sequence number
555:544      key        instrument key
559:556      type       word type, see section 3.1
575:560      tag        target of a configuration packet, position of a record
===========  =========  ========================================================

3.1 Word types
--------------

The type field selects what a word does, as the following table gives.
Fields that a type does not name are ignored at the input and zero at the
output.

=====  =================  ========================================================
Type   Name               Content
=====  =================  ========================================================
0      book update        key, seq and record; logged
1      resync marker      output only; position in tag[14:0]
2      interest-map row   tag[5:0] subscriber, tag[9:6] row, record[255:0] row
3      subscriber enable  tag[5:0] subscriber, record[0] 1 to enable, 0 to disable
4      credit limit       tag[5:0] subscriber, record[7:0] limit
5-15   reserved           accepted and discarded
=====  =================  ========================================================

An input word of type 1 is accepted and discarded.

3.2 Interest maps
-----------------

Each subscriber has a map of 4,096 bits, one per key. Row R of a
subscriber's map holds the bits of keys 256R to 256R+255, and bit k of
record[255:0] in a row packet is the bit of key 256R+k. A key whose bit is
1 is selected.

3.3 Record word
---------------

A record carries its log position in tag[14:0] and zero in tag[15]. A book
record has type 0 and the key, seq and record of the logged update. A
resync marker has type 1, its restart position in tag[14:0], and zeros in
key, seq and record.

4 Normal operation
==================

4.1 Update input
----------------

A transfer happens at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` is a register output. After any
transfer ``in_ready`` is low in the next cycle, and after an interest-map
row it is low in the next four cycles. In every other cycle from its first
rise after reset, ``in_ready`` is high. With ``in_valid`` held high and book
updates only, the input takes exactly one word every two cycles (500 in
1,000 cycles). This holds for any sequence of keys, whatever the age of
each key's last update, including keys last updated a whole number of
turns of 32,768 positions earlier.

Book updates are numbered from 0 after each reset. Book update n is logged
at position n mod 32,768, which is slot n mod 2,048. Configuration packets
and reserved words take no position.

4.2 Log and conflation
----------------------

A position is 15 bits, four lap bits above an 11-bit slot. Positions
wrap at 32,768, so every order and distance between positions in this
document is taken modulo 32,768, as the difference of two positions in 15
bits. Appending book
update n at slot s overwrites the entry that position n−2,048 left there,
and clears the valid flag of the previous entry of the same key, if that
entry is still in the log. An entry becomes readable no more than 9 cycles
after its transfer (5 in this design). Its previous entry of the same key
is invalid no more than 24 cycles after the transfer, except under the
bank burst of section 6.2.

4.3 Subscribers
---------------

Each enabled subscriber has a cursor into the log. Its reader reads the
entries from the cursor towards the head, skips invalid entries and keys
that the map does not select, and outputs the rest as records in
increasing position order. The outcome for one subscriber is therefore the
logged book updates whose key is selected, less those superseded by a
later update of the same key before they were read.

Every selected entry that a subscriber passes over without a lap was
superseded: a later update of the same key was transferred before the
subscriber's next record or marker was output. No record is output more
than 64 cycles after the transfer of an update of the same key that
supersedes it.

4.4 Record output and credit
----------------------------

Each reader outputs at most one record a cycle on ``recN_*``. The egress
scheduler has no ready and must take every record.

Each subscriber has a credit limit (0 to 255) and an outstanding count,
which is the number of records and markers output minus the credit returns
received. A record or marker is output only while outstanding is below the
limit. A credit return (``credN_valid`` with ``credN_sub``) in cycle c
decrements the count, and a marker that waits for credit can then be
output from cycle c+3. A record is never held for credit: its entry is
read again once the return is counted, and it is output from cycle c+10
when uncontended. Records and markers are counted from the cycle before they
are output, so a return in cycle c meets every record output up to cycle
c+2. A return that finds nothing outstanding by that count is ignored. In
a bench that counts at the ports, a return in cycle c while nothing is
outstanding is therefore ignored unless a record or marker of the same
subscriber is output in cycle c+1 or c+2, and then either outcome is
allowed. The count is kept through disable and enable, so the records held
by egress for a subscriber never exceed its limit.

4.5 Laps and resynchronization
------------------------------

A subscriber is lapped when the head leads its first unresolved position by
more than 2,048 positions, or when a read returns an entry that has
already been overwritten. A lapped subscriber gets exactly one resync
marker, sent against credit. The marker's position is the reader's head
when the marker is chosen, which is the number of book updates transferred
in or before cycle D−6 for a marker output in cycle D. The subscriber
continues from there, so all its later records have positions at or above
the marker's.
While the marker waits for credit, further laps are ignored. A marker can
follow a subscriber's last output at position p only after at least
p+2,049 book updates have been transferred since reset.

Under sustained input at the full rate a reader's two lanes read at most
two slots a cycle against 8 needed by 16 busy subscribers, so most
subscribers are lapped and resynchronized. This is the conflation that the
engine is for.

4.6 Configuration
-----------------

Configuration packets are processed in input order with updates. A packet
transferred in cycle t takes effect at its reader as the following table
gives.

=====================  =============================================================
Packet                 Effect
=====================  =============================================================
Interest-map row       Applies to entries looked up after the write. Records output
                       in cycle t+16 or later reflect the new row. Records output
                       between t and t+15 may reflect either row.
Enable (record[0]=1)   The cursor is set to the reader's head at that time, with no
                       marker. Updates transferred in cycle t+2 or later are
                       delivered. Earlier updates may or may not be. An enable of an
                       enabled subscriber has no effect.
Disable (record[0]=0)  No record or marker of the subscriber is output after cycle
                       t+6. A pending marker is cancelled. A later enable starts
                       again at the head.
Credit limit           Applies to records and markers output in cycle t+5 or later.
                       The old limit applies before.
=====================  =============================================================

5 Reset
=======

Reset is specified in cycles of ``clk``. ``rst_n`` must be held low for at
least 16 cycles. Let E be the first rising edge at which ``rst_n`` is
sampled low and R the first at which it is sampled high again.

- ``in_ready`` is low from edge E+2 on, so no transfer happens at edge
  E+3 or later until the end of reset. Words transferred at edges up to
  E+2, and updates transferred in the 5 cycles before E, may be lost.
- After edge E+4 every register with a reset term is in its reset state,
  and every ``recN_valid`` is low until the end of reset. Data registers
  that are read only with a valid have no reset term. Records output
  between E and E+4 belong to the state before the reset.
- The engine leaves reset at edge R+4. It then clears its latest-slot table
  and interest maps, which takes 256 cycles. Credit returns are ignored
  from E+4 until the clear is done.
- ``in_ready`` first rises no earlier than cycle R+260 and no later than
  cycle R+272. A transfer in that first cycle is accepted and processed
  normally.
- After reset every subscriber is disabled with limit 0, outstanding 0 and
  an all-zero interest map, and positions start again at 0. Log macro
  contents survive reset but are never read before they are rewritten.

Egress must discard records and credit state of the engine from before a
reset, since the engine restarts every outstanding count at 0.

6 Requests on one resource
==========================

6.1 Outcomes
------------

Where two requests can meet on one address or resource, the outcome is
fixed or the order is free, as the following table gives.

=================================  ==============================================
Meeting                            Outcome
=================================  ==============================================
Lanes on one bank in one cycle     Round-robin among the lanes. The order
                                   between lanes is free. Each lane's returns
                                   stay in request order.
Append, clear and lane read on     Append first, then clear, then lane reads.
one bank                           A lane read waits and is not lost.
Lane read of a slot being          The read is reported as lapped, because the
appended                           slot's new position is assigned before the
                                   bank is written. The old entry is never
                                   returned as current.
Two updates of one key two         The second update's clear targets the first
cycles apart                       update's position.
Clear against a newer append on    The clear is dropped. It never invalidates
its slot                           the newer entry.
Interest-map row write against a   The write goes first. The lookup is made
lookup                             again after it, with the new row.
Configuration packets among        Processed in input order, with the timing of
updates                            section 4.6.
Credit return with the count at    The return counts. A send and a return of one
the limit                          subscriber in one cycle both count.
Credit return with the count at 0  Ignored.
Enable, disable, limit change      As section 4.6. Results already in flight for
in mid-traffic                     a disabled or re-enabled subscriber are
                                   dropped.
Output of lane records and a       Round-robin among the reader's two lanes
marker in one cycle                and its marker source, from the one after
                                   the previous output's winner. A waiting
                                   record stays in its lane's result buffer
                                   and is not replayed.
Reset in mid-traffic               As section 5.
=================================  ==============================================

6.2 Bank burst
--------------

A clear reads and writes the header of one bank. If the keys updated in a
burst all had their previous entries in one bank, that bank needs two
operations per update against two cycles per update. Clears then queue in
the log, and the entries that they target stay valid for longer than the
24 cycles of section 4.2. The worst such burst is derived in the design
specification, and the queue covers it without stopping the input. A key
last updated a whole number of turns of 32,768 positions earlier has no
entry left to clear, and its clear takes one operation, so a burst of
such keys of any length is taken at the full rate.

7 Latency and throughput
========================

The bounds of the requirements are given in the following table, with the
design's figures.

====================================================  ==========  ==========
Path                                                  Bound       Design
====================================================  ==========  ==========
Update transfer to readable by every lane             9 cycles    5 cycles
Lane request register to record output register       8 cycles    8 cycles
Same-key bypass, index read register to next write    1 cycle     1 cycle
Update transfer to record output, uncontended         17 cycles   14 cycles
Sustained input rate, book updates                    500/1,000   500/1,000
====================================================  ==========  ==========

The uncontended case has the subscriber enabled, at the head, with the key
selected and credit available, and its lane and reader output otherwise
idle.

8 Scan
======

``scan_en`` high shifts every scan chain by one bit a cycle at up to
100 MHz. Chains 0 to 12 lie in the log, chains 13+20N to 32+20N in reader
N, and chains 93 and 94 in the top. Every chain holds at most 1,000
flip-flops. Macro chip and write enables are held off while ``scan_en`` is
high, so a shift never changes the log, the table or the maps.

Shift may start in any cycle. It leaves the flip-flops undefined, so
functional operation resumes only through a reset (section 5).
